# attn_top hold buffers of a layout

# Read the layout
foreach lef $::env(HOLD_LEFS) { read_lef $lef }
read_def $::env(HOLD_DEF)
source [file join [file dirname [info script]] hold_chains.tcl]

# Count the hold buffers by cause
set block [ord::get_db_block]
set causes [hold_buffer_causes $block]
set total 0
dict for {cause count} $causes {
    puts [format "hold buffers: %-16s %5d" $cause $count]
    incr total $count
}
puts [format "hold buffers: %-16s %5d" total $total]
