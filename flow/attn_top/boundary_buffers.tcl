# attn_top boundary buffers

source [file join [file dirname [info script]] pin_buffers.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Buffer every south input that reaches a cell
# The top's own scan inputs have no loads until the stitch, which buffers them itself. The buffers
# and the wires from the pins are dont_touch, so that repair neither moves, resizes nor removes them.
set ports {}
set idle {}
foreach bterm [south_inputs $block] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
        lappend idle [$bterm getName]
        continue
    }
    lappend ports $bterm
}
puts "boundary buffers: [llength $ports] south inputs with loads, [llength $idle] without: $idle"
insert_pin_buffers $block $ports [$db findMaster $::env(PIN_BUFFER_CELL)] [$db findMaster $::env(PIN_CLOCK_BUFFER_CELL)] \
    $::env(PIN_BUFFER_ROWS)
