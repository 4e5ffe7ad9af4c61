First routed top
================

This run took the top from the placement to a streamed layout with ``make top-cts``, ``top-grt``,
``top-route`` and ``top-final``, on four threads, with the tile's views written from its routed final
stage. Each stage writes its DEF under ``build/attn_top/`` (``4_cts.def``, ``5_1_grt.def``,
``5_route.def``, ``6_final.def``) with the stage figures beside it. The final stage also writes
``6_final.v``, ``6_final.gds`` and the picture ``6_final.png``.

Detailed routing
----------------

The router ended with no violation after its first rounds, and the shared repair on extracted wires
(``flow/post_route.tcl``) then found no setup or hold miss. It padded 183 endpoints that it judged too
close for coupling and variation with 88 hold buffers, took the wires off 320 nets and routed them
again, again without a violation::

    worst slack max 9.64
    worst slack min 7.50
    [INFO RSZ-0032] Inserted 88 hold buffers.
    post route: 320 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Final stage
-----------

The final report extracts the wires once more and reads them for each corner. The tile's
``6_final.gds`` is merged as its macro. The SRAM has no GDS in the kit, so the merge leaves
``fakeram_256x128`` an empty cell, as the platform's ``GDS_ALLOW_EMPTY`` allows. The sign-off
configuration lists the SRAM as a macro with its model alone and names ``6_final.def`` and
``6_final.gds``, which this stage writes.

Results
-------

=====================================  ========  ========  ========  ========
Figure                                 Placed    Tree      Global    Final
                                                           route
=====================================  ========  ========  ========  ========
setup WNS, clk, slow (ps)              -26.6     +0.7      +9.8      +9.5
setup TNS, clk, slow (ps)              -26.6     0         0         0
setup WNS, hclk, slow (ps)             +561.0    +582.6    +577.4    +577.8
hold WNS, clk, fast (ps)               -11.8     +6.9      +7.0      +8.2
hold WNS, hclk, fast (ps)              +22.9     +20.0     +19.8     +20.7
cells (without taps and fillers)       17,647    20,778    25,930    26,018
SLVT share                             1.2%      1.3%      3.1%      3.1%
spine utilization                      63.0%     64.0%     65.9%     66.0%
edges short of tracks                                      0         
router violations                                                    0
=====================================  ========  ========  ========  ========

The placed column has ideal clocks. The tree and global route columns are timed on estimated wires,
the final one on extracted wires. Global routing left 79 gcell edges over the derated capacity by 86
tracks, all with free tracks. The densest part of the spine after global routing was the east strip
of the south row at 78%, beside tile 4's pins and the south value SRAM.

Of the 5,753 hold buffers after global routing, 3,393 stand in chains. The chains end at 936 scan
inputs, 526 data inputs and 438 SRAM write-data pins, among others.

The clock of the port registers lies within 18 ps of the mean register arrival at the slow corner
(``in_data`` 391 to 409 ps, the output skid and ``m_axis`` registers 395 to 399 ps, mean 408 ps).

Input stream path
-----------------

The worst setup path at the placement ran from ``s_axis_tvalid`` through eight cells into
``u_stream_in.port_queries_left``. After routing it has 14.8 ps to spare::

    330.0  765.6 v input external delay
     30.8  796.4 v max_length5610/Y (BUFx12f_ASAP7_75t_SL)
     30.5  826.9 v remap6161/Y (AND2x4_ASAP7_75t_SL)
     ...
     25.8 1054.8 v _20019_/Y (AO21x1_ASAP7_75t_L)
      0.0 1054.8 v u_stream_in.port_queries_left[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
             14.8   slack (MET)

``port_queries_left`` counts the query transfers that the port still takes. Its decrement uses the
accept term ``s_axis_tvalid & s_axis_tready`` in the same cycle, and it decides the next
``s_axis_tready``. It is therefore part of the ready logic, which the interface allows between a
stream input and a register. The path is the tightest on the input stream, with 330 ps of input
delay in front of it.

Run time
--------

The tree stage took 45 s, global routing with its repair 42 s, detailed routing with the repair on
extracted wires 85 s, and the final report 11 s, followed by the GDS merge. Memory stayed under
1.5 GB.

Not checked
-----------

Sign-off was not run on this layout, so its parasitics, its shift mode, its port skew check and
its drop analysis with the bump sources have no figures yet. The flow's own drop analysis at the end,
which feeds the grid in its own way and uses no activity file, read 39.4 mV (6.25%) on VDD at the
slow corner for 78 mW. That is far over the top's share of 2.5%, and it has to be judged with
sign-off's analysis before anything is changed in the grid. The flow checks no slew or load after
global routing (see the previous record), and the crosstalk warning on the nets into the tiles
stands.
