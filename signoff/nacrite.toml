# ------------------------------------------------------------------
# nacrite.toml  Sign-off configuration of the nacrite block
# ------------------------------------------------------------------

include = "signoff/nacrite.limits.toml"
design  = "design.json"

[files]
synth = "build/nacrite/synth/nacrite.v"
odb   = "build/nacrite/final/nacrite.odb"
gds   = "build/nacrite/final/nacrite.gds"
