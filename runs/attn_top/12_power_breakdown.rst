Power breakdown and hold chains of release 1.3
==============================================

Release 1.4 lays out both levels again for power and area, and it starts from
the sustained power of release 1.3 split by level and group, and from the
top's hold buffers counted by the pin where each chain ends. Both come from
the 1.3 build of record (commit f0d01b3), analysed with ``make
power-breakdown`` and ``make hold-chains`` of commit 7169286. Every figure
below is from that run. The same targets take the current build by default,
so you can run them unchanged on the 1.4 layout.

Power is that of the idle-power run's workload window (450.7 to 12,195.2 ns,
15,871 ``clk`` cycles) at the typical corner. The breakdown reads the same
netlists, parasitics, constraints, libraries and pin activity as that run,
and its group report is the same file byte for byte (SHA-256 ``d27db98a``),
so it starts from the same 241.268 mW of standard-cell power and 37.989 mW
of SRAM power.

Method
------

The top is linked flat with its eight tiles, each tile's typical SPEF is read
under its instance and the top's extracted SPEF is read last. Clocks are
propagated. Every cell output pin of the core (312,909) has its own activity
in the window, and the power of every cell (300,085) is reported one by one.
The cells add up to the report's total, and every group below adds up to the
standard-cell total within 0.1%, or the script fails.

* Clock networks are the buffers, inverters and clock gates that ``clk`` or
  ``hclk`` reaches through buffers and gates, 433 in the top and 313 in each
  tile. They add up to 32.139 mW, the report's own clock group. The switching
  power of a clock net, register clock pins included, stays with the cell that
  drives it, as the power report counts every net.
* Register clock pins are split off by computing the power a second time, with
  a copy of the activity in which every register output and every pin that
  drives a register's data, scan or scan-enable input has no toggles and keeps
  its duty. A register's internal power in that run is its clock-pin part, and
  the rest of its internal power and its switching power count as
  "registers".
* Logic cells carry no module path in their names, which only registers and
  gates keep. Each logic cell is shared among the units of the registers, gates
  and SRAMs that its output reaches, in proportion to the loads, through logic
  and buffers. Logic that reaches only tile inputs or output ports is shared
  among the units that drive it.
* Hold buffers are ``hold*``. Setup and repair buffers are ``rebuffer*``,
  ``load_slew*``, ``max_length*``, ``wire*`` and ``remap*``, which occur
  here, and ``max_cap*``, ``max_fanout*``, ``split*`` and ``clone*``, which
  do not. Boundary buffers are ``pin_buffer_*``, ``input*``, ``output*`` and
  ``scan_out_buffer_*`` outside the clock networks (``pin_buffer_clk`` is in
  the ``clk`` network).
* Leakage is split by the master's suffix. The groups above are dynamic power
  only.

A register group is one register of the RTL (indices written as ``*``) behind
one clock gate, over all elements and tiles. Its clock rate is the rising
edges at its clock pins per cycle, and its Q rate the output toggles per
cycle, both from the window's activity. A word is taken to load at twice the
toggle rate of its busiest bit, at most at its clock rate, which holds for
random data and is low for counters and flags. The clock-side saving of an
enable is the clock-pin power, with the group's share of the switching of the
clock nets that reach it, times one minus the load rate over the clock rate.
The logic-side saving is the power of the logic ahead of the group times one
minus the load rate over the logic's evaluation rate, taken as twice its mean
toggle rate and at most one per cycle. It is an upper bound, because a
datapath that serves several words is judged against each word's loads alone.

Power by level and group
------------------------

======================================  ========  ==========  =========  ======
Group                                   Top (mW)  Tiles (mW)  Core (mW)  Share
======================================  ========  ==========  =========  ======
``clk`` network, buffers and inverters  4.14      26.87       31.01      12.9%
``clk`` network, clock gates            0.04      1.07        1.11       0.5%
``clk`` network, register clock pins    5.91      55.78       61.70      25.6%
``hclk`` network, all                   0.06      0.00        0.06       0.0%
Registers, data and outputs             4.16      35.45       39.61      16.4%
Logic, ``u_beat_dist``                  3.04                  3.04       1.3%
Logic, ``u_stream_in``                  0.45                  0.45       0.2%
Logic, ``u_value_sram_*`` wrappers      0.37                  0.37       0.2%
Logic, ``u_key_sram_*`` wrappers        0.21                  0.21       0.1%
Logic, ``u_feeder``                     0.04                  0.04       0.0%
Logic, ``g_element[*].u_pe``                      71.72       71.72      29.7%
Logic, ``u_weight``                               2.23        2.23       0.9%
Logic, ``u_value_skew``                           1.37        1.37       0.6%
Logic, ``u_key_skew``                             1.27        1.27       0.5%
Logic, tile ports and result select               0.08        0.08       0.0%
Hold buffers                            1.59      2.80        4.39       1.8%
Setup and repair buffers                9.74      10.23       19.98      8.3%
Boundary buffers                        0.91      1.42        2.33       1.0%
Leakage, RVT                            0.00      0.02        0.03       0.0%
Leakage, LVT                            0.00      0.07        0.08       0.0%
Leakage, SLVT                           0.02      0.19        0.21       0.1%
Standard cells                          30.69     210.58      241.27     100.0%
SRAMs, estimate                         37.99                 37.99
======================================  ========  ==========  =========  ======

The logic of ``u_ahb_regs``, ``u_job_ctrl``, ``u_drain``, ``u_reset``, the
clock regions (``tile_clock[*]``, ``u_feed_clock``, ``u_output_clock``), the
result SRAM wrappers and the tile's query and result gates adds up to less
than 0.01 mW, because none of them switches much in the window.

The ``clk`` network takes 93.81 mW, 38.9% of the standard-cell power, and two
thirds of it is the registers' own clock pins. Logic takes 80.79 mW, of which
the processing elements take 71.72 mW. Hold buffers take 4.39 mW and setup and
repair buffers 19.98 mW, of which 9.74 mW are the top's repair buffers on the
beat nets to the tiles. Leakage is 0.31 mW at the typical corner, so raising
the Vt of cells saves area and leakage budget, not sustained power.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Level      Clock       Registers   Logic       Buffers     Leakage     Total (mW)
=========  ==========  ==========  ==========  ==========  ==========  ==========
top's own  10.14       4.16        4.12        12.25       0.02        30.69
u_tile_0   10.47       4.41        9.55        1.80        0.04        26.27
u_tile_1   10.46       4.47        9.66        1.81        0.04        26.44
u_tile_2   10.48       4.35        9.31        1.80        0.04        25.97
u_tile_3   10.48       4.33        9.55        1.80        0.04        26.20
u_tile_4   10.46       4.47        9.63        1.81        0.04        26.39
u_tile_5   10.48       4.30        9.38        1.79        0.04        25.99
u_tile_6   10.45       4.59        9.88        1.82        0.04        26.78
u_tile_7   10.45       4.53        9.70        1.82        0.04        26.54
=========  ==========  ==========  ==========  ==========  ==========  ==========

The eight tiles together take 210.58 mW (87.3%), each between 25.97 and
26.78 mW. The tiles differ only in the data that their queries meet.

Where an enable would save
--------------------------

The ten register groups with the largest estimated saving are below. Clock and
Q are per cycle, Clock (mW) is the clock-pin power with its share of the clock
nets, and Logic (mW) the power of the logic ahead of the group.

====  ==========================================  =====================================  ======  =====  =====  =====  ==========  ==========  ===========  ===========
Rank  Register                                    Clock gate                             Flops   Clock  Load   Q      Clock (mW)  Logic (mW)  Saved clock  Saved logic
====  ==========================================  =====================================  ======  =====  =====  =====  ==========  ==========  ===========  ===========
1     ``g_element[*].u_pe.g_acc[*].word[*]``      ``g_element[*].u_pe.g_acc[*].u_gate``  16,384  0.50   0.103  0.016  16.79       38.35       13.34        34.14
2     ``g_element[*].u_pe.value_product[*]``      tile root                              2,048   1.00   0.457  0.219  4.04        11.42       2.19         5.12
3     ``g_element[*].u_pe.weight_out[*]``         tile root                              960     1.00   0.186  0.028  2.00        0.01        1.63         0.00
4     ``g_element[*].u_pe.shift_out[*]``          tile root                              600     1.00   0.001  0.000  1.33        0.00        1.33         0.00
5     ``u_weight.partial[*][*]``                  ``u_weight.g_stage_gate[*].u_gate``    800     0.25   0.055  0.027  0.41        0.98        0.32         0.91
6     ``g_element[*].u_pe.g_query[*].stored[*]``  ``u_query_gate``                       4,096   0.00   0.000  0.000  0.00        0.69        0.00         0.69
7     ``u_stream_in.held_data[*]`` (top)          ``clk`` root                           256     1.00   0.000  0.000  0.52        0.08        0.52         0.08
8     ``u_weight.maximum[*]``                     tile root                              176     1.00   0.001  0.000  0.36        0.01        0.36         0.01
9     ``u_weight.row_sum[*]``                     ``u_weight.u_row_gate``                256     0.50   0.135  0.008  0.25        0.18        0.19         0.15
10    ``drain_select[*]``                         tile root                              136     1.00   0.000  0.000  0.29        0.00        0.29         0.00
====  ==========================================  =====================================  ======  =====  =====  =====  ==========  ==========  ===========  ===========

Saved clock and Saved logic are the two estimates in mW. The ten add up to
20.18 mW on the clock side and at most 41.09 mW on the logic side.
``register_groups.csv`` in the output folder lists all 209 groups.

* The accumulators' gates open in two of every four cycles, once for the shift
  step and once for the add step, but a word changes in about one cycle of
  ten. The maximum rose only a few times in the window (``shift_out`` toggled
  90 to 270 times in each tile), so almost every shift step loaded a word with
  itself. The weights change rarely (0.03 toggles a bit and cycle), and by the
  estimate above a word takes a new value in about 0.10 of the cycles against
  0.25 add steps, so most add steps added a zero product. The logic ahead of
  the words, the shared shifter and adder with their selects, toggles at 0.47
  a cycle all the same, which makes the accumulator datapath the largest
  single item of the core (38.35 mW of logic and 16.79 mW of clock). An enable
  that skips the shift step when the shift is zero and the add step when the
  product is zero, with the operands held, addresses both.
* ``value_product`` loads every cycle, and by the estimate only about half of
  the cycles give it a new value.
  ``weight_out`` and ``shift_out`` pass the weight and shift up the chain
  every cycle though they change rarely.
* The query bytes sit behind a closed gate through the whole window, but their
  load selects toggle at 0.5 a cycle, because the bytes are loaded from the key
  port, which carries the streamed keys.
* ``u_stream_in.held_data`` is the input's skid register. It is clocked every
  cycle and never changed, because the workload has no stall.

These rates are those of this workload, whose maximum rises only a few times
and whose products are mostly zero. A workload with rising maxima shifts the
accumulators more often, so the savings of groups 1 and 4 must be checked
against such a case before they set a goal.

Hold chains
-----------

The top holds 3,213 hold buffers, all of them placed in the DEF, against the
goal of 1,600. A chain ends at each pin other than a hold buffer's that a hold
buffer drives (1,999 ends). Its length is the number of hold buffers back to
the first other driver, and a buffer that feeds several ends is shared among
them equally.

====================  ======  =======  ===========  ======  =======
End pin               Chains  Buffers  Mean length  Median  Longest
====================  ======  =======  ===========  ======  =======
flop scan input (SI)  601     1,146    1.95         2       6
logic input           601     846      1.80         2       4
flop data input (D)   412     501      1.22         1       4
SRAM ``wd_in``        350     659      1.88         2       4
SRAM ``addr_in``      24      51       2.12         2       3
output port           6       7        1.17         1       2
flop SE               4       1        4.00         4       4
SRAM ``ce_in``        1       2        2.00         2       2
All                   1,999   3,213    1.75         2       6
====================  ======  =======  ===========  ======  =======

No chain ends at a tile input or at a clock-gate enable. The chains that end
at a logic input end mostly at ``AO32`` cells (351), inverters (92) and
buffers (81). Followed through that logic to their timing endpoints, the
chains divide as below. Every chain with a clock is in the ``clk`` domain,
and the six that end at output ports have none.

====================  ======  =============  =======
Timing endpoint       Chains  Through logic  Buffers
====================  ======  =============  =======
flop data input (D)   835     423            1,015
flop scan input (SI)  601     0              1,146
SRAM ``wd_in``        482     131            945
SRAM ``addr_in``      49      25             80
flop SE               14      10             7
SRAM ``ce_in``        7       6              8
output port           6       0              7
SRAM ``we_in``        5       5              6
====================  ======  =============  =======

=================  ===========  ==========  =======
Unit               SI chains    D chains    SE
=================  ===========  ==========  =======
``u_beat_dist``    229          258         0
``u_stream_in``    92           111         0
``u_feeder``       186          1           0
``u_drain``        60           41          4
``tile_clock[*]``  22           0           0
``u_job_ctrl``     9            0           0
``u_reset``        2            1           0
``u_feed_clock``   1            0           0
=================  ===========  ==========  =======

The data chains that end at a flop pin are mostly at the distribution's
central registers (``central_value_data`` 123, ``central_key_data`` 116) and at
the input port registers ``u_stream_in.in_data`` (107).

====================  ===  ===  ===  ==  =  =
Chains by length      1    2    3    4   5  6
====================  ===  ===  ===  ==  =  =
flop scan input (SI)  268  164  112  46  9  2
logic input           254  228  104  15  0  0
flop data input (D)   337  62   12   1   0  0
SRAM ``wd_in``        133  137  68   12  0  0
SRAM ``addr_in``      1    19   4    0   0  0
output port           5    1    0    0   0  0
flop SE               0    0    0    4   0  0
SRAM ``ce_in``        0    1    0    0   0  0
====================  ===  ===  ===  ==  =  =

The record of the routed top counted the chain ends of release 1.0 after
global routing, before the 1.1 tree, when 3,393 of its 5,753 hold buffers
stood in chains. It does not say how a chain or its end was defined, so the
comparison below is of kinds of end only.

==========================  ===================  ========================
End                         1.0, global route    1.3, final
==========================  ===================  ========================
Hold buffers                5,753                3,213
Scan inputs                 936                  601
Data inputs                 526                  412 at the pin, 835 with
                                                 those behind logic
SRAM pins                   438 (write data)     375 at the pin (350
                                                 ``wd_in``), 543 with
                                                 those behind logic
==========================  ===================  ========================

Commands
--------

The run, from the checkout at commit 7169286, with the inputs pointed at the
1.3 build of record (``R=/var/cache/w13/brec13``):

.. code-block:: sh

   make -f Makefile -f power.mk power-breakdown hold-chains ANALYSIS_OUT=/var/cache/w14/analysis \
       BREAKDOWN_TOP_NETLIST=$R/attn_top_eco13/6_final.v \
       BREAKDOWN_TOP_SPEF=$R/attn_top_eco13/results/asap7/attn_top/repair/6_final.spef \
       BREAKDOWN_TILE_NETLIST=$R/attn_tile/6_final.v \
       BREAKDOWN_TILE_SPEF=$R/attn_tile/views/attn_tile_typical.spef \
       BREAKDOWN_SAIF=$R/own/idle_power/busy.pins.saif \
       HOLD_CHAINS_NETLIST=$R/attn_top_eco13/6_final.v HOLD_CHAINS_DEF=$R/attn_top_eco13/6_final.def \
       HOLD_CHAINS_TILE_LEF=$R/attn_tile/views/attn_tile.lef

It took 35 s at 4 threads. Once the top Makefile includes ``power.mk``,
``make power-breakdown hold-chains`` alone takes the current build. The
script's lines:

.. code-block:: text

   power_breakdown: 312909 of 312909 cell outputs have activity
   power_breakdown: 121867 pins held still in .../held.pins.saif, 0 held pins without activity
   power_breakdown: standard cells 241.268 mW, SRAMs 37.989 mW, total 279.258 mW
   power_breakdown: clock cells 32.139 mW, the report's clock group 32.139 mW
   power_breakdown: PASS 300085 cells in 23 groups add up to 241.268 mW within 0.1%, in 33 s
   hold_chains: the DEF places the same 3213 hold buffers
   hold_chains: PASS 1999 chain ends, 3213 buffers, written to /var/cache/w14/analysis/hold_chains

The same run failed, as it must, on three bad inputs:

.. code-block:: text

   BREAKDOWN_SCOPE=attn_tile_tb/dut
   power_breakdown: FAIL the activity .../busy.pins.saif has no scope attn_tile_tb/dut (it has attn_top_tb/dut)

   BREAKDOWN_SAIF=$R/own/idle_power/activity_450660_12195200.saif (the window's net activity)
   power_breakdown: FAIL 311629 of 312909 cell outputs have no activity in .../activity_450660_12195200.saif,
   which must be the pin-level activity of this netlist

   BREAKDOWN_SAIF=$R/own/idle_power/missing.pins.saif
   power_breakdown: FAIL activity .../missing.pins.saif is missing

Before the coverage check was added, the net activity passed with 30.47 mW,
so that check stays. ``tests/cases/checks/power_tile_scope.saif`` keeps the
scope case on the small flat design, and ``scripts/check_own_checks.sh``
expects it to fail. ``make power-breakdown-selftest`` runs the same small case
with its own activity (``power_flat.saif``), which passes, and with the tile
bench's, which fails.

What was not checked
--------------------

* The activity comes from a simulation without cell delays, so glitches are
  not counted, in this breakdown as in the idle-power run.
* Only the typical corner and the workload window were broken down. The idle
  window was not.
* The SRAM power comes from a model with typical data only and is an estimate.
  Sign-off counts each SRAM at 3 mW, where this model gives 3.8 mW.
* The savings are estimates from toggle counts over the whole window. Without
  activity resolved in time, the logic-side figures are upper bounds, and the
  load rate of a word is inferred from its busiest bit.
* The split of a register at its clock pin rests on the libraries' state
  conditions, weighted by the duties of the held pins.
* The tile's own 1,093 hold buffers were not traced, only the top's.
* No layout, RTL or sign-off was run. The 1.3 build of record was read only.
