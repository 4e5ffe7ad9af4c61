Sign-off of the frozen design
=============================

Both levels were rebuilt from a clean build folder at commit e600c93, whose RTL,
constraints and flow scripts equal those of the RTL freeze (dc35f82). The rebuild
gave the same layouts as the runs recorded in the table of runs: the tile's slow
view read +8.6 ps of setup and the top's final report +65.1 ps, as before, with no
router violation at either level. The sign-off command then ran every check on
each level with ``--record``.

First top run
-------------

The tile and the top were started a minute apart, side by side. The top failed
one check and passed every other:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail attn_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL attn_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

The check reads the tile's own report, which the tile run had not yet written
when the top run looked for it. The same run also counted the tiles without
their own power (94.3 mW in place of 297.7 mW). The fix is the order that the
``signoff`` make target already keeps: the tile first, then the top.

Second top run and the runs of record
-------------------------------------

The top was run again at commit c373e86 once the tile had passed, on the same
layouts, and passed. The scan-chain and unrouting code of the flow was then
shared between the levels (commit e205d20). The rebuilt placed and final DEFs
of both levels were byte-identical to the signed-off ones. The GDS files were
not byte-identical, and the cause was not looked into, so the tile and then
the top were run again in order at e205d20. They gave the same figures as
before. These are the runs of record.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

==========================  ===============  ===============  ==================
Figure                      ``attn_tile``    ``attn_top``     Limit
==========================  ===============  ===============  ==================
setup slack, SS, ``func``   +19.8 ps         +14.4 ps         0
hold slack, FF, ``func``    +8.8 ps          +8.5 ps          0
setup slack, SS, ``shift``  +5,625 ps        +509.3 ps        0
hold slack, FF, ``shift``   +8.8 ps          +8.5 ps          0
static IR drop              0.464%           2.246%           0.5% and 2.5%
router and DRC violations   0 and 0          0 and 0          0
lines and branches covered  100% and 100%    99.5% and 99.1%  90%
mutants caught              96.7% (85.0%)    90.0% (75.0%)    the command's own
power, workload             25.4 mW          297.7 mW         none
placed cells                34,692           27,169           none
==========================  ===============  ===============  ==================

The mutant figures in parentheses are those of the control mutants. Every
survivor is traced in the testbench's notes. The top's power and drop count
each SRAM at 3 mW and each tile at its own run's power, so they are estimates.
The top's slack comes from the tile's timing views, and the flat timing of the
whole die is the project's own check (``make flat-timing``).

What the runs did not check
---------------------------

The command's notes list what it leaves out. The DRC deck ran on a random 36 of
the tile's 84 windows and 205 of the top's 1,024. Markers in the rules that
stock blocks break too (17,662 in the tile, 206,905 in the top) are not judged.
There is no LVS deck for the kit, so LVS traced metal and vias to the cell pins
and extracted no device. The SRAM is a black box with a typical view only, and
glitch power is not counted.
