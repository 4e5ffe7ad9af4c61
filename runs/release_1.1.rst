Release 1.1 build
=================

Release 1.1 was built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 39f9684 with an empty build folder. The target rebuilt both
levels from the frozen RTL to GDS, signed off the tile and then the top,
wrote the hand-off views, checked the hand-off constraints against sign-off,
ran the floorplan check and the own checks, and stopped at the model check,
the open item. It took 80 minutes: 7 for the two layouts, 44 for the two
sign-offs and 29 for the views and the checks.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   check_floorplan: 0 failed
   scan_flush: PASS
   fanout_rule: PASS every register drives loads in one tile at most
   flat_timing: PASS
   idle_power: PASS idle power is 1.64% of busy power, within 15%
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Tile
----

The tile's synthesized netlist, DEFs, GDS, abstract and timing models came out
byte for byte as in release 1.0, so its hand-off files keep the checksums of
1.0 (``f712f86b...`` for the GDS). Its sign-off figures and recorded rows are
unchanged.

Top
---

The top's synthesized netlist equals that of 1.0. Its placed and final DEFs
and its GDS equal those of the working build in which the boundary buffers
were first run (``runs/attn_top/08_boundary_buffers.rst``). The run wrote the
top's figures to ``runs/signoff.csv``, which was then committed at 6b67f57.
From the main checkout at that commit, where the locked limits are compared,
both levels were signed off with ``--release`` on the same build
(``runs/signoff.rst``).

Figures against the README
--------------------------

The "1.0" column is the README's table of release 1.0 (commit c734d08). Pairs
of figures are the tile's and the top's.

==============================  ======================  ======================  ==========
Figure                          1.0                     1.1                     Moved
==============================  ======================  ======================  ==========
setup at SS, ``func``           +19.8 and +14.4 ps      +19.8 and +51.3 ps      top
hold at FF, ``func``            +8.8 and +8.5 ps        +8.8 and +13.7 ps       top
setup at SS, ``shift``          +5,625 and +509.3 ps    +5,625 and +497.6 ps    top
hold at FF, ``shift``           +8.8 and +8.5 ps        +8.8 and +13.7 ps       top
flat timing, setup SS, hold FF  +8.6 and +8.6 ps        +8.6 and +9.1 ps        hold
port budgets and port skew      passed                  passed                  no
key-to-weight latency           30 cycles               30 cycles (bench)       no
throughput                      4.0 cycles a key        4.0 cycles a key        no
fanout rule                     2,232 registers, one    2,232 registers, one    no
                                tile each               tile each
idle power at TT                1.36%                   1.64%                   yes
SLVT share                      5.90% and 6.42%         5.90% and 5.36%         top
starting utilization            68.0% and 61.7%         68.0% and 61.7%         no
channels between tiles          10.064 um               10.064 um               no
outline                         113.616 x 70 and        113.616 x 70 and        no
                                314.658 x 310.230 um    314.658 x 310.230 um
static IR drop                  0.464% and 2.246%       0.464% and 2.247%       no
DRC and router violations       0                       0                       no
LVS                             passed                  passed                  no
lines and branches covered      100/100, 99.5/99.1%     100/100, 99.5/99.1%     no
mutants caught                  96.7% and 90.0%         96.7% and 90.0%         no
scan chains flushed             4 and 37                4 and 37                no
synthesized cells               32,062 and 13,499       32,062 and 13,499       no
die area                        7,953.12 and            7,953.12 and            no
                                97,616.35 um2           97,616.35 um2
hand-off constraints            within 0.000 ps         within 0.000 ps         no
first cells of south inputs     --                      299 of 299 within       new
                                                        1.30 um of wire
timing models of the top        16.1 ps setup, 13.0 ps  0.7 ps at the south     narrowed,
                                hold at every input     ports and ``clk``, AHB  open
                                                        11.6 ps, ``hclk``
                                                        5.5 ps
==============================  ======================  ======================  ==========

The idle power rose from 3.317 to 3.955 mW while the busy power fell from
243.3 to 241.3 mW. The testbench keeps changing ``s_axis_tdata`` while the
core is idle (about 500 transitions a bit in the 740 ns window), and the
boundary buffers now drive the wires from the pins to the stream registers,
which the driver outside the block charged before. A diagnostic session,
the idle-power session of this build with one more report of the buffers'
instances, gave them 0.891 mW in the idle window (0.708 mW of it switching)
and 0.886 mW in the busy one. Without them the idle figure would be 3.06 mW.
The ratio stays far within the 15% limit, and it counts power that a real
source would not spend if it held its data while idle. The top's SLVT share fell with
the hold buffers that the new tree no longer needs. The four-state power-up
run is not part of ``make signoff``, and its result is that of the test
command (``runs/signoff.rst``).
