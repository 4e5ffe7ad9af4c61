Timing models of the top
========================

The die times ``attn_top`` through its Liberty models ``attn_top_slow.lib``,
``attn_top_typical.lib`` and ``attn_top_fast.lib``, one cell that stands for
the whole macro with its eight tiles and ten SRAMs. Each model is written from
the final database with the layout constraints, ``scan_en`` free and the clock
source latency set to zero. The top's models then get the port checks of the
paths that the model writer leaves out (see `m_axis_tready at the fast
corner`_). ``make model-check`` compares every port of each model with the
same port of the extracted layout.

The figures of the sections up to *Release 1.1* are from the release 1.0
layout (RTL dc35f82, layouts of commit e205d20) and the views written from it
in ``build/attn_top/views/`` and ``build/attn_tile/views/``. The first version
of the check ran at commits 37e7c06 and c734d08 with the same results. The
present check ran at commit 31bdb2c. *Release 1.1* gives the figures of the
1.1 layout, with its boundary buffers.

Method
------

Each corner gets three pairs of sessions with the same constraints. In each
pair one session links a wrapper around the model cell. The other links
``6_final.v`` with the corner's SPEF, the cell libraries of the corner, the
tile's model of the corner and the SRAM model, with propagated clocks. Both
clocks are ideal at the macro's clock pins with their sign-off periods and
uncertainties. Port delays are those of the ``func`` constraints, counted from
the clock pins with no reference pin. Every data input is driven by
``BUFx4_ASAP7_75t_R``, and the outputs see 5 fF loads.

=============  ==========================  ==========================
Pair           ``clk``                     ``hclk``
=============  ==========================  ==========================
fixed edge     15 ps edge                  15 ps edge
clk driven     ``BUFx4_ASAP7_75t_R``       15 ps edge
hclk driven    15 ps edge                  ``BUFx4_ASAP7_75t_R``
=============  ==========================  ==========================

For each port the sessions give the worst setup and hold slack of the paths
from an input, and the worst max and min output-delay slack of the paths to an
output. The difference is the model's slack minus the layout's, so a positive
figure means that the model is optimistic.

The data ports are judged in the fixed-edge pair, in four groups: stream
(``s_axis_*``, ``m_axis_*``), reset (``rst_n``), scan (``scan_en``,
``scan_in``, ``scan_out``) and AHB (``ahb_*``, ``hresetn``). The 15 ps edge is
the one that the models were written with, so a group's figure is the error of
its own pins alone. ``scan_in[36]``, an ``hclk`` input, is therefore judged on
its own pin in the scan group.

Each clock has a row of its own. When one clock alone is driven by ``BUFx4``,
the difference at a port changes by the error that this clock's pin adds,
because the error of the data pin is the same in both pairs and cancels. Only
the small dependence of a model's input checks on the clock's edge stays in the
clock's row. The
row of ``clk`` gives, for each check, the largest change at any port between
the fixed-edge pair and the clk-driven pair, and the same holds for ``hclk``.
On release 1.0 a driven ``clk`` moves no port of the ``hclk`` domain and a
driven ``hclk`` moves no ``clk`` port (0.00 ps at every corner), so each row
covers its own domain.

Each session times the ports twice, once with ``scan_en`` free as the model was
written and once held at 0 as in ``func``. Both give the same figures below.
Both sessions of a pair use the 5% derates of the ``func`` constraints. An
earlier version of the script, run without derates, gave setup differences of
-28 to -44 ps and hold differences of -16 to -30 ps on the stream inputs, while
the outputs agreed to 0.5 ps. The model's setup and hold checks therefore carry
the derate that it was written with, and its clock-to-output arcs carry none,
so the derates must be the same in both sessions for the outputs to compare.

The check prints one verdict line for each corner and group, and fails when a
figure is beyond the bound, when a group matches no port, when a port is timed
on one side or in one pair only, or when a session fails. The 18 sessions run
four at a time, one thread each, in about 14 s.

Results
-------

The check fails at every corner, as it did before. The stream, scan, AHB,
``clk`` and ``hclk`` rows are beyond the 1 ps bound, and only the reset row
passes:

.. code-block:: text

   model_check: verdict slow     stream  FAIL   -13.7 ps  setup at s_axis_tdata[87], func
   model_check: verdict slow     reset   PASS    -0.3 ps  setup at rst_n, func
   model_check: verdict slow     scan    FAIL   -16.1 ps  setup at scan_in[25], func
   model_check: verdict slow     AHB     FAIL   +11.3 ps  hold at ahb_hwdata[9], func
   model_check: verdict slow     clk     FAIL    -6.3 ps  output max at m_axis_tdata[20], func
   model_check: verdict slow     hclk    FAIL    -6.0 ps  output max at ahb_hresp, func
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Worst figure of each group, in ps. Before is the first check at commit c734d08
on the release models, and after is the present check at commit 31bdb2c on
the release models with the correction of ``m_axis_tready``:

=======  ======  ================================  =================================  =======
Corner   Group   Before                            After                              Verdict
=======  ======  ================================  =================================  =======
slow     stream  -13.7 setup ``s_axis_tdata[87]``  -13.7 setup ``s_axis_tdata[87]``   FAIL
slow     reset   -0.3 setup ``rst_n``              -0.3 setup ``rst_n``               PASS
slow     scan    -16.1 setup ``scan_in[25]``       -16.1 setup ``scan_in[25]``        FAIL
slow     AHB     +11.3 hold ``ahb_hwdata[9]``      +11.3 hold ``ahb_hwdata[9]``       FAIL
slow     clk     not measured                      -6.3 out max ``m_axis_tdata[20]``  FAIL
slow     hclk    not measured                      -6.0 out max ``ahb_hresp``         FAIL
typical  stream  -10.4 setup ``s_axis_tdata[88]``  -10.4 setup ``s_axis_tdata[88]``   FAIL
typical  reset   -0.2 setup ``rst_n``              -0.2 setup ``rst_n``               PASS
typical  scan    -11.7 setup ``scan_in[25]``       -11.7 setup ``scan_in[25]``        FAIL
typical  AHB     -10.9 setup ``ahb_hwdata[9]``     -10.9 setup ``ahb_hwdata[9]``      FAIL
typical  clk     not measured                      -5.9 out max ``scan_out[33]``      FAIL
typical  hclk    not measured                      -5.7 out max ``ahb_hrdata[28]``    FAIL
fast     stream  -8.0 setup ``s_axis_tdata[69]``   -8.0 setup ``s_axis_tdata[69]``    FAIL
fast     reset   -0.2 setup ``rst_n``              -0.2 setup ``rst_n``               PASS
fast     scan    -9.1 setup ``scan_in[25]``        -9.1 setup ``scan_in[25]``         FAIL
fast     AHB     -8.4 setup ``ahb_hwdata[9]``      -8.4 setup ``ahb_hwdata[9]``       FAIL
fast     clk     not measured                      -5.2 out max ``m_axis_tdata[22]``  FAIL
fast     hclk    not measured                      -5.0 out max ``ahb_hrdata[0]``     FAIL
=======  ======  ================================  =================================  =======

Largest figure of each group and check after the change, in ps, in ``func``:

=======  ======  ==========================  ==========================  ==========================  ==========================
Corner   Group   Setup                       Hold                        Output max                  Output min
=======  ======  ==========================  ==========================  ==========================  ==========================
slow     stream  -13.7 ``s_axis_tdata[87]``  +11.7 ``s_axis_tdata[88]``  -0.6 ``m_axis_tdata[116]``  -0.4 ``m_axis_tdata[36]``
slow     reset   -0.3 ``rst_n``              +0.2 ``rst_n``              --                          --
slow     scan    -16.1 ``scan_in[25]``       +13.0 ``scan_in[25]``       -0.8 ``scan_out[31]``       -0.7 ``scan_out[26]``
slow     AHB     -11.2 ``ahb_hwdata[9]``     +11.3 ``ahb_hwdata[9]``     +0.2 ``ahb_hrdata[6]``      -0.5 ``ahb_hrdata[11]``
slow     clk     +5.5 ``rst_n``              -6.3 ``s_axis_tdata[232]``  -6.3 ``m_axis_tdata[20]``   +5.5 ``m_axis_tdata[123]``
slow     hclk    +5.3 ``ahb_hwdata[3]``      -6.0 ``ahb_hwdata[0]``      -6.0 ``ahb_hresp``          +5.3 ``ahb_hrdata[28]``
typical  stream  -10.4 ``s_axis_tdata[88]``  +9.4 ``s_axis_tdata[65]``   -0.4 ``m_axis_tdata[16]``   -0.3 ``m_axis_tdata[36]``
typical  reset   -0.2 ``rst_n``              +0.2 ``rst_n``              --                          --
typical  scan    -11.7 ``scan_in[25]``       +10.5 ``scan_in[25]``       -0.6 ``scan_out[31]``       -0.6 ``scan_out[6]``
typical  AHB     -10.9 ``ahb_hwdata[9]``     +9.7 ``ahb_hwdata[9]``      +0.2 ``ahb_hrdata[5]``      -0.3 ``ahb_hrdata[8]``
typical  clk     +5.2 ``s_axis_tdata[140]``  -5.8 ``s_axis_tdata[86]``   -5.9 ``scan_out[33]``       +5.3 ``m_axis_tdata[54]``
typical  hclk    +5.1 ``ahb_hwdata[7]``      -5.7 ``ahb_hsize[2]``       -5.7 ``ahb_hrdata[28]``     +5.1 ``ahb_hrdata[15]``
fast     stream  -8.0 ``s_axis_tdata[69]``   +7.2 ``s_axis_tdata[69]``   -0.4 ``m_axis_tdata[62]``   -0.2 ``m_axis_tdata[11]``
fast     reset   -0.2 ``rst_n``              +0.1 ``rst_n``              --                          --
fast     scan    -9.1 ``scan_in[25]``        +8.2 ``scan_in[25]``        -0.4 ``scan_out[13]``       -0.4 ``scan_out[6]``
fast     AHB     -8.4 ``ahb_hwdata[9]``      +7.5 ``ahb_hwdata[9]``      +0.2 ``ahb_hresp``          -0.3 ``ahb_hresp``
fast     clk     +4.6 ``rst_n``              -5.2 ``s_axis_tdata[139]``  -5.2 ``m_axis_tdata[22]``   +4.7 ``m_axis_tdata[107]``
fast     hclk    +4.4 ``ahb_haddr[1]``       -5.0 ``ahb_haddr[11]``      -5.0 ``ahb_hrdata[0]``      +4.4 ``ahb_hrdata[14]``
=======  ======  ==========================  ==========================  ==========================  ==========================

The data rows are the same as with the first check, and they are the same with
the uncorrected models, because ``m_axis_tready`` is the worst port of no group.
Held at 0, ``scan_en`` is untimed in both sessions. ``ahb_htrans[0]`` and
``ahb_hwdata[16]`` to ``ahb_hwdata[31]`` reach no register and are untimed in
both. The signs of the clock rows show that a driven clock reaches the model's
registers later than the layout's. The model then turns pessimistic for output
max and hold, and optimistic for setup and output min, by up to 5.5 ps at
``clk`` and 5.3 ps at ``hclk``.

Release 1.1
-----------

Release 1.1 puts a fixed buffer within 1.2 um of every south input pin and a
clock buffer at ``clk``, and leaves the AHB inputs, ``hresetn`` and ``hclk`` as
they were (``runs/attn_top/08_boundary_buffers.rst``). The check ran in
``make signoff`` from a clean checkout of commit 39f9684, on the views written
from that build's final database. The stream, reset, scan and ``clk`` rows
pass at every corner, and the AHB and ``hclk`` rows fail:

.. code-block:: text

   model_check: verdict slow     stream  PASS    -0.6 ps  output max at m_axis_tdata[95], func
   model_check: verdict slow     reset   PASS    -0.0 ps  setup at rst_n, func
   model_check: verdict slow     scan    PASS    -0.7 ps  output min at scan_out[30], func
   model_check: verdict slow     AHB     FAIL   -11.6 ps  setup at ahb_haddr[11], func
   model_check: verdict slow     clk     PASS    -0.1 ps  hold at s_axis_tdata[128], func
   model_check: verdict slow     hclk    FAIL    -5.5 ps  output max at ahb_hrdata[13], func
   model_check: verdict fast     stream  PASS    -0.2 ps  output max at m_axis_tdata[120], func
   model_check: verdict fast     AHB     FAIL    -7.7 ps  setup at ahb_haddr[11], func
   model_check: verdict fast     hclk    FAIL    -4.6 ps  output max at ahb_hrdata[17], func
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Largest figure of each group and check, in ps, in ``func``:

=======  ======  ==========================  ==========================  ==========================  ==========================
Corner   Group   Setup                       Hold                        Output max                  Output min
=======  ======  ==========================  ==========================  ==========================  ==========================
slow     stream  -0.0 ``s_axis_tdata[206]``  +0.0 ``s_axis_tdata[128]``  -0.6 ``m_axis_tdata[95]``   -0.5 ``m_axis_tdata[23]``
slow     reset   -0.0 ``rst_n``              +0.0 ``rst_n``              --                          --
slow     scan    -0.0 ``scan_in[12]``        +0.0 ``scan_in[9]``         -0.6 ``scan_out[0]``        -0.7 ``scan_out[30]``
slow     AHB     -11.6 ``ahb_haddr[11]``     +10.1 ``ahb_haddr[11]``     -0.2 ``ahb_hrdata[5]``      -0.7 ``ahb_hrdata[18]``
slow     clk     +0.1 ``rst_n``              -0.1 ``s_axis_tdata[128]``  -0.1 ``m_axis_tdata[109]``  +0.1 ``m_axis_tdata[10]``
slow     hclk    +4.7 ``ahb_htrans[1]``      -5.3 ``hresetn``            -5.5 ``ahb_hrdata[13]``     +4.9 ``ahb_hrdata[22]``
typical  stream  -0.1 ``s_axis_tdata[128]``  +0.0 ``s_axis_tdata[100]``  -0.4 ``m_axis_tdata[95]``   -0.3 ``s_axis_tready``
typical  reset   -0.0 ``rst_n``              +0.0 ``rst_n``              --                          --
typical  scan    -0.0 ``scan_in[27]``        +0.0 ``scan_in[23]``        -0.5 ``scan_out[17]``       -0.7 ``scan_out[14]``
typical  AHB     -9.6 ``ahb_haddr[11]``      +8.8 ``ahb_haddr[11]``      +0.2 ``ahb_hrdata[10]``     -0.5 ``ahb_hrdata[10]``
typical  clk     +0.1 ``s_axis_tdata[141]``  -0.1 ``s_axis_tdata[100]``  -0.3 ``scan_out[24]``       +0.2 ``scan_out[10]``
typical  hclk    +4.8 ``ahb_hwdata[10]``     -5.4 ``ahb_haddr[6]``       -5.5 ``ahb_hrdata[17]``     +5.0 ``ahb_hrdata[10]``
fast     stream  -0.0 ``s_axis_tdata[8]``    +0.0 ``s_axis_tdata[0]``    -0.2 ``m_axis_tdata[120]``  -0.2 ``m_axis_tdata[99]``
fast     reset   -0.0 ``rst_n``              +0.0 ``rst_n``              --                          --
fast     scan    -0.0 ``scan_in[29]``        +0.0 ``scan_in[15]``        -0.3 ``scan_out[1]``        -0.4 ``scan_out[15]``
fast     AHB     -7.7 ``ahb_haddr[11]``      +6.6 ``ahb_haddr[11]``      +0.2 ``ahb_hrdata[10]``     -0.4 ``ahb_hrdata[10]``
fast     clk     +0.1 ``m_axis_tready``      -0.1 ``s_axis_tdata[232]``  -0.1 ``m_axis_tdata[5]``    +0.1 ``m_axis_tdata[123]``
fast     hclk    +4.1 ``ahb_hwrite``         -4.6 ``ahb_hwdata[1]``      -4.6 ``ahb_hrdata[17]``     +4.2 ``ahb_hrdata[8]``
=======  ======  ==========================  ==========================  ==========================  ==========================

``scan_in[36]``, the ``hclk`` chain's input, is within the scan row. On the
1.1 layout ``m_axis_tready`` still reaches the drain's two full adders, but no
check table of it changes when their CON to SN arcs are taken into account
(``model_arcs: m_axis_tready setup rise to clk: unchanged``, and ``views: 0
of 4 check tables of m_axis_tready corrected`` at every corner), because its
worst paths now run elsewhere. It agrees within 0.1 ps at every corner. The AHB inputs and ``hclk`` keep the error of 1.0 with the cause
below. ``signoff/pending`` lists them with these figures.

Release 1.4
-----------

The top of release 1.4 is a new layout with the pins and the first-cell
structure of 1.1. The check ran in the record build of 1.4 (clean checkout
of d990d42), whose top routes the loaded AHB inputs and ``hresetn`` at twice
the least spacing on M4 to M7 and has ``hclk``'s tree root at the channel's
mouth, about 116 um from its pin. Model slack less layout slack, the largest
at each check:

=======  ======  ==========================  ==========================  ==========================  ==========================
Corner   Group   Setup                       Hold                        Output max                  Output min
=======  ======  ==========================  ==========================  ==========================  ==========================
slow     AHB     -8.3 ``ahb_hwdata[9]``      +7.2 ``hresetn``            +0.3 ``ahb_hreadyout``      -0.6 ``ahb_hrdata[27]``
slow     hclk    +2.6 ``ahb_hwdata[11]``     -2.9 ``ahb_hwdata[13]``     -3.0 ``ahb_hrdata[14]``     +2.6 ``scan_out[36]``
typical  AHB     -7.3 ``ahb_hwdata[5]``      +6.6 ``ahb_hwdata[5]``      +0.3 ``ahb_hreadyout``      -0.4 ``ahb_hrdata[27]``
typical  hclk    +3.0 ``ahb_hwdata[15]``     -3.3 ``ahb_haddr[4]``       -3.4 ``ahb_hrdata[10]``     +3.0 ``ahb_hrdata[24]``
fast     AHB     -5.9 ``hresetn``            +5.3 ``ahb_hwdata[4]``      +0.2 ``ahb_hreadyout``      -0.3 ``ahb_hrdata[25]``
fast     hclk    +2.6 ``ahb_hwdata[5]``      -3.0 ``ahb_haddr[6]``       -3.0 ``ahb_hrdata[13]``     +2.7 ``ahb_hrdata[22]``
=======  ======  ==========================  ==========================  ==========================  ==========================

The stream, reset, scan and ``clk`` rows stay within 0.9 ps at every corner.
Against 1.3 every one of the nine figures of ``runs/release_1.4.rst`` fell,
by 1.3 to 3.3 ps. On the first layout of 1.4 (record build of 2520e8c), with
plainly spaced inputs and the ``hclk`` root 147 um from its pin, the figures
were AHB -10.8 and +10.8 ps and ``hclk`` -5.6 ps at the slow corner, seven of
the nine above 1.3's; ``runs/release_1.4.rst`` gives the runs between.
``tb/pending`` lists the check with the released figures.

Cause of the pin errors
-----------------------

The first cell of a stream input stands a median of 104 um from its pin, and
that of an AHB input 120 um. The stream pins are on the south edge below the
south row of SRAMs, which reaches 101 um up, and the AHB pins reach the spine
through the middle channel. The root buffers of ``clk`` and ``hclk`` stood
136 um and 147 um from their pins up to the first layout of 1.4. In the layout the driving cell sees the
resistance of that wire, but with the model it sees only the pin capacitance
as one lumped load. For ``s_axis_tdata[88]`` at the slow corner:

=============================  ==============  ===========
Hold path                      Model           Layout
=============================  ==============  ===========
driving cell delay             33.0 ps         21.1 ps
edge at the pin                67.8 ps         82.0 ps
wire to ``input285``           in its table    25.0 ps
hold slack                     -238.1 ps       -249.9 ps
=============================  ==============  ===========

``rst_n`` and ``scan_en``, whose first cells are 9 um and 0.6 um from their
pins, differ by 0.3 ps at most. A second, smaller error grows with the edge at
the pin. Two diagnostic runs of an edited copy of the session script drove
every input with a fixed edge in place of the driving cell:

========================  =====================  =================  ==================
Inputs driven by          Setup                  Hold               Outputs
========================  =====================  =================  ==================
a 0 ps edge               within 0.13 ps         within 0.01 ps     within 0.8 ps
a 40 ps edge              +4.0 ps at most        within 0.01 ps     within 0.8 ps
========================  =====================  =================  ==================

The one exception at 0 ps was ``m_axis_tready`` at the fast corner, at
+2.3 ps, which the next section explains. At a 40 ps edge the layout's delay on
the wire from ``s_axis_tdata[75]`` to its buffer rose from 16.0 to 19.9 ps,
and the model's setup table did not follow it.

m_axis_tready at the fast corner
--------------------------------

The first check read +1.7 ps of setup at ``m_axis_tready`` at the fast corner
with a ``BUFx4`` driver, and +2.3 ps with a 0 ps edge, where every other input
agreed within 0.13 ps. The pin is not the cause, since the first cell stands
0.6 ps of wire from it. ``report_checks -rise_from m_axis_tready`` gave in the
model session of the fast corner:

.. code-block:: text

   u_model/m_axis_tready (attn_top)      809.34  333.34  475.99 (MET)

and in the layout session, with the worst path's steps through the full adder
``_20787_``:

.. code-block:: text

   u_drain.skid_count[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  923.65  450.24  473.40 (MET)
   u_drain.m_axis_tlast$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)  923.43  447.31  476.12 (MET)

             16.61    0.18  388.36 ^ _20787_/CI (FAx1_ASAP7_75t_SL)
      1.93   26.54   15.23  403.59 v _20787_/CON (FAx1_ASAP7_75t_SL)
      0.71   22.79   10.34  413.93 ^ _20787_/SN (FAx1_ASAP7_75t_SL)

The model's setup agrees with the layout's second endpoint,
``u_drain.m_axis_tlast``, to 0.13 ps, and misses the worst one,
``u_drain.skid_count[0]``, whose path runs through the full adder's arc from
its output ``CON`` to its output ``SN``. The model writer follows no arc that
starts at an output pin. A session that rebuilt the writer's from the release
DEF and SPEF wrote the release model again, up to rounding in the last digit. With
``set_disable_timing -from CON -to SN`` on the two ``FAx1`` cells of the top,
it wrote byte for byte the same model as without. The model's rising setup at
0 ps edges (-93.88 ps) is exactly what the timer gives for ``m_axis_tlast`` at
those edges, where ``skid_count[0]`` needs -91.17 ps. Only ``m_axis_tready`` reaches these two
cells, which count the drain's skid buffer. At the slow and typical corners
``skid_count[0]`` is not its worst endpoint, so the model is right there.

The review's other candidates are not the cause. Both endpoints are clocked
through the same clock gate, ``u_output_clock.u_gate.u_icg``, and the same
buffers behind it, and the second agrees to 0.13 ps, so the capture latency
through the gate is carried right. Clock reconvergence pessimism is 0.00 ps on
every one of these paths in both sessions, because they start at a port. No
path from ``m_axis_tready`` reaches the gate's enable pin, so no clock-gating
check is involved.

The fix is in the writing of the top's models. ``handoff.mk`` now writes them
through ``flow/write_top_views.tcl``, which runs ``flow/write_views.tcl``
unchanged and then ``flow/model_output_arcs.tcl`` in the same session. That
script finds the cells with output-to-output arcs and the inputs whose paths
pass them, times every point of those inputs' setup and hold tables with the
arcs and again without them, and adds the difference to the table. It refuses
to run on an output behind such an arc, or on a check type other than setup
and hold. The tile's views are written as before, and their inputs are
unchanged. The top's database was not at hand, so the corrected models in
``build/attn_top/views_b1/`` were made by running the script on copies of the
release models in a session that read the release DEF and SPEF. It raised the
fast model's rising setup table of ``m_axis_tready`` by 2.72 ps at most, its
falling one by 0.01 ps, and left the slow and typical models unchanged.

===============================  =====================  =====================
Fast corner, ``m_axis_tready``   Release model          Corrected model
===============================  =====================  =====================
setup, ``BUFx4`` driver          +1.74 ps               -0.13 ps
setup, 0 ps edge                 +2.30 ps               0.00 ps
hold, ``BUFx4`` driver           +0.09 ps               +0.09 ps
===============================  =====================  =====================

With the corrected models and 0 ps edges, the largest setup difference at the
fast corner is 0.09 ps, at ``ahb_haddr[0]``.

The bound
---------

The check fails on any difference beyond 1 ps, in either direction
(``MODEL_CHECK_BOUND``). With sharp edges the model reproduces the layout to
0.13 ps, so 1 ps leaves room only for rounding and table interpolation. The
block's own margins (25 ps and 8 ps of clock uncertainty, and the +8.5 ps of
hold slack of the top's sign-off in release 1.0, +13.7 ps in 1.1) stand for the clocks and the block's own
variation, and a model error that used them up would not show in any report.
The present errors exceed those margins too, at 13.0 ps of hold at the slow
corner and 8.2 ps at the fast one.

What it means for integration
-----------------------------

You can use the models as they are for the outputs and for setup at the
inputs, where they are pessimistic by up to 16.1 ps with a ``BUFx4`` driver.
For hold at the inputs they are optimistic, so you must add the difference of
the corner to their hold checks (13.0 ps at slow, 10.5 ps at typical and
8.2 ps at fast) or time the input ports' hold on the flat netlist and SPEF of
the hand-off. A weaker driver or a slower edge than that of ``BUFx4`` makes
the hold error larger, and a 40 ps edge turns setup up to 4 ps optimistic.

The clock pins have the same lumped load. If your tree drives ``clk`` or
``hclk`` through a cell of the size of ``BUFx4``, the model's clock arrives
late, which makes it optimistic by up to 5.5 ps for setup at the inputs and
for output min, and pessimistic by up to 6.3 ps for hold and output max. Time
the die with its 5% derates on the model as on its own cells. The check can
pass only when the first cells of the inputs and clocks are placed close to
their pins, which is a layout change and was not made here.

Bad inputs
----------

``make model-check-selftest`` shifts the slow model's setup tables of
``s_axis_tdata[17]`` 50 ps earlier with ``tests/cases/checks/shift_setup.awk``
and runs the slow corner. The check failed at that port, which the real model
puts at -4.2 ps:

.. code-block:: text

   model_check: verdict slow     stream  FAIL   +45.8 ps  setup at s_axis_tdata[17], func
   model-check-selftest: failed as expected at s_axis_tdata[17]

``make model-check-clock-selftest`` times the slow model against itself in
place of the layout, which must pass with every row at 0.0 ps. It then adds
2 fF to the capacitance of the model's ``clk`` pin with
``tests/cases/checks/add_pin_cap.awk``. A fixed edge does not see that
capacitance, so every data row passes, and the ``clk`` row fails. On the 1.0
models, with 10% more (2 fF of 20.2 fF):

.. code-block:: text

   model_check: verdict slow     stream  PASS    +0.0 ps  setup at m_axis_tready, func
   model_check: verdict slow     clk     FAIL    -4.5 ps  output max at scan_out[12], func
   model_check: verdict slow     hclk    PASS    +0.0 ps  setup at ahb_haddr[0], func
   model-check-clock-selftest: failed as expected at the clk row alone

The 1.1 model's ``clk`` pin, the input of the clock buffer at the pin, has
1.27 fF, so 10% more moved the row by 0.4 ps only and the check passed that
input. The bad input therefore adds 2 fF now, and on the 1.1 models:

.. code-block:: text

   model_check: verdict slow     clk     FAIL    -6.5 ps  hold at rst_n, func
   model-check-clock-selftest: failed as expected at the clk row alone

Not checked
-----------

Only the ``func`` port delays were used, and the ``shift`` constraints were not
run. The models' minimum period and pulse width are not compared. The SRAM has
only a typical model, so its paths are estimates in both sessions. The tile's
own models are not compared here, because the tiles stand as their models on
both sides. They are written by the same model writer, so a tile port whose
path passes a full adder's ``CON`` to ``SN`` arc would be too optimistic in
them, and this was not looked for. The flat timing check times the tiles from
their netlists. ``flow/write_top_views.tcl`` itself was run on a database read
back from the release DEF, whose extraction differs slightly from the
release's, and the model check was not run on its output.
