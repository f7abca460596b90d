# ------------------------------------------------------------------
# nacrite_common.sdc  Port loads, delays, derates and crossings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------

set stream_inputs  [get_ports {task_tdata[*] task_tvalid fill_tdata[*] fill_tdest[*] fill_tlast fill_tvalid cost_tready}]
set stream_outputs [get_ports {task_tready fill_tready cost_tdata[*] cost_tlast cost_tvalid}]
set fabric_inputs  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set core_controls  [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                               scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                               scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                               scan_out[11] scan_out[12] scan_out[13]}]
set fabric_controls [get_ports {hresetn scan_in[14] scan_in[15]}]
set fabric_test    [get_ports {scan_out[14] scan_out[15]}]

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0 [concat $stream_outputs $core_outputs $fabric_test]
set_load 8.0 $fabric_outputs

# ------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------

# Delays count from the mean clock arrival over each clock's registers,
# so they stay right once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

set_input_delay  {*}$core_arrival -max $stream_delay $stream_inputs
set_input_delay  {*}$core_arrival -min 0.0           $stream_inputs
set_output_delay {*}$core_arrival -max $stream_delay $stream_outputs
set_output_delay {*}$core_arrival -min 0.0           $stream_outputs

set_input_delay  {*}$fabric_arrival -max $fabric_delay $fabric_inputs
set_input_delay  {*}$fabric_arrival -min 0.0           $fabric_inputs
set_output_delay {*}$fabric_arrival -max $fabric_delay $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0.0           $fabric_outputs

set_input_delay  {*}$core_arrival -max $control_delay $core_controls
set_input_delay  {*}$core_arrival -min 0.0            $core_controls
set_output_delay {*}$core_arrival -max $control_delay $core_outputs
set_output_delay {*}$core_arrival -min 0.0            $core_outputs

# Scan chains 14 and 15 hold the hclk flops, so their ports count from hclk
set_input_delay  {*}$fabric_arrival -max $control_delay $fabric_controls
set_input_delay  {*}$fabric_arrival -min 0.0            $fabric_controls
set_output_delay {*}$fabric_arrival -max $control_delay $fabric_test
set_output_delay {*}$fabric_arrival -min 0.0            $fabric_test

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------

# Each clk/hclk path ends in a two-flop synchronizer, in the Gray task count
# that is taken only when two samples agree, or in the held configuration that
# the commit handshake copies while it stands still. Bound them to one core
# period, since the two clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Hold between unrelated clocks has no meaning on these paths
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is asynchronous and lands only on the reset synchronizer, so it keeps
# the same bound in place of a timed edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous pin
set_false_path -hold -from [get_ports rst_n]
