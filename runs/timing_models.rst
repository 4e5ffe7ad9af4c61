Timing models of the top
========================

The die times ``attn_top`` through its Liberty models ``attn_top_slow.lib``,
``attn_top_typical.lib`` and ``attn_top_fast.lib``, one cell that stands for
the whole macro with its eight tiles and ten SRAMs. Each model was written from
the final database with the layout constraints, ``scan_en`` free and the clock
source latency set to zero. ``make model-check`` compares every port of each
model with the same port of the extracted layout. It ran at commit 37e7c06
on the layouts of commit e205d20 and the views written from them in
``build/attn_top/views/`` and ``build/attn_tile/views/``.

Method
------

Each corner gets two sessions with the same constraints. One links a wrapper
around the model cell. The other links ``6_final.v`` with the corner's SPEF,
the cell libraries of the corner, the tile's model of the corner and the SRAM
model, with propagated clocks. Both clocks are ideal at the macro's clock pins
with their sign-off periods and uncertainties. Port delays are those of the
``func`` constraints, counted from the clock pins with no reference pin, and
every data input is driven by ``BUFx4_ASAP7_75t_R`` into 5 fF loads on the
outputs. The clock pins get the 15 ps edge that the models were written with.

For each port the sessions give the worst setup and hold slack of the paths
from an input, and the worst max and min output-delay slack of the paths to an
output. The difference is the model's slack minus the layout's, so a positive
figure means that the model is optimistic. Each session times the ports twice,
once with ``scan_en`` free as the model was written and once held at 0 as in
``func``.

Both sessions use the 5% derates of the ``func`` constraints. An earlier
version of the script, run without derates, gave setup differences of -28 to -44 ps and hold differences of
-16 to -30 ps on the stream inputs, while the outputs agreed to 0.5 ps. The
model's setup and hold checks therefore carry the derate that it was written
with, and its clock-to-output arcs carry none, so the derates must be the same
in both sessions for the outputs to compare.

Results
-------

The check failed at every corner. The setup and hold checks of the stream, AHB
and scan inputs are off by more than the 1 ps bound, and ``rst_n`` and every
output are within it.

.. code-block:: text

   model_check: FAIL slow func scan setup -16.1 ps at scan_in[25], beyond 1 ps
   model_check: FAIL slow func scan hold +13.0 ps at scan_in[25], beyond 1 ps
   model_check: FAIL fast func scan hold +8.2 ps at scan_in[25], beyond 1 ps
   model_check: FAIL, bound 1 ps, report in build/model_check/model_check.rpt

Largest difference of each group and check, in ps, in ``func``:

=======  ======  ==========================  ==========================  ==========================  =========================
Corner   Group   Setup                       Hold                        Output max                  Output min
=======  ======  ==========================  ==========================  ==========================  =========================
slow     stream  -13.7 ``s_axis_tdata[87]``  +11.7 ``s_axis_tdata[88]``  -0.6 ``m_axis_tdata[116]``  -0.4 ``m_axis_tdata[36]``
slow     AHB     -11.2 ``ahb_hwdata[9]``     +11.3 ``ahb_hwdata[9]``     +0.2 ``ahb_hrdata[6]``      -0.5 ``ahb_hrdata[11]``
slow     scan    -16.1 ``scan_in[25]``       +13.0 ``scan_in[25]``       -0.8 ``scan_out[31]``       -0.7 ``scan_out[26]``
slow     reset   -0.3 ``rst_n``              +0.2 ``rst_n``              --                          --
typical  stream  -10.4 ``s_axis_tdata[88]``  +9.4 ``s_axis_tdata[65]``   -0.4 ``m_axis_tdata[16]``   -0.3 ``m_axis_tdata[36]``
typical  AHB     -10.9 ``ahb_hwdata[9]``     +9.7 ``ahb_hwdata[9]``      +0.2 ``ahb_hrdata[5]``      -0.3 ``ahb_hrdata[8]``
typical  scan    -11.7 ``scan_in[25]``       +10.5 ``scan_in[25]``       -0.6 ``scan_out[31]``       -0.6 ``scan_out[6]``
typical  reset   -0.2 ``rst_n``              +0.2 ``rst_n``              --                          --
fast     stream  -8.0 ``s_axis_tdata[69]``   +7.2 ``s_axis_tdata[69]``   -0.4 ``m_axis_tdata[62]``   -0.2 ``m_axis_tdata[11]``
fast     AHB     -8.4 ``ahb_hwdata[9]``      +7.5 ``ahb_hwdata[9]``      +0.2 ``ahb_hresp``          -0.3 ``ahb_hresp``
fast     scan    -9.1 ``scan_in[25]``        +8.2 ``scan_in[25]``        -0.4 ``scan_out[13]``       -0.4 ``scan_out[6]``
fast     reset   -0.2 ``rst_n``              +0.1 ``rst_n``              --                          --
=======  ======  ==========================  ==========================  ==========================  =========================

With ``scan_en`` free the figures are the same, because ``scan_en`` itself
then differs by 0.05 ps at most and no other port changes. With ``scan_en`` at
0 it is untimed in both sessions. ``ahb_htrans[0]`` and ``ahb_hwdata[16]`` to
``ahb_hwdata[31]`` reach no register and are untimed in both. The largest
difference is -16.1 ps of setup at ``scan_in[25]`` at the slow corner, where
the model is pessimistic. The largest optimistic one is +13.0 ps of hold at the
same port and corner, and +8.2 ps at the fast corner. Setup is pessimistic at
every input except ``m_axis_tready`` at the fast corner (+1.7 ps), whose worst
path ends at a register behind a clock gate.

Cause
-----

The first cell of a stream input stands a median of 104 um from its pin, and
that of an AHB input 120 um. The stream pins are on the south edge below the
south row of SRAMs, which reaches 101 um up, and the AHB pins reach the spine
through the middle channel. In the layout the driving cell sees the resistance
of that wire, but with the model it sees only the pin capacitance as one lumped
load. For ``s_axis_tdata[88]`` at the slow corner:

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
+2.3 ps. At a 40 ps edge the layout's delay on the wire from
``s_axis_tdata[75]`` to its buffer rose from 16.0 to 19.9 ps, and the model's
setup table did not follow it. A third diagnostic run put the driving cell on
the clock pins too, and the outputs then differed by up to 6.9 ps, the same
lumped-load error on the clock pin.

The bound
---------

The check fails on any difference beyond 1 ps, in either direction
(``MODEL_CHECK_BOUND``). With sharp edges the model reproduces the layout to
0.13 ps, so 1 ps leaves room only for rounding and table interpolation. The
block's own margins (25 ps and 8 ps of clock uncertainty, and the +8.5 ps of
hold slack of the top's sign-off) stand for the clocks and the block's own
variation, and a model error that used them up would not show in any report.
The present errors exceed those margins too, at 13.0 ps of hold at the slow
corner and 8.2 ps at the fast one.

What it means for integration
-----------------------------

You can use the models as they are for the outputs and for setup at the
inputs, where they are pessimistic by up to 16.1 ps with a ``BUFx4`` driver
(apart from +1.7 ps at ``m_axis_tready`` at the fast corner). For hold at the
inputs they are optimistic, so you must add the difference of the corner to
their hold checks (13.0 ps at slow, 10.5 ps at typical and 8.2 ps at fast) or
time the input ports' hold on the flat netlist and SPEF of the hand-off. A
weaker driver or a slower edge than that of ``BUFx4`` makes the hold error
larger, and a 40 ps edge turns setup up to 4 ps optimistic.

The clock pins have the same lumped load: the root buffers of ``clk`` and
``hclk`` stand 136 um and 147 um from their pins. The comparison drives them
with a 15 ps edge. If your tree drives them through a cell of the size of
``BUFx4``, expect errors of up to 7 ps on the outputs as well. Time the die with its 5%
derates on the model as on its own cells. The check can pass only when the
first cells of the inputs and clocks are placed close to their pins, which is
a layout change and was not made here.

Bad input
---------

``make model-check-selftest`` shifts the slow model's setup tables of
``s_axis_tdata[17]`` 50 ps earlier with ``tests/cases/checks/shift_setup.awk``
and runs the slow corner. The check failed at that port, which the real model
puts at -4.2 ps:

.. code-block:: text

   model_check: FAIL slow func stream setup +45.8 ps at s_axis_tdata[17], beyond 1 ps
   model-check-selftest: failed as expected at s_axis_tdata[17]

Not checked
-----------

Only the ``func`` port delays were used, and the ``shift`` constraints were not
run. The models' clock-tree arcs, minimum period and pulse width are not
compared on their own, though the clock-tree delays enter every slack above.
The SRAM has only a typical model, so its paths are estimates in both sessions.
The tile's own models are not compared here, because the tiles stand as their
models on both sides. The flat timing check covers them.
