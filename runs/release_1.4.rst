Release 1.4 build
=================

Release 1.4 was built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit d990d42, whose build inputs are those of db296db, with an
empty build folder and an empty home folder, alone on the machine, in 1 hour
24 minutes. The target synthesized and laid out the tile and the top from the
RTL of 1.3, signed off the tile and then the top, wrote the hand-off views of
both, checked the hand-off constraints against sign-off, ran the floorplan
check and the own checks on the final layouts, and stopped at the model
check, the open item. Its figures were committed at b7e95f0. Its last lines:

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   check_floorplan: 0 failed
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   fanout_rule: PASS every register drives loads in one tile at most
   vt_share: PASS SLVT share 2.59% is at most 35.0%
   vt_share: PASS SLVT share 1.44% is at most 35.0%
   scan_flush: 4 chains of 1625 to 1626 flops, 6765 bits compared
   scan_flush: 37 chains of 84 to 1626 flops, 65130 bits compared
   flat_timing: func_slow           5.9         0.0       20.3         0.0
   flat_timing: func_fast         201.6         0.0        7.1         0.0
   flat_timing: shift_slow        495.6         0.0       20.3         0.0
   flat_timing: shift_fast        626.4         0.0        7.1         0.0
   idle_power: PASS idle power is 1.75% of busy power, within 15%
   idle_power: PASS busy power is 227.8 mW, within 229.2 mW
   hold_chains: PASS 1250 hold buffers, within the goal of 1600
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

The tile is that of the first builds of 1.4 (fdc85d6 and 2520e8c): the same
recorded figures and the same GDS (``55db7f06...``) and views. The top is new;
its figures equal those of trial run c1 below.

Sign-off with the release bars then ran on that build from a checkout of
b7e95f0, where the locked limits are compared, each level into a folder of
its own, one after the other:

.. code-block:: text

   signoff run signoff/attn_tile.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/attn_top.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, rebuilt

``make power-breakdown`` ran on the same build after it, from the busy
window's activity that the idle-power run recorded.

Against release 1.3
-------------------

Release 1.3's figures come from its build of record (commit f0d01b3,
``runs/release_1.3.rst``), whose tile is that of 1.0 and whose top is the
1.1 layout with the ECOs of 1.2 and 1.3. The column "1.4, first" gives the
first layout of 1.4 (record build of 2520e8c), whose top the settings of
db296db replaced; its tile is the released one. Sign-off's figures are at
the named corner with 5% derates. Power is the idle-power run's busy window
at the typical corner with the workload's activity, split by
``make power-breakdown``.

==========================================  ===================  ===================  ===================
Figure                                      1.3                  1.4, first           1.4
==========================================  ===================  ===================  ===================
busy window, standard cells                 241.27 mW            227.81 mW            227.80 mW
idle share                                  1.64%                1.76%                1.75%
``clk`` network, buffers and inverters      31.01 mW             27.82 mW             27.82 mW
``clk`` network, clock gates                1.11 mW              1.19 mW              1.19 mW
``clk`` network, register clock pins        61.70 mW             61.56 mW             61.57 mW
registers, data and outputs                 39.61 mW             39.11 mW             39.12 mW
logic                                       80.79 mW             74.47 mW             74.48 mW
hold buffers                                4.39 mW              3.04 mW              3.05 mW
setup and repair buffers                    19.98 mW             18.08 mW             18.02 mW
boundary buffers                            2.33 mW              2.31 mW              2.32 mW
leakage                                     0.31 mW              0.16 mW              0.16 mW
top's own cells, eight tiles                30.69, 210.58 mW     28.57, 199.24 mW     28.56, 199.25 mW
sign-off ``power_mw``, tile, top            25.43, 295.99 mW     24.04, 283.16 mW     24.04, 283.15 mW
top's hold buffers                          3,213                1,198                1,250
at scan inputs                              1,233                143                  141
at SRAM pins                                1,001                437                  462
behind the stream's data inputs             579                  498                  518
at other register data                      393                  107                  115
at outputs                                  7                    13                   14
placed cells, tile                          34,692               34,615               34,615
placed cells, top (spares apart)            22,539               20,572 and 252       20,612 and 252
cell area, tile                             5,401.8 um2          5,251.1 um2          5,251.1 um2
cell area, top, spares included             3,519.4 um2          3,257.7 um2          3,262.8 um2
top's clock buffers                         --                   367                  367
``clk`` mean arrival, top, SS, TT, FF       422.9, 312.7, 249.6  419.2, 312.1, 251.1  418.9, 312.0, 251.0
``hclk`` mean arrival, top, SS, TT, FF      136.5, 97.4, 75.7    137.3, 99.0, 77.5    135.8, 95.8, 74.3
``clk`` mean arrival, tile, SS, TT, FF      212.8, 153.7, 120.6  194.5, 140.1, 110.0  194.5, 140.1, 110.0
clock skew, tile, top                       17.7, 57.6 ps        29.5, 47.2 ps        29.5, 48.3 ps
port skew, tile, top                        9.2, 9.7 ps          17.6, 28.3 ps        17.6, 28.5 ps
clock slew at TT, tile, top                 32.7, 32.2 ps        42.9, 42.2 ps        42.9, 42.2 ps
setup ``func``, tile, SS, TT, FF            +19.8, +181.1,       +11.5, +159.6,       +11.5, +159.6,
                                            +239.0 ps            +229.2 ps            +229.2 ps
hold ``func``, tile, SS, TT, FF             +24.0, +15.3, +8.8   +21.9, +13.7, +8.0   +21.9, +13.7, +8.0
setup ``func``, top, SS, TT, FF             +51.7, +149.3,       +16.2, +128.4,       +17.9, +131.0,
                                            +197.6 ps            +179.6 ps            +185.7 ps
hold ``func``, top, SS, TT, FF              +38.0, +24.4, +13.7  +21.5, +14.4, +8.8   +20.7, +13.9, +8.4
setup ``shift`` at SS, tile, top            +5,625, +496.8 ps    +5,584, +498.8 ps    +5,584, +500.2 ps
flat timing, setup SS, hold FF              +8.6, +9.1 ps        +5.9, +8.2 ps        +5.9, +7.1 ps
static IR drop, tile, top                   0.464%, 2.247%       0.410%, 2.125%       0.410%, 2.125%
wire length, tile, top                      179,139, 587,171 um  178,667, 607,180 um  178,667, 608,263 um
SLVT share, tile, top                       5.90%, 5.35%         2.59%, 1.45%         2.59%, 1.44%
model check, AHB and ``hclk``, slow         11.6, 5.5 ps         10.8, 5.6 ps         8.3, 3.0 ps
==========================================  ===================  ===================  ===================

The busy window fell by 13.47 mW (5.6%), against the goal of 5% (at most
229.2 mW). Most of it is in the tiles (11.33 mW, 1.42 mW a tile): their
logic and repair buffers after the recovery pass and their clock buffers
after the tree for power. The register clock pins, the largest group, did not
move, because only an RTL change can clock fewer registers, and the one that
was tried is left out (``runs/attn_tile/07_accumulator_gate.rst``). The top's
own cells lost 2.13 mW, most of it in hold and repair buffers and its tree.
The released top's routing of the west-edge ports changed the busy window by
0.01 mW against the first layout.

The top's hold buffers fell from 3,213 to 1,250 (goal 1,600). Those at the
scan inputs fell most, since the chains now follow the tree's leaves. Those at
the SRAM pins moved from the key and value write data to the read side when
the SRAM clocks were brought forward, and the lead of 30 and 15 ps shares the
margin between them (``runs/attn_top/18_sram_clock_lead.rst``). The stream's
data registers, clocked early within the port-skew rule, still take 518,
most of them added after global routing, which was not traced further. The
released top has 52 more than the first layout of 1.4, 25 of them at the SRAM
pins and 20 behind the stream's data inputs; the layouts differ in the
``hclk`` tree's root and the routing of the west-edge ports, and every net
of the top was routed again, so the placement and the repair after global
routing differ. Which change moved which buffers was not traced.

The mean clock arrival at the top stays within 10 ps of 1.3's at every
corner, within 4 ps for ``clk`` and 2 ps for ``hclk``. Port skew rose at both
levels and stays within sign-off's rule, and the setup margins are thinner:
the tile's recovery pass stops at +10 ps of setup on the flow's extraction,
which sign-off reads as +11.5 ps, and the top's at +25 ps.

Own checks
----------

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
floorplan check, placed and routed top   0 failed, 299 of 299 first cells
fanout rule                              passed, every register into one tile
Vt share                                 2.59% and 1.44% SLVT
scan flush                               37 chains of 84 to 1,626 flops, 65,130 bits
flat timing                              passed; ``func`` +5.9 ps setup (SS), +7.1 ps
                                         hold (FF); ``shift`` +495.6, +7.1 ps
idle power                               1.75% idle share; busy 227.8 mW, within
                                         229.2 mW
hold buffers                             1,250, within 1,600
equivalence, top                         RTL to synthesized netlist and that netlist
                                         to the layout's: both equivalent
equivalence, tile                        equivalent
skew run                                 passed, 594 rounds; pairs apart 88 and
                                         130 times
power-up run                             passed, 36,889 checks, no unknown value
hand-off check                           passed, 54 port groups within 1.0 ps
model check                              failed, as in 1.3, with every figure below
                                         1.3's: AHB 8.3 ps, ``hclk`` 3.0 ps at the
                                         slow corner, bound 1 ps
=======================================  ==========================================

The equivalence checks, the skew run and the power-up run are those of the
test command on a clean checkout of db296db, which has the build inputs of
d990d42, on the layouts that it built; its top held the same 1,250 hold
buffers. The equivalence of the top's layout was proved by the layout job of
``tools/equiv_top_layout.yaml`` (``tools/README.rst``), which starts from both
resets held for eight rounds of both clocks. The direct comparison of the
RTL with the layout's netlist ended without an answer, on the unchanged
flow's layout too.

Model check
-----------

The model check compares the top's Liberty models with its extracted layout,
port by port (``runs/timing_models.rst``). Model slack less layout slack, the
largest at each check, in ps, for release 1.3, the first layout of 1.4 (the
record build of 2520e8c) and the layout of 1.4 as released (the record build
of d990d42, whose figures equal those of trial run c1 below):

=======  =====  ==========  ======  ===========  ==========
Corner   Group  Check       1.3     1.4, first   1.4
=======  =====  ==========  ======  ===========  ==========
slow     AHB    setup       -11.6   -10.8        -8.3
slow     AHB    hold        +10.1   +10.8        +7.2
slow     hclk   output max  -5.5    -5.6         -3.0
typical  AHB    setup       -9.6    -10.2        -7.3
typical  AHB    hold        +8.8    +9.2         +6.6
typical  hclk   output max  -5.5    -5.5         -3.4
fast     AHB    setup       -7.7    -7.9         -5.9
fast     AHB    hold        +6.6    +7.1         +5.3
fast     hclk   output max  -4.6    -4.8         -3.0
=======  =====  ==========  ======  ===========  ==========

The stream, reset, scan and ``clk`` rows agree within 1 ps at every corner,
as in 1.3. On the first layout of 1.4 seven of the nine figures had grown by
0.1 to 0.7 ps, so the goal that the open item not widen was missed. Every
figure of the released layout lies below 1.3's, by 1.3 to 3.3 ps, so the goal
is met. The item stays open, since every figure is still beyond the check's
1 ps: the wire from the west-edge pins through the plain channel is still
about 114 um, and a Liberty model shows it only as a lumped pin load.

Attempts at the open item
~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout's AHB inputs ran through the channel on neighbouring tracks,
mostly on M4, some on M2 and M6. ``ahb_hwdata[15]``, the worst, had 2.35 kohm
and 28.5 fF, 22.7 fF of it coupled to its neighbours. ``hclk`` ran on M6 with
the clock tree's rule of double spacing to its tree's root, about 141 um from
the pin. Each attempt below acts on one of these: the wire's resistance (its
layer), its capacitance (the spacing to its neighbours) or its length (where
its first cell stands). Each trial ran the top's flow from its floorplan, on
the first build's tile, in a scratch checkout of 4c272f1 with the settings
named, then the top's views and the model check. A run that changes
placement also moves the clock trees, and every run moves the routing of the
whole top, so the setup slack of the flow's last stage (``clk``, slow
corner) is given too; the first layout had +13.3 ps and hold +8.8 ps at the
fast corner.

=====  ==============================================  =============  =============  ============  ==============  ======
Run    Settings                                        AHB slow       AHB typical    AHB fast      hclk s/t/f      Setup
=====  ==============================================  =============  =============  ============  ==============  ======
a1     M2 and M4 capacity closed in the channel         -11.8/+11.6    -11.1/+10.0    -8.5/+7.7     6.0/5.6/5.0     +5.5
a2     double spacing on the loaded AHB inputs          -10.5/+9.3     -8.0/+7.2      -5.9/+5.2     5.6/5.6/4.8     +19.2
a3     a fixed buffer at the channel's mouth for        -10.0/+9.0     -8.4/+7.5      -7.1/+6.3     4.1/4.4/4.1     -0.5
       each west input, x24 for hclk
a4     the inputs held to M5 to M7                      -9.5/+8.5      -9.2/+8.2      -7.6/+6.8     6.1/5.7/5.1     +0.7
a5     a2 and a4                                        -10.1/+8.4     -7.8/+7.0      -6.2/+5.5     7.7/6.5/5.5     +12.8
a6     a5 and a3                                        -7.6/+6.7      -7.4/+6.6      -6.1/+5.5     6.3/6.1/5.4     +2.1
a7     a5, the AHB outputs held to M2 to M5             -10.1/+8.3     -7.8/+7.0      -6.2/+5.6     8.1/6.7/5.6     -2.9
a8     a6, the outputs held to M2 to M5                 -7.5/+6.7      -7.4/+6.6      -6.0/+5.4     5.7/5.6/4.3     +16.6
a9     a8, hclk held to M5 to M7                        -9.2/+8.3      -7.4/+7.0      -5.7/+5.8     5.7/5.6/5.0     -54.1
a10    a9, hclk's mouth buffer x4                       -7.9/+7.1      -7.3/+6.6      -6.0/+5.3     3.7/4.4/3.7     -18.9
a11    a10, hclk's arrival offset read again            -7.5/+6.7      -7.0/+6.5      -5.8/+5.4     6.8/6.1/5.1     -2.2
a12    a11, hclk's mouth buffer x8                      -10.5/+9.4     -8.6/+7.7      -6.8/+6.1     4.2/4.5/4.0     -0.3
b1     a7, hclk held to M5 to M7                        -10.9/+9.7     -8.9/+7.9      -6.7/+6.0     7.4/6.5/5.6     -7.9
b2     b1, hclk's tree root moved to the mouth          -10.1/+8.4     -7.9/+7.1      -6.3/+5.7     2.9/3.4/3.0     -28.2
b3     b2, hclk's arrival offset read again             -11.6/+9.5     -8.8/+7.8      -6.5/+5.9     3.6/4.3/3.5     +10.8
c1     b3, the inputs held to M4 to M7                  -8.3/+7.2      -7.3/+6.6      -5.9/+5.3     3.0/3.4/3.0     +8.3
=====  ==============================================  =============  =============  ============  ==============  ======

What the runs showed:

* Capacity taken off M2 and M4 (a1) did not hold the router to M6: the
  global routes took M6, but the detailed router left them where M6 was
  full, and the worst figure grew.
* Double spacing (a2) halved the inputs' capacitance (``ahb_hwdata[15]``:
  14.3 fF, 5.5 fF coupled) and cut the typical and fast figures by 2 ps, but
  pushed some inputs onto M2 (``ahb_hwdata[6]``: 3.98 kohm), so the slow
  figure hardly moved.
* The router's layer setting (a4) kept the inputs on M6 (1.6 kohm), but on
  neighbouring tracks their capacitance rose to 25 to 32 fF.
* Both together (a5, a7) overfilled M6 in its band between the grid's straps
  north of 157.8 um, which holds 36 tracks for 20 inputs at double spacing;
  some inputs then left M6 for long runs on M4 (``ahb_hwdata[15]``: 64 um) and
  ``hclk`` left its M6 wire.
* A buffer at the channel's mouth (a3) shortens the inputs' wires by only 3 to
  5 um, and moves the placement and both clock trees: ``clk`` arrived up to
  12 ps later in the views (a10 to a12), beyond what the arrival goal allows,
  and setup varied between +16.6 and -54.1 ps.
* The ``hclk`` row follows the wire from its pin to the first buffer of its
  tree and the load of that buffer; moving the tree builder's root to the
  mouth (b2, b3) shortened that wire from 141 to 116 um without another
  buffer and without moving any other cell before detailed placement, and
  cut the row to 2.9 to 4.3 ps.
* Holding the inputs to M4 and above rather than M5 and above (c1) lets the
  spaced inputs that find no room on M6 run on M4 rather than M2, which gave
  the lowest AHB figures of the runs that kept the clock arrivals.

c1 was chosen: every figure lies below 1.3's, its clock arrivals stay those
of the first layout for ``clk`` and within the goal for ``hclk``, and its
setup slack is positive. On c1's layout ``signoff run signoff/attn_top.toml
--only slack,clocks,electrical`` passed all three (setup +17.9 ps, hold
+8.4 ps; mean arrival of ``clk`` 418.9, 312.0 and 251.0 ps and of ``hclk``
135.8, 95.8 and 74.3 ps at SS, TT and FF, against 1.3's 422.9, 312.7, 249.6
and 136.5, 97.4, 75.7 ps; port skew 28.5 ps). Its settings were committed as db296db (the router's layer
setting in ``tools/net_layers.tcl``, ac04e0f). Earlier, on a copy of the first
layout, a rule of twice the width and twice the spacing on the 54 west-edge
input nets was tried; the router wrote those wires at the least width and
without the spacing (taper), since the doubled widths are not in the layers'
tables of widths.

Record build at db296db
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of db296db
with an empty build folder and an empty home folder, beside the test command.
It laid out both levels and stopped at the tile's sign-off:

.. code-block:: text

   SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record

The mutants check ended in an error before any mutant was judged: "the bench
did not start: prlimit: failed to execute .../mutants/bench0/test=latency_early.sh:
Text file busy". The top's sign-off, the own checks and the model check on
this build did not run, and ``runs/signoff.csv`` was not renewed. The test
command (``.ci/run``) passed on a clean checkout of db296db. The same target
then ran from a clean checkout of d990d42, which has the same build inputs,
alone on the machine; the tile's mutants check passed there (29 of 30 and 17
of 20 caught), and that build, at the head of this record, is the build of
release 1.4. The error was not seen again, and its cause inside the sign-off
command was not traced.

Release 1.3 rebuilt
-------------------

``make release-1.3`` cloned the repository, checked commit 52619ee out under
``build/release-1.3/src`` and ran its own ``make signoff`` there, in 64
minutes beside other runs. It gave SIGNOFF PASS for ``attn_tile`` (28 passed)
and ``attn_top-eco13`` (31 passed), passed the hand-off check and the own
checks, and stopped at the model check, as the notes of 1.3 say (AHB 11.6 ps
and ``hclk`` 5.5 ps at the slow corner). All 30 files of its manifest equal
those that the release notes give for 1.3, the tile's from the notes of 1.0:

.. code-block:: text

   release_manifest: PASS, all 30 files equal the release notes

A first attempt exported the commit without its history; sign-off then took
the 1.3 MB workload vectors for a built file, left them out of its fault
copies, and failed the tile's fault check. The target now clones.

Not run
-------

The power figures rest on a simulation without cell delays and count each
SRAM from its typical-only model. Releases 1.0 to 1.2 were not rebuilt by
their targets in this release. The stream's late hold buffers were not
traced. Sign-off's DRC ran on its sampled windows, as for every release.
