Top boundary buffers
====================

Release 1.1 puts a buffer beside every south input pin of the top and a clock
buffer at ``clk``, so that the top's timing models no longer lump a wire of
about 100 um into each input's pin capacitance. The RTL (dc35f82), the
synthesized netlist, the tile and its views, the outline, the SRAM grid, the
pin order and the plain channels are those of release 1.0. The figures of 1.0
come from its release build (commit f1681b1), and those of 1.1 from
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 39f9684
with an empty build folder, whose placed and final DEFs are byte-identical to
those of the working build at commit 57a7815 where the stage was first run.

Stage
-----

``flow/attn_top/boundary_buffers.tcl`` runs before global placement, once the
pins are placed. It takes every input port on the south edge whose net has a
load, puts one ``BUFx4_ASAP7_75t_L`` (``BUFx12_ASAP7_75t_L`` at ``clk``, the
clock source) in the lowest four rows beside the pin, and moves the port's
loads to the buffer's output. The buffers of neighbouring pins take the rows in
turn, because the pins stand 0.178 um apart on average and a buffer is
0.378 um wide, and each buffer stays between the buffers of the pins beside
it, so that the buffers keep the pins' order. The outermost pins stand at the
ends of the rows, so the buffers are placed from both ends of the edge toward
its middle. Each buffer is fixed, and the buffer and the net from the pin are
``dont_touch``, so that neither the placer's buffer removal nor repair moves,
resizes or removes them. Repair may buffer behind them.

The first version placed each buffer in the row with the shortest wire and
drifted along the edge, up to 10.8 um from the pin, because two rows hold
fewer buffers than the pins need. A second version stopped at the east end,
where pin order left no free site inside the rows (``no free place beside
scan_in[19]``), and one buffer had stood past a row's end
(``DPL-0004 Placed in rows check failed``).

``scan_in[32]`` to ``scan_in[36]`` have no loads until the stitch after global
placement, so ``flow/attn_top/scan_stitch.tcl`` adds their buffers with the
same procedure right after it connects the chains, and each chain starts from
its buffer's output::

    boundary buffers: 294 south inputs with loads, 5 without: {scan_in[32]} {scan_in[33]} {scan_in[34]} {scan_in[35]} {scan_in[36]}
    pin buffers: 294 buffers placed and fixed, at most 1.16 um from their pins
    pin buffers: 5 buffers placed and fixed, at most 0.91 um from their pins

The floorplan check's first-cell rule holds the placed and the routed top:

.. code-block:: text

   ok    routed: 299 of 299 listed inputs drive exactly one load, a standard-cell input
   ok    routed: 299 of 299 first cells within 10 um of wire of their pin; worst scan_in[19] at 1.16 um
   ok    routed: 299 of 299 first cells FIXED
   ok    routed: 298 of 298 first cells of data inputs in pin order along x
   ok    routed: 299 of 299 listed nets routed within 10 um; worst s_axis_tdata[206] at 1.30 um

On a copy of the placed top with the buffer of ``rst_n`` moved 20 um north
(``make top-floorplan-selftest``), the rule fails at that port:

.. code-block:: text

   move_first_cell: pin_buffer_rst_n of rst_n from y 270 to 20270
   FAIL  placed: 298 of 299 first cells within 10 um of wire of their pin; worst rst_n at 20.37 um
   FAIL  placed: 298 of 299 first cells in the band below 16.28 um; worst rst_n reaching 20.54 um
   top-floorplan-selftest: failed as expected at rst_n

Input driver in the layout constraints
--------------------------------------

The layout constraints drove the inputs with a fixed 15 ps edge, and sign-off
drives them with ``BUFx4_ASAP7_75t_R``, so on release 1.0 the flow read the
stream inputs about 50 ps better than sign-off and repair did not act on them.
The layout constraints now drive every input, the clocks too, with that cell
into 5 fF loads. Synthesis and the timing views read
``constraints/attn_top.edge.sdc``, which keeps the fixed edge, so the netlist
is that of 1.0, byte for byte, and the models count no driving cell. Worst
setup of the stream inputs at the slow corner:

=============  ==================================  ==================================
Release        Flow, final stage                   Sign-off, ``func``
=============  ==================================  ==================================
1.0            +65.1 ps ``s_axis_tdata[115]``      +14.4 ps ``s_axis_tdata[252]``
1.1            +47.9 ps ``m_axis_tready``          +51.3 ps ``m_axis_tready``
=============  ==================================  ==================================

The 330 ps input budget is unchanged. On 1.1 the stream input paths are the
worst of ``clk`` in both runs, now 3.4 ps apart.

Placement and global route
--------------------------

At placement, with ideal clocks and before timing repair, the worst setup
was -53.9 ps (400 endpoints), against +53.3 ps on 1.0. The worst path runs
from a ``u_stream_in.write_data`` register to the north value SRAM, whose
placement the buffers hardly moved (the stream registers stand at the same
heights as in 1.0). It is a register-to-SRAM path that repair after the tree
closes, so the run went on. At global route the worst setup was +49.4 ps and
hold +13.8 ps, with an overflow of 52 tracks over the derated capacity
(51 on 1.0), and detailed routing ended with no violation.

Clock tree
----------

The tree is now built from the output of the clock buffer at the pin. The
builder's report and sign-off's figures of the two releases:

==========================================  ==================  ==================
Figure                                      1.0                 1.1
==========================================  ==================  ==================
builder: latency of ``clk``, all sinks      200.7 to 420.5 ps   216.3 to 442.8 ps
builder: registers apart, derates included  75.6 ps             84.1 ps
builder: latency of ``hclk``                96.0 to 96.8 ps     153.0 to 153.9 ps
sign-off: mean register arrival, SS         459.2 ps            422.9 ps
sign-off: clock skew                        167.5 ps            57.6 ps
sign-off: port skew                         24.7 ps             9.7 ps
final: latest ``clk`` register              592.8 ps            490.4 ps
==========================================  ==================  ==================

The ``hclk`` tree is later because its port is now driven by ``BUFx4`` into
the 147 um wire to its root, which the builder did not see before. On 1.0
the registers of the central distribution stage (``u_beat_dist.central_*``)
were clocked up to 593 ps, about 130 ps after the mean, and hold repair after
the tree met -152 ps there. On 1.1 the latest register is at 490 ps, hold
repair after the tree started from -40 ps, and it inserted 1,569 buffers
where 1.0 took 5,134. Why the builder made that late branch on 1.0 and not on
1.1 was not traced. Its inputs differ in the clock buffer at the pin, the
driver on the port and the placement.

Results
-------

=======================================  ====================  ====================
Figure                                   1.0                   1.1
=======================================  ====================  ====================
setup slack, SS, ``func``                +14.4 ps              +51.3 ps
hold slack, FF, ``func``                 +8.5 ps               +13.7 ps
setup slack, SS, ``shift``               +509.3 ps             +497.6 ps
placed cells                             27,169                22,499
hold buffers                             7,667                 3,213
cell area                                3,972.4 um2           3,514.5 um2
wire length                              598,914 um            586,853 um
power, workload                          297.7 mW              296.0 mW
static IR drop                           2.246%                2.247%
router and DRC violations                0 and 0               0 and 0
=======================================  ====================  ====================

Model error, model slack minus layout slack, largest of each group over the
``func`` checks, in ps (``make model-check``; the clock rows are the change
that driving that clock with ``BUFx4`` adds):

=======  ========  ==========================  ==========================
Corner   Group     1.0                         1.1
=======  ========  ==========================  ==========================
slow     stream    -13.7 ``s_axis_tdata[87]``  -0.6 ``m_axis_tdata[95]``
slow     reset     -0.3 ``rst_n``              -0.0 ``rst_n``
slow     scan      -16.1 ``scan_in[25]``       -0.7 ``scan_out[30]``
slow     clk       -6.3 ``m_axis_tdata[20]``   -0.1 ``s_axis_tdata[128]``
slow     AHB       +11.3 ``ahb_hwdata[9]``     -11.6 ``ahb_haddr[11]``
slow     hclk      -6.0 ``ahb_hresp``          -5.5 ``ahb_hrdata[13]``
typical  stream    -10.4                       -0.4
typical  scan      -11.7                       -0.7
typical  clk       -5.9                        -0.3
typical  AHB       -10.9                       -9.6
typical  hclk      -5.7                        -5.5
fast     stream    -8.0                        -0.2
fast     scan      -9.1                        -0.4
fast     clk       -5.2                        -0.1
fast     AHB       -8.4                        -7.7
fast     hclk      -5.0                        -4.6
=======  ========  ==========================  ==========================

``rst_n`` is within 0.2 ps at typical and fast in both releases. The AHB
inputs, ``hresetn`` and ``hclk`` keep the structure of 1.0, because their pins
are on the west edge, where only the plain channels reach the spine. They
stay the open item.

Not checked
-----------

The flow was run once with these settings. No other buffer cell, row count
or placement of the band was tried, since the first version that held every
pin within 10 um also closed timing with more margin than 1.0.
