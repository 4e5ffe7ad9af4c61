Latency, Vt mix and idle power
==============================

Bagnolite-ATTN meets its fixed latency, its Vt budget and its idle-power share
with wide margins. This note gives the three figures, how each is measured and
the run it comes from.

Latency
-------

A key's weight leaves the weight unit 30 cycles after the key's beat 0 is on
the tile's key port, against the limit of 32. The path is fixed: the key port
register, 16 elements of one add each (the product is registered one cycle
ahead), and nine stages in the weight unit. The value beats must reach the
tile's value port exactly 29 cycles after beat 0 of their key (``T_VALUE``),
and the value port is registered once before it meets the weight, so the
weight and its value beat leave together in cycle 30.

The latency is confirmed cycle-exactly in three ways:

* an assertion in ``attn_weight_unit`` checks every key's weight against a
  30-stage tracker of its beat 0 in every simulation;
* the tile testbench's runs ``latency_early`` and ``latency_late`` offer the
  values at 28 and 30 cycles and pass only when every case then gives wrong
  results;
* the fault ``weight_unit_extra_stage`` adds a weight-unit stage and a second
  value-port register, which keeps the results right and the pairing intact,
  and the assertion must fire on it. Sign-off's ``faults`` check plants it.

Vt mix
------

Synthesis maps to RVT and LVT cells, and only timing repair may use SLVT. The
share of SLVT cells is measured on the final layout of each level by
``scripts/vt_share.py``, over every placed cell except taps, fillers and
decaps.

==============  ===========  ======  ======  ======  ====================
Level           Cells        RVT     LVT     SLVT    Limit
==============  ===========  ======  ======  ======  ====================
``attn_tile``   34,692       68.6%   25.5%   5.9%    35%
``attn_top``    22,539       86.5%   8.1%    5.4%    35%
==============  ===========  ======  ======  ======  ====================

The tile's figure comes from its routed layout, built at commit e5ac6f5 and
unchanged since, and the top's from the top of release 1.3 (1,205 SLVT
cells of 22,539, 5.35%). The changes of releases 1.2 and 1.3, made on the
routed tops of 1.1 and 1.2, added 12 and 28 cells, none of them SLVT, to the
22,499 of release 1.1 (5.36%). The top had 27,169 cells and 6.4% SLVT in
release 1.0, before its boundary buffers and new clock tree took away most of
its hold buffers.

Idle power
----------

Idle standard-cell power at the typical corner is 1.64% of the sustained
figure, against the limit of 15%. Between jobs every tile clock, the feeders,
the distribution and the drain are gated, so the idle core costs the ungated
control, the AHB slave, the boundary buffers and leakage. The workload keeps
changing the input data while the core is idle, and the 299 boundary buffers
at the south pins then charge the wires to the stream registers, 0.89 mW of
the idle figure. Release 1.0, without them, gave 3.32 mW idle and 243.3 mW
sustained (1.36%).

==================================  ===========  ==============
Window of the workload run          Cells (mW)   SRAMs (mW)
==================================  ===========  ==============
sustained, 4,096 keys at full rate  241.27       38.0
idle, after the packet has left     3.96         8.55
==================================  ===========  ==============

The figures come from ``make idle-power`` on the top of release 1.3 and the
routed tile (commit e5ac6f5), with the testbench of release 1.3, which is the
current one. The eight tiles are simulated as their final netlists, with the
top's extracted parasitics. The activity comes from a simulation without cell
delays, so glitch power is not counted. The SRAM
figures are estimates from the macro's typical-only view and are not part of
the ratio.
