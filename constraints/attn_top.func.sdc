# attn_top, functional mode

# Core clock
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_en low, as the tester does outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Input and output streams
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core -max 330 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 300 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Core reset
# rst_n comes from the die's reset synchronizer, which sits with the tensor-memory router, and is
# registered at the south pins like the stream inputs, so it gets the stream's budget.
set_input_delay {*}$core -max 330 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports
# The chain ports carry nothing in this mode: the integration holds scan_in and leaves scan_out
# unread, and the tester uses them only in shift. They get 10% of the core period, so that their
# paths stay bounded without reserving the tile ports' 40% for a signal that never switches.
# Chain 36 holds the hclk flops, so its ports count from hclk.
set scan_budget [expr {0.1 * $core_period}]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_inputs [concat [get_ports scan_en] $core_chain_inputs]
set core_scan_outputs $core_chain_outputs
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# AHB-Lite slave
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1200 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]

# Crossings between clk and hclk
# The core state and the framing flag reach hclk through two-flop synchronizers. Bound each path
# to one core period so that the first stage has a full hclk cycle to settle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The start request passes a synchronizer, and SCALE and LENGTH are held stable by the handshake
# from the request to the answer. One core period keeps their capture within the commit delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
