Top hold buffers by cause, release 1.3 and the unchanged flow
=============================================================

Release 1.4 lays out the top again from the folded sources. Before any change
to the flow, this run counted the hold buffers of the 1.3 top by cause and
built the top once with the flow of 1.3 from those sources, as the starting
point of the new layout.

Counting
--------

``flow/attn_top/hold_chains.tcl`` follows every ``hold*`` buffer forward,
through further hold buffers, to the pins that its chain ends at. A chain that
ends at a logic input is followed through that logic to the register, SRAM or
tile pins it reaches. Each chain counts once, under the first of these causes
that its ends show: scan (``SI`` or ``SE``), SRAM write data (``wd_in``),
other SRAM inputs, tile pins, register data and output ports. Register data
fed by an input port through logic alone counts as an input port. Every
stage's figures now carry these counts, and ``make top-hold-causes`` counts any
top DEF. On the final top of release 1.3 (``HOLD_DEF`` and ``TILE_VIEWS`` of
its build):

.. code-block:: text

   hold buffers: scan              1233
   hold buffers: sram_write_data    912
   hold buffers: sram_control        89
   hold buffers: input_port         579
   hold buffers: register_data      393
   hold buffers: output_port          7
   hold buffers: total             3213

``runs/attn_top/12_power_breakdown.rst`` counts the same 3,213 buffers by end
pin with its own script and shares a buffer among the chains it feeds, so its
groups differ by up to 90 buffers from these (1,146 at ``SI``, 1,039 at SRAM
pins, 1,015 at register data).

Unchanged flow on the folded sources
------------------------------------

``make top-final`` at the merge of the folded sources, with the layout
scripts of 1.3, gave a new layout that is worse than the 1.3 top on every
count, because the netlist differs and the placement with it:

==================================  ==============  ===================
Figure                              1.3 top         Unchanged flow
==================================  ==============  ===================
placed cells                        22,539          23,447
hold buffers                        3,213           3,911
at scan inputs                      1,233           1,491
at SRAM pins                        1,001           1,159
behind data inputs                  579             489
at other register data              393             680
at outputs                          7               92
cell area                           3,519.4 um2     3,624.9 um2
clock buffers (``clk``, ``hclk``)   --              491
==================================  ==============  ===================

Sign-off's timing and clock checks (``--only slack,clocks``) on that layout:

======================================  ==============  ==============
Figure                                  1.3 top         Unchanged flow
======================================  ==============  ==============
``clk`` mean arrival, SS, TT, FF (ps)   422.9, 312.7,   446.9, 331.5,
                                        249.6           265.4
``hclk`` mean arrival, SS, TT, FF (ps)  136.5, 97.4,    125.1, 89.4,
                                        75.7            69.9
setup slack, SS (ps)                    +51.7           +47.6
hold slack, FF (ps)                     +13.7           +9.9
clock skew (ps)                         57.6            65.5
port skew (ps)                          9.7             18.5
======================================  ==============  ==============

Its ``clk`` tree reaches the registers 24 ps later at SS than 1.3's, so the
unchanged flow alone would already break the 10 ps window of the release goal.
The placement estimate after the tree read 442.7 ps for ``clk`` and 152.5 ps
for ``hclk`` at the slow corner, against 443.7 and 128.3 ps on the flow's own
extraction of the routed top.

At the tree the mean arrival of ``clk`` was 437.9 ps at the slow corner, while
the north key and value SRAMs were clocked at 474 to 490 ps, 36 to 52 ps after
it. Each SRAM buffer had been placed beside its SRAM on the feed gate's net,
and eight long wires on that net made all of them late together, though each
had read 425 to 473 ps when tried alone. The scan chains ran across leaves in
bands, so most neighbours in a chain sat on different leaves.

Not checked
-----------

The counts are by cause of the chain end only. A chain that reaches both a
scan input and register data counts as scan. The other sign-off checks were
not run on the unchanged layout.
