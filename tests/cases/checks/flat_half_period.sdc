# Small flat case with the period cut in half
source tests/cases/checks/flat_pass.sdc
create_clock -name clk -period [expr {$core_period / 2}] [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
