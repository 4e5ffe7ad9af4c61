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
``attn_tile``   34,615       85.9%   11.5%   2.6%    35%
``attn_top``    20,864       93.4%   5.1%    1.4%    35%
==============  ===========  ======  ======  ======  ====================

The figures come from the layouts of release 1.4 (build of commit d990d42),
the top's with its 252 spare cells, all RVT. In both levels a recovery pass
after routing raises the Vt of every cell whose paths keep their setup bar, so
the SLVT share fell from 5.9% and 5.4% in release 1.3. Leakage is 0.1% of the
sustained power, so the budget is met with a wide margin.

Idle power
----------

Idle standard-cell power at the typical corner is 1.75% of the sustained
figure, against the limit of 15%. Between jobs every tile clock, the feeders,
the distribution and the drain are gated, so the idle core costs the ungated
control, the AHB slave, the boundary buffers and leakage. The workload keeps
changing the input data while the core is idle, and the 299 boundary buffers
at the south pins then charge the wires to the stream registers, 0.89 mW of
the idle figure in release 1.3. Release 1.0, without them, gave 3.32 mW idle and 243.3 mW
sustained (1.36%).

==================================  ===========  ==============
Window of the workload run          Cells (mW)   SRAMs (mW)
==================================  ===========  ==============
sustained, 4,096 keys at full rate  227.80       38.2
idle, after the packet has left     3.99         8.55
==================================  ===========  ==============

The figures come from ``make idle-power`` on the layouts of release 1.4, with
the testbench of release 1.3, which is the current one. Release 1.3 gave
241.27 mW sustained and 3.96 mW idle (1.64%). The eight tiles are simulated as
their final netlists, with the top's extracted parasitics. The activity comes
from a simulation without cell delays, so glitch power is not counted. The
SRAM figures are estimates from the macro's typical-only view and are not part
of the ratio.
