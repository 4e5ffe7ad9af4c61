# attn_top outline

set block [ord::get_db_block]
set db [ord::get_db]

# Read the macro sizes
set tile [$db findMaster attn_tile]
set sram [$db findMaster fakeram_256x128]
if {$tile eq "NULL" || $sram eq "NULL"} {
    error "floorplan: attn_tile or fakeram_256x128 has no LEF in ADDITIONAL_LEFS"
}
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
puts "floorplan: attn_tile $tile_width x $tile_height um, fakeram_256x128 $sram_width x $sram_height um"

# Sum the standard-cell area, each flop at the size of its scan flop
set cell_area 0.0
set flops 0
set srams 0
set tiles 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $sram} {
        incr srams
        continue
    }
    if {$master eq $tile} {
        incr tiles
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {$srams != 10 || $tiles != 8} {
    error "floorplan: expected 10 SRAMs and 8 tiles, found $srams and $tiles"
}
set sram_area [expr {$srams * $sram_width * $sram_height}]
puts [format "floorplan: %.0f um2 of cells with %d scan flops, %.0f um2 of SRAMs" $cell_area $flops $sram_area]

# Look up the row site
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Stack four tiles with plain channels between them
# The tile pitch is rounded up to 0.192 um, a common multiple of the M4 and M6 pitches, so that every
# copy keeps its pins on the top's tracks.
set tile_pitch [expr {0.192 * ceil(($tile_height + $::env(TILE_CHANNEL)) / 0.192 - 1e-6)}]
set channel [expr {$tile_pitch - $tile_height}]
set die_height [expr {$row_height * ceil((3 * $tile_pitch + $tile_height) / $row_height - 1e-6)}]

# Size the spine between the tile columns for the starting utilization, SRAM footprints included
# Each side of the spine keeps 2.16 um free of rows next to the tile pins, and the rest is three
# equal strips beside the four SRAM columns.
set spine_width [expr {($cell_area + $sram_area) / $::env(TOP_UTILIZATION) / $die_height}]
set pin_gap [expr {40 * $site_width}]
set strip [expr {($spine_width - 2 * $pin_gap - 4 * $sram_width) / 3}]
set strip [expr {max(5.4, $site_width * ceil($strip / $site_width))}]
set spine_width [expr {2 * $pin_gap + 4 * $sram_width + 3 * $strip}]
set die_width [expr {$site_width * ceil((2 * $tile_width + $spine_width) / $site_width - 1e-6)}]
set rows_left [expr {$tile_width + $pin_gap}]
set rows_right [expr {$die_width - $tile_width - $pin_gap}]

puts [format "floorplan: tile pitch %.3f um, channels %.3f um" $tile_pitch $channel]
puts [format "floorplan: spine %.3f x %.3f um, strips %.3f um, utilization %.1f%%" \
    [expr {$die_width - 2 * $tile_width}] $die_height $strip \
    [expr {100 * ($cell_area + $sram_area) / (($die_width - 2 * $tile_width) * $die_height)}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Set the outline
# The core spans the die because macros must lie in the core, and macro placement trims the rows to the
# spine. Later steps read the row span and the tile pitch from these block properties.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
odb::dbDoubleProperty_create $block rows_left $rows_left
odb::dbDoubleProperty_create $block rows_right $rows_right
odb::dbDoubleProperty_create $block tile_pitch $tile_pitch
puts "floorplan: DIE_AREA $::env(DIE_AREA)"
