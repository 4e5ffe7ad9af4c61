Tile clock tree
===============

The tile's tree is built from the ``clk`` port to 6,503 scan flops behind 75 clock gates. It is
the first tree of the tile, built with two settings that differ from the platform's:

* Clock wires are estimated with M5's resistance and capacitance (``flow/wire_rc.tcl``). The
  platform's clock value is about that of M2 (51 ohm/um), while the tree is routed on M4 to M6.
* The tree uses LVT buffers of drive 4, 8 and 12 only.

A bound of 40 ps on the skew was also tried. It built the same tree, with the same latency, skew
and cell count, so it is not set.

After the tree, ``flow/post_cts.tcl`` sets ``::clock_tree_built``, reads the flow constraints again
so that the port delays take the built tree's mean arrival, and repairs setup and hold at both
corners with a hold margin of 5 ps. Because ``scan_en`` is free in the flow constraints, hold repair
also covers the shift paths into SI.

The tree builder reported an insertion delay of 196.2 to 212.6 ps and a skew of 16.4 ps at the
slow corner, with a largest register slew of 45.4 ps and 10,088 um of clock wire. With the 5%
derates the registers lie 47 ps apart.

.. code-block:: text

   [INFO CTS-0018]     Created 238 clock buffers.
   [INFO RSZ-0094] Found 77 endpoints with setup violations.
   [INFO RSZ-0046] Found 346 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 556 hold buffers.

Results
-------

=====================================  ====================  ===================
Figure                                 Placed, ideal clock   After tree and repair
=====================================  ====================  ===================
cells (without taps)                   33,367                34,155
utilization                            69.5%                 70.9%
setup WNS / TNS, slow                  -5.3 / -14.9 ps       +14.2 / 0 ps
hold WNS, fast                         -10.9 ps              +5.5 ps
SLVT share                             4.4%                  5.9%
insertion delay, slow, by the tree     n/a                   196 to 213 ps
register skew, slow, with derates      n/a                   47 ps
register skew, fast, with derates      n/a                   26 ps
=====================================  ====================  ===================

On the routed and extracted tile, the port registers' clock arrives within 23 ps of the mean of
all registers at the slow corner and within 11 ps at the fast corner. The slowest clock pin edge at
the typical corner is 34.6 ps.

The stage takes under a minute on four threads.

Not tried
---------

Only this set of settings was run, so there is no figure for the platform's wire values or other
buffer lists. The ideal-clock hold figure before the tree counts no clock latency and is given only
for reference.
