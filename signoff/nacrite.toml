# ------------------------------------------------------------------
# nacrite.toml  Sign-off configuration of the nacrite block
# ------------------------------------------------------------------

include = "signoff/nacrite.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/nacrite.v"
odb   = "build/final/nacrite.odb"
gds   = "build/final/nacrite.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nacrite_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nacrite_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# One feed point per rail every 50 um, on the M9 strap nearest each bump site
[power]
sources.VDD = [["M9", 6.86, 11.0], ["M9", 60.86, 11.0], ["M9", 109.46, 11.0], ["M9", 158.06, 11.0],
               ["M9", 6.86, 61.0], ["M9", 60.86, 61.0], ["M9", 109.46, 61.0], ["M9", 158.06, 61.0],
               ["M9", 6.86, 111.0], ["M9", 60.86, 111.0], ["M9", 109.46, 111.0], ["M9", 158.06, 111.0]]
sources.VSS = [["M9", 9.56, 11.0], ["M9", 58.16, 11.0], ["M9", 106.76, 11.0], ["M9", 160.76, 11.0],
               ["M9", 9.56, 61.0], ["M9", 58.16, 61.0], ["M9", 106.76, 61.0], ["M9", 160.76, 61.0],
               ["M9", 9.56, 111.0], ["M9", 58.16, 111.0], ["M9", 106.76, 111.0], ["M9", 160.76, 111.0]]
