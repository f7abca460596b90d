# ------------------------------------------------------------------
# pdn.tcl  Rails, M8 and M9 straps and macro connections
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# Strap width and pitch follow from the 3% budget, 21 mV a rail at TT. The
# block is taken at 60 mW, 86 mA at 0.7 V or 4.9 nA/um2, fed once every 50 um
# per rail, so each feed point carries 12 mA. At 0.4 ohm/sq, 1.6 um M9 straps
# every 5.4 um per net act as 1.35 ohm/sq north-south and 0.4 um M8 straps
# every 2.16 um per net as 2.16 ohm/sq east-west, 1.71 ohm/sq on average.
# That sheet drops 12 mA x 1.71 / 2pi x ln(50 um / 1 um), about 13 mV. The M1
# and M2 rails between M9 straps add 0.2 mV and a via stack about 0.7 mV, so
# a rail is near 14 mV (2.0%) before the macros' own share.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset $strap_offset

# The V6 and V8 arrays break the deck's cut spacing at pdngen's own pitch
add_pdn_connect -grid core -layers {M1 M2}
# Each rail meets an M9 strap through a stack of at most two cuts a layer.
# Stacks as wide as the 1.6 um strap blocked the M3 to M7 tracks under every
# strap and left 17,779 M3 shorts in detailed routing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_rows 1 -max_columns 2

# The M8 straps stand in a grid of their own, because inside the rail grid
# pdngen lands the rail stacks on M8 and leaves the rails between M8 straps
# open (PDN-0179). Each M8 strap is centred on a rail of its own net, the
# offset and spacing counting from strap centres and rails alternating every
# 0.27 um, and is narrow enough that the other net's stacks pass beside it.
define_pdn_grid -name upper -voltage_domains CORE

add_pdn_stripe -grid upper -layer M8 -width $cross_width -pitch $cross_pitch -spacing $cross_spacing \
    -offset $cross_offset -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ------------------------------------------------------------------
# Macro connections
# ------------------------------------------------------------------

# The SRAM supply stripes run east-west on M4 and meet every M9 strap that
# crosses the macro. A macro grid defined with the others makes pdngen cut the
# M8 straps at every macro, which leaves the bank cluster and the north strip
# as an island, so the macros are joined in a second pass over the straps
# already built.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary
# The stack from an SRAM's M4 stripe (96 nm tall) to a 1.6 um M9 strap left
# pads on M5 to M7 as wide as the strap and one cut tall: wrong-way shapes
# that break the deck's maximum widths across the preferred direction (M5.W.2
# 480 nm, M6.W.2 640 nm, M7.W.2 640 nm; 21 M7.W.2 markers over u_src1_odd in
# DRC seeds 2 and 3 of run 13). Four cuts a crossing keep each pad near 0.4 um.
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_rows 1 -max_columns 4

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
