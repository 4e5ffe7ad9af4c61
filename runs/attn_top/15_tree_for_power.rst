Top clock tree for power and its mean arrival
=============================================

The tree of 1.3 reaches the registers through up to 13 levels. The builder
clocks each tile pin about 200 ps before the registers, so as to meet the
tile's own insertion delay, and pads the shorter branches to the latest one:
the unchanged flow's tree has 476 buffers on ``clk``, fanout-1 chains among
them, and reaches the registers at 446.9 ps at SS in sign-off. The release keeps
the mean arrival of ``clk`` and ``hclk`` within 10 ps of 1.3's at every corner
(design review, P1), so a shorter tree must be padded at its root.

Settings
--------

Each row was one run of ``make top-cts``. The mean is the placement estimate
of ``mean_clock_arrival`` right after the tree, before any tap of
``runs/attn_top/14_clock_taps.rst``.

===========================================  ========  ======  ==========  ===============
Settings                                     Buffers   Leaves  Max level   Mean, slow and
                                                                           fast (ps)
===========================================  ========  ======  ==========  ===============
1.3: x4 to x12, ``-max_skew 40``             476       318     13          442.7, 263.1
leaves at 50 ps of slew                      420       291     13          446.4, 265.3
and x16 buffers, x24 root                    378       --      --          432.4, 260.1
and ``-max_skew 60``                         378       --      --          432.4, 260.1
x24 root, leaves at 60 ps and up to 64       322       225     13          422.0, 256.6
registers
===========================================  ========  ======  ==========  ===============

The skew bound does not bind: the builder reported the same tree at 40 and 60
ps. The larger root buffer shortened the trunk from the pin at the south edge,
where the first wire of 106 um took 50 ps, and larger leaf clusters removed
96 leaves. The last settings build 154 fewer buffers than 1.3's.

Padding
-------

``clock_padding.tcl`` measures the mean arrival of each clock at the slow and
fast corner once the SRAM taps and the early data registers are in, and adds
buffers between the root and the tree while each brings the corner further
from its goal nearer to it. The goal is 1.3's sign-off figure plus an offset,
what this stage's estimate read over sign-off on an earlier run. Each step
tries every cell of ``CLOCK_PAD_CELLS`` beside the root and halfway along the
wire to it, so the padding follows the tree as built and whatever the tiles'
insertion delay makes of it.

The estimate does not follow sign-off closely enough for a 10 ps window. On
the first routed run the ``clk`` estimate read 5.3 ps under sign-off at the
slow corner, and a pad of ``hclk`` that the estimate put at +20 ps read about
+28 ps in sign-off. Sign-off's figures:

==================================  ==============  ===============  ===============
Mean arrival, SS, TT, FF (ps)       1.3             First routed     Trunks on M6
                                                    run              and M7
==================================  ==============  ===============  ===============
``clk``                             422.9, 312.7,   430.3, 322.7,    441.5, 329.4,
                                    249.6           261.5            265.3
``hclk``                            136.5, 97.4,    153.4, 111.7,    160.3, 116.6,
                                    75.7            89.1             92.9
clock skew                          57.6            39.2             57.1
port skew                           9.7             21.4             35.1
clock slew at TT                    --              67.8 (fails)     41.4
==================================  ==============  ===============  ===============

Trunks on M6 and M7 (``MIN_CLK_ROUTING_LAYER``), whose resistance is about 60%
of M4's, read 4 ps earlier in the estimate and 11 ps later in sign-off, and
that setting was dropped. On the first routed run the tree's slow and fast
arrivals stand in a ratio of 1.645, against 1.694 for 1.3, because more of its
delay is wire. A mean of about 420 ps at SS would then put FF 6 ps and TT 2 ps
over 1.3's, which is inside the window at all three corners, but the tree
reaches that only if it is short of it before padding.

The clock slew of 67.8 ps came from the stream data registers behind x4
buffers of their own, and those buffers were taken out of the list.

Not checked
-----------

The typical corner is not timed in the flow, so its figure rests on sign-off
alone. Neither ``-distance_between_buffers`` nor a tree with the tile clock
gates driving the tile pins without a buffer was tried.
