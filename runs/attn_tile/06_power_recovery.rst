Tile power recovery after routing
=================================

The routed tile of 1.3 was closed for timing first. Most of its cells had
slack to spare, yet 2,047 of them were SLVT and 8,848 LVT, and repair had
left some drivers larger than their loads need. In the busy window of the 1.3
idle-power run, one tile alone at the typical corner drew 26.26 mW: 11.39 mW
in its registers, 9.76 mW in the synthesized logic, 3.49 mW in the clock tree,
1.27 mW in repair buffers and 0.35 mW in hold buffers. Leakage was 0.04 mW, so
a higher Vt saves little leakage here. It saves internal energy instead (a
BUFx12 switches 1.02 fJ a rising edge in RVT against 1.17 fJ in LVT), and a
smaller cell saves its own energy and the load it puts on its driver.

Bars
----

The pass was given two bars before it ran, both in the flow's own terms on its
extraction of the routed wires in the same session: setup slack of at least
+10 ps at the slow corner, and hold slack of at least +5 ps at the fast corner,
the hold margin that every repair of the flow uses. Ends that are already under
the setup bar keep their cells. ``ROUTED_RECOVER_POWER`` turns the pass on (1)
or off (0), and ``RECOVER_SETUP_MARGIN`` and ``RECOVER_HOLD_MARGIN`` hold the
bars. The top does not set the first, so its flow is unchanged.

What the repair offers
----------------------

The router's repair has a power recovery mode (``repair_timing -recover_power``)
that gives spare setup slack to smaller cells and higher Vt. Sessions on the
routed 1.3 tile, each taken back before the next, gave:

=========================================  ==============  =============  =========
Call, wires                                Cells resized   Setup WNS      Hold WNS
=========================================  ==============  =============  =========
``-recover_power 100``, extracted          0               +8.74 ps       +9.07 ps
``-recover_power 100``, estimated          0               +8.01 ps       +9.10 ps
``-recover_power 100 -skip_vt_swap``,      8,348, area     +11.03 ps      +7.85 ps
estimated                                  -2.3%
=========================================  ==============  =============  =========

The last call's sizes came from cells that the flow bans, because the detailed
routing stage runs without the flow's list of them. A first version of the pass
used that call and left 8,405 cells of the xp sizes (``INVxp33``,
``NOR2xp33``, ``HB1xp67`` and the like) in the tile, against 281 in 1.3. With
``DONT_USE_CELLS`` set, the same call on the routed tile of the new tree
resized nothing. That version is recorded below as a figure only, because
the flow bans those sizes for pin access, and neither sign-off's DRC nor its
electrical checks were run on it.

Fix
---

``flow/recover_power.tcl`` runs inside ``flow/post_route.tcl`` after the repair
of the extracted tile and before the changed nets are routed again. It sets the
flow's banned cells, keeps the cells on the tile's ports as they are (their
loads and drivers are the top's, for which the tile's constraints hold only a
4 fF load and a 15 ps transition), and then walks every other cell outside the
clock tree with slack above the bar, most slack first. Each cell first steps up
in Vt (SLVT to LVT, LVT to RVT, on the same footprint) and then down in drive
among the cells of the same function and Vt. A step stands only if every pin of
the cell keeps the setup bar. The repair then mends the slew and load limits
that weaker drivers broke, brings setup back to the bar, and pads hold to its
bar.

.. code-block:: text

   recover power: setup bar 10 ps at slow, hold bar 5 ps at fast
   recover power: 33849 cells above the setup bar, 6841 Vt steps, 2568 size steps
   worst slack max 7.05
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   worst slack max 9.96
   [INFO RSZ-0032] Inserted 59 hold buffers.
   worst slack min 8.08
   post route: 15302 nets to route again

A step is judged at the cell's own pins, so a later step can still slow a path
through the load it puts on a driver outside the cell. That left 20 ends under
the bar (+7.05 ps), which the setup repair took back to +9.96 ps. The changed
cells' nets are routed again, 15,302 of the tile's 36,351 signal nets, with no
violation at the end.

Results
-------

The tile below is built with the clock tree of the record before this one and
with the pass. Slack, clock arrival and power at default activity come from the
views, each corner in a session of its own on the final extraction. Clock
arrival is the mean of early and late at each register, as sign-off counts it,
and the spread is its maximum less its minimum. Power at default activity is
the views' typical session with every clock running. The one-tile figure is the
1.3 busy window's activity on one tile at the typical corner, and the workload
figure is ``make idle-power`` with the 1.3 top, its netlist and SPEF, and the
tile in all eight places. The last column is the version with xp cells.

=======================================  =====================  =====================  ==================
Figure                                   1.3                    1.4 tile               with xp cells
=======================================  =====================  =====================  ==================
cells (without taps and fillers)         34,692                 34,604                 34,624
cell area                                5,401.8 um2            5,339.3 um2            5,251.9 um2
clock buffers                            238                    196                    196
SLVT share                               5.90%                  2.70%                  2.76%
clock arrival, slow (min, mean, max)     181.7, 189.3, 200.6    160.9, 173.2, 191.6    160.5, 172.9, 191.9
clock arrival, typical                   135.6, 141.0, 148.5    118.7, 128.6, 141.6    119.1, 128.4, 141.5
clock arrival, fast                      107.7, 112.8, 118.3    93.2, 102.8, 112.7     93.5, 102.7, 112.4
arrival spread, slow, typical, fast      18.9, 12.9, 10.6 ps    30.7, 22.9, 19.5 ps    31.4, 22.4, 18.9 ps
setup WNS, slow, typical, fast           +8.6, +135.7, +189.2   +6.0, +134.5, +200.2   +4.6, +134.2, +199.3
hold WNS, slow, typical, fast            +24.4, +15.5, +9.1     +12.1, +13.0, +8.2     +13.7, +13.6, +8.3
router violations                        0                      0                      0
power at default activity, typical       104.47 mW              102.51 mW              95.37 mW
one tile in the 1.3 busy window          26.26 mW               25.29 mW               24.45 mW
eight tiles and the 1.3 top, busy        241.27 mW              234.11 mW              227.26 mW
idle share                               1.64%                  1.62%                  1.66%
=======================================  =====================  =====================  ==================

The flat run falls by 7.2 mW, 0.90 mW a tile, which is short of the 1.5 mW a
tile that the core's goal of 229.2 mW asks for with the 1.3 top. The version
with xp cells falls by 14.0 mW, 1.75 mW a tile. In the one-tile session the
clock tree lost 0.36 mW, the logic 0.42 mW, the hold buffers 0.10 mW, the
registers 0.07 mW and the repair buffers 0.02 mW. Most of the cells that the
pass could not touch lie on paths under the bar, such as the 439 LVT and 128
SLVT scan flops that are left, and the most common logic cells (``INVx1``,
``AO32x1``, ``NOR2x1``) have no smaller size outside the xp sizes.

The mean clock arrival fell by 16.1, 12.4 and 10.0 ps at the slow, typical and
fast corners, because the tree has one level less. The top balances its tile
pins against these figures in the views, so the top's tree has to be built
again against them.

Sign-off's slack and clock checks (``--only slack,clocks``) pass on this
layout. In the functional mode it reads setup +10.5 ps at SS (+19.8 ps in 1.3)
and hold +8.0 ps at FF (+8.8 ps). The largest clock-pin slew at TT is 41.7 ps
against its limit of 60 ps (32.7 ps), and the port registers lie within 17.5 ps
of the mean against 37.0 ps (9.2 ps). Its own mean arrivals are 194.7, 140.2
and 110.0 ps at SS, TT and FF, against 212.8, 153.7 and 120.6 ps in 1.3, which
is 7 to 22 ps above the views' figures in both releases. ``make tile-equiv``
proves the final netlist equal to the RTL, and the floorplan check, the flow
check, the Vt share and the scan flush of the tile's four chains pass. The
outline, the pins and their order are those of 1.3.

``make flat-timing`` with the 1.3 top and this tile in all eight places passes,
with setup +6.0 ps at the slow corner and hold +8.2 ps at the fast corner, the
tile's own worst paths. The version with xp cells failed it at -29.3 ps, on a
tile output whose port buffer the pass had made an ``HB1xp67``, which is why the
port cells are now left alone.

Open points
-----------

The setup bar held in the pass's own session (+9.96 ps), but routing the
changed nets again moved the wires, and the views read +6.0 ps at the slow
corner. That is met, and lower than the +8.6 ps of 1.3. The wider arrival spread
of the new tree may take part of it, which was not traced. Vt swaps keep their
footprint, but the flow routes their nets again because it compares the cells'
names.

The repair after detailed routing, ahead of the pass, runs without the flow's
banned cells too, and its hold buffers include xp sizes (``HB1xp67`` and
``HB2xp67``, 281 of them in 1.3). That repair is shared with the top and was not
changed.

The one-tile session reuses the activity of the 1.3 netlist, where cells that
the layout added or renamed have none of their own, and the flat run's activity
comes from a simulation without delays, so glitches are not counted. Both are
estimates. Only the slack and clock checks of sign-off were run, so its
electrical, drop, DRC, LVS and power checks are not run on this layout, and
neither are flat timing or the workload with a 1.4 top.
