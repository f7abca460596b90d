# ------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ------------------------------------------------------------------

set design_name         nacrite
set thread_count        8

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set vt_flavors          {L R SL}
set scan_flop_master    SDFHx1_ASAP7_75t_L
set scan_flop_pattern   SDFH*
set plain_flop_pattern  DFFHQN*
set tap_master          TAPCELL_ASAP7_75t_L
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set macro_masters       {fakeram_256x64 fakeram7_256x32}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core_utilization    0.52
set core_aspect         1.4
set core_size           {169.722 121.230}
set utilization_margin  0.01
set aspect_margin       0.01
set core_margin         2.16
set site_name           asap7sc7p5t
set channel_width       40.0
# The upper banks' lowest pins lie 48 nm above their edge, and M4 needs
# 72 nm from a pin to the wide obstruction of the bank below
set bank_gap            0.144
set macro_halo          2.0
set tap_distance        25
set pin_order_file      constraints/pin_order.txt
set north_pin_layer     M5
set west_pin_layer      M4

# Macro plan: instance, side of the block, orientation
set macro_plan {
    u_src0_even  cluster_view0_south  MY
    u_src0_odd   cluster_view0_north  MY
    u_src1_even  cluster_view1_south  R0
    u_src1_odd   cluster_view1_north  R0
    u_ref        west_half_northeast  MY
    u_depth      west_half_south      MY
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set strap_width         1.6
set strap_pitch         5.4
set strap_spacing       1.1
set strap_offset        2.0
set cross_width         0.4
set cross_pitch         2.16
set cross_spacing       0.41
# The first M8 strap sits on the fourth rail. From the second, a strap fell
# on the top core edge, where pdngen clipped it and its V8 array merged with
# the top rail's stack (V8.W.1 and M8.L.1).
set cross_offset        0.81

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density       0.62
set channel_max_utilization 0.55
set setup_margin        0.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers       {M2 M7}
set clock_layers        {M4 M7}
set supply_layers       {M8 M9}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chain_count    16
set fabric_scan_chains  2

# ==================================================================
# Back end: scan stitching, clock tree, routing and finishing
# ==================================================================

# ------------------------------------------------------------------
# Back-end threads
# ------------------------------------------------------------------

set backend_threads     [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 4}]

# ------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------

set lockup_master       DLLx1_ASAP7_75t_L
set scan_buffer_master  BUFx2_ASAP7_75t_L
set scan_band_height    5.0
set scan_balance_margin 0.05
set sync_first_stage    {*_sync.stage1*}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_wire_layer    M5
set clock_gate_pattern  ICG*
set clock_tap_buffer    BUFx4_ASAP7_75t_L
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_tap_reach     60.0
set clock_tap_delay     25.0
set clock_gate_delay    25.0
set clock_wire_delay    0.3
set clock_trunk_delays  1
set clock_trim_rounds   8
set clock_trim_passes   3
set clock_coarse_tolerance 20.0
set clock_trim_tolerance 8.0
set clock_tap_sizes     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_setup_margin    0.0
set cts_hold_margin     10.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_adjustment    0.25
set route_iterations    64
set antenna_iterations  5

# ------------------------------------------------------------------
# Routed-database ECO
# ------------------------------------------------------------------

set eco_change_list     flow/eco_changes.txt
set eco_setup_margin    0.0
set eco_hold_margin     8.0
set eco_route_attempts  4

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

set fill_cells          {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set extraction_rules    rcx_patterns.rules
