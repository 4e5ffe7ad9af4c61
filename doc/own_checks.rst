Own checks
==========

Three checks cover what the sign-off command does not measure: that every scan
chain shifts, that the top meets timing with all eight tiles linked flat, and
that the idle core stays under its power share. Three more hold the hand-off
to the layout: the hand-off constraints, the top's timing models and the GDS
stream. The floorplan check holds each placed level to its floorplan, and at
the top the south inputs to their boundary buffers. Each is a make
target, reads its inputs from make variables, and fails when an input is
missing or a report cannot be read. The tool commands live in
``tools/own_checks.mk``, and the scripts in ``scripts/`` hold the method.

Where results go
----------------

The checks read the tile and the top that the flow builds from the current
sources, in ``build/attn_tile`` and ``build/attn_top``. Each writes its results
to one place:

==================  ===============================
Results             Folder
==================  ===============================
hand-off set        ``build/handoff``
hand-off check      ``build/handoff_check``
top's sign-off      ``build/signoff/attn_top``
model check         ``build/model_check``
scan, flat, power   ``build/own``
fanout, first cell  ``build/checks``
==================  ===============================

``make handoff-check`` compares with the top's sign-off run, which
``HANDOFF_SIGNOFF`` can replace, and with the tile's run in
``build/signoff/attn_tile`` (``HANDOFF_SIGNOFF_TILE``).

Earlier releases are rebuilt from their own commits. ``make release-1.0`` to
``make release-1.3`` export the release's commit to ``build/release-N/src``
and run that commit's own ``make signoff`` there, with a build folder inside
that copy, writing the log to ``build/release-N/signoff.log``. The
manifest of the hand-off views that it wrote is then compared, file by file,
with the release notes (``scripts/release_manifest.py``), which fails on any
hash that differs.

Scan shift flush
----------------

``make scan-tile`` and ``make scan-top`` trace every chain backwards from
``scan_out[n]`` to ``scan_in[n]`` through buffers, inverters and the SI and QN
pins of the scan flops. At the top each tile chain is followed through the
tile's own netlist, so a top chain that passes a tile counts the tile's flops.
The trace fails on a chain that is tied off, undriven or looped, and on any scan
flop or tile chain that no chain reaches. ASAP7 scan flops have only QN, so
every stage inverts, and the trace counts the inversions of each chain.

The simulator then runs the level's netlist with ``scan_en`` at 1 and both
clocks at 10 ns. Every chain gets its own pseudo-random sequence of
``2 x L + 64`` bits, where ``L`` is the longest chain, and each bit that leaves
``scan_out`` is compared with the bit that entered the chain ``length`` edges
earlier, inverted where the chain inverts. A chain passes when no bit differs
and more bits were compared than it has flops. The cell models are the kit's,
with 20 ps on every register output so that the zero-delay clock tree cannot
race the data. At the top, each tile is simulated as its final netlist.

=========================  ========================================  ==================
Variable                   Default                                   Meaning
=========================  ========================================  ==================
``SCAN_TILE_NETLIST``      ``build/attn_tile/6_final.v``             tile netlist
``SCAN_TOP_NETLIST``       the top netlist of the timing check       top netlist
``SCAN_TOP_TILE_NETLIST``  ``SCAN_TILE_NETLIST``                     tiles at the top
=========================  ========================================  ==================

Flat timing
-----------

``make flat-timing`` links the top and eight copies of the tile's final
netlist into one design, reads the tile's extracted SPEF into each copy with
``read_spef -path``, reads the top's parasitics, and times the ``func`` and
``shift`` constraints at the slow and the fast corner, one corner a session.
It reports setup and hold WNS and TNS for each mode and corner, lists the
worst endpoints, and fails on any negative slack.

It also measures the clock skew across every tile boundary. Beats launch at
the tile's per-tile distribution registers (``u_beat_dist.slice[n]``) and land
in the tile's port registers. Results launch at the tile's result registers
and land in the drain (``u_drain``). For the worst path to each endpoint the
skew is the capture register's clock arrival minus the launch register's, each
taken midway between early and late.

The checks take the routed top (``build/attn_top/6_final.v`` and its
extracted SPEF). With ``OWN_TOP_SPEF`` set empty they take the placed top
instead, whose netlist and parasitics are written from the placed database,
the parasitics estimated from placement, and the output says so. A placed top
has no clock tree either. Its clocks are then left ideal, and each tile's tree
is timed from its root buffer by a clock of the same period and uncertainty,
so the skew equals each tile's insertion delay, which is what the top's tree
must advance the tile's clock pin by. With a built tree every clock is
propagated.

=====================  ==================================================  ==========================
Variable               Default                                             Meaning
=====================  ==================================================  ==========================
``OWN_TOP_ODB``        ``build/attn_top/results/.../3_place.odb``          placed top database
``OWN_TOP_NETLIST``    ``build/attn_top/6_final.v``                        top netlist
``OWN_TOP_SPEF``       the routed top's SPEF, or empty for an estimate     top parasitics
``FLAT_TILE_NETLIST``  ``build/attn_tile/6_final.v``                       tile netlist
``FLAT_TILE_SPEF``     ``build/attn_tile/views/attn_tile_{corner}.spef``   tile parasitics per corner
=====================  ==================================================  ==========================

Idle power
----------

``make idle-power`` runs the top testbench's ``workload`` test on the netlists,
eight tiles included, and reads the windows from its ``FIGURE`` lines: busy
from ``busy_start_ns`` to ``busy_end_ns``, idle from ``idle_start_ns`` to
``idle_end_ns``. The workload must pass on the netlists. The simulator then
records each window's switching activity in a run of its own, both runs at
once. The activity is recorded by net, so the script hands each net's activity
to the output pin that drives it, and the power tool propagates it to the
loads. Power is computed at the typical corner with the tile's typical SPEF
and the top's parasitics. SRAM macro power is reported but not counted.

The check prints ``FIGURE idle_power_mw``, ``FIGURE busy_power_mw`` and
``FIGURE idle_ratio_pct``, and fails above 15%. It also fails when the busy
window's standard-cell power exceeds ``POWER_BUSY_GOAL_MW``, which
``checks.mk`` sets. A full run takes about ten
minutes, most of it in the two recording runs.

Hand-off constraints
--------------------

``make handoff-check`` reads each level's hand-off netlist, SPEF, Liberty and
constraints into a fresh timing session, one mode and corner at a time, and
compares the worst setup and hold slack of every port group with sign-off's
final timing of the same corner. It fails when a group differs by more than
1 ps, when a figure is missing, or when the constraints written back differ
from the ones that sign-off applied. ``runs/handoff_sdc.rst`` gives the method
and the figures.

Timing models
-------------

``make model-check`` times every port of the top's Liberty model in a wrapper
and the same port on the extracted layout, with the same port delays, driver,
load and derates, at each corner. The data ports are timed with both clocks at
a fixed edge, in the stream, reset, scan and AHB groups. The ``clk`` and
``hclk`` rows give the change at any port when that clock alone is driven by
``BUFx4``. The check prints one verdict line per corner and group. It fails
when a figure is beyond 1 ps, when a port group matches no port, when a port is
timed on one side only, or when a session fails. It fails on the release
(``runs/timing_models.rst``), and the item is open.

GDS stream
----------

``scripts/gds_stream.py compare`` reads two streams record by record and fails
when any record differs, saying whether only the dates differ.
``scripts/gds_stream.py clear-dates`` is the step of the flow that clears the
dates after each merge.

First cells of the top's inputs
-------------------------------

The floorplan check (``scripts/check_floorplan.py``) runs after placement of
each level and holds it to the floorplan. At the top it also holds every south
input that reaches a register or gate to one boundary buffer at its pin. The
inputs are listed once, at the head of the script:

==============  ================================================================
Group           Inputs
==============  ================================================================
clock           ``clk``
reset           ``rst_n``
input stream    ``s_axis_tvalid``, ``s_axis_tdata[255:0]``, ``s_axis_tlast``
output ready    ``m_axis_tready``
scan enable     ``scan_en``
tile chains     ``scan_in[31:0]``
top chains      ``scan_in[36:32]``
==============  ================================================================

The AHB inputs, ``hresetn`` and ``hclk`` are not listed, because no cell can
stand within 10 um of their pins on the west edge. The check fails when a south
input is missing from the list or a west port is on it.

The check finds each input's first cell by connectivity, never by instance
name, and holds it to five rules:

- The port's net has exactly one load, an input pin of a standard cell. A
  second cell, a macro pin or another port on the net fails.
- The wire from the port to that pin is at most 10 um. It is taken as the
  Manhattan distance from the centre of the port's pin shape to the centre of
  the load pin's shapes in the cell LEF, placed with the instance's origin and
  orientation.
- The cell is FIXED.
- The cell lies in the band, which spans the spine's rows from the south edge
  up to the 1 um keep-out below the lowest SRAM (16.28 um).
- The first cells of all listed inputs except ``clk`` stand in the x order of
  their pins. Cells at the same x pass.

The floorplan DEF must also have no placement blockage and no macro halo over
the band, and every row of the band must run unbroken across the spine.

Given a routed DEF with ``--routed``, the check applies the same rules to it,
because repair can put a cell in front of a boundary buffer, and it measures
each listed net's routed length from its wiring, which must also be at most
10 um. ``make top-first-cells`` checks the placed and the routed top this way,
and continuous integration runs it after the routed flow.

Each rule prints its count and its worst input with the figure, then the worst
figures of each group, then one line for every input that breaks a rule, with
the reasons. A listed port that is missing from the DEF, a pin that cannot be
read, a load whose master has no LEF or whose pin has no shape, and a routing
statement that cannot be read each fail the check. ``--inputs`` replaces the
list, which only the small known inputs need.

Bad inputs
----------

Each of these targets passes only when the check fails on its bad input for
the stated reason. The inputs are in ``tests/cases/checks/``.

==============================  ==================================================  ==============================
Target                          Bad input                                           Expected failure
==============================  ==================================================  ==============================
``scan-selftest``               ``scan_skip.v``, where one SI skips a flop          flop on no chain
``scan-selftest``               ``scan_tied.v``, where one SI is tied low           chain tied off
``scan-selftest``               ``scan_gated.v``, where a chain sits behind a       every bit of that chain wrong
                                clock gate that stays closed
``scan-selftest``               the tile's final netlist with one flop skipped      flop on no chain
                                by ``skip_flop.awk``
``flat-timing-selftest``        ``flat_half_period.sdc`` on a small top and tile    negative setup slack
``flat-timing-selftest``        no tile SPEF                                        missing input
``idle-power-selftest``         ``idle_power_swapped.txt``, with the windows        ratio above 15%
                                swapped
``idle-power-selftest``         ``POWER_BUSY_GOAL_MW`` set to 1 mW                  busy power above its bound
``handoff-check-selftest``      the tile's constraints with the output budget       10 ps apart from sign-off
                                10 ps short, by ``handoff_budget.awk``
``model-check-selftest``        the slow model with one input's setup 50 ps         difference beyond 1 ps
                                earlier, by ``shift_setup.awk``
``model-check-clock-selftest``  the slow model with 2 fF more on the ``clk`` pin,   ``clk`` row beyond 1 ps, every
                                by ``add_pin_cap.awk``, against                     other row within it
                                the true model
``own-checks``                  ``gds_box_dated.gds`` and ``gds_box_moved.gds``     dates differ, shapes differ
                                against ``gds_box.gds``
``own-checks``                  ``flow_hclk_setup.rpt`` as the routed top's         negative setup slack at
                                figures, with ``hclk`` setup at -179.1 ps and       ``setup_wns_hclk_ps``
                                ``clk`` positive
``own-checks``                  ``flow_hclk_hold.rpt``, with ``hclk`` hold at       negative hold slack at
                                -4.0 ps and ``clk`` positive                        ``hold_wns_hclk_ps``
``own-checks``                  ``first_cell_moved.def``, with the buffer of        20.41 um of wire at
                                ``s_axis_tdata[1]`` 20 um north                     ``s_axis_tdata[1]``
``own-checks``                  ``first_cell_two_loads.def``, with ``rst_n`` on     two loads at ``rst_n``
                                a buffer and a register
``own-checks``                  ``first_cell_detour.def`` as the routed DEF, a      routed 14.24 um at
                                14.24 um route to a buffer 3.59 um away             ``scan_in[0]``
``own-checks``                  ``first_cell_blocked.def`` as the floorplan, with   blockage and halo over the
                                a placement blockage and an SRAM halo over the      band
                                band
``own-checks``                  ``first_cell_unplaced.def``, with a ``clk`` pin     pin not read
                                that has no place
``own-checks``                  ``first_cell_good.def`` with ``s_axis_tlast``       input missing from the DEF
                                listed
``own-checks``                  ``first_cell_good.def`` without the cell LEF        no LEF for a first cell
``top-floorplan-selftest``      the placed top with the first cell of ``rst_n``     more than 10 um of wire at
                                20 um north, by ``move_first_cell.awk``             ``rst_n``
==============================  ==================================================  ==============================

``scan-selftest`` also flushes the good ``scan_small.v``,
``flat-timing-selftest`` times the small top at its own period, and
``model-check-clock-selftest`` times the true model against itself, and each
of these must pass. ``make own-selftest`` runs the first three targets.
The own checks also pass ``first_cell_good.def``, five inputs with their
buffers and routes, as floorplan, placed and routed DEF.
``top-floorplan-selftest`` first checks that the input passes the wire rule
before the move, and ``FIRST_CELLS_SELFTEST_PORT`` picks another input.
``idle-power-selftest`` reuses the activity that ``make idle-power`` recorded
in the same ``POWER_OUT`` folder from the same netlists, and records it again
otherwise.

Last results
------------

These figures come from the routed tile (final netlist and views) and the
routed top (final netlist and extracted SPEF). The tile's SPEF is read into all
eight copies. The checks ran on the layouts of commit dc35f82, and again in the
release build (``make signoff`` from a clean checkout of commit f1681b1) with
the same figures.

Scan shift flush:

=========  ======  ==================================================  ===========  ==========
Level      Chains  Lengths (flops)                                     Compared     Mismatches
=========  ======  ==================================================  ===========  ==========
attn_tile  4       1,626, 1,626, 1,625, 1,626                          6,765 bits   0
attn_top   37      0 to 31: the tile chains, 1,625 or 1,626 each;      65,158 bits  0
                   32 to 35: 1,368 each; 36 (``hclk``): 75
=========  ======  ==================================================  ===========  ==========

The top's chains hold 57,571 flops, and chains 0 to 31 hold no flop of the top
itself. The tile run took 5 s and the top run 17 s.

Flat timing, in ps, on the layouts of commit dc35f82:

===========  =========  =========  ========  ========
Run          Setup WNS  Setup TNS  Hold WNS  Hold TNS
===========  =========  =========  ========  ========
func, slow   8.6        0.0        24.3      0.0
func, fast   199.6      0.0        8.6       0.0
shift, slow  497.7      0.0        24.3      0.0
shift, fast  626.8      0.0        8.6       0.0
===========  =========  =========  ========  ========

Skew over all eight tiles, capture minus launch, in ps:

======  ========================  ============================
Corner  Beats in (2,296 paths)    Results out (1,112 paths)
======  ========================  ============================
slow    -33.0 to -1.1             -81.6 to 140.7
fast    -17.3 to 1.4              -41.1 to 63.4
======  ========================  ============================

The check passes. An earlier run, on the
layouts of commit a2ed69f and the constraints of that time, failed on setup:
the functional mode gave the scan ports 40% of the core period, and the
``hclk`` chain's ports counted from ``clk``, which gave -250.9 ps in function
and about -4 ns in shift. The constraints now give the scan ports 10% in
function and count chain 36 from ``hclk``.

On the placed top before its clock tree, with estimated parasitics, the same
check gave hold WNS of -235.6 ps at slow and skew equal to the tile insertion
delay (325 to 335 ps at slow), as expected without a top tree.

Idle power, typical corner, on the layouts of release 1.1 (commit 39f9684)
and, for comparison, of release 1.0 (commit dc35f82):

============  ==================  ==================  =========
Window        Cells, release 1.1  Cells, release 1.0  SRAMs
============  ==================  ==================  =========
busy          241.264 mW          243.312 mW          38.0 mW
idle          3.955 mW            3.317 mW            8.552 mW
ratio         1.64%               1.36%
============  ==================  ==================  =========

In release 1.1 the boundary buffers at the south pins take 0.891 mW of the
idle figure, because the workload keeps changing the input data while the
core is idle, and those buffers now drive the wires that the outside driver
charged in 1.0.

The busy window is 11,744.5 ns and the idle window 740 ns. Every driven net
had activity. The activity comes from a zero-delay simulation, so glitch power
is not counted, and the SRAMs are not counted, because the limit covers
standard cells only. On the layouts of commit a2ed69f, whose input port
registers sat behind clock gates, the ratio was 0.99%.

First cells of the top's inputs, on the placed and routed DEFs of release 1.0,
in um:

============  ======  ==============================  ==============================  ==============================
Group         Inputs  Worst wire, placed              Worst wire, routed              Longest route
============  ======  ==============================  ==============================  ==============================
clock         1       315.96, ``clk``                 136.37, ``clk``                 136.58, ``clk``
reset         1       8.18, ``rst_n``                 9.37, ``rst_n``                 9.32, ``rst_n``
input stream  258     111.06, ``s_axis_tdata[88]``    110.95, ``s_axis_tdata[88]``    122.28, ``s_axis_tdata[176]``
output ready  1       6.05, ``m_axis_tready``         6.12, ``m_axis_tready``         6.08, ``m_axis_tready``
scan enable   1       0.38, ``scan_en``               0.72, ``scan_en``               0.71, ``scan_en``
tile chains   32      109.33, ``scan_in[25]``         109.22, ``scan_in[25]``         124.90, ``scan_in[26]``
top chains    5       64.32, ``scan_in[36]``          64.27, ``scan_in[36]``          65.47, ``scan_in[36]``
============  ======  ==============================  ==============================  ==============================

The check fails on release 1.0, as it must. No first cell is FIXED, and only
10 of the 299 inputs have one within 10 um (``rst_n``, ``s_axis_tlast``,
``m_axis_tready``, ``scan_en`` and ``scan_in`` 2, 3, 16, 18, 19 and 34). The
median stream input has 103.73 um. The placed ``clk`` drives 746 loads before
the clock tree, so its figure is the farthest of them, and the routed figure is
its root buffer. In the routed top, repair had put a hold buffer in front of
the first cell of 83 listed inputs (``rst_n`` among them), which the routed
rules would catch in a new layout.
