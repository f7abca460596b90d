# ------------------------------------------------------------------
# nacrite_func.sdc  Functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period   937.5
set fabric_period 2500.0

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional operation keeps the core reset synchronizer u_reset_sync in the
# rst_n path; hresetn has no synchronizer, and test_mode does not reach it
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

set stream_delay  375.0
set fabric_delay  1250.0
set control_delay 375.0

source [file join [file dirname [info script]] nacrite_common.sdc]
