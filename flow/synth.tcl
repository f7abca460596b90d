# ------------------------------------------------------------------
# synth.tcl  Yosys synthesis of nacrite to ASAP7 LVT
# ------------------------------------------------------------------

yosys -import

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $::env(LIB_DIR)
set out_dir   $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set seq_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib]
set macro_libs [list \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib]

foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
    read_liberty -lib $lib
}

# Cells the flow never maps to. DFFHQx4 has no scan twin, and the small
# xp and x1p sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

read_slang --top nacrite {*}$rtl_files
hierarchy -check -top nacrite

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# ABC runs once, after the flops are mapped, with the delay target below.
# The kit adder cells (FAx1, HAxp5) stay unused because the stock adder map
# made the multipliers slow at this size.
synth -top nacrite -flatten -noabc
opt -purge

# Name each flop after the register it drives, so reports and the scan
# step can find units by prefix.
yosys rename -wire -suffix _reg t:\$_*DFF*

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
abc -D 700 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
autoname
check

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

# Reset synchronizer flops stay plain flops, so the scan step skips them.
# A flop that samples rst_n directly is a first stage too, even after it has
# been merged with a flop of another module.
tee -q -o $out_dir/scan_exempt.txt select -list \
    t:DFFHQN* a:src=*reset_sync.v* %i \
    w:rst_n %co:+\[D\] t:DFFHQN* %i

tee -o $out_dir/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args \
    -liberty $platform/lib/NLDM/fakeram_256x64.lib -liberty $platform/lib/NLDM/fakeram7_256x32.lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/nacrite.v
