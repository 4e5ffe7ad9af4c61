Release 1.0 build
=================

Release 1.0 is built by ``make signoff`` from a clean checkout with an empty
build folder. The target rebuilds both levels from the frozen RTL to GDS,
signs off the tile and then the top, writes the hand-off views, checks the
hand-off constraints against sign-off and runs the own checks, the model check
last. This record gives the two such runs and compares every figure of the
README's table with the one it gave before.

First run, commit 58ad768
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels, with DEFs
byte-identical to the build of commit e205d20, and both sign-offs passed and
wrote the same figures to ``runs/signoff.csv``. The views were written and the
hand-off check passed. The own checks then failed at the flat timing:

.. code-block:: text

   own checks: top netlist and estimated parasitics from build/attn_top/results/asap7/attn_top/base/3_place.odb
   flat_timing: note: the top has no clock tree, so spine registers are timed with ideal clocks
   flat_timing: func_slow: setup WNS -321.8 ps
   flat_timing: FAIL

The own checks take the routed top when its final netlist is newer than its
placed database, and the placed top otherwise, so that they can run before
routing. Make decides that when it reads its files, and in a clean build no
netlist exists yet, so the checks took the placed top. The earlier runs of the
own checks had been started after a finished build. ``make signoff`` now runs
the own checks and the model check in a make of their own (commit f1681b1).

The same build showed that the hand-off SPEF differs from the earlier build's
in its ``*DATE`` header line alone, so its checksum would change with every
rebuild. The line is now written empty (commit 6b5503d).

Second run, commit f1681b1
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a new clean checkout with an
empty build folder and the thread counts pinned at 4. It took 91 minutes on the
15-core build machine, part of it beside other sign-off runs, and stopped
at the model check, the open item, as the target intends.

.. code-block:: text

   SIGNOFF PASS attn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS attn_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   scan_flush: 4 chains of 1625 to 1626 flops, 6765 bits compared
   scan_flush: PASS
   scan_flush: 37 chains of 75 to 1626 flops, 65158 bits compared
   scan_flush: PASS
   flat_timing: PASS
   idle_power: PASS idle power is 1.36% of busy power, within 15%
   model_check: FAIL slow func scan setup -16.1 ps at scan_in[25], beyond 1 ps
   model_check: FAIL slow func scan hold +13.0 ps at scan_in[25], beyond 1 ps
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Both clean builds wrote hand-off views with the same bytes, except the SPEF
of each level, whose ``*DATE`` line the second build writes empty. With that
line left out, the SPEF files of the two builds are equal too.

Figures against the README
--------------------------

The "before" column is the README's table at commit 826b2c4, from the runs of
commit e205d20. The "release" column is the second run.

==============================  ======================  ======================  =======
Figure                          Before                  Release                 Moved
==============================  ======================  ======================  =======
setup at SS, ``func``           +19.8 and +14.4 ps      +19.8 and +14.4 ps      no
hold at FF, ``func``            +8.8 and +8.5 ps        +8.8 and +8.5 ps        no
setup at SS, ``shift``          +5,625 and +509.3 ps    +5,625 and +509.3 ps    no
hold at FF, ``shift``           +8.8 and +8.5 ps        +8.8 and +8.5 ps        no
flat timing, setup SS, hold FF  +8.6 and +8.6 ps        +8.6 and +8.6 ps        no
port budgets and port skew      passed                  passed                  no
key-to-weight latency           30 cycles               30 cycles (bench)       no
throughput                      4.0 cycles a key        4.0 cycles a key        no
fanout rule                     2,232 registers, one    2,232 registers, one    no
                                tile each               tile each
idle power at TT                1.36%                   1.36%                   no
SLVT share                      5.90% and 6.42%         5.90% and 6.42%         no
starting utilization            68.0% and 61.7%         68.0% and 61.7%         no
channels between tiles          10.064 um               10.064 um               no
outline                         113.616 x 70 and        113.62 x 70.00 and      no
                                314.658 x 310.230 um    314.658 x 310.230 um
static IR drop                  0.464% and 2.246%       0.464% and 2.246%       no
DRC and router violations       0                       0                       no
LVS                             passed                  passed                  no
lines and branches covered      100/100, 99.5/99.1%     100/100, 99.5/99.1%     no
mutants caught                  96.7% and 90.0%         96.7% and 90.0%         no
scan chains flushed             4 and 37                4 and 37                no
synthesized cells               32,062 and 13,499       32,062 and 13,499       no
die area                        --                      7,953.12 and            new
                                                        97,616.35 um2
hand-off constraints            --                      within 0.000 ps         new
timing models of the top        --                      16.1 ps setup, 13.0 ps  new, open
                                                        hold
sign-off verdict                SIGNOFF PASS, both      SIGNOFF PASS, both,     no
                                                        release bars
==============================  ======================  ======================  =======

Pairs of figures are the tile's and the top's. No figure moved. The latency is
asserted in the tile's testbench, which passed in both sign-offs. The
four-state power-up run is not part of ``make signoff``, and it passed in the
test command at commit 826b2c4.
