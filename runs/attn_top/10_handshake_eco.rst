START handshake dwell as a functional ECO
=========================================

Release 1.3 holds the core state level in its 11 state for 16 core cycles at
each change, and keeps the synchronized busy bit one more ``hclk`` cycle in
the AHB slave. It is the second functional ECO, on the routed top of release
1.2, which ``make eco-final`` rebuilds byte for byte (DEF ``ceb34d57...``, GDS
``b3fd03ff...``, netlist ``e0edb8ac...``). The RTL change is
``eco/1.3/rtl.patch`` on the 1.2 patched copy. The figures below come from a
working build at commit 3003e8b. A second build of the stage from empty
folders gave the same synthesized netlist, patch, DEF (``a793e681...``), GDS
(``f6f90c87...``) and final netlist (``33337ff2...``), byte for byte.

Patch
-----

``make eco13-synth`` synthesizes the 1.3 patched RTL with the top's own
script and settings (13,503 cells, 5,551 of them registers, against 13,510 and
5,550 for the 1.2 patched RTL, both by synthesis's own count). ``make
eco13-patch`` then compares that netlist with the routed 1.2 netlist, as in
1.2. One register is new and 14 next states changed::

    eco_patch: 9338 end points compared by simulation, 2 of them reached by a new register also by proof; new or changed: D:u_ahb_regs.ahb_hrdata[0] D:u_ahb_regs.ahb_hrdata[1] D:u_ahb_regs.ahb_hresp D:u_ahb_regs.bus_state[1] D:u_ahb_regs.busy_previous D:u_ahb_regs.start_request D:u_job_ctrl.core_busy D:u_job_ctrl.core_ready D:u_job_ctrl.phase[1] D:u_job_ctrl.phase[2] D:u_job_ctrl.ready_count[0] D:u_job_ctrl.ready_count[1] D:u_job_ctrl.ready_count[2] D:u_job_ctrl.ready_count[3] D:u_job_ctrl.ready_count[4]
    eco_patch: patch: 1 registers, 27 gates, 11 pins rewired, 13 base cells left unloaded; each next state proved equal to the changed netlist's (290 proofs)

The two end points that the new register reaches and that did not change are
``ahb_hreadyout`` and ``bus_state[0]``. Both are proved unchanged, which the
RTL confirms: ``BUS_SAMPLE`` leaves ``hreadyout`` at 0 whether it goes to
``BUS_ERROR`` or ``BUS_WAIT``, and both states have bit 0 set. ``phase[0]`` is
1 in both ``PHASE_CLOSE`` and ``PHASE_IDLE``, so it does not change either.

The 1.2 method rebuilds the cone of every changed next state whose old next
state does not imply the new one. Run so on this change, it gave 64 gates and left 35
base cells without loads, because the change sits deep in cones that the
AHB slave shares across five registers. ``scripts/eco_patch.py`` now takes
``--substitute``: it looks for a base net, or one load of it, that can take a
changed net, its complement, or itself ANDed or ORed with one, so that every
end point it reaches becomes equal to the changed netlist's. Candidates are
sifted by simulation with each one forced to 0 and to 1, over the random start
states and the solver's examples of each change. Every end point that the
cheapest candidate reaches is then proved, and a failed proof adds its
counterexample to the patterns. Four substitutions were taken, after nine
tries and five counterexamples::

    eco_patch: substitute _16077_/D (net _05387_) by _12607_ of the changed netlist, about 1 new gates: 3 end points proved, mending D:u_job_ctrl.phase[1] D:u_job_ctrl.phase[2]
    eco_patch: substitute _20733_/C (net _10938_) by _10938_ OR NOT _05497_ of the changed netlist, about 2 new gates: 3 end points proved, mending D:u_ahb_regs.ahb_hresp D:u_ahb_regs.bus_state[1] D:u_ahb_regs.start_request
    eco_patch: substitute _18848_/A1 (net _10919_) by _10919_ AND _05497_ of the changed netlist, about 1 new gates: 1 end points proved, mending D:u_ahb_regs.ahb_hrdata[1]
    eco_patch: substitute _18839_/B1 (net _10929_) by _10929_ OR NOT _05497_ of the changed netlist, about 2 new gates: 1 end points proved, mending D:u_ahb_regs.ahb_hrdata[0]

``_05497_`` is the QN of ``busy_previous`` in the changed netlist. The
``OR4`` of the phase exit takes the inverted dwell end in place of the QN of
``close_shift[1]``, and the idle check of ``BUS_SAMPLE`` and the two STATUS
bits each take ``busy_previous`` beside ``busy_sync``. ``BUS_WAIT`` keeps the
1.2 ``OR2`` of ``busy_sync`` and the inverted READY. ``core_busy``,
``core_ready`` and the five bits of ``ready_count`` found no substitution
cheaper than their rebuilt cones, which take the changed netlist's gates. The new names start with ``eco13``
because the 1.2 cells already take ``eco``. Without ``--substitute`` and with
the default prefix, the script writes release 1.2's patch byte for byte.

==============================  =====  ========================================
Part                            Cells  Cells
==============================  =====  ========================================
``busy_previous``               2      ``SDFHx1``, ``OR2`` with the reset
STATUS and ``BUS_SAMPLE``       4      ``INV`` of the QN, two ``OR2``, ``AND2``
phase exit                      1      ``OR3`` for the inverted dwell end
``core_busy``                   3      ``AND3``, ``INV``, ``OA331``
``core_ready``                  4      ``OR3``, ``INV``, ``AO221``, ``OA331``
``ready_count``                 14     the counter's load, count and hold
Total                           28
==============================  =====  ========================================

The specification's estimate is 17 cells. The register and its next state
take the 2 cells that it gives, the AHB slave 4 against 3, and the phase exit
the 1 cell of its dwell end. ``core_busy``, ``core_ready`` and ``ready_count``
take 21 cells against its 10, because the search gives one net or load a new
function for each group of next states, where the estimate moves two pins for
``core_busy`` and builds the dwell end once for ``core_ready`` and the counter.
The hold buffer that it keeps as a margin was not needed. The 13 base
cells left without loads (the old cones of ``core_busy``, ``core_ready`` and
``ready_count``) stay in place, since no start cell may be removed.

Layout stage
------------

``make eco13-change`` runs ``flow/attn_top/functional_eco.tcl`` on the 1.2
final database, as for 1.2. The new register is created beside
``u_ahb_regs.u_busy_sync.data_out``, takes its scan enable, and joins
``clknet_leaf_3_hclk``, the nearest leaf of the ``hclk`` tree (driver 1.6 um
away). The tree is not rebuilt. It goes into chain 36, the ``hclk`` chain,
after the synchronizer's last stage, so no chain ends on a first stage:

.. code-block:: text

   eco: u_ahb_regs.busy_previous$_SDFF_PP1_ on chain 36 after u_ahb_regs.u_busy_sync.data_out$_SDFF_PP1_ (0.3 um away), before u_ahb_regs.scale\[9\]$_SDFFE_PP0P_
   eco: chain 36 now 78 flops, ending on u_ahb_regs.ahb_hrdata\[27\]$_SDFFE_PP0P_
   eco: 694 fill cells taken out around 28 new cells
   eco: 63 nets to route again
   eco: start cells moved 0, removed 34 (fill), resized 0; new cells 28

The gates went into free sites at most 1.28 um from their targets. The
register found no free site nearer than 4.27 um from its target, one row above
its neighbour. The router started from 19 violations and ended with none.

``make eco13-final`` then runs the top's repair stage on the extracted change.
It found no slew, capacitance, setup or hold violation within its margins
(hold margin 5 ps, worst hold +14.2 ps), so it added and routed nothing::

    eco: slew violations 0
    eco: capacitance violations 0
    eco: 0 cells added, 0 resized or moved, 22240 held

``make flow-eco13`` passes: router DRC 0, ``clk`` setup +49.0 ps and hold
+14.2 ps in the flow's final report (``hclk`` +569.9 ps and +20.2 ps).

Picture
-------

.. image:: ../../doc/images/attn_top_eco13.png
   :width: 480
   :alt: The new cells of release 1.3 in the routed top

``make eco13-picture`` draws the routed 1.3 top around its new cells, with a
margin of 3 um: the 27 new gates in green, ``busy_previous`` in yellow, and
the last stage of ``u_busy_sync`` in cyan.

Equivalence
-----------

``make eco13-equiv`` proves the 1.3 top's final netlist equal to the 1.3
patched RTL, and ``make eco13-synth-equiv`` to its synthesized netlist (both
EQUIVALENT, 6 s and 3 s, ``scan_en`` held at 0). The 1.2 final netlist against
the 1.3 reference, run once by hand with the same job, gave NOT-EQUIVALENT at
``ahb_hrdata[0]``. Sign-off's ``equiv`` and ``rtl`` passed as well.

Scan chains
-----------

The scan flush ran on the 1.3 top with ``make scan-top RELEASE=1.3
OWN=build/eco13/own OWN_RELEASE=build/eco13/own``, which reads
``build/attn_top_eco13/6_final.v``. It traced 37 chains of 78 to 1,626 flops
and passed with 65,154 bits compared. The same run on the 1.2 top differs in
chain 36 alone, which grows from 77 flops to 78 and no longer inverts.

Results
-------

Sign-off figures are those of ``signoff/attn_top_eco13.toml`` at commit
3003e8b, ``--only slack,electrical,clocks`` for timing and ``--only
frozen,goals,equiv,rtl,structure,crossings`` for the rest. The 1.2 column is
the build of record of release 1.2 (``09_early_last_eco.rst``). Power and drop
come from the whole sign-off of the build of record of release 1.3 (commit
f0d01b3, ``runs/release_1.3.rst``), which gave the same timing figures. The clock rows
come from ``make eco13-paths`` (``func`` constraints, extracted wires, one
corner a session).

======================================  ==================  ==================
Figure                                  1.2                 1.3
======================================  ==================  ==================
cells added, removed, moved             12, 0, 0            28, 0, 0
nets rerouted (sign-off)                41                  71
placed cells (flow)                     22,511              22,539
registers                               5,550               5,551
hold buffers                            3,213               3,213
setup, ``func``, SS / TT / FF           +51.3 / +149.3 /    +51.7 / +149.3 /
                                        +197.7 ps           +197.6 ps
hold, ``func``, SS / TT / FF            +38.0 / +24.4 /     +38.0 / +24.4 /
                                        +13.7 ps            +13.7 ps
setup, ``shift``, SS                    +497.4 ps           +496.8 ps
``clk`` setup / hold, slow              +41.3 / +38.8 ps    +40.7 / +38.8 ps
``clk`` setup / hold, fast              +197.8 / +14.2 ps   +197.8 / +14.2 ps
``hclk`` setup / hold, slow             +679.9 / +59.5 ps   +675.4 / +59.5 ps
``hclk`` setup / hold, fast             +970.5 / +20.2 ps   +968.4 / +20.2 ps
cell area (flow)                        3,516.4 um2         3,519.4 um2
clock skew                              57.6 ps             57.6 ps
power, workload                         295.99 mW           295.99 mW
static IR drop                          2.247%              2.247%
======================================  ==================  ==================

The worst slack of the changed paths, from ``make eco13-paths``. The last
column times the same registers in the 1.2 top, from a copy of the patch that
keeps only its rewiring:

===================================================  ==============  ==============  =================
Paths                                                Setup, slow     Hold, fast      1.2, slow / fast
===================================================  ==============  ==============  =================
into ``busy_previous``                               +978.9 ps       +83.0 ps        new
from ``busy_previous``                               +2,016.3 ps     +32.8 ps        new
into ``core_busy``                                   +224.4 ps       +83.8 ps        +348.5 / +48.1 ps
into ``core_ready``                                  +234.1 ps       +80.0 ps        +378.1 / +40.8 ps
into ``ready_count``, worst bit                      +56.9 ps ([1])  +52.4 ps ([1])  +244.9 / +49.4 ps
through the phase exit (``eco13_cell_1``)            +158.9 ps       +83.2 ps        --
through the ``BUS_SAMPLE`` check (``eco13_cell_3``)  +1,881.7 ps     +111.7 ps       --
through STATUS bits 0 and 1                          +766.2 ps       +81.1 ps        --
===================================================  ==============  ==============  =================

The counter's new flop-to-flop paths hold by +52.4 ps or more at the fast
corner, and the shortest new path, from ``busy_previous`` through the STATUS
read, by +32.8 ps, so the repair had nothing to mend. ``ready_count[1]``
loses 188 ps of setup to the dwell's count logic and keeps +56.9 ps. The
``clk`` worst path moves by 0.6 ps. The worst ``hclk`` path is still the
STATUS read into ``ahb_hrdata[3]``, which loses 4.5 ps at the slow corner:
its read strobe's ``AND4`` (``_18827_``) now drives the new ``AND2`` of STATUS
bit 1 in place of a pin of the 1.2 ``AO32``, with 0.36 fF more load (46.50 ps
against 48.13 ps through that gate, from ``report_checks`` on both tops).

Frozen check
------------

The [frozen] table keeps ports, placement, pins, pin order, outline and clock
tree against the rebuilt 1.2 DEF. All seven items passed, with no start cell
moved or removed (the displaced fill aside). The clock tree changed by its new
sink, which the table lists as its one exception. The goals hold the ECO's
own figures to twice the specification's estimate (17 cells and 42 nets): 28
cells added (at most 34) and 71 nets rerouted (at most 84). The stage changed
the pins of 63 nets, 28 of them new and 35 existing, against 17 and 25 in the
estimate. Sign-off counts 8 more, neighbours that the router rerouted to clear
its first violations.

The ``goals`` check of the partial run ended in ERROR on the two locked goals
``bench_cycles_per_key`` and ``die_area_um2``, whose figures only the
``bench`` and ``size`` groups measure. The four goals of the change passed.
The partial verdicts were PASS for ``frozen``, ``equiv``, ``rtl``,
``structure`` and ``crossings``, and for ``slack``, ``electrical`` and
``clocks``.

Not checked
-----------

The working build ran sign-off only in the groups above. The whole sign-off,
with power, static IR drop, DRC, LVS, the bench on the final netlist, the
release bars, flat timing and idle power, ran on the build of record of
release 1.3 (``runs/release_1.3.rst``) and passed. The substitution search was
tried with one set of options (at most 64 end points behind a candidate, 16
examples for each change); the rebuilt cones of ``core_busy``, ``core_ready``
and ``ready_count`` were not tried in other forms. The 13 cells left without
loads stay in the layout and its leakage.
