Releases
========

Bagnolite-ATTN is released as the hardened ``attn_top`` macro for ASAP7 at
1.35 GHz with its hand-off views. The repository keeps no tags, so each
release is named by its commit. Check out that commit and run ``make signoff``
with an empty build folder to rebuild its layouts, views and checks.

Release 1.4
-----------

Release 1.4 lays out both levels again for power and area, with the
function, ports, pins and outlines of release 1.3, so that it takes the same
place on the die. The RTL and the testbench are those of 1.3. The busy window
of the workload falls from 241.3 to 227.8 mW of standard-cell power at the
typical corner, the top's hold buffers from 3,213 to 1,250, the cell area of
the tile from 5,401.8 to 5,251.1 um2 and that of the top from 3,519.4 to
3,262.8 um2 with its 252 spare cells, and the mean clock arrival at the top
stays within 4 ps of 1.3's for ``clk`` and within 2 ps for ``hclk`` at every
corner. The top's timing models agree with its layout better than in 1.3 at
every port group that the model check lists as open. The specification's
section "Power and area (release 1.4)" gives the measures and their
estimates, and ``runs/release_1.4.rst`` the comparison with 1.3 figure by
figure.

The build of release 1.4 is commit d990d42, whose build inputs are those of
db296db. ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
d990d42 with an empty build folder and an empty home folder built both
levels and recorded their figures, which were committed at b7e95f0, and
sign-off with the release bars ran on that build from a checkout of b7e95f0.
Release 1.4 is commit ee2222b, which completes these notes.
It differs from d990d42 in documents, run records, pictures and the recorded
figures, none of which changes a built file.

An earlier layout of 1.4, built at fdc85d6 and recorded at 2520e8c, was
named release 1.4 at 78fb390. It passed sign-off with the release bars at
both levels, but missed the goal that the model check's open item not widen.
Commit db296db changed the top's routing of its west-edge ports and the
place of ``hclk``'s tree root to meet that goal; the tile is unchanged, byte
for byte. 78fb390 is superseded and is not a release.

Changes from 1.3
~~~~~~~~~~~~~~~~

* The patches of 1.2 and 1.3 are folded into ``rtl/``, ``tb/`` and
  ``model/``, each file equal to its patched copy, and the ECO makefiles,
  patches and configurations are gone. The testbench of 1.3 is locked for
  this release. The RTL is that of 1.3; an accumulator clock gate that saved
  15.9 mW was tried and left out, because the locked testbench cannot answer
  its mutants (design review, P3; ``runs/attn_tile/07_accumulator_gate.rst``).
* ``make release-1.0`` to ``make release-1.3`` clone this repository, check
  each release's commit out under ``build/release-N/src``, run its own
  ``make signoff`` there and compare its manifest with these notes.
* The tile's outline is fixed at 113.616 x 70 um in the flow instead of being
  sized from the netlist (design review, P6).
* Tile: the clock tree is built to a leaf slew of 60 ps, and a recovery pass
  after routing raises Vt and lowers drive, into the logic cells' fractional
  drives, while setup keeps +10 ps at the slow corner and hold +5 ps at the
  fast corner on the flow's extraction, with the port cells untouched
  (``runs/attn_tile/05`` to ``08``).
* Top: the scan chains are stitched again after the tree in the order of its
  leaves, each SRAM behind the feed gate gets a copy of that gate beside its
  pin on a tap of its own, clocked 30 ps (slow) and 15 ps (fast) ahead of its
  writers, the 256 data registers of the input stream get early leaves within
  the port-skew rule, the tree is built with fewer buffers (leaves at 60 ps of
  slew, up to 64 sinks, an x24 root) and its mean arrival is brought to 1.3's
  by the padding script and an x24 clock pin buffer, the recovery pass runs at
  a setup bar of 25 ps, and 252 spare cells stand in four groups beside the
  AHB slave, job control, stream input and drain (``runs/attn_top/13`` to
  ``19``).
* Top: the loaded AHB inputs and ``hresetn`` are routed at twice the least
  spacing on M4 to M7, ``hclk`` on M5 to M7 and the AHB outputs on M2 to M5,
  and ``hclk``'s tree root stands at the mouth of its channel, 116 um from
  the pin rather than 147 um (``flow/attn_top/west_inputs.tcl``,
  ``runs/release_1.4.rst``, Attempts at the open item).
* Goals of 1.4 in the configurations (cell area of both levels, the top's mean
  clock arrival at three corners) and in the own checks (the busy window's
  power, the top's hold buffers, ``make hold-chains``).
* ``make power-breakdown`` and ``make hold-chains`` split a core's power by
  level and group and its hold buffers by chain end
  (``runs/attn_top/12_power_breakdown.rst``).
* Every simulator option stands in ``tools/``, the skew and power-up runs
  included (``make skew``, ``make poweron``), and stamps are written through a
  temporary file of their own.
* The top's equivalence is proved in two steps, RTL to synthesized netlist and
  that netlist to the layout's, the second after both resets
  (``tools/README.rst``).
* The design review adds P1 to P6.

Runs
~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of d990d42, with
an empty build folder, alone on the machine in 1 hour 24 minutes, and then
sign-off with the release bars of both levels on its build, each into a
folder of its own (``--out``), from a checkout of b7e95f0 where the locked
limits are compared:

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off
   fanout_rule: PASS every register drives loads in one tile at most
   scan_flush: 4 chains of 1625 to 1626 flops, 6765 bits compared
   scan_flush: 37 chains of 84 to 1626 flops, 65130 bits compared
   flat_timing: PASS
   idle_power: PASS idle power is 1.75% of busy power, within 15%
   idle_power: PASS busy power is 227.8 mW, within 229.2 mW
   hold_chains: PASS 1250 hold buffers, within the goal of 1600
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

.. code-block:: text

   signoff run signoff/attn_tile.toml --release
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/attn_top.toml --release
   SIGNOFF PASS attn_top: 31 passed; not applicable: frozen, antenna, rebuilt

The floorplan check passed on the placed tile and on the placed and routed
top, with 299 of 299 first cells. ``runs/release_1.4.rst`` gives every figure
beside that of 1.3 and of the first layout of 1.4, and ``runs/signoff.rst``
the sign-off excerpts.

``make release-1.3`` rebuilt release 1.3 from commit 52619ee, with SIGNOFF
PASS at both levels and all 30 files of its manifest equal to the notes of
1.3.

The test command (``make ci``) ran from a clean checkout of commit db296db,
whose build inputs are those of d990d42, with an empty home folder, and
passed. Its skew run passed over 594 rounds, with the ready and busy
synchronizers taking one change in different ``hclk`` cycles 88 times and
the framing synchronizers 130 times; its power-up run passed with no unknown
value at a control output; the tile, the top's synthesized netlist and the
top's layout were proved equivalent; and its top held 1,250 hold buffers.
The test command ran again from a clean checkout of ee2222b, alone on the
machine, and passed in 21 minutes with the same results. The commits after
ee2222b add to the notes only.

The manifest of 1.4 (``build/handoff/MANIFEST``), both levels new:

.. code-block:: text

   55db7f0631b6a7c686ed9e48be117f5f64071c4a95e9f50f3d07dcdc3810ecca  48293168  attn_tile/6_final.gds
   3cec93648debb67592923169b87a10879e0a94d0c962fe353d282fb8f6579215  4436792  attn_tile/6_final.v
   e260a4b62369446c7eb8bcb26ef4c441a15dc0ba6dccbd31acba770ca0307778  68728  attn_tile/attn_tile.lef
   9d2541e5def8dd3cc006f6959011c20eac97fddc013fa3d51589fb3e8a9544f4  1064556  attn_tile/attn_tile_slow.lib
   8370794841c2349271ce7b98cdbfeea71c6890719e7de4fe7380591f614f1e19  1075272  attn_tile/attn_tile_typical.lib
   0e4813b59cb7179e8abfc006fedbb97f539ee12342a9193659c61bc0b4b5567e  1094043  attn_tile/attn_tile_fast.lib
   8ec718a00363ed830f92837d15a42bb0f336ed28ddb0e224db3432ab276a0258  60879690  attn_tile/attn_tile_slow.spef
   8ec718a00363ed830f92837d15a42bb0f336ed28ddb0e224db3432ab276a0258  60879690  attn_tile/attn_tile_typical.spef
   8ec718a00363ed830f92837d15a42bb0f336ed28ddb0e224db3432ab276a0258  60879690  attn_tile/attn_tile_fast.spef
   8d86621c8f1e926a79220ff79a4b8b0780bddfcde6b6a5fc57e367ecfb3e8d32  100354152  attn_top/6_final.gds
   2d6ad19eb467d79a7a90e4a569e23703a9f7e9891807d9b3f98833866a471395  2901878  attn_top/6_final.v
   ad83c477e1e6b75ff190191ccf7781728865380180fa4706863c4e32030f38e0  111201  attn_top/attn_top.lef
   2261897aafd10dce4bf14093ae0e5ac71918722683af2776c45c15ee89b45afc  1435431  attn_top/attn_top_slow.lib
   268b15a42bdceeea228547db7b09b0b23bff2612978185779dfd1399ba4f0d55  1438774  attn_top/attn_top_typical.lib
   4b361ba15c0059ec6219ba2476388d7b2f49fb7c9a2e907ffd672ecbd5883c0e  1426298  attn_top/attn_top_fast.lib
   64ded5b5ee0a37b41a11b7c7aa5136042bcd979bc715db9739bdd7a2118744e2  61109230  attn_top/attn_top_slow.spef
   64ded5b5ee0a37b41a11b7c7aa5136042bcd979bc715db9739bdd7a2118744e2  61109230  attn_top/attn_top_typical.spef
   64ded5b5ee0a37b41a11b7c7aa5136042bcd979bc715db9739bdd7a2118744e2  61109230  attn_top/attn_top_fast.spef
   20acc667a63a4d0b33438a4b44daa4d95258aff89e586a0ada22f30d58d326ba  1913  attn_tile/attn_tile.func.slow.sdc
   04cfa07d7c3e725dac744101b9ac3a5140627f468d13ae6c6979fd5c7a98698d  1899  attn_tile/attn_tile.func.typical.sdc
   5a9c6040c847170bc68afb24440660392b27d6c547ee8a12df94230dec4aa6aa  1941  attn_tile/attn_tile.func.fast.sdc
   cc8c0a4705bb7b85c3424199a681e677d96b965274ba725d5975016ed945c70e  1888  attn_tile/attn_tile.shift.slow.sdc
   d5c3ec07e88da9109bea6122a49d17fd6f1d520b23093bc94f3ee3dad2950feb  1874  attn_tile/attn_tile.shift.typical.sdc
   f491902e3652e403793aec54e5081e1e64fd9f28e6b28c83f94c56f1dd484f7c  1916  attn_tile/attn_tile.shift.fast.sdc
   cb1a11b5fbc1ce3cf31a8d1eeca9a11053f16b4ef50b69c5c17e8c22823fc9c1  8395  attn_top/attn_top.func.slow.sdc
   a080726ef1c39bed6f2605a4ba1cc9ce87c7dd8edba2bda4b0fe7421ea729fe1  8401  attn_top/attn_top.func.typical.sdc
   dff58f649b1263c7f074e3225c1ead66802e1aa2a61b1d44218de7228f6ac5db  8319  attn_top/attn_top.func.fast.sdc
   49200576c90c5bb375bd664680dacebb9c756acba0a51bd363426de192180605  6628  attn_top/attn_top.shift.slow.sdc
   88c112ca89154cfba4d85a52ec4304749dff1f6c5e983b04e0e0bf69aa281438  6636  attn_top/attn_top.shift.typical.sdc
   f637d40bdabc9d9135e906017c5d68d02af8db0dacb96c5b73c143c29301f65e  6602  attn_top/attn_top.shift.fast.sdc

The abstracts keep the outlines and the pins of 1.3, and the tile's files
and the top's abstract equal those of the first layout of 1.4.

Open items
~~~~~~~~~~

* ``tb/pending`` lists the model check, its one item: the top's models
  differ from the layout at the AHB inputs by up to 8.3 ps of setup and
  7.2 ps of hold at the slow corner (``ahb_hwdata[9]`` and ``hresetn``; 7.3
  and 6.6 ps at the typical corner, 5.9 and 5.3 ps at the fast corner), and
  through ``hclk`` by up to 3.0 ps (``ahb_hrdata[14]``, output max, slow
  corner; 3.4 ps typical, 3.0 ps fast), against the check's bound of 1 ps.
  The cause is that of 1.0: the first cells of these pins stand about
  120 um from them, and the ``hclk`` root buffer about 116 um.
* The goal that the model check's open item not widen is met: against 1.3
  (AHB 11.6 ps of setup and 10.1 ps of hold at the slow corner, 9.6 and
  8.8 ps typical, 7.7 and 6.6 ps fast; ``hclk`` 5.5, 5.5 and 4.6 ps) every
  figure is 1.3 to 3.3 ps smaller. The first cells cannot stand near these
  pins under the floorplan rule (design review, B2), and a buffer at the
  channel's mouth moved both clock trees beyond the arrival goal
  (``runs/release_1.4.rst``).
* The accumulator gate that saved 15.9 mW is not in the release, because the
  locked testbench cannot answer its mutants and sign-off's mutant check does
  not run the RTL's assertions (design review, P3).
* The top's direct equivalence with the RTL ends without an answer; it is
  proved in two steps, the second from both resets held for eight rounds of
  both clocks, so a layout that needs a longer reset would pass there.
* The mutant survivors of the extra draws of 1.3 stay open while the
  testbench is locked (``tb/README.rst``).
* The stream's data registers still take 518 hold buffers after global
  routing, untraced, and the top's hold buffers would no longer meet their
  goal with 350 more.
* The top's setup slack at the end of its flow moved between +19.2 and
  -54.1 ps over the trial runs of the west-edge routing, because the
  recovery pass routes about 10,000 nets again and nothing repairs after it;
  the released layout has +17.9 ps at sign-off.
* The lowest ``hclk`` of the handshake (368.2 MHz), H3, E1 and E2 and the
  other limits of 1.0 to 1.3 stand as before.

Release 1.3
-----------

Release 1.3 removes the two hazards of the START handshake that releases 1.0
to 1.2 list as known limits (design review, E3 and E4). The core's state
level now holds its 11 state for 16 core cycles at a commit and at the end of
a job, and the AHB slave samples its synchronized busy bit twice, so that
BUSY reads 1 until the core has been seen idle on two ``hclk`` edges. A START
answered OKAY runs exactly one job, one answered ERROR runs none, and STATUS
reads 00 only after a core reset. At the end of a job STATUS reads BUSY 14
core cycles and one ``hclk`` cycle longer than in 1.2, after ``hresetn`` one
``hclk`` cycle longer, and the handshake holds for an ``hclk`` above
368.2 MHz. ``doc/interface.rst`` gives these, and the specification's section
"State dwell (release 1.3)" gives the cycle counts, the derivation of the
lowest ``hclk`` frequency and, under "Size", the estimate of the change.

The change was made as a second functional ECO, on the routed top of release
1.2, with the tile untouched. The RTL, the testbench sources and the model of
release 1.1 stay frozen, and the patches of 1.2 in ``eco/`` stay as they are.
Every change of 1.3 is a patch in ``eco/1.3/``, which make applies to a copy
of the 1.2 patched copy, so ``make`` still rebuilds the 1.1 and 1.2 tops byte
for byte, and the 1.2 database is the ECO's start. ``make release-1.1`` and
``make release-1.2`` rebuild, sign off and check those releases from the same
checkout.

Release 1.3 is commit 52619ee, which completes these notes. It differs from
f0d01b3, the commit of its build, in documents, run records and the recorded
figures (committed at 3e433a6), none of which changes a built file. ``make signoff`` from a clean checkout of either, with an empty build
folder, rebuilds the tile, the 1.1 top, the 1.2 top and the 1.3 top, signs off
the tile and the 1.3 top, writes the views and runs the own checks, and stops
at the model check, which stays open. The commits after 52619ee add to the
notes and run records only.

Changes from 1.2
~~~~~~~~~~~~~~~~

* The state dwell: ``u_job_ctrl.ready_count``, idle outside ``PHASE_RESET``,
  counts 16 core cycles from each entry into the 11 state. The end of the
  commit's dwell clears ``core_ready``, the end of the closing dwell clears
  ``core_busy`` and returns the phase to idle, and ``commit_shift[0]`` stays
  the job start, so latency and throughput do not move.
* The second busy sample: ``u_ahb_regs.busy_previous``, set by ``hresetn``,
  holds ``busy_sync`` one more ``hclk`` cycle. BUSY, READY and the idle check
  of ``BUS_SAMPLE`` take it, ``BUS_WAIT`` does not (design review, H1).
* The layout gained 28 cells (one scan flop and 27 gates) and the changed pins
  of 63 nets, and sign-off counts 71 nets rerouted. No cell of the 1.2 layout
  was moved, resized or removed but the fill that the new cells displaced. 13
  cells of the old next-state cones are left without loads. The clock tree was
  not rebuilt: ``busy_previous`` joins the nearest ``hclk`` leaf, and the
  ``hclk`` chain 36 (now 78 flops), after the busy synchronizer's last stage.
  The specification estimated 17 cells and 42 nets, and the goals allow twice
  that (``runs/attn_top/10_handshake_eco.rst``).
* ``scripts/eco_patch.py`` can give one existing net a new function that mends
  several changed next states at once (``--substitute``), each use proved.
  Without it the 1.3 patch took 64 gates. The 1.2 patch is unchanged.
* A sign-off configuration of the 1.3 top, ``attn_top-eco13``, with the same
  locked limits, a [frozen] table whose start is the rebuilt 1.2 database, the
  new flop as the clock tree's only exception, and goals on the ECO's own
  figures. Three new faults (a two-cycle closing dwell, a commit that changes
  both bits at once, READY without the second busy sample) are caught by the
  skew run.
* ``make eco13-skew`` runs the top bench with every synchronizer, the request
  synchronizer included, taking one edge more at random and independently,
  and ``make eco13-skew-1.2`` runs it on the 1.2 RTL, where it must fail. The
  power-up run of the 1.3 copy checks the new flop from the first reset edge.
* ``make eco-paths`` now checks the database that it times against the
  results folder's DEF and prints the hashes of its inputs, and
  ``make eco-paths-repeat`` shows two runs on one build equal. The difference
  of 0.9 and 0.1 ps found in 1.2 came from an earlier layout of that change
  (``runs/attn_top/11_eco_paths_repeat.rst``).
* The design review adds H1 to H3 and marks E3 and E4 fixed in 1.3.
* The hand-off views of the top are those of the 1.3 top, and release 1.2's
  outputs move to ``build/release-1.2``.

Runs
~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
f0d01b3 with an empty build folder (``runs/release_1.3.rst``). The tile, the
1.1 top and the 1.2 top came out byte for byte as in releases 1.0, 1.1 and
1.2, and the 1.3 top's DEF, GDS and netlist as in the working build. It gave
SIGNOFF PASS for ``attn_tile`` (27 passed) and ``attn_top-eco13`` (30
passed), passed the hand-off check, the floorplan check with the first-cell
rule, the fanout rule, the Vt share, the scan flush, the flat timing and the
idle power, and stopped at the model check, the open item, which did not
widen. The recorded figures were committed at 3e433a6, and from the main
checkout at that commit, where the locked limits are compared, each level
was signed off with ``--release`` on the same build (``runs/signoff.rst``):

.. code-block:: text

   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 92 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 163 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top-eco13: 32 passed; not applicable: antenna, rebuilt

==================  ============  ===========  ===========  ==========  ==========
Level               Verdict       Setup, SS    Hold, FF     Drop        Cells
==================  ============  ===========  ===========  ==========  ==========
``attn_tile``       SIGNOFF PASS  +19.8 ps     +8.8 ps      0.464%      32,062
``attn_top-eco13``  SIGNOFF PASS  +51.7 ps     +13.7 ps     2.247%      13,485
==================  ============  ===========  ===========  ==========  ==========

The [frozen] table kept ports, placement, pins, pin order, outline and clock
tree against the rebuilt 1.2 top, with ``busy_previous`` as the clock tree's
only exception. The goals held the ECO to twice the specification's estimate
of 17 cells and 42 nets: 28 cells added (at most 34), 71 nets rerouted (at
most 84), none moved or removed.

The test command (``make ci``) ran from a clean checkout of commit 5560efb,
whose build inputs are those of f0d01b3, with an empty home folder, and
passed in 21 minutes. Its skew run on the 1.3 RTL passed over 594
rounds, with the ready and busy synchronizers taking one change in different
``hclk`` cycles 88 times and the framing synchronizers 130 times, and the
same run on the 1.2 RTL failed on E3 (a job ran after a START answered ERROR,
23 times) and E4 (STATUS read 00 outside a core reset, 50 times), as it must.

``make release-1.2`` and ``make release-1.1`` signed off the tile and the 1.2
and 1.1 tops, wrote their views with the manifests of those releases, file
for file, passed the hand-off check and the own checks, and stopped at the
model check, as those releases do (``runs/release_1.3.rst``).

The tile's files of the manifest are those of 1.0. The top's are new:

.. code-block:: text

   f6f90c87897208814883dc06aa63be06da2870d7b5e20d1691577a9a1f19b6bc  92825672  attn_top/6_final.gds
   33337ff2c3a493dc3c80ad719d5b154cfcfa5d1ed6c933d0eb2f63a29f7eb6ab  3017633  attn_top/6_final.v
   02c6d735f58043c8c9aea0b8dccccef4f54753100c2520ccaff42f215a6c5123  111191  attn_top/attn_top.lef
   ca0becc56653b50949c3025dfc9392a8f6e42c9a7a78eb1a3812f40311bd54a0  1430946  attn_top/attn_top_slow.lib
   31da7a43e292042b43b287478c0f51525e91dee925b92cd16083576c99a45784  1432957  attn_top/attn_top_typical.lib
   37849384aac0de78ac48ca9a21f22e1d3e638053f5e68b3852adc89acd9d51f9  1421649  attn_top/attn_top_fast.lib
   311f1d8e1530018d09853093c82718e0b3fc3eaa0a7daf85c66bc299789fcb75  51213856  attn_top/attn_top_slow.spef
   311f1d8e1530018d09853093c82718e0b3fc3eaa0a7daf85c66bc299789fcb75  51213856  attn_top/attn_top_typical.spef
   311f1d8e1530018d09853093c82718e0b3fc3eaa0a7daf85c66bc299789fcb75  51213856  attn_top/attn_top_fast.spef
   28f03b11804ac3a1eab3bab8a8e665b13698d821be177cf79e09d7ac4987687b  8355  attn_top/attn_top.func.slow.sdc
   9bddca49ae26fedb39206368792e22d043f62903820008e44ae0d7dbf6f0fa89  8401  attn_top/attn_top.func.typical.sdc
   b19ec273467a1f861c1e987d380ab4e4a3a5e7008b757c6f0a5ba0025f95aad0  8421  attn_top/attn_top.func.fast.sdc
   38d15f68232e964d390caebf29f95a3090d7caacf3a5db3dd943fbd714c2bd6f  6616  attn_top/attn_top.shift.slow.sdc
   bf38643779d43f46a52c9b1e08e25511af832da7d6f7a9aca5bbd20a87f80a6f  6636  attn_top/attn_top.shift.typical.sdc
   c7fbc6f836541df28083ad6fab273eb31c456bb592c4a41f8cb0b21e3b41141d  6638  attn_top/attn_top.shift.fast.sdc

The abstract is that of 1.1, since neither ECO changed a pin, the outline or
a blockage.

Open items
~~~~~~~~~~

* ``signoff/pending`` still lists the model check, with the figures of 1.1:
  the top's models differ from the layout at the AHB inputs by up to 11.6 ps
  of setup and 10.1 ps of hold (slow corner), and through ``hclk`` by up to
  5.5 ps. The 1.3 run gave the same figures, so the item did not widen.
* The lowest ``hclk`` frequency of the handshake, 368.2 MHz, is a sufficient
  bound. At the nominal 400 MHz its binding rule, the request's way back into
  the core after a core reset, keeps 0.65 ns. The plan's figure of about
  310 MHz leaves out the crossing's bound.
* H3: a core reset within about one ``hclk`` period of a commit can give that
  START ERROR or OKAY, and no job runs either way. The interface says so.
* A two-cycle closing dwell does not show at the ports once the second busy
  sample is in, so only the skew run's dwell check, which reads the
  synchronizers' inputs, catches that fault. No run with the RTL's
  synchronizers sees the commit's dwell.
* The commit three cycles after the capture was not analysed for a request
  whose fall takes a full core period to cross plus an extra synchronizer
  edge. It is unchanged since 1.0.
* E1 and E2 stand as in 1.2, and the other limits of 1.0 to 1.2 below
  (sampled DRC, no LVS deck, the SRAM's typical view, zero-delay activity)
  hold for 1.3 too.

Release 1.2
-----------

Release 1.2 adds STATUS bit 3, EARLY_LAST, which tells software why the last
job set FRAME_ERROR: 1 when the job ended on an early TLAST (it aborted, sent
no result packet and must be run again), 0 when its packet ran past
16 + 4 x LENGTH transfers (it completed on those transfers and sent its
packet). The change was made as a functional ECO on the routed top of release
1.1, with the tile untouched. ``doc/interface.rst`` gives the bit, its
reset cases and the known limits, and the specification's section "Release
1.2 change" the structure and the size estimate.

The RTL, the testbench sources and the model of release 1.1 stay frozen.
Every change of 1.2 is a patch in ``eco/``, which make applies to a copy under
the build folder, so ``make`` still rebuilds the 1.1 top byte for byte, and
that database is the ECO's start. ``make release-1.1`` rebuilds, signs off
and checks release 1.1 from the same checkout.

Release 1.2 is commit 0456160, which completes these notes. It differs from
a49b3e3, the commit of its build, in documents, run records and the recorded
figures (committed at 6b4a02a), none of which changes a built file.
``make signoff`` from a clean checkout of either, with an empty build
folder, rebuilds the tile, the 1.1 top and the ECO'd top, signs off the tile
and the ECO'd top, writes the views and runs the own checks, and stops at the
model check, which stays open. The commits after 0456160 add to the notes and
run records only.

Changes from 1.1
~~~~~~~~~~~~~~~~

* STATUS bit 3, EARLY_LAST: one register ``u_job_ctrl.frame_early`` beside
  ``frame_error``, set by an early TLAST and cleared with FRAME_ERROR; a
  two-flop synchronizer ``u_ahb_regs.u_frame_early_sync`` reset by
  ``hresetn``; and the AND of the two synchronized flags on the bit (design
  review, E2). Bits 31:4 read 0, and nothing else at the ports changes.
* The layout gained 12 cells (3 scan flops and 9 gates) and the changed pins
  of 34 nets; no cell of the 1.1 layout was moved, resized or removed but the
  fill that the new cells displaced. The clock tree was not rebuilt: each new
  flop joins the nearest leaf net of its clock. ``frame_early`` joins core
  chain 33 (now 1,369 flops) after ``frame_error``, and the two synchronizer
  flops the ``hclk`` chain 36 (now 77), which still ends on no first stage.
* The ECO is a scripted stage of the top's flow
  (``flow/attn_top/functional_eco.tcl``) that finds its objects by query; the
  patch is computed from the patched RTL's synthesis by
  ``scripts/eco_patch.py`` (``runs/attn_top/09_early_last_eco.rst``).
* A sign-off configuration of the ECO'd top, ``attn_top-eco``, with the same
  locked limits and a [frozen] table whose start is the rebuilt 1.1 database,
  and goals on the ECO's own figures.
* The patched top testbench reads STATUS after every framing case of the
  specification, and a synchronizer model that lets each synchronizer take one
  cycle more, at random, checks that STATUS never reads EARLY_LAST 1 with
  FRAME_ERROR 0. Two new faults, EARLY_LAST set by a missing TLAST and the AND
  removed, are each seen to fail.
* The design review adds E1 to E4. E3 and E4 are hazards of the START
  handshake in the frozen RTL that the skew run showed; they are open known
  limits, which the interface states with what software does about them.
* The hand-off views of the top are those of the ECO'd top.

Runs
~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
a49b3e3 with an empty build folder (``runs/release_1.2.rst``). The tile and
the 1.1 top came out byte for byte as in releases 1.0 and 1.1, and the ECO'd
top's DEF, GDS and netlist as in the working build. It gave SIGNOFF PASS for
``attn_tile`` (27 passed) and ``attn_top-eco`` (30 passed), passed the
hand-off check, the floorplan check with the first-cell rule, the fanout
rule, the Vt share, the scan flush, the flat timing and the idle power, and
stopped at the model check, the open item, which did not widen. The recorded
figures were committed at 6b4a02a, and from the main checkout at that commit,
where the locked limits are compared, each level was signed off with
``--release`` on the same build (``runs/signoff.rst``):

.. code-block:: text

   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 71 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS attn_top-eco: 32 passed; not applicable: antenna, rebuilt

==================  ============  ===========  ===========  ==========  ==========
Level               Verdict       Setup, SS    Hold, FF     Drop        Cells
==================  ============  ===========  ===========  ==========  ==========
``attn_tile``       SIGNOFF PASS  +19.8 ps     +8.8 ps      0.464%      32,062
``attn_top-eco``    SIGNOFF PASS  +51.3 ps     +13.7 ps     2.247%      13,492
==================  ============  ===========  ===========  ==========  ==========

The [frozen] table kept ports, placement, pins, pin order, outline and clock
tree, with the three new flops as the clock tree's only exceptions. The goals
held the ECO to twice the specification's estimate of 13 cells and 30 nets:
12 cells added (at most 26), 41 nets rerouted (at most 60), none moved or
removed.

``make release-1.1`` then ran on the same build from the main checkout. It
signed off the tile and the 1.1 top (SIGNOFF PASS, without the release bars),
wrote the views of 1.1 with the manifest of release 1.1, file for file, passed
the hand-off check and the own checks, and stopped at the model check, as
release 1.1 does (``runs/release_1.2.rst``).

The tile's files of the manifest are those of 1.0. The top's are new:

.. code-block:: text

   b3fd03ff3feda9007e45ce4f397a59ccb21258582158f41980fc854bf591470d  92775650  attn_top/6_final.gds
   e0edb8ac5522baba8529696e7ed14b26ad7dcf6244c9e31f4d5ca1e69f9a4f9f  3013588  attn_top/6_final.v
   02c6d735f58043c8c9aea0b8dccccef4f54753100c2520ccaff42f215a6c5123  111191  attn_top/attn_top.lef
   5ca6486bb5cc78e8ba1bc2d47ae86608199d08f2ecd963e0481ab76bb0d1d8af  1430911  attn_top/attn_top_slow.lib
   6afa1394005b1bdc01b65afb7bbca82410d0accf8eef36319cd56325bf033aa5  1433035  attn_top/attn_top_typical.lib
   bfa10bbdbbb5938e0e43148acdc74cd76ce9704d73f2bb46f3049e39fe0d6adf  1421795  attn_top/attn_top_fast.lib
   2cb45a9c90ebcae7b43a7572c0fda3befab206b67668d910b3a9f4dd8d954528  51132354  attn_top/attn_top_slow.spef
   2cb45a9c90ebcae7b43a7572c0fda3befab206b67668d910b3a9f4dd8d954528  51132354  attn_top/attn_top_typical.spef
   2cb45a9c90ebcae7b43a7572c0fda3befab206b67668d910b3a9f4dd8d954528  51132354  attn_top/attn_top_fast.spef
   646e3f80fe5182ee89268eb4d0a0bbe2949662e0baae4b18725344a5679988a2  8349  attn_top/attn_top.func.slow.sdc
   d5de511bfc0c92d1b301a94bd0b39f1535ea7c2d0454c36e54b6158f416cf588  8401  attn_top/attn_top.func.typical.sdc
   00f0043c793e7707c21a60e6101fbe66bc6b528c6bbd9a7d9953e0cdbf82ab30  8391  attn_top/attn_top.func.fast.sdc
   881a40bf6f7076d254b0a5c16c86139890167c8e73196980dd5f1899e6bb7b42  6616  attn_top/attn_top.shift.slow.sdc
   48bfa357f8d5fb5c0d26e753abb25f2578fd1cda266b7a5a9549fc94e272e9eb  6636  attn_top/attn_top.shift.typical.sdc
   990e017833ac6232b2fa18f86fd5505185948a13d285835e3100a1bfc1e1659e  6626  attn_top/attn_top.shift.fast.sdc

The abstract is that of 1.1, since the ECO changed no pin, outline or
blockage.

Open items
~~~~~~~~~~

* ``signoff/pending`` still lists the model check, with the figures of 1.1:
  the top's models differ from the layout at the AHB inputs by up to 11.6 ps
  of setup and 10.1 ps of hold (slow corner), and through ``hclk`` by up to
  5.5 ps. The ECO's rerun gave the same figures, so the item did not widen.
* E3 and E4, the START handshake hazards of the frozen RTL (design review),
  stay open as known limits of releases 1.0 to 1.2.
* E1: with FRAME_ERROR 1 and EARLY_LAST 0 the packet holds the job's results
  only if the source lost just its TLAST; the interface says so.
* E2: for one ``hclk`` cycle after a core reset starts, STATUS can mix old and
  new values; the interface says so.
* The four-state power-up run and sign-off's early checks run on the 1.1 top
  only; the ECO has no placed stage of its own.
* The other limits of 1.0 and 1.1 below (sampled DRC, no LVS deck, the SRAM's
  typical view, zero-delay activity) hold for 1.2 too.

Release 1.1
-----------

Release 1.1 changes the top's layout alone. Every south input that reaches a
register or gate (``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
``m_axis_tready``, ``rst_n``, ``scan_en`` and ``scan_in``) now drives one fixed
buffer within 1.2 um of its pin, and ``clk`` drives a clock buffer at its pin,
which is the root of the core tree. The top's timing models then agree with
the extracted layout within 1 ps at these ports and at ``clk``, where 1.0 was
off by up to 16.1 ps. The RTL (frozen at dc35f82), the synthesized netlist,
the tile and its views, the outline, the SRAM grid, the pin order and the plain
channels are those of 1.0, and the tile's GDS, netlist, abstract and models
are the same bytes.

Release 1.1 is commit 91d2fea, which completes these notes. It differs from
39f9684, the commit of its build, in documents, run records, the recorded
figures, the bad input of one own check and the targets that draw the
pictures, none of which changes a built file. ``git checkout 91d2fea`` and
``make signoff`` rebuild both levels and the views of this release from an
empty build folder, run the whole sign-off and the own checks, and stop at
the model check, which stays open for the AHB inputs and ``hclk``. Later
commits add release 1.2 and leave the 1.1 sources as they are: in them,
``make release-1.1`` does the same for release 1.1.

Changes from 1.0
~~~~~~~~~~~~~~~~

* The top's flow places and fixes the boundary buffers before global
  placement, and those of the top's own chains right after the scan stitch
  (``runs/attn_top/08_boundary_buffers.rst``).
* The layout constraints drive every input with ``BUFx4_ASAP7_75t_R`` into
  5 fF loads, as sign-off does. Synthesis and the timing views keep the fixed
  15 ps edge. The flow now reads the worst stream input within 3.4 ps of
  sign-off, where 1.0 read it 50.7 ps better.
* The top's timing models add the port checks of paths through the full
  adders' CON to SN arcs, which the model writer leaves out (review item B1).
* The model check gives ``clk`` and ``hclk`` rows of their own, and the
  floorplan check holds each listed input to one fixed first cell within
  10 um of wire, on the placed and the routed top.
* The clock tree of ``clk`` came out with 57.6 ps of skew where 1.0 had
  167.5 ps, so the top needs 3,213 hold buffers instead of 7,667 and has
  22,499 placed cells instead of 27,169.

Runs
~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
39f9684 with an empty build folder. It rebuilt both levels, gave SIGNOFF PASS
for ``attn_tile`` (27 passed) and ``attn_top`` (29 passed), wrote the hand-off
views, passed the hand-off check, the floorplan check with the first-cell
rule, the scan flush, the flat timing, the fanout rule, the Vt share and the
idle power, and stopped at the model check, the open item. Its placed and
final DEFs and its GDS equal those of the working build, byte for byte. The
recorded figures went into ``runs/signoff.csv`` at commit 6b67f57, and from
the main checkout at that commit, where the locked limits are compared, each
level was signed off with ``--release`` on the same build
(``runs/signoff.rst``). ``runs/release_1.1.rst`` compares every figure of the
README with that of 1.0.

==============  ============  ===========  ===========  ==========  ==========
Level           Verdict       Setup, SS    Hold, FF     Drop        Cells
==============  ============  ===========  ===========  ==========  ==========
``attn_tile``   SIGNOFF PASS  +19.8 ps     +8.8 ps      0.464%      32,062
``attn_top``    SIGNOFF PASS  +51.3 ps     +13.7 ps     2.247%      13,499
==============  ============  ===========  ===========  ==========  ==========

The tile's files of the manifest are those of 1.0. The top's are new:

.. code-block:: text

   cb3ee06e60bc0dd283545e0e535bcd1d5e9592218d4600108d2c5c8219b4c3dc  92750958  attn_top/6_final.gds
   01637b660220d646528b693ce5e3c08b75e63d62b90c0915892438bb83a4feb9  3011600  attn_top/6_final.v
   02c6d735f58043c8c9aea0b8dccccef4f54753100c2520ccaff42f215a6c5123  111191  attn_top/attn_top.lef
   1d406a5ddf685d41e7c5a45cff38a578759a0dd0fa83356196ad7e5a4ef0388c  1430969  attn_top/attn_top_slow.lib
   1166522f95ba9cc1a615d798888273f0abbb1dd8aaaccb2abd62eb858b406905  1432848  attn_top/attn_top_typical.lib
   249991ea2732e9041e44998175b0b91dc1049a2bcf7048b5f55127bdc7620a54  1421488  attn_top/attn_top_fast.lib
   50ff35228d9bb7d42568ad3fa2cab2b33d46feacc57e952f11e6ab90a6eb41eb  51092821  attn_top/attn_top_slow.spef
   50ff35228d9bb7d42568ad3fa2cab2b33d46feacc57e952f11e6ab90a6eb41eb  51092821  attn_top/attn_top_typical.spef
   50ff35228d9bb7d42568ad3fa2cab2b33d46feacc57e952f11e6ab90a6eb41eb  51092821  attn_top/attn_top_fast.spef
   38bde053f4494d609a726fc64943b438c34f65cda7ac73cf34cd833844ddfd5e  8405  attn_top/attn_top.func.slow.sdc
   a596ad1d49acc597241ec5b5394714cae6ec333cd780fc71cb79968d851338d8  8329  attn_top/attn_top.func.typical.sdc
   7f0d3e2b31e3a35dc703f90f444319bf3e2d166c44a57066f7017b44b16d2560  8319  attn_top/attn_top.func.fast.sdc
   dedceef8eb3883c533161463c0d047e7d83374e9c89561d73e7e5d7b27804150  6632  attn_top/attn_top.shift.slow.sdc
   c8467a152f3d725f1212800289c3d33ddda5f470d5b069df03bf29b59a3c5c4d  6612  attn_top/attn_top.shift.typical.sdc
   0a4b90deb1034519dd9a7a1e485d54eadcafcb3068c1fed4df5f80fe8e5bd851  6602  attn_top/attn_top.shift.fast.sdc

Open items
~~~~~~~~~~

``signoff/pending`` lists the model check, narrowed to the AHB inputs,
``hresetn`` and ``hclk``. Their pins are on the west edge, where only the
plain channels reach the spine, so no buffer can stand within 10 um of them,
and they keep the structure of 1.0. The models differ from the layout there by
up to 11.6 ps of setup and 10.1 ps of hold at the slow corner (6.6 ps of hold
at the fast corner), and driving ``hclk`` with ``BUFx4`` adds up to 5.5 ps.
The integration notes say how to allow for it. The other limits of 1.0 below
(sampled DRC, no LVS deck, the SRAM's typical view, zero-delay activity) hold
for 1.1 too. The tile's drop margin is unchanged, and hold inside the tiles
is +9.1 ps in the flat timing of 1.1.

Release 1.0
-----------

Bagnolite-ATTN 1.0 is the hardened ``attn_top`` macro for ASAP7 at 1.35 GHz:
eight ``attn_tile`` row tiles of 16 processing elements each and ten 256x128
SRAMs, 304,705 placed cells on 314.658 x 310.230 um, with its hand-off views.
The RTL is the one frozen at commit dc35f82. Both levels were rebuilt for the
release by ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit f1681b1 with an empty build folder, and every figure below comes from
that build. The same layouts, byte for byte, were built once before from a
clean checkout of commit 58ad768, whose run wrote the recorded figures, and
were signed off with the release bars from the main checkout at commit
5014487, where the specification's locked limits are compared. Release 1.0
is commit c734d08, which completes these notes and differs from f1681b1 only
in documents and run records. The repository carries no tags, so the releases
are named by commit.

Verdicts
~~~~~~~~

Sign-off ran with ``--release`` on each level, the tile first.

==============  ============  ===========  ===========  ==========  ==========
Level           Verdict       Setup, SS    Hold, FF     Drop        Cells
==============  ============  ===========  ===========  ==========  ==========
``attn_tile``   SIGNOFF PASS  +19.8 ps     +8.8 ps      0.464%      32,062
``attn_top``    SIGNOFF PASS  +14.4 ps     +8.5 ps      2.246%      13,499
==============  ============  ===========  ===========  ==========  ==========

``runs/signoff.rst`` gives the report lines of these runs and what the release
counts differently from an ordinary run. The project's own checks passed on
the same layouts, except the model check below.

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote these files to ``build/handoff/``. The manifest lists
each file's SHA-256 and size in bytes. The two clean builds gave the same bytes
in every file but the SPEF, whose header date the second build writes empty
and whose other lines were equal (``runs/release_1.0.rst``).

.. code-block:: text

   # SHA-256, size in bytes and file of each hand-off view
   f712f86b123990ec764eb8bbcf053cb453da0d610ef82cb5c65d4f070666a5fc  46464142  attn_tile/6_final.gds
   4809638e6b304b419a1850f5deecb03ff9c46b4fcf13f4eb6efa8e75b5b2e8cb  4440393  attn_tile/6_final.v
   e260a4b62369446c7eb8bcb26ef4c441a15dc0ba6dccbd31acba770ca0307778  68728  attn_tile/attn_tile.lef
   99cbaadda7c30cc0282d47bb2aec6395da1dc1f6efd3bed09f75fc2e8574ba09  1075846  attn_tile/attn_tile_slow.lib
   64909f41ed5af5948bfee2b7b1e011f4207563d55959db20619e881e3912e6ab  1084143  attn_tile/attn_tile_typical.lib
   c967570245765b6eb385195dd269e6dada35531c89053e30935a6358f4f02f6e  1096915  attn_tile/attn_tile_fast.lib
   7150ab512709cce69e1410b5cb0f05bb7346d0fcaef6a22c67fa0dfe927a5acc  57976951  attn_tile/attn_tile_slow.spef
   7150ab512709cce69e1410b5cb0f05bb7346d0fcaef6a22c67fa0dfe927a5acc  57976951  attn_tile/attn_tile_typical.spef
   7150ab512709cce69e1410b5cb0f05bb7346d0fcaef6a22c67fa0dfe927a5acc  57976951  attn_tile/attn_tile_fast.spef
   0b5e00db552409f81eca875d56bb7e1eeeec7e528751641638f8d4fc07bf4a1b  95358590  attn_top/6_final.gds
   81b0f7618fb189b31a4ad1fc043f9ed7a1c8328dc2da70a8299a81e0e8cfcc1b  3339923  attn_top/6_final.v
   be466397247b19e14a3e311df6471b7f1044b04491e29dc366567192b7ca90f7  111202  attn_top/attn_top.lef
   59468f9bf875fecfce323269e258534a87b5ea8c0aa262afdcf9972e4f3f03f7  1493255  attn_top/attn_top_slow.lib
   deed1a3a8d06e0f4ed31e62c924ffd4eae1c5bfd9467cb1ca1e8b72b70fd8181  1467662  attn_top/attn_top_typical.lib
   65ece16eeaf418bdc15ace41982a8abd567da8ff80690ca123b32047f631203a  1429943  attn_top/attn_top_fast.lib
   65d60ef0528654737f9c092a6adc531d56891b58bd2e70f2c69249d308a5694a  55527881  attn_top/attn_top_slow.spef
   65d60ef0528654737f9c092a6adc531d56891b58bd2e70f2c69249d308a5694a  55527881  attn_top/attn_top_typical.spef
   65d60ef0528654737f9c092a6adc531d56891b58bd2e70f2c69249d308a5694a  55527881  attn_top/attn_top_fast.spef
   a675996f99679007df1d65bf9cfbb8f3d9cb7c1d1e6b3d511413eb96a8dfe359  1925  attn_tile/attn_tile.func.slow.sdc
   a47772cbaae6a84b63e1f4a9dce4452a05b4bbed2885767446ee885d3f308a1b  1931  attn_tile/attn_tile.func.typical.sdc
   04a3724cbdddf5bd481400502e7e51ee8202e4183de8a8d4e46cd50dca52e26c  1925  attn_tile/attn_tile.func.fast.sdc
   99c593087be7d1cf3278a095d516645d1aa8af3430b963d65381d38c5f12319d  1900  attn_tile/attn_tile.shift.slow.sdc
   c5eee8e36e9af03a1f6abb79b1a2af77ebf62c18be53c1e1b7eb7bfa9239e1e1  1906  attn_tile/attn_tile.shift.typical.sdc
   74f381a9643c18ae3b2a38c7e3becb2a4348f7811d2e26d49f057e1611918edf  1900  attn_tile/attn_tile.shift.fast.sdc
   d20a9abd849a091fb674680e707a935b7d4e992bdf2d8bf79050a594d90157cc  8189  attn_top/attn_top.func.slow.sdc
   98f866e74870d602e17d1dca3d7ee35ab229cf09509c298405cb872043e89563  8230  attn_top/attn_top.func.typical.sdc
   b54dc8b8c1a276214a17ae4bd7b9b2a993ce3d9ac66f6545522d642b8af5ed38  8195  attn_top/attn_top.func.fast.sdc
   12afd0a9f1e26347fc678ba65311358fec2634585e812c93ff860a5806394690  6556  attn_top/attn_top.shift.slow.sdc
   e67a78b6ef71ace23e73c07585780001f01a920a2954b950d19861b1b0553c6a  6571  attn_top/attn_top.shift.typical.sdc
   286aa6e8547f8492cecf63fba52c3005983c7134534482e00660775a77234d6c  6558  attn_top/attn_top.shift.fast.sdc

Open items
~~~~~~~~~~

``signoff/pending`` lists one item, the model check. The top's Liberty models
agree with the extracted layout within 0.8 ps at every output, but at the
inputs they are up to 16.1 ps pessimistic for setup and up to 13.0 ps
optimistic for hold at the slow corner (8.2 ps at the fast corner), worst at
``scan_in[25]``. The first cells behind the stream and AHB inputs stand about
100 um from their pins, and a model shows that wire only as a lumped pin
capacitance. The integration notes say how to allow for it.

These are not open but have little margin:

* The tile's supply drop is 0.464% against its share of 0.5%. Most of it lies
  on the M1 and M2 rails (``runs/attn_tile/04_supply_drop.rst``).
* Hold inside the tile is +8.8 ps in the tile's own sign-off and +8.6 ps
  in the flat timing of the top with its eight tiles.

What sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* DRC ran on a random draw of windows: 36 of the tile's 84 and 205 of the
  top's 1,024. Markers in the rules that stock blocks break too are not
  judged.
* The kit has no LVS deck. LVS traced the metal and vias to the cells' pins
  and extracted no device.
* The SRAM has a typical timing view only. Paths through it carry twice the
  derate and are estimates, and each SRAM is counted at 3 mW in power and
  drop.
* Power comes from activity of a simulation without cell delays, so glitch
  power is left out. The idle power ratio of the own checks rests on the same
  kind of activity.
* The top is timed by the tile's timing models. Flat timing of the whole core
  is the project's own check.

Building the release
~~~~~~~~~~~~~~~~~~~~

``git checkout c734d08`` and ``make signoff`` rebuild both levels and the
views of this release from an empty build folder, run the whole sign-off and then the own checks. The command
stops at the model check, which is open. Later work changes the block through
its own configuration and scripts, and a layout that differs from this one is
a new release with its own runs. Nothing that ``make signoff`` rebuilds for 1.0
is edited without one.
