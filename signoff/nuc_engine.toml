# ----------------------------------------------------------------------
# nuc_engine.toml
# Sign-off configuration of nuc_engine
# ----------------------------------------------------------------------

include = ["signoff/nuc_engine.limits.toml", "signoff/nuc_engine.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/nuc_engine.v"
odb   = "build/pnr/final.odb"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# The kit's fakeram models OR written data into the array, so simulation
# uses the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]
