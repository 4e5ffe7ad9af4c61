SRAM clock lead on the tile of release 1.4
==========================================

The top of ``runs/attn_top/17_release_1.4_top.rst`` was built on the tile of
commit 93c6033. Built again on the tile of 1.4, with its shorter tree and its
recovery into the fractional drives, it held 1,869 hold buffers against the
goal of 1,600, where run 17 held 1,013. Almost all of them were inserted after
global routing (65 after the tree, 1,849 after global routing):

.. code-block:: text

   [INFO RSZ-0046] Found 263 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1784 hold buffers.

``make hold-chains`` put 384 buffers directly at
``u_feeder.capture[*].key_word[*]/D`` and most of the 736 buffers that end at
logic inputs at the AO32 cells in front of the same registers. These registers
take the key SRAMs' read data. Each SRAM's clock was aimed 50 ps (slow) and
30 ps (fast) ahead of the registers that write it, so that its inputs meet
their hold time without buffers, but the same lead brings its read data that
much earlier to the registers that read it.

The lead is now 30 ps at the slow corner and 15 ps at the fast corner
(``SRAM_CLOCK_LEAD``), which shares the hold margin between the SRAM's inputs
and the capture registers behind it. Nothing else changed.

==================================  ============  ============
Figure, routed top                  Lead 50, 30   Lead 30, 15
==================================  ============  ============
hold buffers                        1,869         1,600
at input ports                      793           715
at other register data              898           712
at SRAM pins                        8             11
at scan inputs                      131           121
cell area with spares (um2)         3,321.0       3,306.1
setup WNS, slow (flow)              +9.6 ps       +8.2 ps
hold WNS, fast (flow)               +10.3 ps      +8.2 ps
==================================  ============  ============

The hold buffers now stand exactly at the goal, so any later change of the
top's netlist or of the tile's views must be followed by ``make hold-chains``.
No lead between the two was tried, and the 715 buffers at the stream's data
inputs, which came back after global routing as in run 17, were not traced
further.
