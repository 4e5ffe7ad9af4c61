Top placement with the tile's views
===================================

This run took the top from synthesis through placement (``make top``) with the
tile's own views, written from the tile's clock tree stage. Synthesis kept the
tiles as black boxes timed by the tile's slow view, and the SRAM view came
last. The scan flops were swapped in after the floorplan, and the top's own
flops were stitched after global placement into four chains on ``clk`` and one
on ``hclk``. The 32 tile chains pass through the tiles in the netlist.

Figures
-------

=====================================  ============================
Figure                                 Value
=====================================  ============================
top cells at synthesis                 13,131 (5,547 flops, 24 clock gates)
top cell area at synthesis             2,216 um2, 2,620 um2 with scan flops
cells after placement                  17,718 (4,593 buffers)
cell area after placement              3,038 um2
die                                    314.658 x 310.230 um
spine                                  87.426 x 310.230 um
utilization, floorplan                 61.5% (target 62%)
utilization, placed                    63.0%
setup WNS / TNS, clk                   -6.9 ps / -6.9 ps, 1 endpoint
setup WNS, hclk                        +136.9 ps (crossing bound), +636.6 ps within hclk
hold WNS / TNS, clk (fast)             -10.3 ps / -118.2 ps, 39 endpoints
hold WNS, hclk (fast)                  +18.5 ps
SLVT share                             1.3%
global-route overflow                  1,123 tracks, 0.5% of the die over 100%
run time, synthesis to placement       72 s on 4 threads
=====================================  ============================

Utilization counts the standard cells and the ten SRAM footprints over the
spine. Setup is at the slow corner with 5% OCV and 25 ps of uncertainty, with
ideal clocks. The flow repairs setup and hold after the clock tree, so these
slacks come before that repair.

The one failing path is the input framing counter, ten levels of mostly RVT
logic from ``u_stream_in.in_last`` to ``u_stream_in.keys_left[11]``. It is
within the 37 ps allowed at this stage and needs no change of RTL::

    0.0 ^ u_stream_in.in_last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    689.1 v _19854_/Y (AO332x1_ASAP7_75t_R)
    689.2 v u_stream_in.keys_left[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    -6.9   slack (VIOLATED)

Of the 39 hold misses, 35 are write data of ``u_value_sram_0_b`` (58 ps of hold
at ``wd_in``), two are SRAM addresses and two are scan inputs. The repair after
the clock tree is meant to fix them.

Strip densities
---------------

===========================  ========
Part of the spine            Density
===========================  ========
west strip, south row        35%
west strip, middle row       48%
west strip, north row        39%
central strip, south row     52%
central island               34%
central strip, north row     9%
east strip, south row        53%
east strip, middle row       48%
east strip, north row        39%
south band                   28%
gaps between rows            40%, 11%
north band                   3%
===========================  ========

No strip is above 60%.

Congestion
----------

A global route of the placed top on M2 to M7, with the platform's capacity
adjustment of 0.25, left 1,123 tracks of overflow, 780 of them on M6::

    M6              527571        178252           33.79%             3 /  0 / 780
    Total          4581284       1097692           23.96%             7 /  5 / 1123

The tightest spot, at (120.8, 189.2) um, was filled to 118% of what detailed
routing can use, and 0.5% of the die was above 100%.

The overflow lies in the two outer strips (x of 115 to 125 um and 185 to 200
um) from 100 to 200 um high, beside the middle tiles and the middle SRAM row.
The nets there are the beat distribution, from ``central_key_data`` and
``central_value_data`` to the ``slice`` registers of tiles 1, 2, 5 and 6, with
their repair buffers. In those strips the SRAM pins and the tile pins face each
other across 7.6 um, and horizontal wires over the SRAMs have only M6. The
same floorplan with the interim tile abstract gave 73 tracks of overflow, so
the figure moves with each placement.

The next record changes the floorplan for this.

A trial placement without timing-driven mode left the buffer count at 4,056
and setup at -188.9 ps, so timing-driven placement stays.

Not checked
-----------

The clock tree, timing repair, routing and the drop analysis were not run on
the top. The figures rest on the tile's views from its clock tree stage, and
on the SRAM's typical view derated by 10%.
