Tile hold on extracted wires
============================

The first routed tile was clean: detailed routing ended with no violation after five rounds, and a
fresh check of the final database found none either. Its views, each written and timed with one
corner loaded on extracted wires, met setup at every corner but missed hold by 1.5 ps at the fast
corner on one input port register.

.. code-block:: text

   min_delay/hold group clk
   port_value_data[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  137.2  135.6   -1.5 (VIOLATED)
   port_value_data[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  132.8  140.3    7.6 (MET)

Cause
-----

Hold was last repaired at global routing, on estimated wires. Extraction shortened a few input
paths. The input ports have a hold budget of 0 ps against the mean clock arrival, and the port registers'
clock comes 4 to 11 ps after the mean at the fast corner, so these paths have little to spare.

Fix
---

``flow/post_route.tcl`` runs after detailed routing. It removes the fillers, extracts the wires,
reads the result for each corner, repairs setup and hold with the same 5 ps hold margin as the
earlier stages, takes the wires off every net whose pins changed or moved, refills the rows and
routes again. In its own session the worst hold before repair read -0.97 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0132] Resized 155 instances.
   [INFO RSZ-0032] Inserted 126 hold buffers.
   post route: 552 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The repair buffered every end under the 5 ps margin, not only the failing one, which is why it
added 126 buffers for one violation.

=====================================  ==================  ==================
Figure (extracted, one corner each)    Before              After
=====================================  ==================  ==================
setup WNS / TNS, slow                  +8.5 / 0 ps         +8.6 / 0 ps
hold WNS, slow                         +5.6 ps             +24.4 ps
setup WNS, typical                     +135.6 ps           +135.7 ps
hold WNS, typical                      +1.1 ps             +15.5 ps
hold WNS / TNS, fast                   -1.5 / -1.5 ps      +9.1 / 0 ps
logic cells                            34,566              34,692
router violations                      0                   0
=====================================  ==================  ==================

Unchecked
---------

These figures come from the flow's extraction with the platform's rules, timed with one corner
loaded at a time. The sign-off timing was not run on this layout, so its parasitics and its shift
mode, which holds ``scan_en`` at 1, have not been compared with them.
