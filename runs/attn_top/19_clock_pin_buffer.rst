Clock pin buffer and the mean arrival
=====================================

On the tile of release 1.4, whose tree reaches its registers 16 ps sooner
than 1.3's at the slow corner, the top of ``runs/attn_top/18_sram_clock_lead.rst``
read a mean ``clk`` arrival of 442.1, 332.8 and 270.3 ps at SS, TT and FF in
sign-off (``--only slack,clocks,goals``), 19 to 21 ps over 1.3's and outside
the window of 10 ps (design review, P1). The padding only lengthens a tree,
and before any pad the estimate already read 431.6 ps against its goal of
417.6 ps:

.. code-block:: text

   clock padding: clk root clkbuf_0_pin_buffer_clk_out as BUFx12_ASAP7_75t_L
   clock padding: clk padded by 0 cells to 431.6 ps slow and 262.0 ps fast, goal 417.6 and 246.5

The first 106 um of the tree, from the ``clk`` pin at the south edge to the
tree's root, is driven by the pin's own clock buffer, an x12, and took about
50 ps (``runs/attn_top/15_tree_for_power.rst``). That buffer is now an x24
(``PIN_CLOCK_BUFFER_CELL``), which drives the wire in less time and moves every
register of the core clock by the same amount. Nothing else changed.

==================================  ======================  ======================  ======================
Figure (sign-off unless noted)      1.3                     Pin buffer x12          Pin buffer x24
==================================  ======================  ======================  ======================
``clk`` mean, SS, TT, FF (ps)       422.9, 312.7, 249.6     442.1, 332.8, 270.3     422.4, 314.2, 252.7
``hclk`` mean, SS, TT, FF (ps)      136.5, 97.4, 75.7       131.8, 94.7, 74.1       141.8, 102.4, 80.7
setup, hold (ps)                    +51.7, +13.7            +15.1, +8.2             +14.5, +10.9
hold buffers (flow)                 3,213                   1,600                   1,426
cells with spares (um2, flow)       3,519.4                 3,306.1                 3,282.8
==================================  ======================  ======================  ======================

Both clocks are now within 10 ps of 1.3's at every corner: ``clk`` by -0.5,
+1.5 and +3.1 ps and ``hclk`` by +5.3, +5.0 and +5.0 ps. ``hclk`` moved
although its tree did not change, because its padding and root sizing follow
the estimate of the whole layout. The hold buffers fell by 174 with the
earlier registers.

The full sign-off of this layout runs in the build of record.
