Accumulator gate and weight gate
================================

The power breakdown of release 1.3 (``runs/attn_top/12_power_breakdown.rst``)
put the accumulator words first among the registers that an enable could
quiet. Each word's clock gate opened in half of the workload's cycles, once
for the shift step and once for the add step, while a word changed in about
one cycle in ten: the maximum rose only a few times, so most shift steps
shift by zero, and most products of a weight and a value byte are zero. The
weight and shift that travel up the value chain came second and third. They
are the same for the four beats of a key, but every element loaded them in
every cycle.

Two changes were tried on ``rtl/tile/attn_pe.sv`` (commit 590aa5c):

* each word's gate opens only for a shift by a nonzero amount or for the add
  of a nonzero product (``shift_step``, ``add_step``);
* the weight and shift registers load behind a gate of their own with beat 0
  only.

Each carried assertions of its intent, checked at the falling edge: the gate
opens only for a step that changes its register, the accumulator word always
equals what the update of every step would give, and the weight and shift
hold while their gate is closed. A first form of these as concurrent
assertions with ``$stable`` failed in the tile bench at the first cycles of
every run, because the gated registers and the assertion were sampled in
different phases of the same edge. The falling-edge form passed.

Results
-------

Both changes passed the tile bench (11 runs), the top bench (15 runs, 4.0
cycles a key) and the four-state power-up run. The tile's scan netlist
stayed inside its window (5,104 um2 with both, 5,139 um2 with the
accumulator change alone, against 5,136 um2 in 1.3). The idle-power run on a
fresh layout of both levels, without any of the layout measures of 1.4,
gave:

=============================  ==============  =================
RTL                            Busy (mW)       Against 1.3
=============================  ==============  =================
1.3, layout of record          241.3           --
both changes                   223.1           -18.2
accumulator change alone       225.4           -15.9
=============================  ==============  =================

The weight gate was dropped first. With it, an element keeps the weight of
the last beat 0 when the value schedule moves against the weights, as in the
tile bench's latency runs, which feed values one cycle early or late. The
results there differ from those of 1.3, and sign-off's proof of the mutant
that holds the gate's enable at 1, which is the 1.3 design, found the two
not equivalent. The release keeps the function of 1.3 for every input, so
the gate went.

The accumulator change failed sign-off's mutant check on the tile:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 150 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
           note: survivor 90 (control): rtl/tile/attn_pe.sv:138: 'clear || (value_select_in[b] && shift_step) || (value_select_out[b] && add_step)' stuck at 1, ...
           note: survivor 93 (control): rtl/tile/attn_pe.sv:130: g_element[9].u_pe.add_step stuck at 1
           note: survivor 96 (control): rtl/tile/attn_pe.sv:129: g_element[1].u_pe.shift_step stuck at 1
           note: survivor 100 (control): rtl/tile/attn_pe.sv:138: 'value_select_in[b] && shift_step' stuck at 1, ...
           note: survivor 109 (control): rtl/tile/attn_pe.sv:138: g_element[12].u_pe.shift_step stuck at 1 ...

Each of the five holds a term of the new enable at 1, which opens the gate
for a step that leaves the word as it is, so no output changes. The other
three survivors of the draw (98, 103 and 104) are those of the 1.3 draw,
which caught 17 of 20. The check rebuilds each mutant from the RTL without
its assertions (``mutated.v`` is written from the mutant's netlist), so the
intent assertions, which fire on every one of these, never ran there. Its
proof, which sets aside a mutant that changes no output, stopped at its limit
of eight time frames on ``add_step`` and ``shift_step`` and called the other
three not equivalent. Four faults that held each term at 1 (``add_step``,
``shift_step``, the shift term and the whole enable) each failed the tile
bench on the intent assertion in sign-off's faults check (5 of 5 with the
existing fault).

Decision
--------

The testbench is locked for release 1.4, so no test can answer these
mutants, and the tile would leave release 1.4 with its mutant check open,
which the release bars do not allow. The accumulator change is left out, and
the RTL of 1.4 is that of 1.3 (commit 2544657). The change, its assertions
and the figures above wait for a release whose testbench can take a test of
the gate's openings.

Not checked
-----------

The savings were measured with the zero-delay activity of the workload only.
A workload whose maximum rises often, or whose weights are seldom zero, would
save less. The changes were not laid out with the measures of 1.4, and their
equivalence with the netlist was not run.
