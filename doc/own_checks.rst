Own checks
==========

Three checks cover what the sign-off command does not measure: that every scan
chain shifts, that the top meets timing with all eight tiles linked flat, and
that the idle core stays under its power share. Three more hold the hand-off
to the layout: the hand-off constraints, the top's timing models and the GDS
stream. Each is a make
target, reads its inputs from make variables, and fails when an input is
missing or a report cannot be read. The tool commands live in
``tools/own_checks.mk``, and the scripts in ``scripts/`` hold the method.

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
extracted SPEF) when its final netlist is newer than its placed database. Until
then the top's netlist and parasitics are written from the placed database,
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
``OWN_TOP_NETLIST``    routed, or written from ``OWN_TOP_ODB``             top netlist
``OWN_TOP_SPEF``       routed, or estimated from ``OWN_TOP_ODB``           top parasitics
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
``FIGURE idle_ratio_pct``, and fails above 15%. A full run takes about ten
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
``handoff-check-selftest``      the tile's constraints with the output budget       10 ps apart from sign-off
                                10 ps short, by ``handoff_budget.awk``
``model-check-selftest``        the slow model with one input's setup 50 ps         difference beyond 1 ps
                                earlier, by ``shift_setup.awk``
``model-check-clock-selftest``  the slow model with 10% more ``clk`` pin            ``clk`` row beyond 1 ps, every
                                capacitance, by ``scale_pin_cap.awk``, against      other row within it
                                the true model
``own-checks``                  ``gds_box_dated.gds`` and ``gds_box_moved.gds``     dates differ, shapes differ
                                against ``gds_box.gds``
==============================  ==================================================  ==============================

``scan-selftest`` also flushes the good ``scan_small.v``,
``flat-timing-selftest`` times the small top at its own period, and
``model-check-clock-selftest`` times the true model against itself, and each
of these must pass. ``make own-selftest`` runs the first three targets.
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

Idle power, typical corner, on the layouts of commit dc35f82:

============  ==============  =========
Window        Standard cells  SRAMs
============  ==============  =========
busy          243.312 mW      38.021 mW
idle          3.317 mW        8.552 mW
ratio         1.36%
============  ==============  =========

The busy window is 11,744.5 ns and the idle window 740 ns. Every driven net
had activity. The activity comes from a zero-delay simulation, so glitch power
is not counted, and the SRAMs are not counted, because the limit covers
standard cells only. On the layouts of commit a2ed69f, whose input port
registers sat behind clock gates, the ratio was 0.99%.
