Tile power recovery into the fractional drives
==============================================

The recovery pass of ``runs/attn_tile/06_power_recovery.rst`` kept to the
cells that the flow allows, and the 1.3 core's busy window came to 234.1 mW,
4.9 mW over the goal of 229.2 mW. In that pass most candidates stopped at the
smallest whole drive of their function, while the router's own recovery had
found its savings almost wholly in the fractional drives (``xp``), which the
platform's list keeps from synthesis and repair. Those cells are part of the
kit, with layouts, and the 1.3 top already carried 281 of them as hold
buffers without a fault at sign-off. The earlier drift into them failed for
one reason, a tile output buffer made an ``HB1xp67``, and the port cells are
now left alone.

The pass now takes its own list, ``RECOVER_DONT_USE``, which bars the delay
cells (``HB*``), the clock inverters (``CKINVDC*``), the scan-less flop, the
clock gates and the ``x1p`` cells, and lets the logic cells step down into
their fractional drives. The bars are unchanged: setup at least +10 ps at the
slow corner and hold at least +5 ps at the fast corner on the flow's
extraction, with the port cells untouched.

.. code-block:: text

   recover power: setup bar 10 ps at slow, hold bar 5 ps at fast
   recover power: 33849 cells above the setup bar, 6888 Vt steps, 5932 size steps

Results
-------

The workload figure is the idle-power run with the routed 1.3 top and eight
of the new tiles, as in run 06. Sign-off's figures come from
``signoff run signoff/attn_tile.toml --only slack,clocks,electrical,drc,lvs,routing,placement``
on the new tile, which passed all seven.

=====================================  ==============  ==============  ==============
Figure                                 1.3             Run 06          This run
=====================================  ==============  ==============  ==============
cell area (um2)                        5,401.8         5,339.3         5,251.1
fractional-drive cells                 281             383             12,144
SLVT share                             5.90%           2.70%           2.59%
setup, views, slow                     +8.6 ps         +6.0 ps         +5.9 ps
hold, views, fast                      +9.1 ps         +8.2 ps         +8.2 ps
sign-off setup SS / hold FF            +19.8 / +8.8    +10.5 / +8.0    +11.5 / +8.0
power at default activity, typical     104.47 mW       102.51 mW       98.16 mW
busy window, 1.3 top and eight tiles   241.3 mW        234.1 mW        229.9 mW
idle share                             1.64%           1.62%           1.65%
=====================================  ==============  ==============  ==============

The tile saves 1.42 mW of the workload against 1.3, 0.52 mW more than run 06.
Sign-off's DRC ran on 36 of the tile's 84 windows, as for every level, and its
LVS traces the metal to the cells' pins, so the new cells' insides are those
of the kit's layouts.

Not checked
-----------

The whole sign-off of the tile, with its gate-level runs, IR drop and power,
was not run on this layout here; it runs in the build of record. The
workload's activity comes from a zero-delay simulation.
