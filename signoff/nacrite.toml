# ------------------------------------------------------------------
# nacrite.toml  Sign-off configuration of the nacrite block
# ------------------------------------------------------------------

include = "signoff/nacrite.limits.toml"
design  = "design.json"

[files]
synth = "build/nacrite/synth/nacrite.v"
odb   = "build/nacrite/final/nacrite.odb"
gds   = "build/nacrite/final/nacrite.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
