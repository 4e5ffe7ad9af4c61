# attn_top, scan shift

# Shift clocks
# The tester runs both clocks at 10 ns. No chain mixes them, so they stay apart as in function.
set period 10000.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core ports
# Every port gets 40% of the shift period on its own clock.
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * $period}]
set core [at_mean_arrival clk]
# Chain 36 holds the hclk flops, so its ports count from hclk.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {rst_n s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready scan_en}] $core_chain_inputs]
set core_outputs [concat [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}] $core_chain_outputs]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB ports
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[36]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[36]}]
set_input_delay {*}$fabric -max $budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Crossings between clk and hclk
# The core state and the framing flag reach hclk through two-flop synchronizers. In shift these
# paths end on data pins that the scan mux does not select, and they keep the functional bound.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous in function and no chain crosses them, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The start request passes a synchronizer, and SCALE and LENGTH are held stable by the handshake.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous in function and no chain crosses them, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
