# Port slacks of attn_top

proc require_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        puts "model_check: FAIL $what is missing: $path"
        exit 1
    }
}

set side $::env(MODEL_CHECK_SIDE)
puts "model_check: $side session, corner $::env(MODEL_CHECK_CORNER)"
set_thread_count 1

# Read the corner's libraries
foreach lib $::env(MODEL_CHECK_LIBS) {
    require_file $lib "Liberty file"
    read_liberty $lib
}

# Link the model's wrapper or the extracted layout
require_file $::env(MODEL_CHECK_NETLIST) "netlist"
read_verilog $::env(MODEL_CHECK_NETLIST)
link_design $::env(MODEL_CHECK_DESIGN)
if {$side eq "layout"} {
    require_file $::env(MODEL_CHECK_SPEF) "top SPEF"
    read_spef $::env(MODEL_CHECK_SPEF)
}

# Core clock
set core_period 740.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clocks are ideal at the ports and propagate through the layout's trees, which the model holds
# in its arcs. The clock ports get the 15 ps edge that the model was written with, so that the
# data ports are judged on their own pins. A session for one clock's pin drives that clock as
# sign-off does, and the model then charges the pin's capacitance as one lumped load.
set_propagated_clock [all_clocks]
set driven_clock $::env(MODEL_CHECK_DRIVEN_CLOCK)
if {$driven_clock ne "" && [lsearch -exact {clk hclk} $driven_clock] < 0} {
    puts "model_check: FAIL no clock port $driven_clock"
    exit 1
}
foreach clock_port {clk hclk} {
    if {$clock_port eq $driven_clock} {
        puts "model_check: $side: $clock_port driven by BUFx4_ASAP7_75t_R"
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock_port]
    } else {
        set_input_transition 15 [get_ports $clock_port]
    }
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Input and output streams
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay -clock clk -max 330 $stream_inputs
set_input_delay -clock clk -min 0 $stream_inputs
set_output_delay -clock clk -max 300 $stream_outputs
set_output_delay -clock clk -min 0 $stream_outputs

# Core reset
set_input_delay -clock clk -max 330 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# Scan ports
set scan_budget [expr {0.1 * $core_period}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk -max $scan_budget $core_scan_inputs
set_input_delay -clock clk -min 0 $core_scan_inputs
set_output_delay -clock clk -max $scan_budget $core_scan_outputs
set_output_delay -clock clk -min 0 $core_scan_outputs
set_input_delay -clock hclk -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay -clock hclk -min 0 [get_ports {scan_in[36]}]
set_output_delay -clock hclk -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay -clock hclk -min 0 [get_ports {scan_out[36]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay -clock hclk -max 1200 $ahb_inputs
set_input_delay -clock hclk -min 0 $ahb_inputs
set_output_delay -clock hclk -max 1200 $ahb_outputs
set_output_delay -clock hclk -min 0 $ahb_outputs

# Crossings between clk and hclk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# On-chip variation
# Both sessions take the functional derates. The model's setup and hold checks already carry the
# derates it was written with, and its clock-to-output arcs are cell delays that get derated here
# as the layout's cells do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
}

proc worst_slack {direction delay port} {
    # Return the worst slack of the paths from an input or to an output, or none
    set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    return [format %.2f [get_property [lindex $ends 0] slack]]
}

# Write each port's slacks with scan_en free, as the model was written, then held at 0
set figures [open $::env(MODEL_CHECK_FIGURES) w]
set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
foreach mode {free func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    foreach port $inputs {
        puts $figures "$mode $port setup [worst_slack from max [get_ports $port]]"
        puts $figures "$mode $port hold [worst_slack from min [get_ports $port]]"
    }
    foreach port $outputs {
        puts $figures "$mode $port max [worst_slack to max [get_ports $port]]"
        puts $figures "$mode $port min [worst_slack to min [get_ports $port]]"
    }
    puts "model_check: $side $mode: [llength $inputs] inputs and [llength $outputs] outputs timed"
}
close $figures
puts "model_check: slacks written to $::env(MODEL_CHECK_FIGURES)"
