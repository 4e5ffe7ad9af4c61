Top clock tree
==============

The top's tree is built from the ``clk`` port on the south edge to 5,472 registers behind 24 clock
gates, eight tile clock pins and ten SRAM clock pins. It uses the tile's settings: LVT buffers of
drive 4, 8 and 12, clock wires estimated on M5 (``flow/wire_rc.tcl``) and ``-max_skew 40``. The
builder counts each tile pin with the insertion delay of the tile's view, so it clocks the tile
pins about 200 ps before the spine registers.

Tile clock gates
----------------

After the first placement, the eight gates ``tile_clock[t].u_clock`` sat in the central island, 30 to
50 um from the tile pins they clock. ``macro_place.tcl`` now gives each gate a region of 4.32 by
2.16 um in the strip next to its tile's clock pin. The region holds the gate, its enable and reset
registers, the reset-hold shift register and the gate that forms the enable (eight cells). After
routing, every gate lies within 3 um of its tile's pin::

    tile_clock\[0\].u_clock.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 116046 34290 ) S ;
    tile_clock\[4\].u_clock.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 197208 35640 ) N ;

SRAM clock pins
---------------

``pre_cts.tcl`` takes the ten SRAM clock pins off their nets before the tree is built, so that the
builder makes no macro tree of its own. ``post_cts.tcl`` then gives each SRAM an x12 buffer beside its
pin. The buffer is tried on the net that feeds the nearest leaf buffer and on each net above it, up to
the root or the clock gate, and it stays on the net whose arrival is closest to the mean register
arrival.

In the first run the leaf search also counted leaf buffers that drive only clock gates. The result
SRAMs then hung on a branch that ends at the input stream's gates and were clocked 117 ps before the
registers (289 ps against 406 ps). The search now counts only leaves that drive registers.

The eight key and value SRAMs are on the feed clock, whose tree below its gate has only two levels.
Both taps were tried for every SRAM, and all eight stayed on the lower one. The key SRAMs of the
middle row sit about 10 um from a feed leaf and the SRAMs of the north and south rows 50 to 120 um
away. Together they load that net with eight buffers and their wires, and after routing their clock
arrives 37 to 70 ps after the registers' mean, which hold repair pays for.

=============================  =====================  =====================
Clock arrival, slow corner     First run              Now (after routing)
=============================  =====================  =====================
register mean (range)          406 ps (394 to 437)    408 ps (391 to 454)
tile clock pins                192 to 206 ps          180 to 207 ps
result SRAMs                   289 ps                 407 ps
key SRAMs, middle row          435 ps                 447 to 452 ps
value SRAMs, south row         435 ps                 445 ps
key and value, north row       466 to 468 ps          476 to 478 ps
=============================  =====================  =====================

Scan ports into hclk
--------------------

The first repair after the tree spent 4,108 resizes and 527 buffers on 76 endpoints at -179 ps, all at
the ``SE`` and ``SI`` pins of the AHB slave. The crossing bound from ``clk`` to ``hclk`` (one core
period with ``-ignore_clock_latency``) also caught ``scan_en`` and ``scan_in[36]``, whose input delay
now counts from a ``clk`` register's latency of about 400 ps::

    0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -330.940 |   -25064.3 |     88 | u_ahb_regs.ahb_hrdata\[20\]$_SDFFE_PP0P_/SE

The layout constraints now bound the paths from the scan ports to ``hclk`` and from ``hclk`` to
``scan_out`` by 13 core periods, as the other scan paths are. These bounds name ports, so they take
precedence over the crossing bound. The sign-off modes are unchanged.

Results
-------

=====================================  ===============  ===============  ===============
Figure                                 Placed, ideal    First tree       Tree now
=====================================  ===============  ===============  ===============
setup WNS / TNS, clk, slow             -26.6 / -26.6    +13.6 / 0        +0.7 / 0
setup WNS, hclk, slow                  +561.0           -179.1 (76)      +582.6
hold WNS / TNS, clk, fast              -11.8 / -89.3    +7.2 / 0         +6.9 / 0
hold WNS, hclk, fast                   +22.9            +9.5             +20.0
cells (without taps)                   17,647           20,379           20,778
hold buffers                           0                2,063            2,551
clock buffers, clk and hclk            0                414              398
SLVT share                             1.2%             3.4%             1.3%
spine utilization                      63.0%            63.9%            64.0%
=====================================  ===============  ===============  ===============

The placed column is the placement with the gate regions, with ideal clocks. The placement before
the regions read -29.2 ps and -12.2 ps. The builder reports a tree skew of 24 ps for ``clk`` and
0.8 ps for ``hclk``, and the timer puts the ``clk`` registers 85 ps apart over all ways and edges,
derates included. Most of the hold buffers stand in front of the SRAM write data and the scan inputs
(see the routed record).

Release 1.1
-----------

In release 1.1 ``clk`` drives a ``BUFx12_ASAP7_75t_L`` fixed at its pin, and the tree is built
from that buffer's output. The layout constraints also drive both clock ports with ``BUFx4``, as
sign-off does, so the builder now sees the 147 um wire from the ``hclk`` pin to its root. The
builder's report and sign-off's figures on the final layouts of the two releases
(``runs/attn_top/08_boundary_buffers.rst``):

==========================================  ==================  ==================
Figure                                      Release 1.0         Release 1.1
==========================================  ==================  ==================
builder: insertion delay of ``clk``         200.7 to 420.5 ps   216.3 to 442.8 ps
builder: skew of ``clk``, all sinks         219.8 ps            226.5 ps
builder: registers apart, derates included  75.6 ps             84.1 ps
builder: insertion delay of ``hclk``        96.0 to 96.8 ps     153.0 to 153.9 ps
sign-off: mean register arrival, SS         459.2 ps            422.9 ps
sign-off: mean register arrival, FF         264.0 ps            249.6 ps
sign-off: clock skew                        167.5 ps            57.6 ps
sign-off: port skew                         24.7 ps             9.7 ps
final: latest ``clk`` register              592.8 ps            490.4 ps
==========================================  ==================  ==================

The builder's skew of ``clk`` counts the tile pins, which it clocks about 200 ps early on purpose.
On 1.0 the registers of the central distribution stage were clocked up to 593 ps and took most of
the 5,134 hold buffers of the repair after the tree. On 1.1 that repair needed 1,569. Why the
builder made that late branch on 1.0 and not on 1.1 was not traced.

Not tried
---------

Hanging the SRAMs on a tap of their own ahead of the feed clock's leaves, or building their branch
with the tree, was not tried. Either could take the far SRAMs back to the registers' mean and save
hold buffers.
