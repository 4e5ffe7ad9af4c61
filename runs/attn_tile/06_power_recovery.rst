Tile power recovery after routing
=================================

The routed tile of 1.3 was closed for timing first. Most of its cells had
slack to spare, yet 2,047 of them were SLVT and 8,848 LVT, and repair had
left many drivers larger than their loads need. In the busy window of the 1.3
idle-power run, one tile alone at the typical corner drew 26.26 mW: 11.39 mW
in its registers, 9.57 mW in the synthesized logic, 3.36 mW in the clock tree,
1.27 mW in repair buffers and 0.35 mW in hold buffers. Leakage was 0.04 mW, so
a higher Vt saves little leakage here. It saves internal energy instead (a
BUFx12 switches 1.02 fJ a rising edge in RVT against 1.17 fJ in LVT), and a
smaller cell saves both its own energy and the load it puts on its driver.

Bars
----

The pass was given two bars before it ran, both in the flow's own terms on its
extraction of the routed wires in the same session: setup slack of at least
+10 ps at the slow corner, and hold slack of at least +5 ps at the fast corner,
the hold margin that every repair of the flow uses. Ends that are already under
the setup bar keep their cells. The flow variables are ``ROUTED_RECOVER_POWER``
(the share of paths with slack that the pass may slow, 0 to turn it off),
``RECOVER_SETUP_MARGIN`` and ``RECOVER_HOLD_MARGIN``.

What the repair offers
----------------------

The router's repair has a power recovery mode (``repair_timing -recover_power``)
that gives spare setup slack to smaller cells and higher Vt. Sessions on the
routed 1.3 tile, each taken back before the next, found that it changed no cell
on extracted wires, whatever the share or margin, and on estimated wires changed
none either unless its own Vt step was skipped (``-skip_vt_swap``):

=========================================  ==============  =============  =========
Call, wires                                 Cells resized   Setup WNS      Hold WNS
=========================================  ==============  =============  =========
``-recover_power 100``, extracted          0               +8.74 ps       +9.07 ps
``-recover_power 100``, estimated          0               +8.01 ps       +9.10 ps
``-recover_power 100 -skip_vt_swap``,      8,348 (3,858    +11.03 ps      +7.85 ps
estimated                                  smaller), area
                                           -2.3%
=========================================  ==============  =============  =========

Fix
---

``flow/recover_power.tcl`` runs inside ``flow/post_route.tcl`` after the
repair of the extracted tile and before the changed nets are routed again,
when ``ROUTED_RECOVER_POWER`` is above 0. The top does not set it, so its flow is
unchanged. The pass sizes on the placement estimate with the repair's own
recovery and its Vt step skipped, reads the extraction of the routed wires
again, and brings setup back to the bar where the estimate was kinder than the
wires. It then raises the Vt of every cell outside the clock tree, most slack
first, one step at a time (SLVT to LVT, LVT to RVT, on the same footprint). A
step stands only if every pin of the cell keeps the setup bar. Last, hold is
padded to its bar.

.. code-block:: text

   recover power: setup bar 10 ps at slow, hold bar 5 ps at fast
   worst slack max 15.20
   recover power: 10425 cells above the setup bar, 6762 Vt steps taken
   worst slack max 8.72
   worst slack max 9.96
   [INFO RSZ-0032] Inserted 88 hold buffers.
   worst slack min 8.48
   post route: 24565 nets to route again

Sizing on the estimate changed 8,410 cells (3,753 of them to a smaller size),
and the extracted wires then read +15.20 ps. One Vt step took the worst end
under the bar (+8.72 ps), through the load that the changed cell put on a driver
outside it. The setup repair after the loop took that one cell back (+9.96 ps).
Every changed cell's nets are routed again, so the router saw 24,565 of the
tile's 36,351 signal nets a second time, with no violation at the end.

Results
-------

The tile below is built with the clock tree of the record before this one and
with the pass. Slack, clock arrival and power come from the views, each corner
in a session of its own on the final extraction. Clock arrival is the mean of
early and late at each register, as sign-off counts it, and the spread is its
maximum less its minimum. Power at default activity is the views' typical
session with every clock running, and the workload figure is ``make idle-power``
with the 1.3 top, its netlist and SPEF, and this tile in all eight places.

=======================================  =====================  =====================
Figure                                   1.3                    1.4 tile
=======================================  =====================  =====================
cells (without taps and fillers)         34,692                 34,624
cell area                                5,401.8 um2            5,251.9 um2
clock buffers                            238                    196
SLVT, LVT, RVT share                     5.90, 25.50, 68.60%    2.76, 11.25, 85.99%
clock arrival, slow (min, mean, max)     181.7, 189.3, 200.6    160.5, 172.9, 191.9
clock arrival, typical                   135.6, 141.0, 148.5    119.1, 128.4, 141.5
clock arrival, fast                      107.7, 112.8, 118.3    93.5, 102.7, 112.4
arrival spread, slow, typical, fast      18.9, 12.9, 10.6 ps    31.4, 22.4, 18.9 ps
setup WNS, slow, typical, fast           +8.6, +135.7, +189.2   +4.6, +134.2, +199.3
hold WNS, slow, typical, fast            +24.4, +15.5, +9.1     +13.7, +13.6, +8.3
router violations                        0                      0
power at default activity, typical       104.47 mW              95.37 mW
one tile in the 1.3 busy window          26.26 mW               24.45 mW
eight tiles and the 1.3 top, busy        241.27 mW              227.26 mW
idle share                               1.64%                  1.66%
=======================================  =====================  =====================

The flat run falls by 14.0 mW, 1.75 mW a tile, which puts the core under its
goal of 229.2 mW with the 1.3 top. In the one-tile session the logic lost 1.06
mW, the clock tree 0.36 mW, the registers 0.18 mW, the repair buffers 0.11 mW
and the hold buffers 0.10 mW.

The mean clock arrival fell by 16.4, 12.6 and 10.1 ps at the slow, typical and
fast corners, because the tree has one level less. The top balances its tile
pins against these figures in the views, so the top's tree has to be built
again against them.

Sign-off's slack and clock checks (``--only slack,clocks``) pass on this
layout. In the functional mode it reads setup +9.3 ps at SS (+19.8 ps in 1.3)
and hold +8.1 ps at FF (+8.8 ps). The largest clock-pin slew at TT is 41.8 ps
against its limit of 60 ps (32.7 ps), and the port registers lie within 17.8 ps
of the mean against 37.0 ps (9.2 ps). Its own mean arrivals are 194.0, 139.8 and
109.7 ps at SS, TT and FF, against 212.8, 153.7 and 120.6 ps in 1.3, which is 7
to 21 ps above the views' figures in both releases. ``make tile-equiv`` proves
the final netlist equal to the RTL, and the floorplan check, the flow check,
the Vt share and the scan flush of the tile's four chains pass.

Open points
-----------

The setup bar held in the pass's own session (+9.96 ps), but routing the
changed nets again moved the wires, and the views read +4.6 ps at the slow
corner. That is met, and lower than the +8.6 ps of 1.3, as sign-off's +9.3 ps is
lower than its +19.8 ps. The wider arrival spread of the new tree may take part
of it, which was not traced. The extraction that the pass reads again was
written before the repair ahead of it, so 198 nets that gained hold buffers
there are timed with 271 loads not joined by wire. Vt swaps keep their footprint, but the flow routes
their nets again because it compares the cells' names. Only the slack and clock
checks of sign-off were run, so its electrical, drop, DRC, LVS and power
checks are not run on this layout, and neither are flat timing with a top
or the workload with a 1.4 top. The one-tile session reuses the activity of
the 1.3 netlist, where cells that the layout added or renamed have none of their
own, and the flat run's activity comes from a simulation without delays, so
glitches are not counted. Both are estimates.
