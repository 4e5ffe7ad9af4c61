Hand-off constraints
====================

Integration receives the views of ``attn_top`` and, for flat analysis, of
``attn_tile``. The sign-off SDC of both levels counts the port budgets from the
mean clock arrival at the registers through the sign-off command's helper, which
integration does not have, and ``make views`` used to copy those files as they
are. It now writes constraints that read on their own, one file a level, mode
and corner, and ``make handoff-check`` times the hand-off set against sign-off's
final timing (``build/signoff/LEVEL/timing/MODE/CORNER/``). This record covers
the runs on the layouts built at commit e205d20, compared with the latest
sign-off runs of both levels (run with ``--release``, both SIGNOFF PASS).

On the layouts of release 1.1 (clean checkout of commit 39f9684), ``make
signoff`` wrote the top's constraints again and the check passed in the same
way, with every port group equal to sign-off's to 0.000 ps:

.. code-block:: text

   handoff_check: attn_top func slow stream inputs        setup    +51.3 against    +51.3  hold    +60.0 against    +60.0 ps
   handoff_check: attn_top func fast stream inputs        setup   +197.7 against   +197.7  hold    +28.9 against    +28.9 ps
   handoff_check: largest difference +0.000 ps (attn_tile func slow inputs setup), bound 1.0 ps
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off

The tables below are those of release 1.0.

Method
------

For each level, mode and corner, ``scripts/handoff_sdc.tcl`` reads the final
netlist, the hand-off SPEF and the corner's libraries in OpenROAD, sources the
sign-off SDC as sign-off does and records every constraint command with its
objects by name. ``scripts/handoff_sdc.py`` writes the calls back in the order
and under the comments of the sign-off SDC, with the helper's reference register
of that corner and the mean insertion delay of each clock at all three corners
in a comment.

The check reads each hand-off set into a fresh OpenSTA session: the level's
netlist, SPEF and constraints, the corner's cell libraries, and for the top the
SRAM model and the tile's hand-off model of that corner. It writes the
constraints back with ``write_sdc`` and compares them line by line with
sign-off's ``effective.sdc``, then takes the worst path to every endpoint as
sign-off's ``sta.tsv`` does. A port group's figure is the worst slack among the
paths that start at one of its inputs or end at one of its outputs, in both
files alike.

Causes and fixes
----------------

Four things kept the hand-off set from sign-off's figures, each seen before its
fix.

The helper takes the register nearest the mean arrival in each session, and
sign-off runs one session a corner, so its reference register differs by corner
(for ``clk`` at the top: ``u_drain.result_write_data[123]`` slow,
``u_stream_in.write_data[241]`` typical, ``u_drain.result_read_address[5]``
fast). No one register arrives with sign-off's, early and late, at all three
corners. The best single register is 2.53 ps from sign-off's at the top and 0.86
ps at the tile. Each corner therefore gets its own file with sign-off's register
of that corner, and the constraints written back then match ``effective.sdc``
line for line, reference pins included.

The views' SPEF comes from the place-and-route tool's own extraction, which
takes no via resistance. Sign-off's extraction gives every cut layer the
platform's value (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3
on V8). The hand-off SPEF is now extracted in OpenROAD from ``6_final.def`` with
the values of the platform's RC settings, and is identical to sign-off's below
the header.

The kit's ICG cells give the open gate's CLK to GCLK arc the condition ENA or
SE. With ``scan_en`` held at 1 in ``shift``, OpenSTA then passes no rising edge
through the clock gates, and the registers behind them lose their clock, the
reference registers among them. Sign-off times these arcs without the condition.
The generator and the check read copies of the sequential libraries without it
(``scripts/icg_liberty.py``), which match sign-off's copies apart from blank
lines.

The place-and-route tool's timer counts a reference pin's arrival otherwise than
OpenSTA: it captures an output against the pin's early arrival with
reconvergence credit, where OpenSTA uses the late arrival. With sign-off's own
SDC and SPEF, the tile's outputs came out at +104.7 ps of setup against
sign-off's +130.3 ps at the slow corner. Its extraction also ignores the via
resistances set in the database. The generator and the check therefore run in
OpenROAD and OpenSTA.

======================================  ==================  ======================================
Hand-off set                            Largest difference  Where
======================================  ==================  ======================================
``constraints/*.sdc`` copied (before)   not readable        needs ``/opt/signoff/sdc.tcl``
views' SPEF, per-corner SDC             -7.69 ps tile       tile ``func`` slow inputs setup
                                        +10.42 ps top       top ``func`` slow stream inputs setup
one reference register for all corners  +0.86 ps tile       tile ``func`` typical outputs hold
                                        +2.53 ps top        top ``func`` slow stream outputs setup
kit's sequential libraries, ``shift``   no figure           every ``clk`` group, slow corner
final set (after)                       0.000 ps            --
======================================  ==================  ======================================

Results
-------

``make views PNR_THREADS=2`` wrote the 30 views in 19.7 minutes. That first run
also wrote both levels' abstracts and models again. The tile's came out byte for
byte the same, so no stamp of the top's flow changed. A second run took 7 seconds and
rewrote no view (the same modification times on every file). A later change to
``scripts/handoff_sdc.py`` had the 12 constraint files written again in 17.6
minutes, with the same bytes as before.

``make handoff-check PNR_THREADS=2`` took 8.5 minutes and passed:

.. code-block:: text

   handoff_check: attn_top func slow constraints alike, 1678 lines
   handoff_check: attn_top func slow clk reference u_drain.result_write_data[123]$_DFF_P_/CLK, sign-off u_drain.result_write_data[123]$_DFF_P_/CLK
   handoff_check: largest difference +0.000 ps (attn_tile func slow inputs setup), bound 1.0 ps
   handoff_check: PASS, 54 port groups within 1.0 ps of sign-off

Each port group's worst slack in ps, hand-off set first, then sign-off's and the
difference:

=========  =====  =======  ===================  =======  ========  =====  ======  ========  =====
Level      Mode   Corner   Ports                Setup    Sign-off  Diff.  Hold    Sign-off  Diff.
=========  =====  =======  ===================  =======  ========  =====  ======  ========  =====
attn_tile  func   slow     inputs               +69.5    +69.5     +0.00  +31.6   +31.6     +0.00
attn_tile  func   slow     outputs              +130.3   +130.3    +0.00  +106.1  +106.1    +0.00
attn_tile  func   typical  inputs               +181.1   +181.1    +0.00  +21.3   +21.3     +0.00
attn_tile  func   typical  outputs              +234.4   +234.4    +0.00  +68.4   +68.4     +0.00
attn_tile  func   fast     inputs               +239.0   +239.0    +0.00  +12.0   +12.0     +0.00
attn_tile  func   fast     outputs              +292.7   +292.7    +0.00  +47.1   +47.1     +0.00
attn_tile  shift  slow     inputs               +5625.0  +5625.0   +0.00  +31.6   +31.6     +0.00
attn_tile  shift  slow     outputs              +5685.9  +5685.9   +0.00  +106.1  +106.1    +0.00
attn_tile  shift  typical  inputs               +5736.6  +5736.6   +0.00  +21.3   +21.3     +0.00
attn_tile  shift  typical  outputs              +5790.0  +5790.0   +0.00  +68.4   +68.4     +0.00
attn_tile  shift  fast     inputs               +5794.6  +5794.6   +0.00  +12.0   +12.0     +0.00
attn_tile  shift  fast     outputs              +5848.3  +5848.3   +0.00  +47.1   +47.1     +0.00
attn_top   func   slow     stream inputs        +14.4    +14.4     +0.00  +69.4   +69.4     +0.00
attn_top   func   slow     stream outputs       +145.1   +145.1    +0.00  +137.2  +137.2    +0.00
attn_top   func   slow     rst_n                +90.9    +90.9     +0.00  +110.6  +110.6    +0.00
attn_top   func   slow     core scan ports      +18.3    +18.3     +0.00  +75.7   +75.7     +0.00
attn_top   func   slow     AHB inputs, hresetn  +631.2   +631.2    +0.00  +91.0   +91.0     +0.00
attn_top   func   slow     AHB outputs          +960.7   +960.7    +0.00  +190.9  +190.9    +0.00
attn_top   func   slow     scan chain 36        +2141.1  +2141.1   +0.00  +74.1   +74.1     +0.00
attn_top   func   typical  stream inputs        +126.7   +126.7    +0.00  +45.4   +45.4     +0.00
attn_top   func   typical  stream outputs       +232.8   +232.8    +0.00  +91.7   +91.7     +0.00
attn_top   func   typical  rst_n                +185.9   +185.9    +0.00  +61.0   +61.0     +0.00
attn_top   func   typical  core scan ports      +223.3   +223.3    +0.00  +43.1   +43.1     +0.00
attn_top   func   typical  AHB inputs, hresetn  +838.2   +838.2    +0.00  +59.4   +59.4     +0.00
attn_top   func   typical  AHB outputs          +1058.4  +1058.4   +0.00  +131.4  +131.4    +0.00
attn_top   func   typical  scan chain 36        +2226.8  +2226.8   +0.00  +55.7   +55.7     +0.00
attn_top   func   fast     stream inputs        +181.0   +181.0    +0.00  +31.4   +31.4     +0.00
attn_top   func   fast     stream outputs       +280.3   +280.3    +0.00  +64.5   +64.5     +0.00
attn_top   func   fast     rst_n                +236.5   +236.5    +0.00  +34.8   +34.8     +0.00
attn_top   func   fast     core scan ports      +325.9   +325.9    +0.00  +25.5   +25.5     +0.00
attn_top   func   fast     AHB inputs, hresetn  +954.9   +954.9    +0.00  +40.6   +40.6     +0.00
attn_top   func   fast     AHB outputs          +1112.9  +1112.9   +0.00  +97.4   +97.4     +0.00
attn_top   func   fast     scan chain 36        +2274.1  +2274.1   +0.00  +39.5   +39.5     +0.00
attn_top   shift  slow     stream inputs        +5603.7  +5603.7   +0.00  +69.4   +69.4     +0.00
attn_top   shift  slow     stream outputs       +5704.4  +5704.4   +0.00  +137.2  +137.2    +0.00
attn_top   shift  slow     rst_n                +5680.2  +5680.2   +0.00  +110.6  +110.6    +0.00
attn_top   shift  slow     core scan ports      +5351.6  +5351.6   +0.00  +75.7   +75.7     +0.00
attn_top   shift  slow     AHB inputs, hresetn  +5331.2  +5331.2   +0.00  +91.0   +91.0     +0.00
attn_top   shift  slow     AHB outputs          +5660.7  +5660.7   +0.00  +190.9  +190.9    +0.00
attn_top   shift  slow     scan chain 36        +5715.2  +5715.2   +0.00  +74.1   +74.1     +0.00
attn_top   shift  typical  stream inputs        +5716.0  +5716.0   +0.00  +45.4   +45.4     +0.00
attn_top   shift  typical  stream outputs       +5792.1  +5792.1   +0.00  +91.7   +91.7     +0.00
attn_top   shift  typical  rst_n                +5775.2  +5775.2   +0.00  +61.0   +61.0     +0.00
attn_top   shift  typical  core scan ports      +5556.7  +5556.7   +0.00  +43.1   +43.1     +0.00
attn_top   shift  typical  AHB inputs, hresetn  +5538.2  +5538.2   +0.00  +59.4   +59.4     +0.00
attn_top   shift  typical  AHB outputs          +5758.4  +5758.4   +0.00  +131.4  +131.4    +0.00
attn_top   shift  typical  scan chain 36        +5800.9  +5800.9   +0.00  +55.7   +55.7     +0.00
attn_top   shift  fast     stream inputs        +5770.3  +5770.3   +0.00  +31.4   +31.4     +0.00
attn_top   shift  fast     stream outputs       +5839.6  +5839.6   +0.00  +64.5   +64.5     +0.00
attn_top   shift  fast     rst_n                +5825.8  +5825.8   +0.00  +34.8   +34.8     +0.00
attn_top   shift  fast     core scan ports      +5659.3  +5659.3   +0.00  +25.5   +25.5     +0.00
attn_top   shift  fast     AHB inputs, hresetn  +5654.9  +5654.9   +0.00  +40.6   +40.6     +0.00
attn_top   shift  fast     AHB outputs          +5812.9  +5812.9   +0.00  +97.4   +97.4     +0.00
attn_top   shift  fast     scan chain 36        +5848.1  +5848.1   +0.00  +39.5   +39.5     +0.00
=========  =====  =======  ===================  =======  ========  =====  ======  ========  =====

The largest difference is 0.000 ps, at the 1 fs resolution of both files.

``make handoff-check-selftest`` shortens the tile's ``func`` output budget by
10 ps in a copy of the slow corner's file
(``tests/cases/checks/handoff_budget.awk``) and runs the same check on it, which
failed as it must:

.. code-block:: text

   handoff_check: attn_tile func slow hand-off only: set_output_delay 0.286280 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[0]}]
   handoff_check: FAIL attn_tile func slow: constraints differ, 134 lines only in the hand-off set, 134 only in sign-off's
   handoff_check: FAIL attn_tile func slow outputs setup: hand-off +140.31 ps, sign-off +130.31 ps, +10.00 ps apart
   handoff-check-selftest: failed as expected at the tile's outputs

Open points
-----------

The tile's floorplan stamp was rewritten after a comment change in
``flow/attn_tile/pdn.tcl``, so it is newer than ``2_floorplan.def``, and any
target through ``build/attn_tile/6_final.gds`` would rebuild the tile, and the
top after it. The
runs above therefore used ``-o build/attn_tile/6_final.gds -o
build/attn_top/6_final.gds``.

The check compares port groups only, by the worst path to each endpoint. An
input whose paths all end at endpoints that have a worse path from elsewhere
does not show in its group, in either file. The timing models in the hand-off
folder are unchanged and rest on the place-and-route tool's extraction. The
tile's models are the ones that the top's sign-off read. Typical and fast SPEF
are copies of the slow one, because ASAP7 has one set of extraction rules.
