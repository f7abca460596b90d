# ------------------------------------------------------------------
# nacrite_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period   10000.0
set fabric_period 10000.0

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# Tester drives rst_n past the core reset synchronizer u_reset_sync; hresetn
# has no synchronizer, and test_mode does not reach it
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The tester and pad ring keep 40% of the shift period
set stream_delay  4000.0
set fabric_delay  4000.0
set control_delay 4000.0

source [file join [file dirname [info script]] nacrite_common.sdc]
