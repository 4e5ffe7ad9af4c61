Tile supply drop
================

The grid script said that straps every 5.4 um keep the drop from the tile's M6
pins to any cell near 0.1% of the supply. Sign-off of the routed tile reads
0.46%, against the tile's share of 0.5%. This record finds where the drop is
taken, on the layout of commit e205d20.

Sign-off's drop report
----------------------

The tile's sign-off (``--release``, run on that layout with the limits of
commit 28aa748) gave the same drop as the runs of record:

.. code-block:: text

   Net VDD   Worstcase IR drop: 2.74e-03 V   Percentage drop : 0.39 %
   Net VSS   Worstcase IR drop: 3.25e-03 V   Percentage drop : 0.46 %
   worst VSS cells: rebuffer894 and rebuffer896 (INVx6), M1 at (30.83, 57.24) um

The cells draw 25.4 mW in the workload, and the worst ones sit in a cluster of
large repair inverters and a clock leaf buffer.

Split by part of the grid
-------------------------

The report gives the voltage at each cell and the current in each piece of the
grid, but not the voltage of each node, so the split cannot be read from it
directly. A rebuild of the node voltages from the currents with the kit's
resistances did not match the report's cell voltages to better than 0.6 mV and
was dropped.

``make tile-drop-split`` (``scripts/drop_split.tcl``) reads the routed DEF,
gives every cell its power from sign-off's power report, takes the layer and
via resistances from the platform's extraction settings, and solves each net
four times: as drawn, and with the rails, the stacks or the straps made ideal
(resistance divided by 10,000). With a missing power report it stops with
``couldn't open``.

.. code-block:: text

   drop_split: nominal  VDD worst 3.270 mV (0.467%) at _35775_ VDD M1 30.8880 57.5100
   drop_split: nominal  VSS worst 3.796 mV (0.542%) at rebuffer894 VSS M1 30.8340 57.2400
   drop_split: rails    VSS worst 1.131 mV (0.162%) at FILLER_211_109 VSS M1 7.2360 58.3200
   drop_split: stacks   VSS worst 2.788 mV (0.398%) at rebuffer894 VSS M1 30.8340 57.2400
   drop_split: straps   VSS worst 3.122 mV (0.446%) at rebuffer894 VSS M1 30.8340 57.2400

The own solve finds the same worst cells but reads 17% more than sign-off, on
both nets, with the pins taken as sources whole. The cause was not found, so
the table below is read only for the share of each part.

=====================  ==============  ==============  ==============
Part made ideal        VDD (mV)        VSS (mV)        Share of VSS
=====================  ==============  ==============  ==============
none                   3.27            3.80            --
M1 and M2 rails        1.07            1.13            70%
M2-to-M5 stacks        2.45            2.79            27%
M5 and M6 straps       2.66            3.12            18%
=====================  ==============  ==============  ==============

The shares add up to more than the whole because the worst cell moves when a
part is made ideal.

Result
------

Most of the drop is on the M1 and M2 rails, which carry a row's current up to
2.7 um along 18 nm wide wires to the nearest M2-to-M5 stack. The old comment
counted only the straps. The comment in ``flow/attn_tile/pdn.tcl`` and the
floorplan document now give the split. The margin under sign-off is 0.04
points (0.25 mV) on VSS.

The grid was not changed, because sign-off, which judges the share, passes.
Halving the M5 pitch to 2.7 um would halve both the rail length that feeds a
stack and each stack's current, for an estimated worst drop near 0.3%, at
twice the M5 tracks that the grid takes now. That estimate was not run. The
own solve, at 0.54% on VSS, is above the share, which is a reason to make that
change if the tile is ever routed again.
