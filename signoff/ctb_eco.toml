# ============================================================================
# ctb_eco.toml  Sign-off configuration of the kit-update ECO database
# ============================================================================

include = ["signoff/ctb_eco.limits.toml", "signoff/ctb_common.toml"]

[vars]
eco = "build/ctb_eco"

[files]
synth = "build/ctb/1_synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

# Wire capacitance of the kit update at every corner, from the rules that
# make kit-update writes
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Against the routed frozen database
# ----------------------------------------------------------------------------

# The ECO's changes are sizes, buffers and inverter pairs, which the logic
# comparison allows, so no cell is listed as an exception. A banned cell
# with no allowed drive of its own function becomes the cell of the
# complementary function under its name, followed by a new inverter.
[frozen]
start = "build/ctb/final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
