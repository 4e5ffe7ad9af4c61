Top global route: repair buffers over the tiles
===============================================

The first global route of the top, on M2 to M7 with the platform's adjustment of 0.25, was clean
enough for detailed routing: 47 gcell edges over the derated capacity by one track each, all with
free tracks. The stock repair that follows it then overflowed the spine.

Cause
-----

The repair of slew and load after global routing buffered 9,823 nets and resized 7,581 cells, for
3 slew violations. Most of the nets run into or over the tiles, and the router's repair buffers them
against switching neighbours, which no limit of the top asks for::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0037] Found 1752 long wires.
    [INFO RSZ-9972] Found 7947 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 11045 buffers in 9823 nets.
    [WARNING GRT-1288] Incremental routing left 13099 tracks of overflow above the least that the routes held; 5 gcell edges have more wires than free tracks

The timing repair after it took out 1,610 of those buffers, added 3,323 hold buffers and still left
two gcell edges with more wires than tracks and 21.6 ps of setup on three endpoints.

Fix
---

``config.mk`` sets ``SKIP_INCREMENTAL_REPAIR``, so the stock repair after global routing is skipped.
``post_global_route.tcl`` repairs setup and hold alone on the global routes, legalizes the new cells
and routes the nets they touched again. Slew and load were last repaired at placement, and the repair
after detailed routing covers timing on extracted wires. The 3 slew violations that the stock repair
found were not checked again.

=====================================  ========================  ========================
Figure after global routing            Stock repair              Timing repair alone
=====================================  ========================  ========================
setup WNS / TNS, clk, slow             -21.6 / -43.5 ps (3)      +9.8 / 0 ps
setup WNS, hclk, slow                  +573.2 ps                 +577.4 ps
hold WNS, clk / hclk, fast             +6.1 / +18.0 ps           +7.0 / +19.8 ps
cells (without taps)                   33,564                    25,930
buffers                                20,427                    12,793
SLVT share                             11.0%                     3.1%
spine utilization                      68.4%                     65.9%
gcell edges short of tracks            2                         0
gcell edges over derated capacity      not reported              79, by 86 tracks
=====================================  ========================  ========================

The timing repair added 1,950 setup buffers and 3,202 hold buffers on the global routes, and the
route that follows it has free tracks on every edge::

    [INFO GRT-9010] 79 gcell edges exceed the adjusted capacity by 86 tracks; all have free tracks.

Open points
-----------

The router still warns after routing that switching neighbours may slow edges into the tiles (5,780
pins, up to 297 ps at ``u_beat_dist.slice[4].value_data_register[38]``). Whether sign-off counts
crosstalk on these nets has not been checked. The cure that the router offers can be turned off
only by a setting of its own, which would go with the tool files, so the stock repair stays off
instead.
