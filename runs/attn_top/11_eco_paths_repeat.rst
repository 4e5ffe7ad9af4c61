Repeatable timing of the changed paths
======================================

``make eco-paths`` times the clocks and the paths that release 1.2 made or
touched on the final databases of the 1.1 and 1.2 tops, with their extracted
parasitics and the ``func`` constraints, one corner a session. The record of
the EARLY_LAST ECO (section "Results") gives its figures from the build of
record and notes that an earlier working build, since deleted, had given
+68.0 ps of hold into the first synchronizer stage and +26.3 ps from the
second, where the build of record gives +67.1 and +26.4 ps. Both were said to
be on the same final DEF (``ceb34d57``).

Cause
-----

By every test here, the two figures of the working build are those of
another layout. The change
stage of commit 465661a, before the scan tracing fix of f622c39, put
``frame_early`` on chain 34 after ``aborted`` (3.8 um away) and so placed and
routed the change differently (DEF ``90fbc75e``). Timed with the same script,
libraries and constraints, that layout gives exactly +68.0 and +26.3 ps, and
+2,217.1 ps of setup from the second stage, which the working build's table
also had. DEF ``ceb34d57`` gives +67.1 and +26.4 ps in every build and under
every setting tried below, including a clone checked out at f622c39, the commit
that the working build ran.

The report of ``make eco-paths`` did not say which database it had timed, so
figures from an earlier layout could stand in a table beside figures of the
final one. The working build's table is such a mix: its rows into and from
``frame_early``, into ``ahb_hrdata[3]``, the setup into the first stage and
its clock rows are those of ``ceb34d57``, and no layout that was tried gives
all of its rows. The working build's logs and databases are gone, so it cannot
be shown whether the two rows were left over from a run before f622c39 or came
from a layout that was never committed.

Evidence
--------

The paths of the two differing rows at the fast corner, with
``report_checks -path_delay min -fields {slew cap input_pins fanout}``:

.. code-block:: text

   DEF ceb34d57 (final)
        3    7.876   26.424   34.580  128.845 v input40/Y (BUFx2_ASAP7_75t_R)
                     27.302    2.493  131.338 v _21022_/A (INVx1_ASAP7_75t_R)
        1    0.792    9.644    6.962  155.943 v eco_cell_5/Y (NOR2x1_ASAP7_75t_L)
                                      67.136   slack (MET)
        2    2.228   22.121   40.461  106.695 v u_ahb_regs.u_frame_early_sync.data_out$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                                      26.392   slack (MET)

   DEF 90fbc75e (465661a)
        3    8.239   27.438   34.939  129.212 v input40/Y (BUFx2_ASAP7_75t_R)
                     28.353    2.594  131.806 v _21022_/A (INVx1_ASAP7_75t_R)
        1    0.801    9.741    7.013  156.775 v eco_cell_5/Y (NOR2x1_ASAP7_75t_L)
                                      67.978   slack (MET)
        2    2.212   22.044   40.402  106.641 v u_ahb_regs.u_frame_early_sync.data_out$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                                      26.318   slack (MET)

The hold path into the first stage runs from ``hresetn`` through its input
buffer, the reset inverter and ``eco_cell_5``. In the 465661a layout the
buffer's net carries 0.36 fF more, and the path arrives 0.83 ps later. The
hold path from the second stage ends at the scan input of ``scale[14]``, and
its ``QN`` net carries 0.016 fF less. Of the new cells, only ``eco_cell_5``
and ``eco_cell_8`` stand elsewhere in that layout (0.054 um), and the nets of
the change were routed again with a different scan stitch.

Each input below was varied alone on the build of record, with
``scripts/eco_paths.tcl`` as of 465661a (unchanged up to 62a2e6f) run by hand
in the recipe's settings at the fast corner, 1.2 layout. None of them moved a
figure:

===============================================  =================  =================
Input varied                                     Into first stage   From second stage
===============================================  =================  =================
none, two runs                                   +67.1 ps           +26.4 ps
timer threads 1, 2, 8 and 15 (recipe: 4)         +67.1 ps           +26.4 ps
cell libraries shuffled                          +67.1 ps           +26.4 ps
parasitics read with ``-corner default``         +67.1 ps           +26.4 ps
DEF and LEF read in place of the .odb            +67.1 ps           +26.4 ps
parasitics extracted again, 1, 4, 8 threads      +67.1 ps           +26.4 ps
layout constraints in place of ``func``          +67.1 ps           +26.4 ps
database and parasitics of the change variant    +67.1 ps           +26.4 ps
===============================================  =================  =================

The extraction at 1, 4 and 8 threads and at low effort gave one file. It
differs from the flow's own in three nets that end at scan-enable pins
(``net4378``, ``net4402``, ``net4411``), where the resistance next to the pin
is split at one node more in the flow's file. ``scan_en`` is held at 0 in
``func``. A second clean build in its own clone (commit fe80abe,
``make eco-final``) gave every input of the run byte for byte: the 1.1 and 1.2
databases and parasitics, the tile's slow and fast timing views
(``99cbaadd``, ``c9675702``), the patch and the DEF, GDS and netlist of
release 1.2. Its ``make eco-paths`` gave the record's figures.

Swapping the library order so that the SRAM model is read first shows a
hazard, not the cause. The first library sets the time unit, and every hold
then read -7.9 or -8.0 ps. The recipe's order is fixed and starts with a cell
library.

Fix
---

``scripts/eco_paths.tcl`` takes the layout's DEF in ``PATHS_DEF``. It writes
the database that it timed back out as DEF, compares it with ``PATHS_DEF`` apart
from the tool's comment line, and stops with an error where they differ. Every
session then prints one line with the first 8 hex of the SHA-256 of the DEF,
the database, the parasitics, the libraries in their order, the constraints and
the patch. The ``eco-paths`` recipe sets ``PATHS_DEF`` to the results folder's
DEF, so each figure in ``eco_paths.rpt`` now stands under the hash of the
layout it came from:

.. code-block:: text

   eco_paths: 1.2  fast  inputs def ceb34d57 odb 4d0591c6 spef 2926ba50 libraries 841366f4 constraints a02ff0ae patch 6590328d

Without ``PATHS_DEF`` the line reads ``def unchecked``, and the rest is as
before. ``ECO_PATHS_RUN``, ``ECO_PATHS_LIBS`` and the other ``PATHS_*``
variables keep their meaning. Given the 465661a database with the DEF
``ceb34d57``, the script stopped as intended:

.. code-block:: text

   Error: eco_paths.tcl, 35 eco_paths: build/eco_paths_repeat/prefix/6_final.odb is not the layout of build/attn_top_eco/results/asap7/attn_top/repair/6_final.def

``make eco-paths-repeat`` times every layout twice, into
``build/eco_paths_repeat/first`` and ``second``, and compares the two
reports line by line, the input lines included. It fails on any difference,
and on a report that holds fewer sessions than its layouts need, or none.
``ECO_PATHS_REPEAT_LAYOUTS`` gives the second run other layouts.

Results
-------

============================================  =======  ========  ================  =================  =================
Run                                           Commit   DEF       Into first stage  From second stage  From second stage
                                                                 (hold, fast)      (hold, fast)       (setup, slow)
============================================  =======  ========  ================  =================  =================
record, build of record                       a49b3e3  ceb34d57  +67.1 ps          +26.4 ps           +2,217.2 ps
record, working build                         f622c39  unknown   +68.0 ps          +26.3 ps           +2,217.1 ps
second clone, ``make eco-paths``              f622c39  ceb34d57  +67.1 ps          +26.4 ps           +2,217.2 ps
second clone, ``make eco-paths``              465661a  90fbc75e  +68.0 ps          +26.3 ps           +2,217.1 ps
build of record, ``eco-paths-repeat`` first   e60c710  ceb34d57  +67.1 ps          +26.4 ps           +2,217.2 ps
build of record, ``eco-paths-repeat`` second  e60c710  ceb34d57  +67.1 ps          +26.4 ps           +2,217.2 ps
second clone, ``eco-paths-repeat`` first      e60c710  ceb34d57  +67.1 ps          +26.4 ps           +2,217.2 ps
second clone, ``eco-paths-repeat`` second     e60c710  ceb34d57  +67.1 ps          +26.4 ps           +2,217.2 ps
============================================  =======  ========  ================  =================  =================

On the build of record the target ran as
``make -o build/attn_top_eco/6_final.gds eco-paths-repeat``, so that it timed
the layouts as built without remaking them. Both runs gave the same 44 lines::

   eco-paths-repeat: PASS, both runs gave the same 44 lines

The second clone was checked out at 465661a, f622c39 and e60c710 in turn,
and ``make eco-final`` redid the change stages that its content stamps named
at each. The tile and the 1.1 top stayed those of its first build. At e60c710
it rebuilt the same DEF and GDS
(``ceb34d57``, ``b3fd03ff``) and ``make eco-paths-repeat`` passed with the
same 44 lines, equal to those of the build of record.

The comparison was seen to fail twice on the build of record. With
``ECO_PATHS_REPEAT_LAYOUTS`` naming a copy of the 465661a layout for 1.2, the
second run's report differed in 33 lines, from its input line on::

   < eco_paths: 1.2  slow  inputs def ceb34d57 odb 4d0591c6 spef 2926ba50 libraries 820b6c90 constraints a02ff0ae patch 6590328d
   > eco_paths: 1.2  slow  inputs def 90fbc75e odb e8208d7b spef def8aa69 libraries 820b6c90 constraints a02ff0ae patch 6590328d
   eco-paths-repeat: FAIL, the two runs differ

With both layout lists empty, it stopped on the first report::

   eco-paths-repeat: FAIL, build/eco_paths_repeat/first/eco_paths.rpt holds 0 of 0 sessions

Not checked
-----------

The working build itself could not be examined, so the layout behind its two
rows is inferred from the figures that match. The 465661a layout accounts for
those two rows and not for the others, and no intermediate layout was rebuilt.
The working build's sign-off count of 40 rerouted nets, against 41 on
``ceb34d57``, may have the same cause and was not traced. The thread count of
the extraction was varied, but not that of the change and repair stages,
whose DEF was the same in every build at f622c39 and later. Only the
fast corner's 1.2 session was varied input by input. The slow corner and the
1.1 top were checked only through the repeated runs.
