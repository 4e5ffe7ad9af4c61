Runs
====

Each row is one run of the flow that decided something. Setup slack is at the
slow corner and hold slack at the fast corner, both with 5% derates and the
clock uncertainty. Before the clock tree, clocks are ideal and hold is not yet
repaired. Overflow is global-route tracks over the derated capacity at the end of
global routing. DRC is the
router's count. Area is standard-cell area without taps or fillers. The record
of each run is in this folder under the level's name.

attn_tile
---------

==================================  =======  ============  ========  ========  =========  ========  ===  =================
Run                                 Commit   Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2), cells
==================================  =======  ============  ========  ========  =========  ========  ===  =================
first placement, no element fences  f84204b  placement     -2.8      -2.8      --         --        --   --
serpentine register fences          f84204b  placement     -16.0     -134.4    -10.9      --        --   --, 34,270
clock tree and repair               e5ac6f5  clock tree    +14.2     0         +5.5       --        --   5,353, 34,155
serpentine fences, global route     e5ac6f5  global route  +11.6     0         +5.5       33,381    --   --
weight-unit fence only              e5ac6f5  global route  +8.9      0         +7.4       2         --   5,398, 34,566
routed, post-route hold repair      e5ac6f5  final         +8.6      0         +9.1       2         0    5,402, 34,692
release 1.0, clean checkout         58ad768  final         +8.6      0         +9.1       2         0    5,402, 34,692
release 1.0, second clean checkout  f1681b1  final         +8.6      0         +9.1       2         0    5,402, 34,692
release 1.1, clean checkout         39f9684  final         +8.6      0         +9.1       2         0    5,402, 34,692
release 1.2, clean checkout         a49b3e3  final         +8.6      0         +9.1       2         0    5,402, 34,692
release 1.3, clean checkout         f0d01b3  final         +8.6      0         +9.1       2         0    5,402, 34,692
tree at a 60 ps leaf slew           e5bf643  global route  +12.2     0         +7.3       2         --   5,368, 34,395
recovery into xp cells, superseded  417828e  final         +4.6      0         +8.3       2         0    5,252, 34,624
recovery in the flow's cells        bccedb1  final         +6.0      0         +8.2       2         0    5,339, 34,604
recovery into the xp logic cells    17a491f  final         +5.9      0         +8.2       2         0    5,251, --
release 1.4, clean checkout         fdc85d6  final         +5.9      0         +8.2       2         0    5,251, 34,615
release 1.4, second clean checkout  2520e8c  final         +5.9      0         +8.2       2         0    5,251, 34,615
release 1.4 as released             d990d42  final         +5.9      0         +8.2       2         0    5,251, 34,615
==================================  =======  ============  ========  ========  =========  ========  ===  =================

attn_top
--------

====================================  =======  ============  ========  ========  =========  ========  ===  =================
Run                                   Commit   Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2), cells
====================================  =======  ============  ========  ========  =========  ========  ===  =================
scan ports at the core period         d5c1621  placement     -331.4    -31,541   -12.7      --        --   --, 17,468
scan ports bounded by the shift       d5c1621  placement     +56.8     0         -10.7      --        --   --, 17,565
tile views, middle-row SRAMs outward  d5c1621  placement     +7.3      0         -10.3      1,123     --   --
middle-row key SRAMs face the centre  d5c1621  placement     +7.3      0         -10.3      79        --   3,023, 17,486
input counters reset with the core    06c1f76  placement     -29.2     -29.2     -12.2      --        --   3,049, 17,834
clock tree, tile gates at their pins  a2ed69f  clock tree    +0.7      0         +6.9       --        --   --, 20,778
stock repair after global route       a2ed69f  global route  -21.6     --        --         13,099    --   --
own repair after global route         a2ed69f  global route  +9.8      0         +7.0       86        --   --, 25,930
routed and extracted                  a2ed69f  final         +9.5      0         +8.2       86        0    3,845, 26,018
slew repair on the global routes      a8bc0cd  final         +12.6     0         +7.7       138       0    3,657, 24,571
M8 and M9 straps twice as dense       6fc376a  final         +26.6     0         +8.8       44        0    --, 23,925
input port registers without gates    dc35f82  final         +65.1     0         +8.6       51        0    3,972, 27,169
release 1.0, clean checkout           58ad768  final         +65.1     0         +8.6       51        0    3,972, 27,169
release 1.0, second clean checkout    f1681b1  final         +65.1     0         +8.6       51        0    3,972, 27,169
boundary buffers, inputs driven       57a7815  placement     -53.9     -6,832    -0.6       --        --   3,137, 18,607
boundary buffers, inputs driven       57a7815  global route  +49.4     0         +13.8      52        --   3,513, 22,464
boundary buffers, inputs driven       57a7815  final         +47.9     0         +14.2      52        0    3,515, 22,499
release 1.1, clean checkout           39f9684  final         +47.9     0         +14.2      52        0    3,515, 22,499
EARLY_LAST ECO on the 1.1 top         f622c39  final         +49.0     0         +14.2      --        0    3,516, 22,511
release 1.2, clean checkout           a49b3e3  final         +49.0     0         +14.2      --        0    3,516, 22,511
handshake ECO on the 1.2 top          03e52ba  final         +49.0     0         +14.2      --        0    3,519, 22,539
release 1.3, clean checkout           f0d01b3  final         +49.0     0         +14.2      --        0    3,519, 22,539
unchanged flow, folded sources        3d90dc5  final         +58.8     0         +10.1      --        0    3,625, 23,447
SRAM buffer chains, scan restitch     688059b  clock tree    --        --        --         --        --   3,694, 24,105
SRAM gate copies on trunk nets        688059b  clock tree    +13.2     0         +9.3       --        --   3,291, 19,981
gate copies with tap buffers          688059b  clock tree    +25.5     0         +7.7       --        --   3,217, 18,993
leaves at 60 ps, x24 root             bdfb63b  final         +62.9     0         +10.9      --        0    3,397, 20,395
hold on extracted wires, M6 trunks    5491cf7  final         +7.8      0         +7.2       101       0    3,330, 20,468
leaves at 75 ps                       5491cf7  final         +26.9     0         +9.1       --        0    3,477, 21,322
hclk pad, tile of 93c6033             5491cf7  final         +39.8     0         +7.4       50        0    3,367, 20,214
hclk root sized                       e6f2852  final         +46.6     0         +7.2       111       0    3,319, 20,264
recovery, 10 ps bar                   035c551  final         -3.7      --        +14.1      --        0    3,201, 20,297
recovery, 25 ps bar                   035c551  final         +7.0      0         +14.3      --        0    3,202, 20,289
recovery, scan paths held             035c551  final         +4.9      0         +14.3      111       0    3,203, 20,287
new tile, SRAM lead 50 and 30 ps      a71dfbf  final         +9.6      0         +10.3      --        0    3,293, 21,354
SRAM lead 30 and 15 ps                39a3ccd  final         +8.2      0         +8.2       --        0    3,278, 21,073
clk pin buffer x24                    7022a79  final         +9.9      0         +11.2      --        0    3,254, 20,845
SRAM tap nets renamed, ICGx4 copies   ca221f6  final         +13.3     0         +8.8       --        0    3,229, 20,572
release 1.4, clean checkout           fdc85d6  final         +13.3     0         +8.8       --        0    3,229, 20,572
release 1.4, second clean checkout    2520e8c  final         +13.3     0         +8.8       --        0    3,229, 20,572
west inputs spaced on M4 to M7 (c1)   4c272f1  final         +8.3      0         +8.5       --        0    3,234, 20,612
release 1.4 as released               d990d42  final         +8.3      0         +8.5       --        0    3,234, 20,612
gate on both clocks, new machine      b783b15  final         +8.3      0         +8.5       --        0    3,234, 20,612
====================================  =======  ============  ========  ========  =========  ========  ===  =================

Sign-off runs
-------------

The sign-off command's recorded figures are in ``signoff.csv``: the tile's
and the top's of release 1.4, the 1.2 top's (``attn_top-eco``) of release
1.2 and the 1.3 top's (``attn_top-eco13``) of release 1.3. The sign-off runs
of releases 1.0 to 1.4, with and without the release bars, are described in
``signoff.rst``, the two clean-checkout builds of release 1.0, the first of
which failed in the own checks, in ``release_1.0.rst``, and the builds of
releases 1.1 to 1.4 in ``release_1.1.rst`` to ``release_1.4.rst``.

Other records
-------------

========================================  ======================================================================
Record                                    Run
========================================  ======================================================================
``gds_stream.rst``                        the cause of GDS streams that differed between builds, and the fix
``handoff_sdc.rst``                       the hand-off constraints against sign-off, per level, mode and corner
``timing_models.rst``                     the top's timing models against its extracted layout, an open item
``attn_tile/04_supply_drop.rst``          where the tile's supply drop is taken
``attn_top/08_boundary_buffers.rst``      the top's boundary buffers of release 1.1, against 1.0
``release_1.1.rst``                       the clean build of release 1.1 and its comparison with 1.0
``attn_top/09_early_last_eco.rst``        the functional ECO of release 1.2 on the routed 1.1 top, before and after
``release_1.2.rst``                       the clean build of release 1.2 and its comparison with 1.1
``attn_top/10_handshake_eco.rst``         the functional ECO of release 1.3 on the routed 1.2 top, before and after
``attn_top/11_eco_paths_repeat.rst``      why the changed paths' timing differed between two builds, and two equal runs
``release_1.3.rst``                       the clean build of release 1.3, its comparison with 1.2, and releases 1.1 and 1.2
                                          rebuilt from the same sources
``attn_top/12_power_breakdown.rst``       the power of the 1.3 core by level and group, and the top's hold buffers by chain end
``attn_tile/07_accumulator_gate.rst``     the accumulator and weight gates tried for 1.4 and left out
``attn_top/13_hold_causes.rst``           the top's hold buffers by cause, on 1.3 and on the unchanged flow of 1.4
``attn_top/14_clock_taps.rst``            the SRAM clock gate copies, the early data registers and the scan order after the tree
``attn_top/15_tree_for_power.rst``        the top's tree for power and its padding to 1.3's mean arrival
``attn_top/16_routed_runs.rst``           the routed runs of the new tree and the spare cells
``attn_top/17_release_1.4_top.rst``       the top of release 1.4 on the current tile, with its power recovery
``release_1.4.rst``                       the clean build of release 1.4, its comparison with 1.3 and the first
                                          layout, the trial runs on the model check's item, and release 1.3
                                          rebuilt from its commit
``attn_top/21_flow_gate_clocks.rst``      the routed-flow gate of continuous integration on both of the top's clocks
``port_rules.rst``                        eight port rules of release 1.4 measured on the RTL against the interface
========================================  ======================================================================
