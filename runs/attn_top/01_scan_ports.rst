Top placement: scan ports timed at the core period
===================================================

The first placement of the full top netlist missed setup on ``clk`` by 331 ps,
on 799 endpoints. The tiles were an abstract written from the tile's placed
database, because the tile's own views did not exist yet.

Every failing path started at ``scan_en``. The layout constraints leave
``scan_en`` free, so that shift paths behind the clock gates get hold repair,
and they gave it the same 40% input budget as the other scan ports. The timer
then checked ``scan_en`` against the 740.7 ps core period at every scan flop's
``SE`` pin and at every tile's ``scan_en`` pin, where the tile's view asks for
353 ps of setup::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
                          296.3  296.3 v input external delay
         6   17.6   31.7   35.3  686.7 v rebuffer5391/Y (BUFx6f_ASAP7_75t_SL)
                    36.9    7.0  693.6 v u_tile_3/scan_en (attn_tile)
                         -353.4  362.3   library setup time
                                -331.4   slack (VIOLATED)

These paths do not exist in function, where ``scan_en`` is held at 0, and in
shift the clocks run at 10 ns. The next worst group was the
``u_beat_dist.slice[3]`` registers, again at their ``SE`` pins.

The layout constraints now give every path from ``scan_en`` and ``scan_in``,
and to ``scan_out``, a setup multicycle of 13 core periods (9.6 ns, inside the
shift period), with the hold check left at the launching edge. The sign-off
modes are unchanged, since they hold ``scan_en`` by case analysis.

=========================  ==========  ==========
Figure (slow corner)       Before      After
=========================  ==========  ==========
setup WNS, clk             -331.4 ps   +56.8 ps
setup TNS, clk             -31,541 ps  0
failing endpoints, clk     799         0
hold WNS, clk (fast)       -12.7 ps    -10.7 ps
cells                      17,468      17,565
buffers                    4,762       4,737
SLVT share                 7.4%        7.0%
spine utilization, placed  62.9%       62.8%
=========================  ==========  ==========

The buffer count hardly moved, so the scan enable was not what filled the
spine with buffers. A large part of them drive the beat distribution (see the
next record). Both runs rest on the interim tile abstract, whose timing comes from
the placed tile without a clock tree. Hold is not repaired before the clock
tree.
