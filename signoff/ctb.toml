# ============================================================================
# ctb.toml  Sign-off configuration of the frozen Duboisia-CTB block
# ============================================================================

include = "signoff/ctb.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ctb/1_synth.v"
odb   = "build/ctb/final.odb"
gds   = "build/ctb/final.gds"

# Macros
[[macro]]
name  = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]
