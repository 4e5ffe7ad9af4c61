Tile global route overflow from the register fences
===================================================

The first global route of the tile stopped with congestion. The tile had been placed with each
element's registers fenced in a box inside a serpentine of four rows of four elements, and the
weight unit's registers in a box at the east end of the bottom row. The clock tree stage before it
had met timing (setup +11.6 ps at the slow corner, hold +5.5 ps at the fast corner).

The first routes overflowed by 61,576 tracks on 25,073 gcell edges, and after the congestion
rounds 33,381 tracks on 17,770 edges were left.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

Almost all of the overflow was horizontal (31,908 of 32,763 tracks in the congestion report), in
two bands at x = 55 to 65 um and 75 to 85 um that ran the full height of the tile. These are the
fenced register boxes of the two element columns nearest the pins. The placer keeps every cell that
is not a member out of a fence, and synthesis names registers only, so each box held registers
alone at 64% density while the element's multipliers and adders were packed into the 8.6 um gaps
between boxes, shared with the neighbouring element. Every register-to-logic net crossed a box
edge, and all east-west traffic had to pass over the flop pins of the boxes.

The traffic itself is large. On the column boundary at x = 68.5 um, 2,708 nets crossed, of which
1,082 belong to the result select, which gathers 128 bits from each of the 16 elements into
``result_data`` at the east edge. The global router's derated resources (GRT-0053) give about 2,470
horizontal tracks across any vertical line of the tile. The placer had already estimated the top 5%
of horizontal demand at 1.54 times the target, with 312,752 um of wire.

Trials
------

Each trial below is one global route of the clock tree database of that placement, run alone with
congestion allowed, so the figures compare the placements and not the flow's repair.

======================================================  ==================  ================
Placement                                               Layer adjustment    Overflow, tracks
======================================================  ==================  ================
register fences, serpentine                             0.25 on M2 to M6    33,381
register fences, serpentine                             0.05 on M4 and M6   13,357
register fences, serpentine                             0.0 on M4 and M6    6,740
register fences, serpentine                             0.0 on all          4,324
serpentine fences with each element's logic, released   0.25                167,343
after global placement
no fences                                               0.25                5
weight unit fence only, with its logic, released after  0.25                4
global placement
======================================================  ==================  ================

Layer adjustments alone could not close it: even with no derate the tile was over. Fencing the
logic with its element made it far worse, because the serpentine then forced the result words and
the chain hops across every column boundary.

Fix
---

The elements are no longer fenced. ``flow/attn_tile/floorplan.tcl`` assigns each logic cell to the
group of most of its neighbours and fences only the weight unit, with its logic, over the lower
half of the east edge beside the value and result pins. ``flow/attn_tile/post_global_place.tcl``
removes the fence after global placement, so repair, hold and clock tree cells are free. The placer
still lays the chain roughly in order, with element 0 in the upper half toward the key pins and
element 15 beside the weight unit. ``flow/attn_tile/route_layers.tcl`` derates M4 by 0.20 instead
of 0.25, which took the flow's global route from 15 tracks over the derated capacity on 14 gcell
edges to 2 tracks on 2.

=====================================  ===================  =====================
Figure                                 Register fences      Weight unit fence
=====================================  ===================  =====================
placed setup WNS, ideal clock          -16.0 ps             -5.3 ps
estimated wire after placement         312,752 um           163,927 um
cells after the clock tree             35,379               34,155
utilization after the clock tree       72.1%                70.9%
setup WNS, slow, after the tree        +11.6 ps             +14.2 ps
hold WNS, fast, after the tree         +5.5 ps              +5.5 ps
hold buffers at the tree stage         854                  556
SLVT share after the tree              10.2%                5.9%
global route overflow                  33,381 tracks        2 tracks over the
                                                            derated capacity,
                                                            none short of tracks
=====================================  ===================  =====================

Open points
-----------

The serpentine of the specification's floorplan is not kept. The result select is the main reason
it cannot route: a drain that passed results along the chain, one element to the next, would put
128 bits on each boundary instead of up to 1,536, and would let the elements be fenced again. That
is an RTL change and was not tried. The floorplan documents still describe the serpentine.

The two remaining gcell edges over the derated capacity (x = 38.8 um, y = 37.6 to 39.9 um) have
free tracks, and detailed routing finished with no violation. A route with 100 congestion rounds,
or with M4 at 0.15, left 3.
