Slew repair on the global routes and the routed repair stage
============================================================

The first sign-off run of the routed top found one slew over the Liberty limit of 320 ps, at the
slow corner in both modes::

    u_beat_dist.slice[4].value_data_register[38]$_DFF_P_/D    0.320000    0.328830   -0.008830 (VIOLATED)

The flow's own final report showed the same pin, with its own extraction::

    u_beat_dist.slice[4].value_data_register[38]$_DFF_P_/D  320.00  352.82  -32.82 (VIOLATED)

Cause
-----

The stock repair after global routing is skipped (see the global route record), and the timing
repair that replaced it does not look at slew or load. After placement no step checked either
limit again.

The failing net (``net3817``) runs 118 um north to south from a BUFx3 at (197, 128) to the
value registers of slices 4 and 5. On the global routes its slew was estimated at 190 ps. The
router took it through the crowded east strip of the south row with many changes of layer between
M2 and M7, and the extracted slew came to 353 ps, 1.85 times the estimate.

Fix
---

``post_global_route.tcl`` now repairs slew and load on the global routes before the timing repair,
with 45% of each slew limit and 20% of each load limit kept in hand. The margin was chosen on the
previous run's global route, after its timing repair. The failing net is first caught at 45%:

=======  ===============  ==============  =============================
Margin   Nets over        Buffers added   Slew of the failing pin
=======  ===============  ==============  =============================
30%      14               9               191 ps (not repaired)
40%      87               65              191 ps (not repaired)
45%      196              152             112 ps
50%      465              353             110 ps, setup -26.0 ps unrepaired
=======  ===============  ==============  =============================

The same script turns off the router's buffering of nets into and over the tiles against
switching neighbours, which overflowed the spine before and which no limit asks for. The setting
is kept in the database, so the later repairs run without it as well. On the fresh global routes
the repair then found 653 nets over the reduced limits and buffered 571 of them::

    [INFO RSZ-0034] Found 653 slew violations.
    [INFO RSZ-0039] Resized 261 instances.
    [INFO RSZ-0038] Inserted 571 buffers in 571 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO GRT-9010] 137 gcell edges exceed the adjusted capacity by 138 tracks; all have free tracks.

The setup repair that follows had 2 failing endpoints to mend instead of 15, and added 373 buffers
instead of 1,950. The driver of ``net3817`` is now a BUFx8, and the pin reads 170 ps after
extraction.

Results
-------

The top was run again from global routing to the final GDS with ``make top-final``. The placement
and clock tree are unchanged.

=====================================  ===================  ===================
Figure                                 Before               After
=====================================  ===================  ===================
setup WNS, clk, global route (ps)      +9.8                 +8.7
hold WNS, clk, global route (ps)       +7.0                 +7.0
overflow after global route            86 on 79 edges       138 on 137 edges
edges short of tracks                  0                    0
router violations                      0                    0
setup WNS / TNS, clk, final (ps)       +9.5 / 0             +13.6 / 0
setup WNS, hclk, final (ps)            +577.8               +577.0
hold WNS, clk, final (ps)              +8.2                 +7.4
hold WNS, hclk, final (ps)             +20.7                +20.3
slew violations, final                 1 (352.8 ps)         0
worst slew, final (ps)                 352.8                300.5
load slack, final (fF)                 +18.8 of 23.0        +19.2 of 23.0
cells (without taps and fillers)       26,018               24,543
buffers                                12,881               11,109
cell area (um2)                        3,845.2              3,654.7
SLVT share                             3.1%                 2.9%
spine utilization                      66.0%                65.3%
=====================================  ===================  ===================

The final figures are timed on the flow's extraction, read for each corner. The worst slew is now
at ``u_beat_dist.slice[4].value_data_register[90]$_DFF_P_/D``, 19.5 ps under the limit.

The overflow after global routing rose from 86 to 138 tracks, all on edges with free tracks.
Detailed routing ended without a violation and took 43 s, against 85 s before. The repair on
extracted wires padded 145 endpoints with 83 hold buffers and routed 263 nets again.

Routed repair stage
-------------------

``make top-eco`` runs ``flow/attn_top/eco.tcl`` on the final database. The script reads the
extracted wires for each corner and repairs slew and load, setup and hold, each only where its own
check fails. The repairs would otherwise pad endpoints that already meet their margins. Unchanged
cells are locked while the new and resized ones are legalized. Every net whose pins changed or
moved loses its wires and is routed again. The rows are then filled again, and the flow's final
report and GDS merge run on the result as a variant of their own. The stage writes
``build/attn_top/7_eco.def``, ``7_eco.v``, ``7_eco.gds`` and ``7_eco_figures.rpt``.

On the new final layout no check failed, so the stage changed nothing::

    eco: slew violations 0
    eco: capacitance violations 0
    worst slack max 13.6
    worst slack min 7.4
    eco: 0 cells added, 0 resized or moved, 24543 held
    eco: 0 nets to route again

``7_eco.def`` and ``7_eco.v`` are identical to ``6_final.def`` and ``6_final.v``, and the figures
match. The GDS differs only in its time stamp. The sign-off configuration therefore keeps naming
``6_final``.

An earlier version of the script repaired with margins of 10% on slew and 5 ps on hold on the
same layout. It added one slew buffer and nine hold buffers, resized 20 cells and locked the
other 24,523, routed 54 nets again in 3 s and ended without a router violation. That version
was not kept, because it changes a layout that already meets every limit.

Run time
--------

On four threads, global routing with its repairs took 54 s, detailed routing with the repair on
extracted wires 43 s and the final report 17 s. ``make top-final`` took 78 s with the GDS merge
and the picture. ``make top-eco`` took 69 s, of which about 8 s were the repair script, 14 s the
final report and 28 s the GDS merge.

Sign-off on the new layout
--------------------------

The slack, electrical and parasitics checks of the sign-off command were run on the new
``6_final``. The electrical check passes in both modes, and the worst slew is at the pin that
the flow names::

    u_beat_dist.slice[4].value_data_register[90]$_DFF_P_/D    0.320000    0.287967    0.032033 (MET)

The slack check fails at the slow corner on the input stream, where the flow reads +21.2 ps::

    fail setup/func/SS: -0.014091 ns (at least 0), s_axis_tvalid to u_stream_in.port_queries_left[4]$_DFFE_PP_/D; 6 of 14754 endpoints miss, by 0.04506 ns in all

The same endpoints missed by up to 21.5 ps in the sign-off run of the previous layout, which
used the constraints of that time. Sign-off counts the input delay from the clock of
``u_stream_in.in_data[83]`` (478 ps). With sign-off's parasitics read into the flow, the flow
counts it from ``u_stream_in.held_data[89]`` (440 ps) and the path meets by 14.3 ps. The repair
stage therefore does not see this miss.

Not checked
-----------

The slew margin rests on one net. The routed repair stage has not yet run on a layout with a real
violation, since none was left in the flow's view. The full sign-off was not run on the new
layout, so drop, DRC and LVS have no figures for it.
