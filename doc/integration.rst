Integration notes
=================

Bagnolite-ATTN is delivered as one hard macro, ``attn_top``, that contains its
eight ``attn_tile`` macros and ten SRAMs. You place it 64 times on the compute
die. This page gives what you need to place, connect, time and power it.

Views
-----

``make views`` writes the hand-off views of both levels to ``build/handoff/``.
Only ``attn_top``'s are needed on the die; the tile's are for flat analysis.

===============================  ==================================================
File                             Contents
===============================  ==================================================
``attn_top/6_final.gds``         layout, with the tile's layout merged
``attn_top/attn_top.lef``        abstract: outline, pins, obstructions to M7
``attn_top/attn_top_*.lib``      timing model for the slow, typical and fast corner
``attn_top/6_final.v``           netlist with scan, the tiles as instances
``attn_top/attn_top_*.spef``     extracted parasitics for each corner
``attn_top/attn_top.*.sdc``      constraints for the ``func`` and ``shift`` modes
===============================  ==================================================

Each timing model is written in a session with only that corner loaded, from
the layout constraints, which set no driving cell. The SRAM has only a typical
view, so paths through it carry an extra 5% of derate in the models.

Outline and pins
----------------

The macro is 314.658 x 310.230 um. Signals use M1 to M7, and the supply grid
reaches M8 and M9.

=====================================  ====================================================
Pins                                   Edge
=====================================  ====================================================
``clk``, ``rst_n``, both streams,      south, across the spine, on M5
``scan_en``, ``scan_in``, ``scan_out``
AHB-Lite, ``hclk``, ``hresetn``        west, at the mouth of the middle channel
=====================================  ====================================================

Clocks and resets
-----------------

``clk`` runs at 1.35 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
Both resets are synchronous to their own clock and may be as short as one
cycle. Either reset alone is safe: the interface specification gives what each
does to traffic in flight. The core's clock tree is balanced inside the macro,
with a mean insertion delay of about 0.41 ns at the slow corner. The port
budgets count from that mean arrival.

=================================  ==========================================
Ports                              Budget (``func``)
=================================  ==========================================
stream inputs, ``m_axis_tready``   330 ps of input delay
stream outputs, ``s_axis_tready``  300 ps of output delay
AHB inputs and ``hresetn``         1.2 ns of the 2.5 ns ``hclk`` period
AHB outputs                        1.2 ns
``rst_n``                          330 ps, as the stream inputs
scan ports                         10% of the period, since they carry nothing
=================================  ==========================================

Test
----

The macro has 37 scan chains, all of mux-D scan flops. Chains 0 to 31 run
through the tiles (tile ``t``, chain ``i`` is chain ``4t + i``), chains 32 to
35 hold the spine's core flops and chain 36 the ``hclk`` flops. In ``shift``
both clocks run at 10 ns with ``scan_en`` high. ASAP7's scan flops have only an
inverted output, so a chain with an odd number of flops inverts its data.

==========  ====================  ==============
Chains      Clock                 Flops
==========  ====================  ==============
0 to 31     ``clk``, in the tiles  1,625 or 1,626
32 to 35    ``clk``               1,368
36          ``hclk``              75
==========  ====================  ==============

Power
-----

The grid is fed from VDD and VSS bumps 50 um apart on each rail, with a 16 um
pad over two M9 straps of its own net. The static drop is shared between the
levels: 0.5% inside a tile and 2.5% from the bumps to the tile and SRAM pins.
Each SRAM is counted at 3 mW. The source points that sign-off uses are listed
in ``signoff/attn_top.sources.toml``, which ``flow/attn_top/sources.py``
writes from the routed grid. If your bump pitch or pad size differs, rerun it
and the drop analysis.

Between jobs the core draws about 1.4% of its sustained standard-cell power,
because every tile, the feeders, the distribution and the drain are clock
gated.
