Release 1.3 build
=================

Release 1.3 was built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit f0d01b3 with an empty build folder. The target rebuilt the
tile and the 1.1 top from the frozen RTL to GDS, ran the ECO of release 1.2 on
the routed 1.1 top and the ECO of release 1.3 on the routed 1.2 top
(``runs/attn_top/10_handshake_eco.rst``), signed off the tile and then the 1.3
top (configuration ``attn_top-eco13``), wrote the hand-off views of the tile
and the 1.3 top, checked the hand-off constraints against sign-off, ran the
floorplan check and the own checks on the 1.3 top, and stopped at the model
check, the open item. It took 65 minutes, beside ``make release-1.1`` in
another clone and the test command, which shared the machine's cores.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS attn_top-eco13: 30 passed; not applicable: lock, antenna, rebuilt, record
   check_floorplan: 0 failed
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   fanout_rule: PASS every register drives loads in one tile at most
   vt_share: PASS SLVT share 5.35% is at most 35.0%
   scan_flush: 37 chains of 78 to 1626 flops, 65154 bits compared
   flat_timing: PASS
   idle_power: PASS idle power is 1.64% of busy power, within 15%
   model_check: verdict slow     AHB     FAIL   -11.6 ps  setup at ahb_haddr[11], func
   model_check: verdict slow     hclk    FAIL    -5.5 ps  output max at ahb_hrdata[10], func
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Layouts
-------

==========================  =====================  ===========================
File                        SHA-256 (first bytes)  Against earlier builds
==========================  =====================  ===========================
tile GDS                    ``f712f86b...``        that of release 1.0
1.1 top GDS                 ``cb3ee06e...``        that of release 1.1
1.2 top final DEF           ``ceb34d57...``        that of release 1.2, the
                                                   start of the 1.3 ECO
1.2 top GDS                 ``b3fd03ff...``        that of release 1.2
1.2 top final netlist       ``e0edb8ac...``        that of release 1.2
1.3 synthesized netlist     ``220b7b2d...``        the working build's
1.3 patch                   ``8bf5e5fa...``        the working build's
1.3 top final DEF           ``a793e681...``        the working build's
1.3 top GDS                 ``f6f90c87...``        the working build's
1.3 top final netlist       ``33337ff2...``        the working build's
==========================  =====================  ===========================

The tile came out byte for byte as in release 1.0, the 1.1 top as in release
1.1 and the 1.2 top as in release 1.2, so the ECO of 1.3 started from the
signed-off 1.2 database. The 1.3 top's files equal those of the working build
in which the change was first run and of a second build of the stage from
empty folders.

The run wrote the 1.3 top's 18 figures to ``runs/signoff.csv`` under
``attn_top-eco13`` and left the other rows as they were. The file was
committed at 3e433a6. From the main checkout at that commit, where the locked
limits are compared, the tile and the 1.3 top were then signed off with
``--release`` on the same build (``runs/signoff.rst``).

Figures against release 1.2
---------------------------

The "1.2" column is the README's table of release 1.2 (commit 0456160). The
tile's figures did not move and are left out. Every 1.3 figure comes from the
build above, but for the skew run, which is part of the test command
(``make ci``) and not of ``make signoff``.

==============================  ======================  ======================  ==========
Figure of the top               1.2                     1.3                     Moved
==============================  ======================  ======================  ==========
setup at SS, ``func``           +51.3 ps                +51.7 ps                yes
hold at FF, ``func``            +13.7 ps                +13.7 ps                no
setup at SS, ``shift``          +497.4 ps               +496.8 ps               yes
hold at FF, ``shift``           +13.7 ps                +13.7 ps                no
flat timing, setup SS, hold FF  +8.6 and +9.1 ps        +8.6 and +9.1 ps        no
flat timing, ``shift`` setup    +489.9 SS, +624.1 FF    +488.0 SS, +623.3 FF    yes
fanout rule                     2,232 registers, one    2,232 registers, one    no
                                tile each               tile each
idle power at TT                1.64%                   1.64%                   no
SLVT share                      5.35%                   5.35%                   no
placed cells                    22,511                  22,539                  28 added
registers                       5,550                   5,551                   1 added
synthesized cells               13,492                  13,485                  see below
cell area                       3,516.4 um2             3,519.4 um2             yes
wire length                     586,954 um              587,171 um              yes
power, workload                 296.0 mW                296.0 mW                no
static IR drop                  2.247%                  2.247%                  no
clock skew                      57.6 ps                 57.6 ps                 no
lines and branches covered      99.5% and 99.1%         99.7% and 99.4%         yes
mutants caught                  90.0% (75.0%)           90.0% (75.0%)           no
bench items                     16                      16                      no
faults caught                   5 of 5                  8 of 8                  3 new
scan chains flushed             37, chain 36 77         37, chain 36 78         yes
first cells of south inputs     299 of 299 within       299 of 299 within       no
                                1.30 um                 1.30 um
hand-off constraints            within 0.000 ps         within 0.000 ps         no
timing models of the top        AHB 11.6 ps setup,      AHB 11.6 ps setup,      no, open
                                10.1 ps hold, ``hclk``  10.1 ps hold, ``hclk``
                                5.5 ps                  5.5 ps
die area, outline, pins         97,616.35 um2           97,616.35 um2           no
ECO size against its goals      12 cells, 41 nets       28 cells (34), 71 nets  new ECO
                                                        (84)
skew run                        framing flags only      every synchronizer,     new run
                                                        594 rounds, passed
==============================  ======================  ======================  ==========

The synthesized-cell figure is that of the 1.3 patched RTL's own synthesis
(``make eco13-synth``), which sign-off's ``equiv`` check compares with the
1.3 netlist. Synthesis restructures the whole netlist, so it has 7 cells fewer
than that of the 1.2 patched RTL, while the layout gained 28. The hand-off
check and the first-cell rule give the same figures as in 1.2, and the
``clk`` and ``hclk`` hold of the whole top is unchanged, because the new
paths' hold (at least +32.8 ps at the fast corner) is not the worst.

What the build did not do
-------------------------

* The skew run, the run on the 1.2 RTL, the power-up run of the 1.3 copy and
  sign-off's early checks on the placed layouts are in the test command, not
  in ``make signoff``. The early checks run on the 1.1 top, whose placed
  layout is where both ECOs start. The ECOs add no placed stage.
* The model check ran and stayed open with the figures of 1.2.

Releases 1.1 and 1.2 from the same checkouts
--------------------------------------------

``make release-1.2`` ran from a clean checkout of commit 71575fd with an empty
build folder, before the 1.3 bench was complete. Every input of the 1.2
build is the same at f0d01b3. It rebuilt the tile, the 1.1 top and the 1.2
top, signed off the tile and the 1.2 top without the release bars, wrote the
views of 1.2 under ``build/release-1.2``, whose top files equal the manifest
of release 1.2 file for file, passed the hand-off check and the own checks,
and stopped at the model check, as release 1.2 does. It took 50 minutes:

.. code-block:: text

   SIGNOFF PASS attn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS attn_top-eco: 31 passed; not applicable: lock, antenna, rebuilt
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   idle_power: PASS idle power is 1.64% of busy power, within 15%
   model_check: verdict slow     AHB     FAIL   -11.6 ps  setup at ahb_haddr[11], func
   model_check: FAIL, bound 1 ps, report in build/release-1.2/model_check/model_check.rpt

``make release-1.1`` then ran in the same clone, updated to commit f0d01b3,
on its build. It took the tile and the 1.1 top as built there and laid out
nothing again, signed off both, wrote the views of 1.1 under
``build/release-1.1``, whose top files equal the manifest of release 1.1 file
for file, passed the hand-off check and the own checks (chain 36 of 75 flops),
and stopped at the model check, as release 1.1 does. It took 53 minutes:

.. code-block:: text

   SIGNOFF PASS attn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS attn_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   scan_flush: 37 chains of 75 to 1626 flops, 65158 bits compared
   idle_power: PASS idle power is 1.64% of busy power, within 15%
   model_check: FAIL, bound 1 ps, report in build/release-1.1/model_check/model_check.rpt

Both clones stand beside no locked limits, so sign-off's lock check was not
applicable there, as in every clean-checkout build.
