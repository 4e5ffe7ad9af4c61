SRAM gate copies at sign-off
============================

The first whole sign-off of the top of ``runs/attn_top/19_clock_pin_buffer.rst``,
in the build of record, failed two checks that the partial runs before it had
not run:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 109 s
           fail SS: 8 of 23578 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_tap_0, sram_clock_tap_1, ...
   FAIL  electrical   11 of 13 items passed, 109 s
           fail slew/func/SS: 9 pins over; worst sram_clock_gate_6/GCLK 0.3874 ns (at most 0.32), ...

Each SRAM behind the feed gate is clocked by a copy of that gate beside its
pin, fed by a tap buffer from the ungated tree (``runs/attn_top/14_clock_taps.rst``).
The net between tap and copy was routed and extracted whole: in sign-off's
SPEF its resistors run from the buffer's ``Y`` to the copy's ``CLK``. But the
tap buffer and its net had the same name, ``sram_clock_tap_N``, and sign-off
matched the net's name to the instance, which drives no net of its own, so it
found no parasitics for the eight nets. The nets are now named
``sram_clock_tap_net_N``.

The copies took the master of the feed gate, an ``ICGx1``, which drove the
SRAM's clock pin and its wire at 387 ps of slew at the slow corner against the
limit of 320 ps. They are now ``ICGx4`` (``SRAM_CLOCK_GATE_CELL``).

With both changes, ``signoff run signoff/attn_top.toml --only parasitics,electrical,slack,clocks``
on the rebuilt top:

=====================================  ======================  ======================
Figure                                 Run 19                  This run
=====================================  ======================  ======================
parasitics, electrical                 failed                  passed
setup, hold (sign-off)                 +14.5 ps, +10.9 ps      +16.2 ps, +8.8 ps
``clk`` mean, SS, TT, FF (ps)          422.4, 314.2, 252.7     419.2, 312.1, 251.1
``hclk`` mean, SS, TT, FF (ps)         141.8, 102.4, 80.7      137.3, 99.0, 77.5
hold buffers (flow)                    1,426                   1,198
cells with spares (um2, flow)          3,282.8                 3,257.7
=====================================  ======================  ======================

The stronger gates also cut the hold buffers, since the SRAMs' clocks now
arrive with sharper edges. The whole sign-off of this layout runs in the
build of record.
