# attn_top, layout

# Core clock
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_en is left free here, unlike in the sign-off modes. With it held at 1 the timer passes no
# edge through the clock gates, and the shift paths behind them would get no hold repair.

# Port environment
# Every input, the clocks too, is driven by BUFx4 into 5 fF output loads as in sign-off, so that
# repair sees the wire behind each pin. The timing views take a 15 ps edge instead, because a
# timing model counts the driving cell into every arc (attn_top.views.sdc).
if {[info exists port_edge_only] && $port_edge_only} {
    set_input_transition 15 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
# The chain ports have no function in this mode. They get 40% of the core period, as the tile
# ports do, so that their paths stay bounded.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan ports change only at the shift rate, so their setup checks get 13 core periods (9.6 ns,
# within the 10 ns shift period) and their hold checks stay at the launching edge.
set scan_ports [get_ports {scan_en scan_in*}]
set_multicycle_path -setup 13 -from $scan_ports
set_multicycle_path -hold 12 -from $scan_ports
set_multicycle_path -setup 13 -to [get_ports scan_out*]
set_multicycle_path -hold 12 -to [get_ports scan_out*]

# The hclk chain takes scan_in and scan_en into hclk registers and ends at scan_out, so the crossing
# bounds below would time these paths at one core period, counted from a clk register's latency. The
# bounds from and to the scan ports are more specific and win, giving them the same 13 core periods.
set_max_delay [expr {13 * $core_period}] -from $scan_ports -to [get_clocks hclk]
set_max_delay [expr {13 * $core_period}] -from [get_clocks hclk] -to [get_ports scan_out*]

# AHB-Lite slave
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1200 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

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
