Sign-off runs
=============

Release 1.4
-----------

Release 1.4 is a new layout of both levels, signed off as ``attn_tile`` and
``attn_top`` with goals of the release on the cell area of both and on the
top's mean clock arrival at three corners. ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean checkout of commit d990d42 with an empty build folder and an
empty home folder, alone on the machine, and wrote both levels' figures to
``runs/signoff.csv``, which was committed at b7e95f0; only the top's figures
changed. Sign-off then ran with ``--release`` on that build from a checkout of
b7e95f0, where the locked limits are compared, each level into a folder of
its own (``--out``), one after the other.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record, clean checkout of d990d42
   PASS  mutants      2 of 2 items passed, 497 s
   PASS  drc          3 of 3 items passed, 495 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 37 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1841 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       8 of 8 items passed, 220 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

   signoff run signoff/attn_tile.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 124 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

   signoff run signoff/attn_top.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 2205 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       8 of 8 items passed, 282 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, rebuilt

The ``--release`` runs compared the locked limits and the recorded figures,
which the clean checkout cannot. The top's DRC ran, as in every release, on
the deck's sampled windows (205 of 1,024), and 218,001 markers of the 14
rules that stock blocks also break were not judged. The tile's figures and
its GDS equal those of the first layout of 1.4.

The goals of the top, from the record run:

.. code-block:: text

   pass bench_cycles_per_key: 4 (at most 4)
   pass die_area_um2: 97616 (at most 97700)
   pass cell_area_um2: 3262.8 (at most 3519.4)
   pass clock_arrival_clk_func_SS_ns/min: 0.41889 (at least 0.4129)
   pass clock_arrival_clk_func_SS_ns/max: 0.41889 (at most 0.4329)
   pass clock_arrival_clk_func_TT_ns/min: 0.31196 (at least 0.3027)
   pass clock_arrival_clk_func_TT_ns/max: 0.31196 (at most 0.3227)
   pass clock_arrival_clk_func_FF_ns/min: 0.25098 (at least 0.2396)
   pass clock_arrival_clk_func_FF_ns/max: 0.25098 (at most 0.2596)
   pass clock_arrival_hclk_func_SS_ns/min: 0.13581 (at least 0.1265)
   pass clock_arrival_hclk_func_SS_ns/max: 0.13581 (at most 0.1465)
   pass clock_arrival_hclk_func_TT_ns/min: 0.095831 (at least 0.0874)
   pass clock_arrival_hclk_func_TT_ns/max: 0.095831 (at most 0.1074)
   pass clock_arrival_hclk_func_FF_ns/min: 0.074323 (at least 0.0657)
   pass clock_arrival_hclk_func_FF_ns/max: 0.074323 (at most 0.0857)

The first layout of 1.4 was recorded from clean checkouts of fdc85d6 and
2520e8c, with the same figures, and passed sign-off with the release bars at
both levels (top: setup +16.2 ps, hold +8.8 ps, cell area 3,257.7 um2); the
released top replaced it. A record build at db296db, beside the test command,
stopped at the tile's mutants check, which ended in an error before any
mutant was judged ("the bench did not start: prlimit: failed to execute
.../mutants/bench0/test=latency_early.sh: Text file busy"); the build of
d990d42, with the same inputs, passed that check alone on the machine
(``runs/release_1.4.rst``).

The first whole sign-off of the top, in a record build of commit 7022a79,
failed its parasitics, electrical, structure, crossings, equivalence and
gate-level checks, because eight SRAM tap nets had the names of their buffers
and the gate copies drove the SRAM clocks too slowly
(``runs/attn_top/20_sram_gate_copies.rst``). That build was not used further.

Release 1.3
-----------

Release 1.3 is the 1.2 top with a second functional ECO
(``runs/release_1.3.rst``), signed off as the configuration
``attn_top-eco13``, a variant of ``attn_top`` with the same locked limits, a
[frozen] table whose start is the rebuilt 1.2 database, and goals on the
ECO's own figures. The 1.3 top had no recorded figures, so it was recorded
first and released second. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean checkout of commit f0d01b3 with an empty build folder and wrote the
1.3 top's 18 figures to ``runs/signoff.csv``, which was committed at 3e433a6.
Sign-off then ran with ``--release`` on the same build from the main checkout
at that commit, where the locked limits are compared, the tile first, each
into a folder of its own (``--out``).

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record, clean checkout of f0d01b3
   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed, 121 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 151 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_top-eco13: 30 passed; not applicable: lock, antenna, rebuilt, record

   signoff run --release, main checkout at 3e433a6, the same build
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 92 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 163 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top-eco13: 32 passed; not applicable: antenna, rebuilt

The frozen check and the goals of the release run:

.. code-block:: text

   frozen   ports 0 changes; placement 0 changes; pins 0 changes; pin_order 0 changes;
            outline 0 changes; clock_tree 0 changes (frozen.except allows 1 changes);
            listed 0 frozen.except names that match no change
   goals    cells_added 28 (at most 34); nets_rerouted 71 (at most 84);
            cells_moved 0 (at most 0); cells_removed 0 (at most 0);
            die_area_um2 97616 (at most 97700); bench_cycles_per_key 4 (at most 4)

The eight faults of the 1.3 top were each caught. Four are caught by the
sign-off bench: the three of 1.1, ``no_ready_hold`` in the form that applies
on top of the 1.3 patch (``workload``, 5 errors), and EARLY_LAST set by a
missing TLAST (``framing``, 3 errors). Four are caught by the skew run, which
exited with 2 each time and printed:

.. code-block:: text

   eco_early_last_without_and               eco13-skew: FAIL, a STATUS read gave EARLY_LAST 1 with FRAME_ERROR 0
   eco13_dwell_at_commit_only               eco13-skew: FAIL, the 11 state lasted less than 16 core cycles
   eco13_both_bits_at_once                  eco13-skew: FAIL, a job ran after a START answered ERROR
   eco13_ready_without_second_busy_sample   eco13-skew: FAIL, READY read 1 before the end of a core reset hold

The fault check copies the project for each fault. With the build folder the
project is over 3 GB, so the copies lack 159 built files of over 1 MB, as the
command noted. None of the faults reads them, since each builds its patched
copy of the sources again.

The tile's figures are those of 1.0 below. The top's setup slack in ``func``
at SS is +51.7 ps (1.2: +51.3 ps), in ``shift`` +496.8 ps (1.2: +497.4 ps),
and its hold, drop, power, clock skew and die area are those of 1.2. Lines and
branches covered rose to 99.7% and 99.4%, and the mutant draws caught 90.0%
and 75.0%, as in 1.2.

Release 1.2
-----------

Release 1.2 is the 1.1 top with a functional ECO (``runs/release_1.2.rst``),
signed off as the configuration ``attn_top-eco``, a variant of ``attn_top``
with the same locked limits, a [frozen] table whose start is the rebuilt 1.1
database, and goals on the ECO's own figures. The ECO'd top had no recorded
figures, so it was recorded first and released second, as 1.1 was. ``make
signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit a49b3e3
with an empty build folder and wrote the ECO'd top's 18 figures to
``runs/signoff.csv``, which was committed at 6b4a02a. Sign-off then ran with
``--release`` on the same build from the main checkout at that commit, where
the locked limits are compared, the tile first.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record, clean checkout of a49b3e3
   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 129 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, record

   signoff run --release, main checkout at 6b4a02a, the same build
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 71 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 100 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top-eco: 32 passed; not applicable: antenna, rebuilt

The frozen check and the goals of the release run:

.. code-block:: text

   frozen   ports 0 changes; placement 0 changes; pins 0 changes; pin_order 0 changes;
            outline 0 changes; clock_tree 0 changes (frozen.except allows 3 changes);
            listed 0 frozen.except names that match no change
   goals    cells_added 12 (at most 26); nets_rerouted 41 (at most 60);
            cells_moved 0 (at most 0); cells_removed 0 (at most 0);
            die_area_um2 97616 (at most 97700); bench_cycles_per_key 4 (at most 4)

The five faults of the ECO'd top were each caught: the three of 1.1, and the
two of the ECO configuration, EARLY_LAST set by a missing TLAST (caught by the
framing test, 3 errors) and the AND of the two synchronized flags removed
(the synchronizer skew run exited with 2 and printed "a STATUS read gave
EARLY_LAST 1 with FRAME_ERROR 0").

The tile's figures are those of 1.0 below. The top's, where they moved from
1.1:

==========================  ===============  ===============  ==================
Figure                      1.1              1.2              Limit
==========================  ===============  ===============  ==================
setup slack, SS, ``shift``  +497.6 ps        +497.4 ps        0
synthesized cells           13,499           13,492           50,000 x 1.5
registers                   5,547            5,550            none
placed cells                22,499           22,511           none
cell area                   3,514.5 um2      3,516.4 um2      none
wire length                 586,853 um       586,954 um       none
bench items                 15               16               none
==========================  ===============  ===============  ==================

Setup and hold in ``func`` (+51.3 ps at SS, +13.7 ps at FF), the drop
(2.247%), the power (296.0 mW), coverage (99.5% and 99.1%) and mutants
(90.0%, control 75.0%) are those of 1.1 to the digits shown. The mutants and
coverage ran on the patched RTL. A working-build run on the same ECO'd DEF
(``ceb34d57...``) counted 40 nets rerouted where both runs of this build
counted 41; the count comes from the command and was not traced further.
The hand-off check was run again after the release runs, which rewrite
sign-off's reports. What sign-off leaves out is the same as for 1.0 below.

Release 1.1
-----------

Release 1.1 changes the top's layout alone (``runs/release_1.1.rst``). A
release run holds the main figures within 2% of the recorded ones, and the
top's slack and cell area moved far more than that from 1.0, so the new
layout was recorded first and released second. No release run was made
against the figures of 1.0. ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 39f9684 with an empty build folder and wrote the top's
figures to ``runs/signoff.csv``, which was committed at 6b67f57. Sign-off then
ran with ``--release`` on the same build from the main checkout at that
commit, where the locked limits are compared, the tile first.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record, clean checkout of 39f9684
   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

   signoff run --release, main checkout at 6b67f57, the same build
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's figures are those of 1.0 below. The top's, where they moved:

==========================  ===============  ===============  ==================
Figure                      1.0              1.1              Limit
==========================  ===============  ===============  ==================
setup slack, SS, ``func``   +14.4 ps         +51.3 ps         0
hold slack, FF, ``func``    +8.5 ps          +13.7 ps         0
setup slack, SS, ``shift``  +509.3 ps        +497.6 ps        0
hold slack, FF, ``shift``   +8.5 ps          +13.7 ps         0
static IR drop              2.246%           2.247%           2.5%
power, workload             297.7 mW         296.0 mW         none
placed cells                27,169           22,499           none
cell area                   3,972.4 um2      3,514.5 um2      none
clock skew                  167.5 ps         57.6 ps          none
==========================  ===============  ===============  ==================

The synthesized netlist, coverage, mutants, die area and DRC and router
counts are those of 1.0. The hand-off check was run again after the release
runs, which rewrite sign-off's reports, and passed with 54 port groups within
0.000 ps. What sign-off leaves out is the same as for 1.0 below. The
four-state power-up run passed in the test command from a clean checkout of
commit 43aa0ff (18 minutes).

Release 1.0
-----------

Release 1.0 was built by ``make signoff`` from a clean checkout with an empty
build folder, twice (``runs/release_1.0.rst``). The first run, at commit
58ad768 with ``SIGNOFF_FLAGS=--record``, rebuilt both levels from the frozen
RTL (dc35f82) to GDS with the same placed and final DEFs, byte for byte, as the
build of commit e205d20, signed off the tile and then the top, and wrote the
same figures to ``runs/signoff.csv``. Sign-off then ran with ``--release`` on
those layouts from the main checkout at commit 5014487, whose build inputs
equal those of 58ad768 and where the locked limits are compared. The second
clean run, at commit f1681b1 with ``SIGNOFF_FLAGS=--release``, rebuilt the
same layouts and signed them off with the release bars again, with no locked
folder to compare.

Before the rebuild, the limits were copied again from the specification's
locked folder, which now holds each level's outline as a goal on
``die_area_um2``. A first ``--release`` run of each level on the layouts of
e205d20 passed, so the release needed no fix.

Runs of record
~~~~~~~~~~~~~~

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record, clean checkout of 58ad768
   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

   signoff run --release, main checkout at 5014487, the same layouts
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, rebuilt

   make signoff SIGNOFF_FLAGS=--release, clean checkout of f1681b1
   SIGNOFF PASS attn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS attn_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

All runs gave the same figures:

==========================  ===============  ===============  ==================
Figure                      ``attn_tile``    ``attn_top``     Limit
==========================  ===============  ===============  ==================
setup slack, SS, ``func``   +19.8 ps         +14.4 ps         0
hold slack, FF, ``func``    +8.8 ps          +8.5 ps          0
setup slack, SS, ``shift``  +5,625 ps        +509.3 ps        0
hold slack, FF, ``shift``   +8.8 ps          +8.5 ps          0
static IR drop              0.464%           2.246%           0.5% and 2.5%
die area                    7,953.12 um2     97,616.35 um2    goals 7,960 and 97,700
router and DRC violations   0 and 0          0 and 0          0
lines and branches covered  100% and 100%    99.5% and 99.1%  90%
mutants caught              96.7% (85.0%)    90.0% (75.0%)    85% (70%)
synthesized cells           32,062           13,499           1.5 x 76,000 and 50,000
power, workload             25.4 mW          297.7 mW         none
placed cells                34,692           27,169           none
==========================  ===============  ===============  ==================

The mutant figures in parentheses are those of the control mutants. Every
survivor is traced in the testbench's notes. The top's power and drop count
each SRAM at 3 mW and each tile at its own run's power, so they are estimates.
The top's slack comes from the tile's timing views, and the flat timing of the
whole core is the project's own check (``make flat-timing``).

What a release run counts differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``--release`` run applies the release bars. Compared item by item with the
``--record`` run on the same layouts, it differed in these checks alone:

=========  ==================================  ==================================
Check      ``--record`` run                    ``--release`` run
=========  ==================================  ==================================
record     not applicable, figures written     figures compared with
                                               ``runs/signoff.csv`` within 2%
                                               (14 in the tile, 20 in the top)
lock       not applicable in the clean         compared with the locked limits
           checkout, which has no locked       in the main checkout
           folder
=========  ==================================  ==================================

The lock row comes from where the runs were made, not from the release bars.
The rules that the release changes do not touch this design:

* An open item fails a release, where an ordinary run gives SIGNOFF OPEN.
  ``signoff/pending`` holds only ``model_check``, one of the project's own
  checks, which sign-off does not judge, so no sign-off item was open.
* Extra benches do not count at a release. The project has none, so the
  bench, gate-level, coverage and mutant checks held the same items (11 bench
  items in the tile and 15 in the top) with the same results.
* Faults marked for the release alone run only then. The project's four faults
  (one in the tile, three in the top) run in every whole run, and each was
  caught in both.
* The kit's extra rules that a release leaves out belong to another kit. The
  ASAP7 deck ran the same sampled windows in both runs.
* A release compares the figures with the record, and a run cannot record and
  release at once. The record was therefore written by the clean-checkout run
  first, and the release read it.

What the runs did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command's notes list what it leaves out. The DRC deck ran on a random 36 of
the tile's 84 windows and 205 of the top's 1,024. Markers in the rules that
stock blocks break too (17,662 in the tile, 206,905 in the top) are not judged.
There is no LVS deck for the kit, so LVS traced metal and vias to the cell pins
and extracted no device. The SRAM is a black box with a typical view only, and
glitch power is not counted, because the activity comes from a simulation
without cell delays.

Earlier runs
~~~~~~~~~~~~

The runs of the frozen design at commit e205d20 gave the same figures. A first
top run then, started beside the tile's, failed ``levels`` alone, because the
tile's report was not yet written: ``make signoff`` runs the tile first.
