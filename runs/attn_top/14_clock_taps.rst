Top clock taps: SRAMs, stream data registers and scan order
============================================================

These runs fixed each group of hold buffers of ``runs/attn_top/13_hold_causes.rst``
at its cause, in ``flow/attn_top/post_cts.tcl``, and were judged at the clock
tree stage by the hold buffers that the repair after the tree inserted. The
placement was the same in every run but the first, which had no spare cells.

Scan order
----------

The stitch after global placement still cuts each domain into bands, so that
the placed top passes the floorplan check's chain rule. After the tree,
``scan_restitch.tcl`` takes the top's chains apart and stitches them again
through whole leaves: the leaves of a domain are taken west to east and cut
into equal shares, and each chain climbs the west half of its share and comes
back down the east half, leaf by leaf. Neighbours then share a leaf buffer
except at 59 to 76 steps a chain. The scan wire grew from about 2,000 um a
chain to 3,000 to 4,900 um, and the hold buffers at scan inputs fell from 1,491
on the unchanged flow to 41 to 154 (54 at the tree).

.. code-block:: text

   scan restitch: chain 32 on clk, 1373 flops, 59 steps between leaves, 3618 um of scan wire
   scan restitch: chain 36 on hclk, 84 flops, 3 steps between leaves, 203 um of scan wire

SRAM clock pins
---------------

The goal of each SRAM is the mean clock arrival of the registers that write it,
less 50 ps at the slow corner and 30 ps at the fast one, because its input pins
need 50 ps of hold and the write data comes straight from registers with about
20 ps of clock-to-output at the fast corner. The SRAM's clock-to-output of
218 ps leaves its readers free. Three forms were tried:

==================================  =======================  ======================
Form                                SRAMs on feed clock      Hold buffers at SRAMs
                                    (slow corner)            after the tree
==================================  =======================  ======================
chain of x12 buffers on the gate's  582 to 692 ps for a      3,066
own net, one every 30 um            goal of 398 ps
copy of the gate beside the SRAM,   343 to 568 ps            1,045
wired to the eight nearest tree
nets by driver
the same, nets ranked by their      343 to 393 ps            0
nearest pin
the same, with an x12 tap buffer    374 to 396 ps, goal      0
beside that pin                     384 to 385 ps
==================================  =======================  ======================

The chains came out 80 ps a stage, since the estimate prices a long clock wire
on the layers it will be routed on. A gate copy wired straight to a trunk net
of the tree lengthened that net, and the tiles below it, by up to 40 ps (tile 2
at 255 ps against 232 ps). With a tap buffer beside the trunk's pin, the trunk
sees one buffer input. The two result SRAMs sit on the ungated tree and keep an
x12 buffer beside them, now aimed at the same goal.

Each copy of the feed clock's gate (``sram_clock_gate_N``) takes the gate's own
``ENA`` and ``SE`` nets, so the SRAM's clock is gated exactly as before. The
equivalence check compares the SRAMs at their pins.

Stream data registers
---------------------

``port_clocks.tcl`` finds the 256 registers that the ``s_axis_tdata`` pins reach
through their boundary buffer and the enable's mux, and gives the registers of
each leaf a buffer of their own, beside them, on the leaf's input or the net
above, in each size from x8 to x16. It keeps the choice nearest to 20 ps before
the mean at the slow corner and 12 ps at the fast one, with every moved
register within 30 ps of the mean. Moving a whole leaf up a level came out too
early for that limit, and left four leaves at the mean. The valid, last and
ready registers are not reached from a data pin and stay where the tree put
them. At the tree the hold buffers behind data inputs fell to 5 to 22.

Results at the tree
-------------------

=======================  ===========  =======  ========  ========  =========
Figure                   Unchanged    Chains   Gate      Nearest   Tap
                         flow                  copies    pin       buffers
=======================  ===========  =======  ========  ========  =========
hold buffers             1,844        5,160    1,149     147       71
at SRAM pins             --           3,066    1,045     0         0
at scan inputs           --           82       62        54        49
behind data inputs       --           0        22        88        17
at other register data   --           2,012    19        4         5
cells (without spares)   20,960       24,105   19,981    19,095    18,993
cell area (um2)          3,362.5      3,693.8  3,291.0   3,213.6   3,216.5
setup WNS, slow (ps)     +1.4         --       +13.2     +21.6     +25.5
hold WNS, fast (ps)      +7.1         --       +9.3      +7.0      +7.7
=======================  ===========  =======  ========  ========  =========

The causes of the unchanged flow's buffers at the tree were not counted, since
that report came before the count. Why the chains run put 2,012 buffers at
other register data was not traced. It was the only run whose SRAM branch
loaded the feed clock's own nets.

Not checked
-----------

Each figure here is the placement estimate. The global route read the tree 25
to 35 ps later and unevenly, and added 800 to 1,100 hold buffers there, most of
them behind data inputs (``runs/attn_top/16_routed_top.rst``).
