Top of release 1.4: hclk sizing and power recovery
===================================================

These runs build the top with the flow of ``runs/attn_top/14_clock_taps.rst`` to
``runs/attn_top/16_routed_runs.rst`` on the tile of merge 93c6033, whose RTL
skips the weight gate (``make tile-views``, then ``make top-final``). That tile
was built without the tile's own recovery pass, which landed later and was not
built here.

hclk at its root
----------------

The first build on that tile, with one pad on ``hclk``, read 151.1, 108.9 and
85.9 ps for ``hclk`` in sign-off, about 15 ps over 1.3's, while ``clk`` was
within its window. One pad moves that small tree by about 28 ps in sign-off
and none leaves it about 12 ps early, so ``hclk`` now takes no pad and the
padding sizes its root buffer instead. The ``clk`` root came out as
``BUFx12`` in place of the builder's ``BUFx24``, which the estimate read 6 ps
earlier:

.. code-block:: text

   clock padding: clk root clkbuf_0_pin_buffer_clk_out as BUFx12_ASAP7_75t_L
   clock padding: clk padded by 0 cells to 425.6 ps slow and 253.6 ps fast, goal 417.6 and 246.5
   clock padding: hclk root clkbuf_0_hclk as BUFx4_ASAP7_75t_L
   clock padding: hclk padded by 0 cells to 152.7 ps slow and 86.0 ps fast, goal 163.9 and 92.2

The ``clk`` tree stays 8 ps over its goal after the taps, with no pad, and
sign-off reads it 7 to 8 ps over 1.3's at every corner.

Power recovery
--------------

``flow/recover_power.tcl`` runs inside the repair on extracted wires, switched
on in ``flow/attn_top/config.mk``. ``flow/attn_top/post_route.tcl`` wraps the
shared step for two reasons. A swap of a ``dont_touch`` cell stops the pass
(``ODB-0368``), and every spare has slack to spare, so swaps of ``dont_touch``
cells are skipped and the pass counts them as steps. The layout constraints
give the scan ports 13 core periods, while sign-off times them in ``func``
within 10% of the period, so the cells between the scan ports and the tiles
are held for the pass.

===============================  ==============  ==============  ==============  ==============
Figure                           No recovery     Bar 10 ps       Bar 25 ps       Bar 25 ps, scan
                                                                                 paths held
===============================  ==============  ==============  ==============  ==============
cell area (um2)                  3,318.6         3,200.6         3,202.1         3,203.1
SLVT share                       4.80%           1.56%           1.4%            1.4%
setup WNS, flow, slow (ps)       +46.6           -3.7            +7.0            +4.9
hold WNS, flow, fast (ps)        +7.2            +14.1           +14.3           +14.3
nets routed again                97              10,537          10,438          10,344
sign-off setup, SS (ps)          +41.5           -80.7           not run         +11.7
===============================  ==============  ==============  ==============  ==============

At the bar of 10 ps the top ended 3.7 ps short in the flow, on the result paths
from tile 4 into ``u_drain.result_write_data``, and sign-off failed on the tile
chain's path through the top::

   fail setup/func/SS: -0.080732 ns (at least 0), scan_in[28] to u_tile_7/scan_in[0]; 4 of 14792 endpoints miss
   fail output_setup/func/SS: -0.001461 ns (at least 0), u_tile_7/scan_out[1] to scan_out[29]; 1 of 202 endpoints miss

The pass held 123 cells on those paths in the last run:

.. code-block:: text

   post route: 123 cells on the scan ports' paths held for the recovery pass
   recover power: 19603 cells above the setup bar, 2220 Vt steps, 7434 size steps

Stages of the last run
----------------------

====================================  ========  ========  ========
Figure                                Tree      Global    Final
                                                route
====================================  ========  ========  ========
cells, without the 252 spares         18,915    20,243    20,287
hold buffers                          58        991       1,013
at scan inputs                        56        129       134
at SRAM pins                          0         10        10
behind data inputs                    2         412       428
at other register data                0         437       438
at outputs                            0         3         3
clock buffers                         365       365       365
cell area (um2)                       3,191.4   3,317.7   3,203.1
setup WNS, ``clk``, slow (ps)         +0.3      +28.1     +4.9
hold WNS, ``clk``, fast (ps)          +7.5      +7.2      +14.3
====================================  ========  ========  ========

Global routing ended with 111 gcell edges over the derated capacity by 111
tracks, all with free tracks, and the router ended with no violation. The
router's wire length is 608,438 um.

Sign-off and checks
-------------------

``signoff run signoff/attn_top.toml --only slack,clocks`` on the final layouts
without and with the recovery pass:

===================================  =====================  =====================  =====================
Figure                               1.3                    No recovery            Recovery, scan held
===================================  =====================  =====================  =====================
setup slack, SS, TT, FF (ps)         +51.7 at SS            +41.5, +137.2, +186.4  +11.7, +116.6, +173.4
hold slack, SS, TT, FF (ps)          +13.7 at FF            +21.3, +13.4, +7.1     +34.4, +23.6, +14.0
``clk`` mean arrival, SS, TT, FF     422.9, 312.7, 249.6    430.9, 320.0, 257.0    430.2, 319.5, 256.6
``hclk`` mean arrival, SS, TT, FF    136.5, 97.4, 75.7      138.2, 99.8, 78.8      138.0, 99.6, 78.6
clock skew (ps)                      57.6                   31.9                   31.1
port skew (ps)                       --                     18.6                   17.8
register clock slew, TT (ps)         --                     43.5                   46.5
===================================  =====================  =====================  =====================

The project's own checks on the layout without recovery, which has the same
placement:

.. code-block:: text

   check_floorplan: 0 failed                      (placed, with its chain rule)
   scan_flush: 37 chains of 84 to 1626 flops, 65130 bits compared
   scan_flush: PASS
   check_flow: PASS attn_top
   fanout_rule: PASS every register drives loads in one tile at most
   vt_share: PASS SLVT share 4.80% is at most 35.0%

``make top-first-cells`` passed on that routed top, with every listed net
routed within 1.39 um. On the recovered layout the scan flush passed again
(37 chains, 65,130 bits), and ``make hold-chains`` counted 1,013 hold buffers
in 936 chains, within the goal of 1,600. ``check_flow``, the fanout rule
(2,232 registers into one tile each) and the first-cell rule passed on it as
well.

Equivalence
-----------

The equivalence job of 1.3 ended as inconclusive on these tops. The gate
copies of the SRAM clocks (``sram_clock_gate_N``) are clock gates without a
partner in the reference and the spare flops registers without one, so the
designs can differ from some power-up. Reading library clock gates as enables
left the same verdict, holding both resets for two cycles in the replace mode
did not settle it within the job's budget (928 s), and ``unread: spare`` needs
a form of the job that names every register's reset. The last form tried
compares both designs after one cycle of both resets (mode ``reset``, both
clocks settled). Until a job of that kind passes, the top of release 1.4 is not
proven equal to its RTL, and ``tools/equiv_top.yaml`` keeps the job of 1.3.

Not checked
-----------

Sign-off ran with ``--only slack,clocks``, so its layout, power, drop, DRC,
LVS, electrical and goal checks were not run, and the cell area goal of
3,519.4 um2 is held here by the stage figures. The flat timing, the idle-power
run and the power breakdown were not run, so the power that the recovery saves
at the top is not measured.
