EARLY_LAST as a functional ECO
==============================

Release 1.2 adds STATUS bit 3, EARLY_LAST, to the routed top of release 1.1
as a functional ECO. The RTL, the testbench and the model of 1.1 stay frozen,
and the change is the patch set in ``eco/``. The start is the top that ``make``
rebuilds from the 1.1 sources, byte for byte (GDS ``cb3ee06e...``), and the
tile is that of 1.0. The stage was first run in a working build at commit
f622c39. The clean-checkout build of record at commit a49b3e3
(``runs/release_1.2.rst``) repeated it with the same ECO'd DEF, GDS and
netlist, byte for byte, and the sign-off figures below are those of that
build, with the one difference named under "Frozen check".

Patch
-----

The patched RTL is synthesized with the top's own script and settings
(``make eco-synth``, 13,492 cells against 13,499 for 1.1, since synthesis
restructures freely). ``scripts/eco_patch.py`` then compares that netlist with
the routed 1.1 netlist. Every next state, macro input and output port is
simulated over 512 random start states, and the one end point that a new
register reaches, ``ahb_hrdata[3]``, is also compared by proof in the SMT
solver. Three registers are new and one next state changed::

    eco_patch: 9337 end points compared by simulation, 1 of them reached by a new register also by proof; new or changed: D:u_ahb_regs.ahb_hrdata[3] D:u_ahb_regs.u_frame_early_sync.data_out D:u_ahb_regs.u_frame_early_sync.first_stage D:u_job_ctrl.frame_early
    eco_patch: patch: 3 registers, 9 gates, 1 pins rewired, 0 base cells left unloaded; each next state proved equal to the changed netlist's (72 proofs)

Each new next state is rebuilt from the patched netlist's gates, and a net
whose function the routed netlist already computes is taken from it, the
instance nearest to the new register's neighbour, once the solver has proved
the two equal. ``input_abort`` has no net of its own in 1.1 (its terms sit
inside the ``AO221`` of ``frame_error``), so ``frame_early`` takes four gates.
The first version rebuilt the whole cone of ``ahb_hrdata[3]`` as well: six
gates, and the 1.1 ``AO332`` left without loads. Because the new next state
of ``ahb_hrdata[3]`` only gains a term, the script now looks for it as the old
net OR one net, or OR the AND of two nets, of the new cone, sifted by 16 of
the solver's examples of the added case and then proved. It found the STATUS
term (an ``AND4`` of the early flag, the framing flag and the two address
bits) AND the read strobe, so ``ahb_hrdata[3]`` keeps its 1.1 gates and gains
one ``AO21``:

============================  =====  ==========================================
Part                          Cells  Cells
============================  =====  ==========================================
``frame_early``               5      ``SDFHx1``, ``AND2``, ``INV``, ``OR4``, ``AOI21``
``u_frame_early_sync``        4      two ``SDFHx1``, one ``NOR2`` a stage
STATUS bit 3                  3      ``INV`` for the true value, ``AND4``, ``AO21``
============================  =====  ==========================================

Layout stage
------------

``flow/attn_top/functional_eco.tcl`` runs as a variant of the top's flow in a
work folder of its own (``make eco-change``), on the 1.1 final database:

- Each new register is created beside the register named in ``ECO_BESIDE``
  (``frame_early`` beside ``frame_error``, each synchronizer stage beside the
  same stage of ``u_frame_error_sync``), takes that register's scan enable,
  and joins the nearest leaf net of the same branch of its clock tree:
  ``clknet_leaf_26_pin_buffer_clk_out`` (driver 4.1 um away) for the core flop,
  ``clknet_leaf_3_hclk`` and ``clknet_leaf_0_hclk`` for the two stages. The
  tree is not rebuilt.
- The chains are traced from their scan inputs. Each new register goes in
  after the nearest flop of a chain of its clock that is not the chain's last,
  and takes over that flop's scan wire to its successor.
- Each gate is placed at the centre of the cells it joins. The fill within
  6 um and two rows of each new cell is taken out, every other cell is held,
  and the detailed placer puts the new cells into free sites, at most 4.32 um
  from their targets. The fill is then put back and the changed nets are
  unrouted and routed again.

.. code-block:: text

   eco: chain 33 now 1369 flops, ending on u_drain.m_axis_tdata\[18\]$_DFFE_PP_
   eco: chain 36 now 77 flops, ending on u_ahb_regs.ahb_hrdata\[27\]$_SDFFE_PP0P_
   eco: u_job_ctrl.frame_early$_DFFE_PP_ on chain 33 after u_job_ctrl.frame_error$_DFFE_PP_ (0.3 um away), before u_job_ctrl.phase\[0\]$_DFFE_PP_
   eco: 523 fill cells taken out around 12 new cells
   eco: 34 nets to route again
   eco: start cells moved 0, removed 24 (fill), resized 0; new cells 12

The router started from 13 violations and ended with none after two passes.
The flow's final report extracts the result, and the top's repair stage
(``flow/attn_top/eco.tcl``) then runs on it as a second variant. It found no
slew, capacitance, setup or hold violation within its margins, so it added
nothing and routed nothing::

    eco: slew violations 0
    eco: capacitance violations 0
    eco: 0 cells added, 0 resized or moved, 22212 held

The first run placed ``frame_early`` on chain 34, 3.8 um from its flop, and
traced chains 33 and 35 to 272 and 226 of their 1,368 flops: the tracer took
the last buffer on a flop's output as the next link, where that output also
fed logic through buffers. It now searches breadth first through buffers for
the next scan input and checks every chain again after the stitch.

Picture
-------

.. image:: ../../doc/images/attn_top_eco.png
   :width: 480
   :alt: The new cells of release 1.2 in the routed top

``make eco-picture`` draws the routed ECO'd top around its new cells, with a
margin of 3 um: the nine new gates in green, the three new registers in
yellow, and the registers that they stand beside (``frame_error`` and the two
stages of ``u_frame_error_sync``) in cyan.

Equivalence
-----------

``make eco-equiv`` proves the ECO'd top's final netlist equal to the patched
RTL, and ``make eco-synth-equiv`` to the patched RTL's synthesized netlist
(both EQUIVALENT, 15 s and 8 s, ``scan_en`` held at 0). Sign-off's ``equiv``
(against the synthesized netlist) and ``rtl`` (against the patched RTL)
passed as well.

Results
-------

Sign-off figures of ``signoff/attn_top.toml`` on the 1.1 top and of
``signoff/attn_top_eco.toml`` on the ECO'd top, per mode and corner. The
clock rows come from ``make eco-paths``, which times each clock's endpoints
and the changed paths in the router's timer with the sign-off constraints of
``func`` and the extracted wires, one corner a session.

======================================  ==================  ==================
Figure                                  1.1                 1.2
======================================  ==================  ==================
cells added, removed, moved             --                  12, 0, 0
nets rerouted (sign-off)                --                  41
placed cells                            22,499              22,511
registers                               5,547               5,550
hold buffers                            3,213               3,213
setup, ``func``, SS / TT / FF           +51.3 / +149.3 /    +51.3 / +149.3 /
                                        +197.7 ps           +197.7 ps
hold, ``func``, SS / TT / FF            +38.0 / +24.4 /     +38.0 / +24.4 /
                                        +13.7 ps            +13.7 ps
setup, ``shift``, SS                    +497.6 ps           +497.4 ps
``clk`` setup / hold, slow              +40.7 / +38.8 ps    +41.3 / +38.8 ps
``clk`` setup / hold, fast              +197.8 / +14.2 ps   +197.8 / +14.2 ps
``hclk`` setup / hold, slow             +732.3 / +58.7 ps   +679.9 / +59.5 ps
``hclk`` setup / hold, fast             +994.5 / +19.6 ps   +970.5 / +20.2 ps
cell area                               3,514.5 um2         3,516.4 um2
wire length                             586,853 um          586,957 um
power, workload                         295.98 mW           295.99 mW
static IR drop                          2.247%              2.247%
clock skew                              57.6 ps             57.6 ps
======================================  ==================  ==================

The worst slack of the changed paths, from ``make eco-paths`` on the build of
record:

=================================================  ===================  ===================
Paths                                              Setup, slow          Hold, fast
=================================================  ===================  ===================
into ``frame_early``                               +179.0 ps            +43.4 ps
from ``frame_early``                               +577.1 ps            +31.4 ps
into the first synchronizer stage                  +577.1 ps            +67.1 ps
from the first synchronizer stage                  +2,290.5 ps          +34.1 ps
into the second synchronizer stage                 +1,027.0 ps          +44.9 ps
from the second synchronizer stage                 +2,217.2 ps          +26.4 ps
into ``ahb_hrdata[3]``                             +679.9 ps            +64.0 ps
=================================================  ===================  ===================

The run in the working build, whose record kept five of these rows, gave
the same figures but two: +68.0 ps of hold into the first stage and +26.3 ps
from the second, 0.9 and 0.1 ps apart, although both were taken to be on the
same DEF. The clock rows of the table above are the same in both runs. Those
two figures are the ones of an earlier layout of the change, before the scan
tracing fix, as the record of the changed paths' timing repeat
(``11_eco_paths_repeat.rst``) shows. Since then each session of
``make eco-paths`` checks the database it times against the DEF of its results
folder and prints the hashes of its inputs.

``hclk`` loses 52.4 ps of setup at the slow corner, all of it on the STATUS
read into ``ahb_hrdata[3]``, which now passes the ``AO21``. It keeps +679.9 ps.

Frozen check
------------

The [frozen] table keeps ports, placement, pins, pin order, outline and clock
tree against the rebuilt 1.1 DEF. Placement passed with no start cell moved or
removed, the displaced fill aside, which the check does not count. The clock
tree changed by its three new sinks, which the table lists as exceptions.
The goals hold the ECO's own figures to twice the specification's estimate
(13 cells and 30 nets): 12 cells added (at most 26) and 41 nets rerouted (at
most 60). The stage changed the pins of 34 nets, 12 of them new and 22
existing, where the estimate had 13 new and 17 changed; the estimate
undercounted the existing nets. Sign-off counts more, neighbouring nets that
the router rerouted to clear its first violations, which the estimate did not
count. The working build's sign-off run counted 40 nets rerouted on what was
taken to be the same final DEF (``ceb34d57...``), the record run and the
release run 41 each. The count is the command's. The difference was not
traced. It may have the cause found for the changed paths' timing, an earlier
layout of the change, but the working build is gone and this was not shown.

Not checked
-----------

The patch was tried with the one placement rule above; no other window for
the fill or other neighbour was tried. The hold of the new paths rests on the
extracted wires and the router's timer, and on sign-off's whole-design hold,
which is unchanged at +13.7 ps.
