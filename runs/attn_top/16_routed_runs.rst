Top routed with the new tree: hold repair and tree settings
===========================================================

Three runs took the top of ``runs/attn_top/14_clock_taps.rst`` and
``runs/attn_top/15_tree_for_power.rst`` to a routed and extracted layout with
``make top-final``, each on the tile of release 1.3. They differ in where hold
is repaired and in the tree's settings.

* Run A repairs setup and hold after global routing, as the flow of 1.3 does.
  Leaves aim at 60 ps of slew.
* Run B repairs only setup after global routing and leaves hold to the repair
  on extracted wires after detailed routing. Its tree's trunks are routed on M6
  and M7.
* Run C is run A with leaves at 75 ps of slew.

Global route
------------

At the tree run A held 56 hold buffers. Global routing then read the tree 25 to
35 ps later than the placement estimate (461.7 against 436.8 ps for ``clk`` at
the slow corner on the earlier tap run), and the repair there added 1,128 hold
buffers, 475 of them behind data inputs and 530 at other register data. On the
extracted wires many of those endpoints held by 30 to 100 ps, for example the
feed capture registers behind the SRAM read data::

   probe: u_feeder.capture\[1\].value_word\[35\]$_DFF_P_ <- u_value_sram_0_b.u_macro/rd_out[35] slack 105.3
   probe: u_beat_dist.central_value_data\[16\]$_DFF_P_ <- u_feeder.capture[2].value_word[16]$_DFF_P_/QN slack 29.5

Run B tested whether those buffers were needed. After detailed routing the
repair on extracted wires found 231 endpoints short, by up to 16.5 ps, and
inserted 925 hold buffers, and the router took 1,887 nets up again and ended
with no violation::

   worst slack min -16.49
   [INFO RSZ-0046] Found 231 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 925 hold buffers.
   post route: 1887 nets to route again

So most of the buffers of the global route were needed after all, and run B
saved only 127. Hold is repaired after global routing again, because the late
repair routes ten times as many nets after detailed routing.

Most of the remaining hold buffers stand behind data inputs (499 in run A, 680
in run B). The input delay counts from the register nearest the mean arrival
at every corner. On run B that register was 23 ps before the fast corner's
mean, and the hold check takes the early launch against the late capture, so
a data register at the mean is short by about 26 ps at the fast corner. The
data registers were aimed 12 ps before the mean there, and several groups came
out on the extracted wires at 20 ps after it:

.. code-block:: text

   probe: mean clk 440.9 263.6
   probe: in_data 0 457.7 285.0
   probe: in_data 37 431.4 270.0

Results
-------

==================================  ===========  ===========  ===========  ===========
Figure                              Unchanged    Run A        Run B        Run C
                                    flow
==================================  ===========  ===========  ===========  ===========
placed cells (without spares)       23,447       20,395       20,468       21,322
hold buffers                        3,911        1,225        1,098        1,981
at scan inputs                      1,491        154          107          193
at SRAM pins                        1,159        16           83           0
behind data inputs                  489          499          680          315
at other register data              680          535          228          1,463
clock buffers                       491          346          383          356
cell area (um2)                     3,624.9      3,396.6      3,329.5      3,476.7
spare cells, area (um2)             --           252, 28.3    252, 28.3    252, 28.3
setup WNS, slow, flow (ps)          +58.8        +62.9        +7.8         +26.9
hold WNS, fast, flow (ps)           +10.1        +10.9        +7.2         +9.1
sign-off setup, SS (ps)             +47.6        +50.4        +3.0         --
sign-off hold, FF (ps)              +9.9         +10.6        +7.1         --
router violations                   0            0            0            0
==================================  ===========  ===========  ===========  ===========

Sign-off's mean arrivals of runs A and B are in
``runs/attn_top/15_tree_for_power.rst``. Run B's setup fell to +3.0 ps because
its tree reached tile 4's pin at 251 ps, about 20 ps after the other tiles,
and the result path out of that tile ran into ``u_drain.result_write_data``.
Run C's tree was no shorter than run A's and its slower clock edges added
about 900 hold buffers at register data, so the leaves stay at 60 ps.

Not checked
-----------

Sign-off was run with ``--only slack,clocks`` on runs A and B alone. The scan
flush, equivalence and the other own checks were not run on these three
layouts.
