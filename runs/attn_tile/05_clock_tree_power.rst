Tile clock tree for power
=========================

Release 1.4 lays the tile out again for power, with the placement of 1.3
unchanged (the floorplan and placed DEF are the same, byte for byte). The tree
of 1.3 came from the builder's own aim of 37.5 ps of slew at the registers,
with at most 64 pins on a leaf:

.. code-block:: text

   [INFO CTS-0018]     Created 238 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 6.
   [INFO CTS-0901]  Latency 196.2 - 212.6 ps, skew 16.4 ps, largest slew at a register 45.4 ps, wire 10088 um

Cause
-----

At 37.5 ps a leaf buffer drives about 32 to 40 registers, so the 3,444
registers that are not behind a clock gate needed a sixth level and most
leaves were x8 and x12 buffers. The tree's cells and wires drew 3.36 mW of the
tile's 26.26 mW, measured with the busy window of the 1.3 idle-power run on
one tile alone at the typical corner. Nine in ten of the tile's registers are
RVT scan flops (``SDFHx1_ASAP7_75t_R``), whose clock-pin energy in the typical
Liberty is flat from 5 to 80 ps of slew (0.51 to 0.50 fJ a falling edge), so a
slower leaf edge costs them nothing.

The 75 clock gates already stand beside their registers: each lies within
0.1 to 1.8 um of the centre of the registers it gates, with one leaf buffer
below it, so nothing was gained by moving them.

Trials
------

Each trial built the tree on the 1.3 placement and went through global
routing. Power is the tile's total in the same workload session as above,
with the wires estimated from placement.

=====================================  ========  ======  ==============  ======  ========  =========  ========
Tree settings                          Buffers   Levels  Latency, slow   Skew    Setup,    Hold,      Power
                                                         (builder)               global    global     (mW)
                                                                                 route     route
=====================================  ========  ======  ==============  ======  ========  =========  ========
LVT x4, x8, x12, builder's slew (1.3)  238       6       196 to 213 ps   16 ps   +8.9 ps   +7.4 ps    26.21
LVT x4, x8, x12, ``-max_slew 60``      196       5       173 to 200 ps   28 ps   +12.2 ps  +7.3 ps    25.59
LVT x4, x8, x12, ``-max_slew 80``      226       5       178 to 203 ps   25 ps   +9.5 ps   +7.2 ps    25.60
RVT x4, x8, x12, ``-max_slew 60``      219       5       214 to 249 ps   35 ps   +8.3 ps   +9.0 ps    25.73
=====================================  ========  ======  ==============  ======  ========  =========  ========

A leaf slew of 60 ps took out 42 buffers and one level and saved 0.36 mW in
the tree and 0.62 mW in all, because the repair after the tree also needed 100
fewer hold buffers. A slew of 80 ps gave no more, because the builder then
split the gated leaves more finely. RVT buffers lengthened the tree by 40 ps and
its skew by 7 ps, and drew more than LVT ones, because they needed more of
them. Sign-off limits the clock-pin slew to 60 ps at the typical corner. The
builder's aim holds at the slow corner, and on the routed tile sign-off reads
41.8 ps at the typical corner (32.7 ps in 1.3).

Fix
---

``flow/attn_tile/config.mk`` passes ``-max_slew 60`` to the tree builder and
keeps the LVT x4, x8 and x12 buffers. The tree's figures on the routed tile are
in the record of the power recovery, which was built on it.

Not tried
---------

Only the leaf slew and the buffers' Vt were varied. A larger leaf than 64 pins,
other buffer sizes and a bound on skew were not run, and neither were clock
gates of a larger drive, which synthesis keeps out because the RTL instantiates
them.
