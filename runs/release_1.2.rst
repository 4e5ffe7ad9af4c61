Release 1.2 build
=================

Release 1.2 was built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit a49b3e3 with an empty build folder. The target rebuilt the
tile and the 1.1 top from the frozen RTL to GDS, ran the ECO of release 1.2
on the routed 1.1 top (``runs/attn_top/09_early_last_eco.rst``), signed off
the tile and then the ECO'd top (configuration ``attn_top-eco``), wrote the
hand-off views of the tile and the ECO'd top, checked the hand-off
constraints against sign-off, ran the floorplan check and the own checks on
the ECO'd top, and stopped at the model check, the open item. It took 54
minutes: 5 for the three layouts, 28 for the two sign-offs and 21 for the
views and the checks.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS attn_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, record
   check_floorplan: 0 failed
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   fanout_rule: PASS every register drives loads in one tile at most
   vt_share: PASS SLVT share 5.35% is at most 35.0%
   scan_flush: PASS
   flat_timing: PASS
   idle_power: PASS idle power is 1.64% of busy power, within 15%
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Layouts
-------

==========================  =====================  ===========================
File                        SHA-256 (first bytes)  Against the working build
==========================  =====================  ===========================
tile GDS                    ``f712f86b...``        that of release 1.0
1.1 top GDS                 ``cb3ee06e...``        that of release 1.1
1.1 top final DEF           ``238a66be...``        the ECO's start
ECO'd top final DEF         ``ceb34d57...``        equal
ECO'd top GDS               ``b3fd03ff...``        equal
ECO'd top final netlist     ``e0edb8ac...``        equal
==========================  =====================  ===========================

The tile came out byte for byte as in release 1.0, and the 1.1 top as in
release 1.1, so the ECO started from the signed-off 1.1 database. The ECO'd
top's DEF, GDS and netlist equal those of the working build in which the ECO
was first run.

The run wrote the ECO'd top's 18 figures to ``runs/signoff.csv`` under
``attn_top-eco``, and left the tile's and the 1.1 top's rows as they were. The
file was committed at 6b4a02a. From the main checkout at that commit, where
the locked limits are compared, the tile and the ECO'd top were then signed
off with ``--release`` on the same build (``runs/signoff.rst``).

Figures against release 1.1
---------------------------

The "1.1" column is the README's table of release 1.1 (commit 91d2fea). The
tile's figures did not move and are left out. Every 1.2 figure comes from the
build above.

==============================  ======================  ======================  ==========
Figure of the top               1.1                     1.2                     Moved
==============================  ======================  ======================  ==========
setup at SS, ``func``           +51.3 ps                +51.3 ps                no
hold at FF, ``func``            +13.7 ps                +13.7 ps                no
setup at SS, ``shift``          +497.6 ps               +497.4 ps               yes
hold at FF, ``shift``           +13.7 ps                +13.7 ps                no
flat timing, setup SS, hold FF  +8.6 and +9.1 ps        +8.6 and +9.1 ps        no
flat timing, ``shift`` setup    --                      +489.9 SS, +624.1 FF    new
fanout rule                     2,232 registers, one    2,232 registers, one    no
                                tile each               tile each
idle power at TT                1.64%                   1.64%                   no
SLVT share                      5.36%                   5.35%                   yes
placed cells                    22,499                  22,511                  12 added
registers                       5,547                   5,550                   3 added
synthesized cells               13,499                  13,492                  see below
cell area                       3,514.5 um2             3,516.4 um2             yes
wire length                     586,853 um              586,954 um              yes
power, workload                 296.0 mW                296.0 mW                no
static IR drop                  2.247%                  2.247%                  no
clock skew                      57.6 ps                 57.6 ps                 no
lines and branches covered      99.5% and 99.1%         99.5% and 99.1%         no
mutants caught                  90.0% (75.0%)           90.0% (75.0%)           no
bench items                     15                      16                      new test
faults caught                   3 of 3                  5 of 5                  2 new
scan chains flushed             37, core chain 1,368,   37, chain 33 1,369,     yes
                                ``hclk`` chain 75       chain 36 77
first cells of south inputs     299 of 299 within       299 of 299 within       no
                                1.30 um                 1.30 um
hand-off constraints            within 0.000 ps         within 0.000 ps         no
timing models of the top        AHB 11.6 ps setup,      AHB 11.6 ps setup,      no, open
                                10.1 ps hold, ``hclk``  10.1 ps hold, ``hclk``
                                5.5 ps                  5.5 ps
die area, outline, pins         97,616.35 um2           97,616.35 um2           no
==============================  ======================  ======================  ==========

The synthesized-cell figure of the ECO'd top is that of the patched RTL's
own synthesis (``make eco-synth``), which sign-off's ``equiv`` check compares
with the ECO'd netlist. Synthesis restructures the whole netlist, so it has 7
cells fewer than the 1.1 netlist, while the layout gained 12. The README of 1.1
gives no flat timing in ``shift`` mode, so that cell is empty.

What the build did not do
-------------------------

* The four-state power-up run and sign-off's early checks on the placed
  layouts are in the test command, not in ``make signoff``, and they run on the
  1.1 top, whose placed layout is the ECO's start. The ECO adds no placed
  stage of its own.

Release 1.1 from the same checkout
----------------------------------

After the release runs, ``make release-1.1`` ran from the main checkout, with
the build inputs of commit 6b4a02a, on the same build folder. It took the
tile and the 1.1 top as built above (the same as in release 1.1, byte for
byte) and laid out nothing again. It signed off the tile and the 1.1 top
without the release bars, wrote the views of 1.1 under
``build/release-1.1``, whose manifest equals that of release 1.1 file for
file, and ran the hand-off check and the own checks on the 1.1 top. It took
37 minutes and stopped at the model check, as release 1.1 does:

.. code-block:: text

   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, rebuilt
   check_floorplan: 0 failed
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   fanout_rule: PASS every register drives loads in one tile at most
   vt_share: PASS SLVT share 5.36% is at most 35.0%
   scan_flush: PASS
   flat_timing: PASS
   idle_power: PASS idle power is 1.64% of busy power, within 15%
   model_check: FAIL, bound 1 ps, report in build/release-1.1/model_check/model_check.rpt

The target was not run from an empty build folder in this session, so the
rebuild of the 1.1 layouts in it is the one of ``make signoff`` above.
