# ------------------------------------------------------------------
# nacrite_metal_eco.toml  Sign-off of a metal-only change
# ------------------------------------------------------------------

# Run with -D final=FOLDER of the change's copy, -D synth=NETLIST of the
# intended change, and -D release=FOLDER of the release it starts from
include = "signoff/nacrite.toml"
name    = "nacrite"

[vars]
release = "build/final"

[frozen]
start  = "$release/nacrite.odb"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change keeps every cell, fill and tap in its place and changes only wires and vias"
