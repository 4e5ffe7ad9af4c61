Integration notes
=================

Bagnolite-ATTN is delivered as one hard macro, ``attn_top``, that contains its
eight ``attn_tile`` macros and ten SRAMs. You place it 64 times on the compute
die. This page gives what you need to place, connect, time and power it.

Views
-----

``make views`` writes the hand-off views of both levels to ``build/handoff/``,
with a manifest, from the tile and the top that the flow builds from the
current sources. Only ``attn_top``'s are needed on the die, and the tile's are
for flat analysis. The views of an earlier release are rebuilt from its own
commit by ``make release-1.0`` to ``make release-1.3``, under
``build/release-N/src/build/handoff/``, and checked against the manifest in
the release notes.

=====================================  ==================================================
File                                   Contents
=====================================  ==================================================
``attn_top/6_final.gds``               layout, with the tile's layout merged
``attn_top/attn_top.lef``              abstract: outline, pins, obstructions to M7
``attn_top/attn_top_CORNER.lib``       timing model for the slow, typical and fast corner
``attn_top/6_final.v``                 netlist with scan, the tiles as instances
``attn_top/attn_top_CORNER.spef``      extracted parasitics, the same at every corner
``attn_top/attn_top.MODE.CORNER.sdc``  constraints for ``func`` and ``shift`` at each corner
``MANIFEST``                           SHA-256, size in bytes and path of every file
=====================================  ==================================================

Each timing model is written in a session with only that corner loaded, from
the layout constraints, which set no driving cell. The SRAM has only a typical
view, so paths through it carry an extra 5% of derate in the models.

The constraints are written by ``make views`` from the sign-off constraints of
each mode, and they read on their own. They hold the clocks, uncertainties,
case analysis, driving cells and loads, derates and exceptions, each exception
with its reason. The port budgets count from the mean arrival of each clock at
its registers and are given against the register nearest that mean. That
register differs by corner, so each corner has its own file, with the port
delays given by ``-reference_pin`` against that corner's register. A comment
above them gives the clock's mean insertion delay at all three corners (418.9,
312.0 and 251.0 ps for ``clk`` at the top). Read the file of the corner that
you time. The files set propagated clocks.

In ``shift`` the kit's clock gates pass no rising edge in OpenSTA while
``scan_en`` is held at 1, so time that mode with the open gate's CLK to GCLK
arc unconditional. ``scripts/icg_liberty.py`` writes such a copy of a
sequential library. The SPEF is extracted with the platform's via resistances,
as sign-off extracts it, and the typical and fast files are copies of the slow
one, because the kit has one set of extraction rules.

``make handoff-check`` times every level, mode and corner from the hand-off
files alone and holds each port group's worst setup and hold slack to within
1 ps of sign-off's. ``runs/handoff_sdc.rst`` gives the figures. To confirm a
copy of the views, run ``awk '!/^#/ {print $1 "  " $3}' MANIFEST | sha256sum -c``
in the folder. A view is written again only when the content of what it is
made from changes, so ``make views`` after a finished build rewrites nothing.

Timing models
-------------

``make model-check`` times every port of the top's models against the
extracted layout at each corner, with the ``func`` port delays, a
``BUFx4_ASAP7_75t_R`` driver on every data input and the same 5% derates on
both sides. Each clock gets a row of its own, the change in every port's
figure when that clock alone is driven by ``BUFx4_ASAP7_75t_R``. Every south
input drives one buffer within 1.2 um of its pin, and ``clk`` a clock buffer
at its pin, so a model shows these pins as the layout does. The stream, reset
and scan ports and the ``clk`` pin agree within 0.8 ps at every corner
(release 1.4).

The AHB inputs, ``hresetn`` and ``hclk`` are on the west edge, at the mouth
of the middle channel, which holds no cells. Their first cells stand about
120 um from the pins and the ``hclk`` root buffer about 116 um, at the
channel's mouth, and a Liberty model shows that wire only as a lumped pin
capacitance. In release 1.4 the loaded AHB inputs and ``hresetn`` are routed
at twice the least spacing on M4 to M7, which brought every error below
1.3's. The models are pessimistic for setup and optimistic for hold
at these inputs (release 1.4; 1.3 in brackets):

=======  ======================  =====================  ======================
Corner   AHB setup (model less   AHB hold (model less   ``hclk``, driven by
         layout)                 layout)                ``BUFx4``
=======  ======================  =====================  ======================
slow     -8.3 ps (-11.6)         +7.2 ps (+10.1)        -3.0 to +2.6 ps
                                                        (-5.5 to +4.9)
typical  -7.3 ps (-9.6)          +6.6 ps (+8.8)         -3.4 to +3.0 ps
                                                        (-5.5 to +5.0)
fast     -5.9 ps (-7.7)          +5.3 ps (+6.6)         -3.0 to +2.7 ps
                                                        (-4.6 to +4.2)
=======  ======================  =====================  ======================

Add the hold difference of the corner to the models' AHB input hold checks,
or time those inputs on the hand-off netlist and SPEF. A weaker driver or a
slower edge makes the error larger. If your tree drives ``hclk`` through a
cell of the size of ``BUFx4``, the model's ``hclk`` arrives late, so the model
is optimistic by up to 3.0 ps for AHB input setup and output min, and
pessimistic by up to 3.4 ps for AHB input hold and output max. The check is
listed as open, and ``runs/timing_models.rst`` gives every port group.

Time the die with the same 5% derates on the model as on your own cells. The
model's input checks already carry the block's derate, and its output arcs do
not.

The tile's models, with which the top was placed, routed and signed off, are
checked in context by the flat timing (``make flat-timing``). It times the top
with all eight tiles linked as their final netlists with extracted parasitics,
in both modes at the slow and the fast corner. On the top of release 1.4 it
gave, in ``func``, setup slack of +5.9 ps at the slow corner and hold slack
of +7.1 ps at the fast corner, and in ``shift`` setup slack of +495.6 ps at
the slow corner and +626.4 ps at the fast corner. On the top of release 1.3 it
gave, in ``func``, setup slack of +8.6 ps at the slow corner and hold slack
of +9.1 ps at the fast corner, and in ``shift`` setup slack of +488.0 ps at
the slow corner and +623.3 ps at the fast corner (1.2: +8.6, +9.1, +489.9 and
+624.1 ps; 1.1: +8.6, +9.1, +490.3 and +624.3 ps).

Software
--------

STATUS bit 3, EARLY_LAST, gives the cause of a framing error
(``doc/interface.rst``). Software that keeps a packet after FRAME_ERROR with
EARLY_LAST 0 must compare its own key count with LENGTH first. The START
handshake holds for ``clk`` at 1.35 GHz and an ``hclk`` above 368.2 MHz and at
most 400 MHz, so a fabric that runs ``hclk`` outside that range must not be
used with this macro.

Releases 1.2 and 1.3 changed only STATUS at the ports. Release 1.2 added
EARLY_LAST. Release 1.3 changed the timing of READY and BUSY, so that BUSY
reads 1 for 14 core cycles and one ``hclk`` cycle longer than in 1.2 at the
end of a job, and for three ``hclk`` cycles instead of two after ``hresetn``.
The abstracts of 1.2 and 1.3 are that of 1.1, byte for byte.

Outline and pins
----------------

The macro is 314.658 x 310.230 um. Signals use M1 to M7, and the supply grid
reaches M8 and M9.

======================================  ====================================================
Pins                                    Edge
======================================  ====================================================
``clk``, ``rst_n``, both streams,       south, across the spine, on M5
``scan_en``, ``scan_in``, ``scan_out``
AHB-Lite, ``hclk``, ``hresetn``         west, at the mouth of the middle channel
======================================  ====================================================

Clocks and resets
-----------------

``clk`` runs at 1.35 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
Both resets are synchronous to their own clock and may be as short as one
cycle. Either reset alone is safe: the interface specification gives what each
does to traffic in flight. The core's clock tree is balanced inside the macro,
and the port budgets count from the mean arrival of each clock at the top's
registers. Release 1.4 keeps that mean within 10 ps of release 1.3's at every
corner, so that a die balanced against 1.3 takes 1.4 unchanged:

=========  ======  =====================  =====================
Clock      Corner  Mean arrival, 1.3      Mean arrival, 1.4
=========  ======  =====================  =====================
``clk``    SS      422.9 ps               418.9 ps
``clk``    TT      312.7 ps               312.0 ps
``clk``    FF      249.6 ps               251.0 ps
``hclk``   SS      136.5 ps               135.8 ps
``hclk``   TT      97.4 ps                95.8 ps
``hclk``   FF      75.7 ps                74.3 ps
=========  ======  =====================  =====================

The figures are sign-off's, on the extracted layout with 5% derates. The
tile's own tree is 18 ps shorter at the slow corner than in 1.3, and the top's
tree, which balances the tile pins against the tile's own insertion delay,
takes that up inside the macro.

=================================  ==========================================
Ports                              Budget (``func``)
=================================  ==========================================
stream inputs, ``m_axis_tready``   330 ps of input delay
stream outputs, ``s_axis_tready``  300 ps of output delay
AHB inputs and ``hresetn``         1.2 ns of the 2.5 ns ``hclk`` period
AHB outputs                        1.2 ns
``rst_n``                          330 ps, as the stream inputs
scan ports                         10% of the period, since they carry nothing
=================================  ==========================================

Test
----

The macro has 37 scan chains, all of mux-D scan flops. Chains 0 to 31 run
through the tiles (tile ``t``, chain ``i`` is chain ``4t + i``), chains 32 to
35 hold the spine's core flops and chain 36 the ``hclk`` flops. In ``shift``
both clocks run at 10 ns with ``scan_en`` high. ASAP7's scan flops have only an
inverted output, so a chain with an odd number of flops inverts its data.

==========  =====================  ======================================
Chains      Clock                  Flops in the layout of release 1.3
==========  =====================  ======================================
0 to 31     ``clk``, in the tiles  1,625 or 1,626
32, 34, 35  ``clk``                1,368
33          ``clk``                1,369
36          ``hclk``               78
==========  =====================  ======================================

A top built from the current sources stitches the spine's flops again by
location, so its chains 32 to 36 can differ in length from these, and
``make scan-top`` reports them. From release 1.4 on, the spine's chains are
stitched a second time after the clock tree, leaf by leaf, and they include
the spare flops below: chains 32 to 35 hold 1,372 or 1,373 flops and chain 36
holds 84.

Spare cells
-----------

From release 1.4 on, the top holds 252 spare cells for metal-only changes, in
four groups beside the control units of the spine. Every group has the same
mix, which follows the cells that the functional changes of releases 1.2 and
1.3 took (four flops in 40 cells), scaled to 56 cells, and seven ``TIELOx1``
cells that tie the group's inputs low.

==============  ==========================================================
Cells a group   Master
==============  ==========================================================
6               ``SDFHx1_ASAP7_75t_R``, scan flop
10              ``INVx1_ASAP7_75t_R``
8               ``AND2x2``, ``AND3x1``, ``AND4x1``, ``AND5x1`` (4, 2, 1, 1)
8               ``OR2x2``, ``OR3x1``, ``OR4x1`` (4, 3, 1)
4               ``NOR2x1_ASAP7_75t_R``
11              ``AO21x1``, ``AO221x1``, ``AO32x1`` (5, 1, 5)
2               ``AOI21x1_ASAP7_75t_R``
6               ``OA21x2``, ``OA331x1``, ``OA33x2`` (2, 3, 1)
1               ``XNOR2x2_ASAP7_75t_R``
7               ``TIELOx1_ASAP7_75t_R``
==============  ==========================================================

All of them are RVT. The spare flops are clocked by the ungated tree of their
unit's clock, take ``scan_en`` and sit in the scan chains of that clock, with
their data input tied low, so they shift like every other flop. The gates have
their inputs tied low and their outputs open. Every spare is ``dont_touch`` in
the flow and is named ``spare_UNIT_N``, or ``spare_UNIT_tie_N`` for a tie cell.

====================  =============================  ==========  ==========================
Group                 Beside                         Flops on    Span in x and y (um)
====================  =============================  ==========  ==========================
``spare_ahb_regs``    AHB slave, inside its region   ``hclk``    143.9 to 152.4, 156.1 to
                                                                 158.8
``spare_job_ctrl``    job control                    ``clk``     146.8 to 158.8, 155.2 to
                                                                 162.0
``spare_stream_in``   stream input                   ``clk``     157.1 to 166.0, 112.6 to
                                                                 115.8
``spare_drain``       drain                          ``clk``     155.7 to 158.9, 42.9 to
                                                                 50.0
====================  =============================  ==========  ==========================

The groups hold 252 cells, 24 of them flops, for 28.3 um2, about 1.2% of the
top's 20,612 other placed cells. The spans are those of the released layout
of 1.4 (build of commit d990d42), from the cells' outlines in
``build/attn_top/6_final_spares.rpt``.

The final stage lists every spare with its master, place and orientation in
``build/attn_top/6_final_spares.rpt``, and ``make top-spare-picture`` draws
them in ``doc/images/attn_top_spares.png``. To use a spare flop in a change,
cut its ``D`` from the tie net and leave its clock, ``SE`` and scan wiring in
place, so that the chains stay whole. The stage figures count spares apart
from the other cells and their area apart from the cell area.

Power
-----

The grid is fed from VDD and VSS bumps 50 um apart on each rail, with a 16 um
pad over two M9 straps of its own net. The static drop is shared between the
levels: 0.5% inside a tile and 2.5% from the bumps to the tile and SRAM pins.
Each SRAM is counted at 3 mW. The source points that sign-off uses are listed
in ``signoff/attn_top.sources.toml``, which ``flow/attn_top/sources.py``
writes from the routed grid. If your bump pitch or pad size differs, rerun it
and the drop analysis.

Between jobs the core draws about 1.6% of its sustained standard-cell power,
because every tile, the feeders, the distribution and the drain are clock
gated.
