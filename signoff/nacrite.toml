# ------------------------------------------------------------------
# nacrite.toml  Sign-off configuration of the nacrite block
# ------------------------------------------------------------------

include = "signoff/nacrite.limits.toml"
design  = "design.json"

# A metal-only ECO's copy is judged with -D final=FOLDER (and synth=FILE
# for a functional change)
[vars]
final = "build/final"
synth = "build/synth/nacrite.v"

[files]
synth = "$synth"
odb   = "$final/nacrite.odb"
gds   = "$final/nacrite.gds"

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
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot", "ahb_trans[0]",
          "task_tdata[51]", "task_tdata[52]", "task_tdata[53]", "task_tdata[54]", "task_tdata[55]",
          "task_tdata[56]", "task_tdata[57]", "task_tdata[58]", "task_tdata[59]", "task_tdata[60]",
          "task_tdata[61]", "task_tdata[62]", "task_tdata[63]"]
reason = "HBURST and HPROT are ignored, HTRANS[1] alone marks an active transfer, and task bits 63 to 51 are reserved (interface sections 3 and 6)"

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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The test-mode entry comes first, since it leaves out the main mode
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, synchronized on both edges by u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.commit_request_reg", "u_config.commit_ack_reg", "u_config.core_busy_reg",
          "u_config.task_count_gray*"]
reason = "commit handshake levels and busy flag; the Gray task count is taken only when two successive samples agree"

[[crossing]]
scheme = "qualified"
from   = ["held_*"]
reason = "held configuration, copied only while the synchronized commit request is high and the fabric side refuses writes to it"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make views-commit copies each from the build into views/
[[rebuilt]]
built     = "build/handoff/nacrite.lef"
committed = "views/nacrite.lef"

[[rebuilt]]
built     = "build/final/nacrite_slow.lib"
committed = "views/nacrite_ss.lib"

[[rebuilt]]
built     = "build/final/nacrite_fast.lib"
committed = "views/nacrite_ff.lib"

[[rebuilt]]
built     = "build/final/nacrite_typical.lib"
committed = "views/nacrite_tt.lib"

[[rebuilt]]
built     = "build/final/nacrite_slow_min.lib"
committed = "views/nacrite_ss_min.lib"

[[rebuilt]]
built     = "build/final/nacrite_fast_min.lib"
committed = "views/nacrite_ff_min.lib"

[[rebuilt]]
built     = "build/final/nacrite_typical_min.lib"
committed = "views/nacrite_tt_min.lib"

[[rebuilt]]
built     = "build/handoff/nacrite_func_slow.sdc"
committed = "views/nacrite_func_ss.sdc"

[[rebuilt]]
built     = "build/handoff/nacrite_func_fast.sdc"
committed = "views/nacrite_func_ff.sdc"

[[rebuilt]]
built     = "build/handoff/nacrite_shift_slow.sdc"
committed = "views/nacrite_shift_ss.sdc"

[[rebuilt]]
built     = "build/handoff/nacrite_shift_fast.sdc"
committed = "views/nacrite_shift_ff.sdc"

[[rebuilt]]
built     = "build/handoff/nacrite_chains.txt"
committed = "views/nacrite_chains.txt"
