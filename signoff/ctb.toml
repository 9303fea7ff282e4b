# ============================================================================
# ctb.toml  Sign-off configuration of the frozen Duboisia-CTB block
# ============================================================================

include = ["signoff/ctb.limits.toml", "signoff/ctb_common.toml"]

[files]
synth = "build/ctb/1_synth.v"
odb   = "build/ctb/final.odb"
gds   = "build/ctb/final.gds"
