Top placement: middle-row SRAMs turned to the island
====================================================

The placement with the tile's views left 1,123 tracks of global-route
overflow, 780 of them on M6, in the outer strips beside the middle tiles (see
the previous record). There the key SRAMs of the middle row faced outward, so
the outer strip held their 128 read bits and 128 write bits as well as the
beat registers of two tiles. Read data for the feeders and write data from the
input stream had to cross back over the SRAM, where M6 is the only horizontal
layer, next to the distribution wires going the other way.

The two inner slots of the middle row are empty, because they hold the feeders
and the central stage. ``macro_place.tcl`` now turns ``u_key_sram_0_a`` to MY
and ``u_key_sram_0_b`` to R0, so that both face the island. Their data then
stays beside the feeders, and the outer strips of the middle row keep only the
tile registers. The other eight SRAMs are unchanged.

Each floorplan was placed with two draws of the global placer, the flow's
default and ``-random_seed 7`` (given as ``GLOBAL_PLACEMENT_ARGS``), and each
placement was routed globally on M2 to M7 with the platform's adjustment of
0.25.

=====================  ===================  ====================
Draw                   Facing outward       Facing the island
=====================  ===================  ====================
flow default           1,123 tracks,        79 tracks,
                       WNS -6.9 ps          WNS +7.3 ps
seed 7                 1,228 tracks,        23 tracks,
                       WNS -43.7 ps         WNS -9.0 ps
=====================  ===================  ====================

The flow now builds the island-facing floorplan::

    M6              527571        160984           30.51%             1 /  0 / 43
    Total          4581471       1063964           23.22%             1 /  3 / 79

The tightest spot, at (194.9, 193.8) um, is filled to 106%, and 0.1% of the
die is above 100%.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
cells after placement                  17,718           17,486
buffers                                4,593            4,361
cell area after placement              3,038 um2        3,023 um2
utilization, floorplan / placed        61.5% / 63.0%    61.5% / 62.9%
setup WNS / TNS, clk                   -6.9 / -6.9 ps   +7.3 ps / 0
setup WNS, hclk (crossing bound)       +136.9 ps        +148.4 ps
hold WNS / TNS, clk (fast)             -10.3 / -118 ps  -10.3 / -115 ps
hold misses, clk                       39               26
SLVT share                             1.3%             1.3%
global-route overflow                  1,123 tracks     79 tracks
densest strip                          52.5%            55.3%
=====================================  ===============  ===============

The early sign-off on this placement passed lock, placement (taps),
exceptions and constrained endpoints, and failed ``sdc``: the configuration
gives no port budget for ``rst_n`` and the scan ports in ``func``, none for any
port in ``shift``, and no driver or load for any port. With those four port
entries added in a trial configuration, all 21 ``sdc`` items passed and the
verdict was SIGNOFF PARTIAL.

The worst setup path is now the input stream's ``s_axis_tlast`` into the
``s_axis_tready`` register, with 330 ps of input delay and 7.3 ps to spare.
Clock tree, timing repair and routing were not run, so the overflow is a
placement-stage estimate.
