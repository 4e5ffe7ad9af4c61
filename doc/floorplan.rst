Floorplan
=========

The top level is eight hardened ``attn_tile`` macros in two columns of four,
with a spine between them that holds the ten ``fakeram_256x128`` SRAMs and all
of the top's own logic. Every tile turns its pin edge toward the spine, so the
beats, results and clocks cross only the narrow gap between a tile and the
spine. The spine's SRAMs stand upright in a grid of three rows and four
columns, with strips of standard cells beside their pin edges. The two slots at
the centre of the grid are left empty for the feeders and the central
distribution stage, so that every tile is about equally far from them.

.. figure:: images/attn_top_floorplan.png
   :alt: Floorplan of attn_top with its tiles, SRAMs, strips, regions and pin groups

   The floorplan of ``attn_top`` as built. Each SRAM is labelled with its role
   and its wrapper, which holds the macro as ``u_macro``. The number of a key or
   value SRAM is the ping-pong half of its store, and A and B are the two SRAMs
   of that half, which hold the low and high 128 bits of each input word. The
   two result SRAMs take alternate jobs. Dark bars mark the pin edges of the
   tiles and SRAMs, and hatched grey the strips of standard cells. The red boxes
   are the region of the AHB slave and the small regions that keep each tile's
   clock gate beside its clock pin. The ticks outside the die are the pins of
   each group, with ``scan_en`` among the scan pins.

``make top-floorplan-picture`` draws this picture from the floorplan and final
DEF files of the top, and ``make pictures`` draws it together with the tile's
picture below. Run the target again whenever the layout changes.

The flow builds this floorplan from ``flow/attn_top/``. ``floorplan.tcl`` sizes
the die, ``macro_place.tcl`` places the tiles and SRAMs and trims the rows,
``pins.tcl`` constrains the pins and ``pdn.tcl`` draws the power grid. Each
script reads the macro sizes from their LEF files and the netlist's cell area
from the database, so you never edit a coordinate by hand. The flow draws the
placed and the routed top to ``build/attn_top/3_place.png`` and
``build/attn_top/6_final.png``.

Sizes
-----

Tile outline
~~~~~~~~~~~~

The tile is sized at 68% utilization of its synthesized netlist, with every
flop counted at the size of its scan flop, because the scan swap follows the
floorplan. The first synthesis gave 5,136 um2 with 6,503 scan flops, so the
core needs 7,553 um2. With the tile 70 um tall and four rows of margin
(1.08 um) on every side, the core is 251 rows (67.77 um) high and 111.456 um
wide, and the tile is 113.616 x 70 um. The top reads this outline from the
tile's LEF when it runs.

Tile columns
~~~~~~~~~~~~

The tile pitch is the tile height plus a 10 um channel, rounded up to a
multiple of 0.192 um. That is a common multiple of the M4 and M6 track pitches,
so every copy of the tile keeps its pins on the top's tracks.

==========================  =========================================  ===========
Quantity                    Derivation                                 Value
==========================  =========================================  ===========
tile pitch                  ceil((70 + 10) / 0.192) x 0.192            80.064 um
channel                     80.064 - 70                                10.064 um
column height               3 x 80.064 + 70                            310.192 um
die height                  rounded up to 1,149 rows of 0.27 um        310.230 um
==========================  =========================================  ===========

The channels must not exceed 12 um. They carry only routing, and the middle
one brings the AHB port in from the west edge.

Spine and utilization
~~~~~~~~~~~~~~~~~~~~~

Top utilization is the top's standard-cell area plus the SRAM footprints,
over the spine area. The spine is the full die height between the two tile
columns. The starting target is 62%, with flops counted as scan flops, as for
the tile.

The spine holds, from west to east, a 2.16 um gap at the tile pins, an outer
strip, two SRAM columns back to back, the central strip, two more SRAM columns,
the other outer strip and another 2.16 um gap. The gaps have no rows, so the
tile pins stay free for the router. The three strips are equal, and none is
narrower than 5.4 um, which leaves 4.4 um of rows beside an SRAM after its
1 um keep-out.

======================================  ============================================  ===========
Quantity                                Derivation                                    Value
======================================  ============================================  ===========
standard cells                          13,256 cells, 5,546 flops as scan flops       2,630 um2
SRAM footprints                         10 x 16.72 x 84                               14,045 um2
spine area at 62%                       (2,630 + 14,045) / 0.62                       26,895 um2
spine width for that area               26,895 / 310.23                               86.7 um
strip width                             (86.7 - 2 x 2.16 - 4 x 16.72) / 3 = 5.17      5.4 um
spine width                             2 x 2.16 + 4 x 16.72 + 3 x 5.4                87.426 um
utilization at the floorplan            16,675 / (87.426 x 310.23)                    61.5%
die width                               2 x 113.616 + 87.426                          314.658 um
die                                                                                   314.658 x 310.230 um
aspect                                                                                1.014
======================================  ============================================  ===========

The strip minimum binds at the first synthesis, so utilization starts just
under its target. With the earlier estimate of 3,000 um2 of cells the same
rule gives a spine of 88 um and 62.5%. The whole die, tiles included, is at
about 82%, but that figure is not the target.

SRAM grid
~~~~~~~~~

The SRAM pins are M4 stubs on one vertical edge, so the SRAMs are never
rotated, only mirrored. Columns 1 and 4 face outward onto the outer strips
(R0 and MY), and columns 2 and 3 face the central strip (MY and R0). The middle
row is centred on the die, and the rows are 84 + 10 um apart, rounded up to
2.16 um, which keeps the SRAM pins on M4 tracks and the cell rows whole.

=======================  =====================================================  =============
Quantity                 Derivation                                             Value
=======================  =====================================================  =============
row step                 ceil((84 + 10) / 2.16) x 2.16                          95.04 um
middle row               round((310.23 - 84) / 2 / 2.16) x 2.16                 112.32 um
south and north rows     112.32 -/+ 95.04                                       17.28, 207.36 um
gaps between rows        95.04 - 84                                             11.04 um
south and north bands    17.28, and 310.23 - 291.36                             17.28, 18.87 um
strip width              (198.882 - 115.776 - 4 x 16.72) / 3                    5.409 um
=======================  =====================================================  =============

The strip comes out 0.009 um wider than 5.4 um because the die width is
rounded to whole sites.

Macro placement
---------------

Tiles 0 to 3 climb the west column from the south edge and tiles 4 to 7 the
east column. Tile 0 is drained first, and it sits next to the result SRAMs and
the output pins. Each tile's chains also land on the same side of the south
edge as the tile.

Within each store the A SRAM is west and the B SRAM east, so each half of the
256-bit input word fans out on one side of the spine. The result SRAMs take the
inner slots of the south row, below the output pins. The keys use the middle
row's outer slots and the north row's inner slots, and the values the outer
slots of the south and north rows. The two key SRAMs of the middle row face
the empty centre slots rather than the outer strips, because their read data
goes to the feeders there. Facing outward, that data had to cross back over
the SRAM on M6 beside the beat distribution, and global routing overflowed
by 1,123 tracks beside tiles 1, 2, 5 and 6; facing the centre, 79.

========================  =========  =================  ===========
Instance                  Role       Location (um)      Orientation
========================  =========  =================  ===========
u_tile_0                  tile 0     0, 0               R0
u_tile_1                  tile 1     0, 80.064          R0
u_tile_2                  tile 2     0, 160.128         R0
u_tile_3                  tile 3     0, 240.192         R0
u_tile_4                  tile 4     201.042, 0         MY
u_tile_5                  tile 5     201.042, 80.064    MY
u_tile_6                  tile 6     201.042, 160.128   MY
u_tile_7                  tile 7     201.042, 240.192   MY
u_value_sram_0_a.u_macro  value 0 A  121.185, 17.28     R0
u_result_sram_0.u_macro   result 0   137.905, 17.28     MY
u_result_sram_1.u_macro   result 1   160.033, 17.28     R0
u_value_sram_0_b.u_macro  value 0 B  176.753, 17.28     MY
u_key_sram_0_a.u_macro    key 0 A    121.185, 112.32    MY
u_key_sram_0_b.u_macro    key 0 B    176.753, 112.32    R0
u_value_sram_1_a.u_macro  value 1 A  121.185, 207.36    R0
u_key_sram_1_a.u_macro    key 1 A    137.905, 207.36    MY
u_key_sram_1_b.u_macro    key 1 B    160.033, 207.36    R0
u_value_sram_1_b.u_macro  value 1 B  176.753, 207.36    MY
========================  =========  =================  ===========

``macro_place.tcl`` finds the SRAMs by their master and reads the role from
the instance name (store, half, A or B). It stops if a name gives no role or
two SRAMs claim one slot. All macros are locked after placement.

Keep-outs
~~~~~~~~~

The core spans the die, because the floorplan refuses macros outside the
core. After macro placement the rows are trimmed to the spine less its two pin
gaps, so the tile columns, the channels and the gaps have no rows and stay
plain. The tap step then cuts the rows 1 um clear of every SRAM. Each row piece
ends in a tap cell at both ends, so even the short pieces beside the SRAMs
have their taps. After the tap step all 3,063 row pieces held a tap, 2,552 of
them shorter than 14 um.

The AHB slave (``u_ahb_regs``) is kept in a 16.72 x 10 um region in the
island's west slot, level with the middle channel. Left free, it follows its
pins into the west strip at the middle channel, which already holds the
registers of tiles 1 and 2. The region is small because the placer keeps all
other cells out of it.

Pins
----

The stream, clock, reset and scan pins are on M5 along the south edge of the
spine, and the AHB pins on M4 and M6 at the mouth of the middle channel on the
west edge. The south edge is shared among the groups by pin count. Each group
has a region rather than an ordered pin group, because a pin group needs one
unbroken run of slots and the M5 straps cross the edge every 2.7 um.

======  ====================  ====================================================================
Edge    Span (um)             Pins
======  ====================  ====================================================================
south   115.776 to 121.471    ``scan_in[15:0]``, ``scan_out[15:0]`` (tiles 0 to 3)
south   121.471 to 144.249    ``s_axis_tdata[127:0]``
south   144.249 to 155.638    ``m_axis_tdata[63:0]``
south   155.638 to 159.020    ``clk``, ``rst_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
                              ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``scan_en``,
                              ``scan_in[36:32]``, ``scan_out[36:32]``
south   159.020 to 170.409    ``m_axis_tdata[127:64]``
south   170.409 to 193.187    ``s_axis_tdata[255:128]``
south   193.187 to 198.882    ``scan_in[31:16]``, ``scan_out[31:16]`` (tiles 4 to 7)
west    150.564 to 159.628    ``hclk``, ``hresetn`` and every ``ahb_*`` port (88 pins)
======  ====================  ====================================================================

Boundary buffers
~~~~~~~~~~~~~~~~

Every south input that reaches a register or gate drives one fixed
``BUFx4_ASAP7_75t_L`` in the lowest four rows of the band below the south
SRAM row, and ``clk`` drives a ``BUFx12_ASAP7_75t_L`` there, which is the root
of the core tree. The buffers stand within 1.2 um of their pins and in the
pins' order, and they and the wires from the pins are ``dont_touch``, so the
top's timing models see each pin as the layout does. ``scan_in[32]`` to
``scan_in[36]`` get theirs right after the scan stitch, the others before
global placement (``flow/attn_top/boundary_buffers.tcl``). The AHB pins,
``hresetn`` and ``hclk`` have no buffers, because only the plain channels
reach the spine from the west edge.

.. image:: images/attn_top_band.png
   :width: 100%
   :alt: South edge of the routed top, boundary buffers highlighted

The picture shows the lowest 4 um of the routed spine, from the west row end
to the east one, with the boundary buffers highlighted and the M5 pins along
the edge (``make top-band-picture``).

Power grid
----------

Tiles bring their supplies out as M6 straps, and the SRAMs as M4 stripes
across their full width. The top adds rails and straps in the spine and three
die-wide layers above the tiles.

=====  =========  ===========  ==============================  ======================================
Layer  Direction  Width (um)   Pitch of a VDD and VSS pair     Reach
=====  =========  ===========  ==============================  ======================================
M1     across     0.018        0.54 (rails)                    cell rows
M2     across     0.018        0.54 (rails)                    cell rows
M5     up         0.12         2.7                             spine, and over the SRAMs to their M4
M6     across     0.288        5.4                             spine
M7     up         0.544        10.8                            die, over the tiles' M6 pins
M8     across     1.6          6.25, VSS 3.125 from VDD        die
M9     up         1.6          6.25, VSS 3.125 from VDD        die, under the bumps
=====  =========  ===========  ==============================  ======================================

M5 repeats every 2.7 um so that every strip holds a strap of each net, however
narrow it is. Signals use M1 to M7, and M8 and M9 carry only supplies.

=============  =============  =============================================================
Connection     Cut pitch      Reason
=============  =============  =============================================================
M6 to M7       0.078 um       the default via arrays break the V6 spacing rule
M7 to M8       0.078 um       V7 needs the same spacing
M8 to M9       0.114 um       the default arrays break the V8 rules
tile M6 to M7  0.078 um       as M6 to M7
SRAM M4 to M5  default
=============  =============  =============================================================

The platform gives M8 and M9 no resistance, and the flow's own drop analysis
stops without one, so ``pdn.tcl`` sets them to the extraction rules' values.
Sign-off uses the kit's resistances whatever the flow sets.

Bumps and drop
--------------

The top is fed from VDD and VSS bumps on the die's bump grid, 50 um apart for
each rail, with 16 um pads. The VDD lattice starts 9.375 um west of and
12.5 um below the die centre, and the VSS lattice is its mirror image through
the centre. The M9 straps are drawn from the same centre, with VDD straps
1.5625 um west of it and then every 6.25 um, and VSS halfway between. Every pad
therefore lies over two straps of its own net, 1.5625 um and 4.6875 um from
its centre.

The first grid had M8 and M9 straps every 12.5 um. The routed top then dropped
2.9% on VDD and 2.6% on VSS at the corner tiles, against the 2.5% share,
because each tile draws 25.4 mW at full rate on 7,953 um2, about 3.2 W/mm2,
twice the density assumed below. Halving the pitch of both layers doubled
their conductance.

A bump is modelled as the points along those two straps under its pad, 2 um
apart, eight on each. ``flow/attn_top/sources.py`` reads the M9 straps from
the DEF and the bump pitch and pad size from ``pdn.tcl``, checks that every pad
lies over two straps of its net, and writes the points to
``signoff/attn_top.sources.toml``. With this die there are 36 bumps and 576
points for each rail. Run the script again whenever the die or the grid
changes.

The 3% static drop is shared as 0.5% inside a tile and 2.5% from the bumps to
the tile and SRAM pins. A grid analysis of the placed top gave the following,
at 1.7 W/mm2 over the die (165.9 mW at 0.7 V). Each SRAM drew 3 mW, each tile
its share by area (13.5 mW), and the spine's cells the remaining 27.8 mW in
proportion to their area. The layer resistances were sign-off's.

===========================  ==============  ==============
Sources                      VDD             VSS
===========================  ==============  ==============
points under each pad        1.18% (8.3 mV)  1.20% (8.4 mV)
one point a bump             2.12%           2.13%
===========================  ==============  ==============

The worst points were the corner tiles, which are furthest from a full set of
bumps. These figures are estimates. The tile was an abstract without its own
grid, so its internal drop is not included, and the power was the assumed
density, not the workload's.

First placement
---------------

A placement of the first top netlist checked the strip densities, cell area
over row area in each part of the spine.

===========================  ========  =============
Part                         Density   Note
===========================  ========  =============
west strip, south row        36%
west strip, middle row       47%       middle channel
west strip, north row        51%
central strip, south row     56%       result SRAMs
central island               30%       feeders, central stage, AHB slave
central strip, north row     24%
east strip, south row        52%
east strip, middle row       44%       middle channel
east strip, north row        52%
south band                   28%       stream ports
gaps between rows            35%, 30%
north band                   1%
===========================  ========  =============

No strip is over 60% before clock tree and repair. Placement added about one
point of utilization (62.6% over the spine between the tile columns). These
runs used an abstract of the tile with the outline above, its pins on M4 along
the east edge and M6 supply straps every 5.4 um, because the tile's own
abstract comes only after its routing. The clock tree, routing and sign-off
were not run on the top yet.

Tile floorplan
--------------

All 418 signal pins of the tile stand on its east edge, on M4, which faces the
spine in the west column and, mirrored, in the east column. The key pins take
the upper half of the edge, and the value, result, scale and drain pins the
lower half, with each scan chain's pins beside its quarter. The supply pins
are the tile's M6 straps.

The weight unit and its logic are fenced over the lower half of the east edge,
beside the value and result pins, and the fence is released after global
placement, so that repair and clock tree cells are free. The elements are not
fenced. The placer keeps the chain in rough order, with element 0 in the upper
half toward the key pins and element 15 beside the weight unit.

.. figure:: images/attn_tile_floorplan.png
   :alt: Floorplan of attn_tile with the weight unit fence and its pin groups

   The floorplan of ``attn_tile`` in the orientation of the west column. The
   hatched box is the fence of the weight unit (region ``weight_unit``, cells of
   ``u_weight``) as the floorplan sets it. The ticks beside the east edge are
   the pins of each group where the final layout places them, with ``scan_en``
   among the scan pins.

``make tile-floorplan-picture`` draws this picture from the tile's floorplan
and final DEF files.

Tile grid and drop
~~~~~~~~~~~~~~~~~~

The tile's grid is the M1 and M2 rails of every row, M2-to-M5 via stacks where
the rails cross the M5 straps, and M5 and M6 straps with a VDD and VSS pair
every 5.4 um. The M6 straps are the tile's supply pins, on which the top's M7
straps land. Sign-off of the routed tile, with the workload's power on every
cell and the M6 pins as ideal sources, reads a worst drop of 0.39% on VDD and
0.46% on VSS, against the tile's share of 0.5%. That leaves 0.04 points (0.25
mV) of margin. The worst cells are a cluster of large repair inverters and a
clock leaf buffer near (30.8, 57.2) um.

``make tile-drop-split`` solves the grid again with the same cell powers and
with each part made ideal in turn. Its own solve reads 0.47% and 0.54% at the
same cells, more than sign-off's. The cause of that difference was not traced,
so only its shares below are used.

==============================  ======================  =====================
Part made ideal                 Worst drop, VDD         Worst drop, VSS
==============================  ======================  =====================
none                            3.27 mV (0.467%)        3.80 mV (0.542%)
M1 and M2 rails                 1.07 mV (0.153%)        1.13 mV (0.162%)
M2-to-M5 via stacks             2.45 mV (0.350%)        2.79 mV (0.398%)
M5 and M6 straps                2.66 mV (0.379%)        3.12 mV (0.446%)
==============================  ======================  =====================

About two thirds of the worst drop lies on the M1 and M2 rails, which carry a
row's current up to 2.7 um to the nearest stack, a quarter in the stacks and a
fifth in the straps. The straps themselves are not the weak part. If the share
is ever at risk, halve the M5 pitch to 2.7 um, as in the spine. That halves
the length of rail that feeds each stack and the current of each stack, which
would take the rails' part to about a quarter and the stacks' to about a half,
for a worst drop near 0.3% at twice the M5 tracks that the grid takes now.

The plan laid the chain as a serpentine of four rows of four elements with
each element's registers fenced. That floorplan overflowed global routing by
33,381 tracks: the result select gathers 128 bits from every element at the
east edge, and the fences pushed each element's logic into the gaps between
them, so about 2,700 nets crossed one column boundary against about 2,470
horizontal tracks. With only the weight unit fenced, global routing leaves 2
tracks over the derated capacity on 2 edges and none short of real tracks.


Floorplan check
---------------

``scripts/check_floorplan.py`` runs after placement at each level and writes
``check_floorplan.log`` beside the placed DEF. It holds the placed layout and
the flow's settings to this floorplan: utilization, die height, tile columns
and orientation, channels of at most 12 um, upright SRAMs, rows and cells only
in the spine and 1 um clear of every SRAM, pins on their edges, the routing
layers and the scan chains.

At the top it also holds the south inputs to their boundary buffers. Every
south input that reaches a register or gate, and ``clk``, must drive exactly
one cell input, at most 10 um of wire from its pin. That cell must be FIXED,
stand in the rows between the south edge and the south SRAM row, and keep the
order of the pins. No placement blockage or macro halo may cover those rows.
The rules, the list of inputs and the figures of release 1.0 are in "First
cells of the top's inputs" of the own checks, and ``make top-first-cells``
applies the same rules to the routed top.
