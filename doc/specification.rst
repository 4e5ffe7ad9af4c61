Bagnolite-ATTN specification
============================

Bagnolite-ATTN computes unnormalized attention for eight queries of one head
against a stream of up to 4,096 keys and values. Eight identical row tiles
(``attn_tile``) each hold one query. The top level (``attn_top``) buffers keys
and values in ten 256x128 SRAMs and broadcasts one key beat and one value beat
to every tile in each cycle. The normalizing divide is left to the consumer of
the results, which receives every accumulator together with the row sum and
the running maximum.

The weight unit splits softmax into a running maximum, a base-2 exponent, a
row sum and a divide deferred to the consumer, as in *UniFlow: A Spatial
Transformer Accelerator with Unified GEMM and Non-GEMM Dataflow Architecture*,
section 3.3 (Dataflow Decomposition for Non-GEMM Operations). The
reconfigurable processing elements of that design are not used here.

Ports, registers and their timing are given in the interface specification.

Levels, clocks and modes
------------------------

================================  ====================================================
Item                              Value
================================  ====================================================
Row tile, hardened once           ``attn_tile``, placed eight times (``u_tile_0`` to ``u_tile_7``)
Top level                         ``attn_top``
Core clock ``clk``                740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C
AHB clock ``hclk``                2.5 ns, asynchronous to ``clk``
Clock uncertainty                 25 ps setup, 8 ps hold
Modes                             ``func``; ``shift`` (every clock at 10 ns, ``scan_en`` at 1)
Elements per row                  ``ELEMENTS_PER_ROW`` = 16
================================  ====================================================

A key is 64 bytes sent as four 16-byte beats, so with 16 elements a key takes
64 / 16 = 4 cycles. The accepted range of the sizing parameter is 8 to 16, and
only 16 meets the throughput of one key every four cycles. The RTL is written
for 16 elements.

Function
--------

A job holds the eight queries of one head, one per tile, and streams ``L``
keys and values past them (1 <= ``L`` <= 4,096). For each tile, with query
``q`` and keys ``k_j`` and values ``v_j`` (j = 0 to L - 1), the tile computes
the following, exactly as stated, in this order of keys.

======================  ==========================================================================================
Quantity                Definition
======================  ==========================================================================================
score ``s_j``           ``sum over d of q[d] * k_j[d]``, d = 0 to 63, exact, 22-bit signed
argument ``x_j``        ``floor(s_j * SCALE / 2^8)``, a signed integer that holds x with 8 fraction bits
ceiling ``c_j``         ``floor((x_j + 255) / 2^8)``, the integer ceiling of x
maximum ``m_j``         ``c_0`` for the first key, then ``max(m_(j-1), c_j)``
shift ``h_j``           0 for the first key, then ``min(m_j - m_(j-1), 31)``
weight ``w_j``          ``weight(m_j * 2^8 - x_j)``, an unsigned 8-bit fraction (table below)
row sum ``r_j``         ``(r_(j-1) >> h_j) + w_j``, 32 bits, ``r_(-1)`` = 0
accumulator ``a_j[d]``  ``(a_(j-1)[d] >>> h_j) + w_j * v_j[d]``, 32-bit two's complement, ``a_(-1)`` = 0
======================  ==========================================================================================

Q, K and V bytes are two's-complement INT8. ``SCALE`` is an unsigned 16-bit
fraction with the value ``SCALE / 2^16``. Division by a power of two is
``floor`` (an arithmetic right shift). The row sum shifts logically, the
accumulators arithmetically. Neither can wrap at 32 bits, because at most
4,096 keys each add at most 255 * 128. The shift is clamped at 31 because a 32-bit value shifted by 31 or more has
already lost every significant bit, so the clamp changes no result.

The results of a tile are its 64 accumulators ``a[d]`` after the last key,
the row sum ``r`` and the maximum ``m``. The consumer forms the attention
output as ``a[d] / r`` (both carry the same factor ``2^(-m)`` and a scale of
``2^8``).

Weight
~~~~~~

The weight of a key is ``2^(-e / 2^8)`` for the non-negative argument
``e = m * 2^8 - x``, which has 8 fraction bits. It is formed by table and
linear interpolation as follows, with ``i = e >> 8``, ``f = e & 255``,
``t = f >> 4`` and ``u = f & 15``:

1. ``v = 16 * T[t] - (T[t] - T[t + 1]) * u``, a 20-bit value that holds
   ``2^(-f / 2^8)`` scaled by ``2^19``.
2. ``w = RNE(v / 2^(11 + i))``, rounding to nearest with ties to even.
3. ``w`` = 255 where step 2 gives 256 (1.0 saturates to 255/256).

For ``i`` >= 9 the weight is 0, so an implementation may clamp ``i`` at any
value of 9 or more. The table holds ``T[n] = round(2^15 * 2^(-n/16))``:

===  ======  ===  ======  ===  ======
n    T[n]    n    T[n]    n    T[n]
===  ======  ===  ======  ===  ======
0    32768   6    25268   12   19484
1    31379   7    24196   13   18658
2    30048   8    23170   14   17867
3    28774   9    22188   15   17109
4    27554   10   21247   16   16384
5    26386   11   20347
===  ======  ===  ======  ===  ======

Examples: ``e`` = 0 gives ``v`` = 524,288 and ``w`` = 256, saturated to 255.
``e`` = 128 gives ``v`` = 16 * 23170 = 370,720 and ``w`` = RNE(181.02) = 181.
``e`` = 2,048 (``i`` = 8) gives ``w`` = 1.

The first key of a job is the key that carries ``key_first`` at the tile, or
the first key after a query load if none does. Its weight argument is
``c_0 * 2^8 - x_0``, which lies in 0 to 255, so its weight is at least 128.

Reference model
~~~~~~~~~~~~~~~

``model/attn_model.py`` implements these definitions with Python integers and
is the reference for every bench. ``model/gen_cases.py`` writes the test
vectors in ``tests/cases/`` from fixed seeds.

``framing_outcome`` takes LENGTH and the transfer that carries TLAST (or none)
and gives whether a result packet is sent, FRAME_ERROR and EARLY_LAST.
``core_sources`` and ``core_job`` give the vectors that the core takes as its
keys and values when the source sends more keys than LENGTH.

The model also gives the timing of the START handshake. ``level_changes``
steps the state level from a commit to the end of the closing dwell, and
``shortest_job`` places the early TLAST of the shortest job.
``status_after_hresetn`` gives the STATUS reads after an AHB reset. These
three take a release as well, so that the timing of releases 1.0 to 1.2 can
be compared with the current one. ``hclk_rules`` gives the longest ``hclk``
period of each rule under "Lowest ``hclk`` frequency", and
``lowest_hclk_mhz`` the lowest frequency and its binding rule.
``rule_failure`` searches ``hclk`` phases, crossing delays and extra
synchronizer edges for a case that breaks a rule, and the self-test uses it to
confirm each closed form just below and just above its bound. ``make
model-test`` runs the self-test (``model/test_model.py``) and checks the
vectors.

Tile
----

Data layout
~~~~~~~~~~~

Byte ``p`` of beat ``b`` (bits ``8p+7:8p``) is vector element ``16b + p``.
Element ``p`` of the chain (``attn_pe``, p = 0 to 15) holds query elements
``p``, ``16 + p``, ``32 + p`` and ``48 + p`` and owns the output dimensions
with the same indices in its four accumulators ``acc[b]``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which beat 0 of a key is on the tile's key port. The
four beats of a key arrive in consecutive cycles. The key port is registered
once; the beat then moves down the chain one element per cycle.

===================================================  ========================
Step                                                 Cycle
===================================================  ========================
key beat ``b`` on the key port                       ``b``
product of element ``p``, beat ``b``, registered     ``1 + b + p``
add of element ``p``, beat ``b``                     ``2 + b + p``
beat sum ``b`` leaves element 15                     ``18 + b``
last beat sum leaves element 15                      21
weight and shift leave the weight unit               30 (``T_WEIGHT``)
value beat ``b`` on the value port                   ``29 + b`` (``T_VALUE`` = 29)
value port register, joined with the weight          ``30 + b``
product of element ``p``, value beat ``b``           ``30 + b + (15 - p)``
accumulator add of element ``p``, value beat ``b``   ``31 + b + (15 - p)``
last accumulator add (element 0, beat 3)             49
===================================================  ========================

The key-to-weight latency is 30 cycles, within the limit of 32. It is fixed:
nothing stalls a tile, and a starved feeder sends bubbles with the valid bits
low. The value port is registered exactly once before the join, so a value
offset other than 29 pairs each weight with the wrong value beat. An assertion
in ``attn_weight_unit`` checks that each key's weight leaves the unit exactly
30 cycles after its beat 0 was on the key port.

Key skew and products
~~~~~~~~~~~~~~~~~~~~~

Key bytes for later elements are delayed in a skew triangle: byte ``p`` of the
port register passes ``p`` further registers before element ``p`` uses it. The
element multiplies its byte by the query byte of the same beat in the cycle
before its add and registers the 16-bit product, so the add cycle holds only
the 20-bit add of the partial sum. The beat index and valid bit travel with the
partial sum.

Weight unit
~~~~~~~~~~~

``attn_weight_unit`` receives the four beat sums in cycles 18 to 21. It forms
the score, the product with ``SCALE``, the ceiling, the running maximum, the
shift, the weight argument and the weight in nine register stages, so that the
weight and shift are registered at the end of cycle 29. The running maximum
and the row sum are loops of one key, which arrives at most every four cycles,
so each has four cycles. The scale multiply and the exponent lie on the fixed
path from the key port to the value join and are pipelined within the nine
stages, not by adding latency.

Value chain and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The joined word (weight, shift, beat index, valid and the value beat) enters
element 15 and moves up the chain one element per cycle, with the value bytes
skewed as the key bytes are. Each element uses the word in two cycles:

* In the first it registers the 16-bit product of the weight and its value
  byte, and shifts accumulator ``acc[b]`` right by the shift in place. That
  accumulator is idle in this cycle, because only beat ``b`` touches it.
* In the second it adds the product into ``acc[b]``.

Each accumulator is therefore shifted exactly once per key, and the update
cycle holds only a 32-bit add. The row sum in the weight unit is updated the
same way, once per key. Accumulator registers are clock-gated on the value
word's valid bit and beat index.

Query load and drain
~~~~~~~~~~~~~~~~~~~~

Query beats arrive on the key port with ``key_load`` set. The beat with
``key_first`` set is query beat 0; it clears the accumulators, the row sum,
the maximum's valid flag and the query beat count. The next three query beats
are beats 1 to 3, in order, with or without idle cycles between them. A query
load may start only when no key or value of the previous job is still in the
tile (50 cycles after the last key's beat 0).

A pulse on ``drain_start`` in cycle ``D`` sends the 17 result beats on the
result port in cycles ``D + 2`` to ``D + 18``, with ``result_valid`` high and
``result_last`` on the last. Beat ``n`` (n = 0 to 15) holds the accumulators of
element ``n``, ``acc[b]`` in bits ``32b+31:32b``, which are output dimensions
``16b + n``. Beat 16 holds the row sum in bits 31:0, the maximum in bits 63:32
(two's complement) and zeros above. A drain may start only when no value is
in the tile (50 cycles after the last key's beat 0), and reads the state
without changing it.

Top
---

Units
~~~~~

==================  ====================================================================
Unit                Job
==================  ====================================================================
attn_stream_in      input register slice, job framing, writes to the key and value banks
attn_feeder         key reads, value reads 29 cycles later, query beats to the tiles
attn_beat_dist      one central register stage, then one register stage for each tile
attn_drain          tile results into the result SRAMs, and the output stream
attn_ahb_regs       AHB-Lite slave on ``hclk``: SCALE, LENGTH, CTRL, STATUS
attn_job_ctrl       start handshake, job sequencing, tile clock enables, drain order
attn_sram_256x128   wrapper of one ``fakeram_256x128``
attn_clock_gate     wrapper of the kit's integrated clock gate
attn_sync           two-flop synchronizer
==================  ====================================================================

Memories and schedule
~~~~~~~~~~~~~~~~~~~~~

The key store and the value store each have two halves used in ping-pong, and
each half is a pair of SRAMs (A and B) that holds one chunk of 128 keys. Key
``k`` of a chunk occupies address ``2k`` and ``2k + 1`` of both SRAMs of the
half: beat 0 in A at ``2k``, beat 1 in B at ``2k``, beat 2 in A at ``2k + 1``
and beat 3 in B at ``2k + 1``. An input transfer writes both SRAMs of a half
at one address, its low 128 bits to A. Reads alternate between A and B, one
beat per cycle. The remaining two SRAMs hold results, one job each.

Every SRAM is single-ported, and at full rate the input brings exactly the 256
bits a cycle that the feeders read, so the schedule has no slack. With ``W``
the cycle in which chunk ``c``'s first key transfer is accepted:

===============================================  =====================================
Event                                            Cycle (full rate)
===============================================  =====================================
chunk ``c`` keys written, half ``c mod 2``       ``W`` to ``W + 255`` (plus the write pipeline)
chunk ``c`` values written                       ``W + 256`` to ``W + 511``
chunk ``c`` key reads                            ``W + 512 + t`` to ``W + 1023 + t``
chunk ``c`` value reads                          29 cycles after its key reads
chunk ``c + 2`` key writes into the same half    from ``W + 1024`` plus the write pipeline
===============================================  =====================================

The key reads of a chunk start when its last value transfer has been accepted
and the previous chunk's key reads have ended, ``t`` cycles later (the trigger
latency). ``t`` does not exceed the write pipeline depth, which is less than
29. A key half returns to the writer in the cycle after its last read, decoded
from the read count. Two rules keep a paused or irregular stream safe:

* the feeder reads key ``j`` only once value ``j`` has been written, so a stall
  makes bubbles and never a wrong value;
* a read has priority over a write to the same SRAM pair, and the write waits,
  with the input stream stalled, until the pair is free.

``attn_sram_256x128`` carries an assertion that fails on a read and a write in
one cycle. A short last chunk starts once all of its values are in.

Query beats go from the input register to the tiles through the distribution,
one beat per cycle, so the input accepts one query transfer every two cycles.
The tiles are idle then, because a job starts only after the previous job has
drained. Query transfer ``2t`` carries beats 0 and 1 of tile ``t``'s query and
transfer ``2t + 1`` beats 2 and 3, each low half first.

Results
~~~~~~~

After the last key's values have passed every tile, the tiles are drained one
at a time, tile 0 first, into one result SRAM (17 words a tile, 136 words a
job, tile ``t`` at addresses ``17t`` to ``17t + 16``). The two result SRAMs
alternate between jobs, so a job can run while the previous job's results
leave on the output stream. A drain waits until its result SRAM has been read
out completely, and the job stays busy meanwhile, with the tiles holding their
results and their clocks gated. The output path has a two-entry skid buffer
behind the SRAM read, because the read cannot be held while ``m_axis_tready``
is low.

Throughput
~~~~~~~~~~

The sustained throughput is one key every four cycles. The workload run
measures ``cycles_per_key``: the cycles from the first accepted key transfer of
the second chunk to the last accepted transfer of the job, both included,
divided by the keys in those chunks. At full rate it is exactly 4.0, and the
goal is at most 4.0, so a single lost cycle a chunk fails it.

Clock domains, resets and the start handshake
---------------------------------------------

``SCALE`` and ``LENGTH`` live in the ``hclk`` domain. START is a request with an
answer:

1. A START write is refused at once with ERROR if ``LENGTH`` is 0 or above
   4,096, or if the synchronized core state does not read idle and ready.
2. Otherwise the slave raises its request and holds the write's data phase with
   ``ahb_hreadyout`` low.
3. The core, when idle, captures ``SCALE`` and ``LENGTH`` in the cycle in which
   the synchronized request rises, but only if it has seen the request low
   since it left reset. It commits the start only if the request is still high
   three cycles after the capture; otherwise it drops the capture.
4. On commit the core state reads busy. The core keeps it busy at least until
   it sees the request low again.
5. The slave answers OKAY when its synchronized view reads busy, and ERROR
   when it reads not ready (a core reset). It then lowers the request.

``SCALE`` and ``LENGTH`` are held stable from the request until the answer,
because the bus is held. The core's state crosses to ``hclk`` as one two-bit
level, ``{ready, busy}``: ``10`` idle, ``01`` busy, ``00`` not ready. Every
change between these codes either flips one bit or passes through ``00`` or
``11``, neither of which reads idle and ready. The ``hclk`` synchronizers reset
to ``01``. Each bit crosses in its own two-flop synchronizer (``attn_sync``).
The two framing flags cross the same way and are stable whenever the level
reads idle.

Every path between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period with ``set_false_path -hold``.

Both resets are synchronous and may be as short as one cycle of their clock.

=============================  ==========================================================
Event                          Outcome
=============================  ==========================================================
core reset (``rst_n`` low)     aborts the job, empties the buffers, cuts an output packet
                               without TLAST, holds ``s_axis_tready`` and
                               ``m_axis_tvalid`` low until every register behind them
                               is out of reset, from then discards input transfers
                               through the next TLAST or until a START is committed,
                               and holds the state at not ready for 16 cycles after
                               reset
AHB reset (``hresetn`` low)    clears SCALE, LENGTH and the handshake; a running job
                               runs to its end and sends its packet
=============================  ==========================================================

The 16 cycles of not ready are longer than three ``hclk`` periods, so the AHB
side always sees a core reset and refuses a START that was pending across it.
The exact rules, with the crossing's bound, are derived under "Lowest ``hclk``
frequency" below.

Framing flags
~~~~~~~~~~~~~

A misplaced TLAST sets FRAME_ERROR, and STATUS bit 3, EARLY_LAST, gives its
cause, so that software can tell a job that was cut short from one whose
packet ran past ``16 + 4 * LENGTH`` transfers. After an early TLAST no result
packet comes and the job must run again. After a missing TLAST the packet was
sent and later transfers were discarded through the next TLAST. EARLY_LAST was
added in release 1.2, and releases 1.0 and 1.1 read bit 3 as 0.

========================================  ===============  ===============
Event in the core                         ``frame_error``  ``frame_early``
========================================  ===============  ===============
early TLAST (``input_abort``)             set              set
missing TLAST (``input_missing_last``)    set              unchanged
committed START (``commit``)              cleared          cleared
core reset                                cleared          cleared
AHB reset alone                           unchanged        unchanged
========================================  ===============  ===============

``u_job_ctrl.frame_early`` is one register beside ``frame_error``, with the
same clear. Both flags are set on the same edge by an early TLAST and cleared
on the same edge, and the core never holds ``frame_early`` at 1 with
``frame_error`` at 0. The flag crosses into ``hclk`` through its own
synchronizer, ``u_ahb_regs.u_frame_early_sync``, which is the AHB slave's
fourth. It stands beside ``u_frame_error_sync`` and is reset to 0 by
``hresetn``. STATUS bit 3 reads the AND of the two synchronized flags. The
path is bounded like the other crossings, and sign-off lists
``u_job_ctrl.frame_early`` with the other signals that cross through a
two-flop synchronizer.

EARLY_LAST is valid whenever FRAME_ERROR is, that is while BUSY reads 0. This
holds in the first read in which BUSY reads 0 after an early TLAST, because
the flags rise long before ``core_busy`` falls. Counted in ``clk`` edges from
the edge that sets them:

====  ==========================================================================
Edge  Job control after an early TLAST
====  ==========================================================================
0     ``input_abort`` sets ``frame_error``, ``frame_early`` and ``aborted``
1     ``PHASE_RUN`` to ``PHASE_END``, or later while ``feed_busy`` is high
53    ``PHASE_CLOSE``, after ``END_CYCLES`` = 52 cycles in ``PHASE_END``
54    ``close_shift[0]`` and ``core_ready`` set (request low, level 11)
55    ``close_shift[1]`` set
56    ``ready_count`` loaded with 2 (see "State dwell")
70    ``core_busy`` cleared, ``PHASE_IDLE`` (level 10)
====  ==========================================================================

The flags therefore rise at least 70 core periods (51.85 ns, 20.7 ``hclk``
periods) before ``core_busy`` falls. In releases 1.0 to 1.2, without the
closing dwell, ``core_busy`` fell at edge 56 (41.48 ns). A feeder that is
still busy or a request that is still high in ``PHASE_CLOSE`` only adds to
this. A synchronizer shows
a change at the second or third ``hclk`` edge after the change reaches it, and
the path to its first stage is bounded to one core period, so a flag reads
its new value at most 3 x 2.5 + 0.74 = 8.24 ns after it changes. BUSY reads
the fall of ``core_busy`` no earlier than 2.5 ns after it. The two agree when
the flags rise more than 5.74 ns (two ``hclk`` periods and one core period)
before ``core_busy`` falls, and they rise 51.85 ns before. A missing TLAST
sets ``frame_error`` at the end of the input, and that job still drains its
eight tiles before ``core_busy`` falls. Its margin is larger.

A core reset clears ``core_ready``, ``core_busy``, ``frame_error`` and
``frame_early`` on one ``clk`` edge, two edges after ``attn_reset`` registers
``rst_n`` low. Their four synchronizers can take the new values one ``hclk``
cycle apart. For that one ``hclk`` cycle STATUS can mix old and new values
(READY 1 with FRAME_ERROR 0, or FRAME_ERROR 1 with EARLY_LAST 0). Without the
AND a read could give EARLY_LAST 1 with FRAME_ERROR 0, a cause without an
error. With it EARLY_LAST reads 1 only when both synchronized flags are 1.

An ``hresetn`` alone resets the four synchronizers (READY 0, BUSY 1, both
flags 0) and leaves the core's flags as they are. STATUS reads both flags at 0
for the two ``hclk`` cycles that the synchronizers take, and then follows the
core again, except that BUSY reads 1 for one cycle more (see "Second busy
sample"). Because the core's flags do not change while it is idle, all four
synchronizers take them on the same edge.

State dwell
~~~~~~~~~~~

The level holds the 11 state for ``STATE_DWELL`` = 16 core cycles at a commit
and at the end of a job, and the slave keeps its synchronized busy bit one
``hclk`` cycle longer (see "Second busy sample"). A passage through 11 that is
shorter than one ``hclk`` period is not safe. When the busy and ready
synchronizers take such a change one ``hclk`` cycle apart, the slave sees 00
in the middle of it. At a commit it then answers ERROR to a START that the
core has committed and runs, and at the end of a job STATUS reads neither BUSY
nor READY for one ``hclk`` cycle. Releases 1.0 to 1.2 passed through 11 for
two core cycles (1.48 ns) and had both faults (design review, E3 and E4).

======================  ================  ==================================
Change of the level     Codes             11 held for
======================  ================  ==================================
START committed         10, 11, 01        16 core cycles (2 in 1.0 to 1.2)
end of a job            01, 11, 10        16 core cycles (2 in 1.0 to 1.2)
end of the reset hold   00, 10            --
core reset              any code, 00      --
======================  ================  ==================================

Every change but a core reset flips one bit at a time. The dwell is counted
on ``ready_count``, which holds ``READY_HOLD`` = 16 once the core has left
``PHASE_RESET``. It is loaded with 2 on the edge after the one that sets
``commit_shift[1]`` or ``close_shift[1]``, so that it counts the edges since
the dwell began, and it then counts up to 16 and stays there. When it
reads ``STATE_DWELL - 1`` = 15 the next edge ends the dwell. At a commit that
edge clears ``core_ready``. At the end of a job it clears ``core_busy`` and
returns the phase to ``PHASE_IDLE``. ``commit_shift[0]`` is the job start,
so the dwell moves neither latency nor throughput. Counted in ``clk`` edges
from the commit:

====  =======================================================================
Edge  Job control at a commit
====  =======================================================================
0     ``commit``: ``core_busy`` set, ``PHASE_RUN``, framing flags cleared
      (level 11)
1     ``commit_shift[1]`` set. The input side and the feeder take the job
      start, and ``s_axis_tready`` rises.
2     ``ready_count`` loaded with 2
15    ``ready_count`` reads 15
16    ``core_ready`` cleared, ``ready_count`` 16 (level 01)
====  =======================================================================

Counted in ``clk`` edges from the edge that enters ``PHASE_CLOSE``, with the
request low:

====  =======================================================================
Edge  Job control at the end of a job
====  =======================================================================
0     ``PHASE_CLOSE``, from ``PHASE_DRAIN`` or after an abort
1     ``core_ready`` and ``close_shift[0]`` set (level 11)
2     ``close_shift[1]`` set
3     ``ready_count`` loaded with 2
16    ``ready_count`` reads 15
17    ``core_busy`` cleared, ``PHASE_IDLE``, ``ready_count`` 16 (level 10)
====  =======================================================================

In releases 1.0 to 1.2 ``core_ready`` was cleared at edge 2 of the commit and
``core_busy`` at edge 3 of the close. A request that is still high in
``PHASE_CLOSE`` delays edge 1 of the close until the request is seen low.

The two dwells never overlap. The shortest job is one whose first query
transfer carries TLAST and is offered as soon as ``s_axis_tready`` rises.
Counted from the commit:

====  =======================================================================
Edge  Shortest job
====  =======================================================================
0     commit (level 11)
1     ``s_axis_tready`` rises
2     the first query transfer, with TLAST, is taken into the input register
3     ``input_abort`` sets ``frame_error``, ``frame_early`` and ``aborted``
4     ``PHASE_END``
16    ``core_ready`` cleared, end of the commit's dwell (level 01)
56    ``PHASE_CLOSE``, after ``END_CYCLES`` = 52 cycles in ``PHASE_END``
57    ``core_ready`` set (level 11)
73    ``core_busy`` cleared, ``PHASE_IDLE`` (level 10)
====  =======================================================================

If the input was still discarding after a core reset when the START was
committed, the first transfer can be taken one cycle earlier, and the close
then starts at edge 55. A close therefore starts 39 edges after the end of
the commit's dwell at the earliest. A feeder that is still busy or a request
that is still high only delays it. From the early TLAST at edge 3 to the fall
of ``core_busy`` at edge 73 are the 70 core periods counted under "Framing
flags".

A START is refused while the synchronized level does not read idle and ready,
so a START written during the closing dwell gets ERROR, and so does one whose
idle check falls in the first ``hclk`` cycles after the dwell, before BUSY
reads 0 (see below). Neither has any effect. The first START that is accepted
after a job is one whose data phase begins once STATUS reads READY.

Second busy sample
^^^^^^^^^^^^^^^^^^

The AHB slave registers ``busy_sync`` once more, in ``busy_previous``, which
``hresetn`` sets to 1. BUSY reads 1 until ``busy_sync`` has been low on two
``hclk`` edges in a row:

=========================  ==================================================
View                       Function
=========================  ==================================================
STATUS BUSY                ``busy_sync | busy_previous``
STATUS READY               ``ready_sync & ~(busy_sync | busy_previous)``
idle check in BUS_SAMPLE   as READY
OKAY in BUS_WAIT           ``busy_sync`` alone
ERROR in BUS_WAIT          ``~ready_sync & ~busy_sync``
=========================  ==================================================

At the end of a job ``ready_sync`` rises during the dwell, so READY rises on
the edge on which BUSY falls, and STATUS changes from 01 to 10 with no 00 and
no 11 between them. STATUS reads BUSY for 14 core cycles and one ``hclk``
cycle longer than in releases 1.0 to 1.2, and a START is accepted that much
later.

A core reset during a dwell clears both bits on one core edge. Both changes
reach their first stages within one core period, less than one ``hclk``
period, and a first stage takes a change one edge late only when the change
reaches it at that edge. The two synchronizers therefore take the reset on
the same ``hclk`` edge or on two neighbouring edges, and the second sample
holds BUSY over the gap. STATUS can read 01 for one more cycle before 00, but
it never reads READY before the end of the reset hold. A core reset within
about one ``hclk`` period of a commit can end the job before the slave has
seen ``busy_sync`` high. The START held in its wait state is then answered
ERROR or OKAY, and no job runs either way.

After ``hresetn`` the synchronizers read busy and not ready and
``busy_previous`` reads 1. With the core idle, a STATUS read whose address
phase is in one of the first three ``hclk`` cycles after ``hresetn`` returns
high reads BUSY (the two synchronizer stages and ``busy_previous``), and a
read in the fourth reads READY. In releases 1.0 to 1.2 the first two read
BUSY.
FRAME_ERROR and EARLY_LAST read 0 in the first two and follow the core from
the third.

Lowest ``hclk`` frequency
^^^^^^^^^^^^^^^^^^^^^^^^^

Each crossing path is bounded to one core period, ``Tc`` = 0.7407 ns. A
synchronizer's first stage takes a change at the first edge of its clock
after the change arrives, and the synchronizer shows it one edge later, or two
when the first stage resolves to the old value. Two changes into ``hclk``
(period ``T``) that reach their first stages at least ``nT`` apart are taken
at least ``n`` edges apart, so the later one is shown at least ``n - 1`` edges
after the earlier one. A change into ``clk`` reaches its first stage by
``t + Tc`` and is shown at the second or third ``clk`` edge after that. Times
are counted from the core edge that starts each case, and a core reset is one
cycle long, the shortest allowed.

1. Commit. ``core_busy`` rises at 0 and ``core_ready`` falls at ``16Tc``, so
   the two changes reach the slave at least ``15Tc`` apart. Busy must be shown
   no later than the loss of ready, or ``BUS_WAIT`` reads 00 and answers
   ERROR, and one period between them is enough: ``T <= 15Tc``.
2. End of a job. ``core_ready`` rises at 0 and ``core_busy`` falls at
   ``16Tc``. READY is shown at most one edge after ``busy_sync`` falls, and
   the second sample holds BUSY over that edge, so STATUS never reads 00 here,
   whatever the ``hclk`` frequency.
3. Core reset while a START waits. From idle, ``core_ready`` falls at 0 and
   rises at ``READY_HOLD * Tc`` = ``16Tc``. ``BUS_WAIT`` must see the low
   level on at least one edge, which needs two periods between the two
   changes: ``2T <= 15Tc``.
4. Core reset during a job. ``core_busy`` falls at 0 and ``core_ready`` rises
   at ``16Tc``. BUSY falls one edge after ``busy_sync``, and STATUS must read
   00 on at least one edge, so that every core reset is seen: ``3T <= 15Tc``.
5. The request's way back. After a core reset while idle, ``ready_sync`` can
   still read 1 until ``Tc + 3T``, so ``BUS_SAMPLE`` can raise the request on
   that edge. The request reaches the core's first stage by ``2Tc + 3T``. It
   must be seen at the latest at edge 15, while the phase is still
   ``PHASE_RESET``, because a rise seen outside ``PHASE_IDLE`` is never taken.
   Seen at edge 16 or later, it can be captured and committed, although the
   slave reads 00 on its next edge and answers ERROR (design review, H2).
   The third ``clk`` edge after the arrival must therefore be edge 15 or
   earlier: ``2Tc + 3T < 13Tc``.

======================  =========================  ===================  =============
Rule                    Condition                  Longest ``T``        Lowest ``hclk``
======================  =========================  ===================  =============
1, commit               ``T <= 15Tc``              11.111 ns            90.0 MHz
2, end of a job         none                       --                   --
3, reset, START waits   ``2T <= 15Tc``             5.555 ns             180.0 MHz
4, reset during a job   ``3T <= 15Tc``             3.704 ns             270.0 MHz
5, request's way back   ``3T < 11Tc``              2.716 ns             368.2 MHz
======================  =========================  ===================  =============

With ``clk`` at 1.35 GHz the whole handshake holds for an ``hclk`` above
368.2 MHz, a period below 2.716 ns. Rule 5 binds, and at 400 MHz it keeps
0.65 ns (``13Tc`` is 9.63 ns, ``2Tc + 3T`` 8.98 ns). The plan's figure of
about 310 MHz is what rule 5 gives without the crossing's bound on either
path (``3T + 3Tc <= 16Tc``, 311.6 MHz). The dwell alone gives 90.0 MHz, or
84.4 MHz without the crossing's bound. The plan sized the dwell against two
``hclk`` periods and the crossing's bound (5.74 ns at 400 MHz, 180 MHz for
the 16 cycles), which is safe but counts the extra edge as a period on top of
the period between the two changes. Every rule lets every synchronizer take
its extra edge, so the figures are sufficient rather than exact limits. Only
the comparison of two bits that change on one core edge, above, relies on the
finer fact that a first stage is late only for a change that reaches it at an
edge.

Clock gating
------------

Each tile's clock passes through its own clock gate in the spine, placed
beside the tile's clock pin, with its enable register next to it. The enable
is set a few cycles before the tile's query load and cleared after its drain,
so it is not timing-critical, and between jobs the tiles cost only leakage.
The feeders, the distribution registers and the drain path are gated on job
activity. The output side stays enabled while the result SRAM holds unsent
words or ``m_axis_tvalid`` is high.

Because the resets are synchronous, every clock gate's enable, in the spine
and inside the tiles, is ORed with a reset-hold term from the reset register
beside it. The term covers the reset and the reset pipeline's depth plus two
cycles after it, so every gated register sees its reset.

Scan
----

Scan is full. Mux-D scan flops are swapped in after the floorplan and stitched
by location after global placement. Each tile has four chains; the top has 37:
one for each of the 32 tile chains, four for the spine's core flops and one for
the ``hclk`` flops. Clock gates take ``scan_en`` on their test enable. Chains
never mix clock domains and never end on a synchronizer's first stage.

The scan flops have only an inverted output, so a chain with an odd number of
flops inverts its data. The stitch orders each domain's flops by location, and
the lengths of the four core chains and of the ``hclk`` chain are those of
the layout's own record.

The layouts of releases 1.2 and 1.3 were changed in place instead of being
stitched again. There ``u_job_ctrl.frame_early`` joined chain 33 right after
``frame_error`` (1,369 flops, so that chain inverts), the two flops of
``u_frame_early_sync`` joined the ``hclk`` chain (77 flops), and
``u_ahb_regs.busy_previous`` joined the ``hclk`` chain after the busy
synchronizer (78 flops, which no longer inverts).

Size
----

The statement of work (*Statement of Work: Bagnolite-ATTN*, Scope) estimates
about 38,000 cells for each tile, 25,000 for the top's own logic and 330,000
for the core as placed. These figures stay estimates. The specification's cell
limits are twice the estimates (76,000 and 50,000), because the synthesis
settings alone can move a count by about half. Sign-off holds each level's
synthesized netlist to its limit, which it reads as the setting ``cells``. The
measured counts below are the specification's own figures.

=========================  ==========  ===========  ============  =========
Level                      Estimate    Cell limit   Synthesized   Placed
=========================  ==========  ===========  ============  =========
``attn_tile``              38,000      76,000       32,062        34,692
``attn_top``, own logic    25,000      50,000       13,499        22,499
Eight tiles and the top    330,000                  269,995       300,035
=========================  ==========  ===========  ============  =========

Synthesized counts are the standard cells of each level's netlist of record,
with every register kept under its own name and before the scan swap. The top's
count leaves out the eight tiles and the ten SRAMs. Placed counts are the logic
cells of the final layouts, without taps, fillers and decaps. With 16 elements
per row, the top of the accepted range, the core holds 8 x 34,692 + 22,499 =
300,035 placed cells against the estimate of about 330,000. The top grows in
layout because 8,997 of its placed cells are buffers, against 5 after
synthesis. The counts are those of the sources and layouts of release 1.1.
In release 1.0 the top had 27,169 placed cells, of which 13,676 were buffers.
The sign-off of release 1.3 synthesized that release's sources, which are the
current ones, to 13,485 cells of the top's own logic.

Units
~~~~~

``make unit-size`` synthesizes each level again with its modules kept and
writes the size of every unit and every instance to
``build/unit_size/units.rst``. Logic is still optimised across the module
borders, so the cells are exactly those of the netlist of record, each counted
in the unit that it came from, and the units add up to the level totals. Areas
are those of synthesis, before the scan swap.

=========================  =========  ==============  ========  ==========  ==========
Tile unit                  Instances  Cells each      Cells     Flip-flops  Area (um2)
=========================  =========  ==============  ========  ==========  ==========
``attn_pe``                16         1,434 to 1,501  23,581    3,729       3,340.6
``attn_skew_triangle``     2          1,800, 1,920    3,720     1,920       638.7
``attn_weight_unit``       1          2,612           2,612     414         363.7
``attn_clock_gate``        2          2               4         0           0.7
ports and result select    1          2,145           2,145     440         318.5
``attn_tile``                                         32,062    6,503       4,662.1
=========================  =========  ==============  ========  ==========  ==========

An element holds 234 flip-flops: its four query bytes, its four 32-bit
accumulators, the two 16-bit products, the 20-bit partial sum and the words
that pass along the chain. Element 0 has 221, because nothing reads its weight
and shift outputs, and element 15 has 232, because the weight unit reads only
two of its beat select bits. The key skew triangle has 1,800 cells and the
value skew triangle 1,920, with 960 flip-flops each.

=========================  =========  ==========  ========  ==========  ==========
Top unit                   Instances  Cells each  Cells     Flip-flops  Area (um2)
=========================  =========  ==========  ========  ==========  ==========
``attn_beat_dist``         1          5,867       5,867     2,507       949.2
``attn_drain``             1          2,397       2,397     825         428.8
``attn_stream_in``         1          1,949       1,949     834         350.0
``attn_feeder``            1          1,385       1,385     1,164       360.6
``attn_job_ctrl``          1          233         233       75          36.9
``attn_ahb_regs``          1          229         229       75          37.0
``attn_clock_region``      10         14 to 16    157       60          25.5
``attn_sram_256x128``      10         10          100       0           11.5
``attn_reset``             1          10          10        7           2.2
between the units          1          1,172       1,172     0           64.9
``attn_top``                                      13,499    5,547       2,266.7
=========================  =========  ==========  ========  ==========  ==========

The clock gate and synchronizer wrappers are counted in the units that hold
them, and again here.

=====================  =============  =========  ==========  =====  ==========  ==========
Wrapper                Level          Instances  Cells each  Cells  Flip-flops  Area (um2)
=====================  =============  =========  ==========  =====  ==========  ==========
``attn_clock_gate``    ``attn_tile``  75         2           150    0           26.3
``attn_clock_gate``    ``attn_top``   22         2 to 4      62     0           9.0
``attn_sync``          ``attn_top``   4          4           16     8           3.0
=====================  =============  =========  ==========  =====  ==========  ==========

In the tile, two clock gates belong to the tile itself, four to each element
and nine to the weight unit. In the top, ten belong to the clock regions, eight
to the feeder, three to the drain and one to the input. Each clock gate wrapper
holds the kit's gate and the last gates of its enable. The AHB slave now holds
four synchronizers and the job control one. The tables count the three of the
AHB slave in release 1.1, before ``u_frame_early_sync``, and the figures of the
AHB slave and the job control are those of release 1.1, without the changes
of releases 1.2 and 1.3.

Most cells at both levels are flip-flops and inverters. The flip-flops that
synthesis may use have only an inverted output, and every register keeps its
own polarity, so most registers are followed by an inverter. Some units are
smaller than their job suggests:

* The key, value and result buffers are the ten SRAM macros (1,375.9 um2
  each), so each SRAM wrapper holds only the 10 cells that give a read
  priority over a write.
* The feeder is mostly the 1,024 flip-flops that capture the read words of the
  four key and four value SRAMs. The 640 cells that select each beat from them
  are counted in the distribution, where synthesis merged them with its first
  stage.
* The distribution and the skew triangles are registers with no logic between
  them.
* The AHB slave holds only SCALE, LENGTH, the start handshake and the read
  data (75 flip-flops), and STATUS is read from its synchronizers.
* The top has no logic of its own. Its row holds the inverters and selects that
  synthesis leaves on the nets between units.

The tile holds more flip-flops than the plan's 5,800 because the products of
both chains are registered, the partial sums are 20 bits wide and the value
word passes between elements.

Size of the release 1.2 change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 1.3 were made as functional changes on the routed top of the
release before, and each was sized here before its layout work. Its goals
held the changed layout to twice the estimate in cells added and in nets
routed again. The top is now built from the current sources as a whole, so
these estimates bound no current build. They are kept with their derivations
as the record of those two changes.

The change of release 1.2 added three flip-flops and their logic to the routed
1.1 top. The estimate follows the structures that synthesis built for the same
logic in 1.1:

* The kit's scan flop ``SDFHx1_ASAP7_75t_R`` has only the inverted output QN,
  so logic that needs the true value adds an inverter.
* A register with a synchronous reset takes the reset in its next-state logic.
  ``frame_error`` is an ``OA21x2`` of its own value, its set term and the
  inverted clear, and each synchronizer stage is a ``NOR2`` of the QN before
  it and the inverted ``hresetn``.
* The STATUS read of ``ahb_hrdata[3]`` gets one more term. In 1.1 its next
  state is one ``AO332x1`` with no input free, so the term needs a gate of its
  own.

A net is counted as routed again when it is new or when it is changed, that
is when a pin is added to it or taken from it. Fill and tap cells that are
taken out and put back are not counted.

=============================  =====  ========  ============  ===========================================
Part                           Cells  New nets  Nets changed  Basis
=============================  =====  ========  ============  ===========================================
``frame_early`` flop           1      1         0             one ``SDFHx1`` on ``clk``
``frame_early`` next state     3      3         3             ``INV`` for the true value, ``AND2`` of the
                                                              two terms that make ``input_abort`` (it has
                                                              no net of its own in 1.1), ``OA21`` with the
                                                              inverted clear
synchronizer flops             2      2         0             two ``SDFHx1`` on ``hclk``
synchronizer next state        2      2         2             one ``NOR2`` a stage, with the inverted
                                                              ``hresetn``
STATUS read                    2      2         4             ``NOR2`` of the two QN for the AND, and
                                                              ``AO31`` that adds the STATUS term to
                                                              ``ahb_hrdata[3]``. Changed: the QN of
                                                              ``u_frame_error_sync``, the two decode nets
                                                              of a STATUS read and the next-state net of
                                                              1.1
scan links                     0      0         2             one link in a spine core chain, one for the
                                                              pair in the ``hclk`` chain. The next flop's
                                                              scan input moves to the new flop's QN
clock leaves                   0      0         3             one ``clk`` leaf and up to two ``hclk``
                                                              leaves, as in 1.1
scan enable                    0      0         3             the scan enable of each new flop
hold buffers (margin)          3      3         0             one for each new flop. 1.1 has 3,213 hold
                                                              buffers for 5,547 flops, with 16 of the
                                                              job control's 75 flops and none of the
                                                              AHB slave's behind one
Total                          13     13        17
=============================  =====  ========  ============  ===========================================

The estimate is 13 cells added and 30 nets routed again (13 new and 17
changed), so the goals allowed 26 cells and 60 nets. These are estimates.
The cells can differ by a gate or two where the change maps the same logic to
other cells of the kit, and the hold buffers are a margin, not a count of
repair that has run.

Size of the release 1.3 change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change of release 1.3 added one flip-flop (``u_ahb_regs.busy_previous``)
and changed the next states of existing registers in the job control and the
AHB slave. Its size was estimated in the same way as that of 1.2, and the
goals again allowed twice the estimate. The estimate follows the cells that
compute the affected next states in the routed 1.2 netlist:

* ``STATE_DWELL - 1`` and ``READY_HOLD - 1`` are both 15, and 1.2 already
  decodes ``ready_count == 15`` in one ``NOR2`` for ``PHASE_RESET``. The end of
  a dwell needs only its inverse.
* The phase leaves ``PHASE_CLOSE`` through an ``OR4`` of the three inverted
  phase bits and the QN of ``close_shift[1]``, whose output is the inverse of
  ``PHASE_CLOSE & close_shift[1]``. With the inverted decode on that pin it
  becomes the inverse of ``close_end``, which the ``AO32`` of ``core_busy``
  then takes in place of the QN of ``close_shift[1]``. Neither needs a cell.
* ``core_ready`` is an ``AO32`` whose first term takes the QN of
  ``commit_shift[1]`` as its clear. The new clear is ``ready_count == 15``
  outside ``PHASE_CLOSE``, so that pin takes one ``AO21`` instead. The set term
  of ``PHASE_RESET`` wins over the clear, so the term needs no phase check.
* ``ready_count`` counts only in ``PHASE_RESET`` in 1.2, and its next state
  is built from an enable (``PHASE_RESET`` or reset) and its inverse. The
  enable gains ``ready_count < 16``, bits 2 to 4 take the same term in their
  increment, and the load of 2 is put between each bit's 1.2 next state and
  its flop.
* ``busy_previous`` is set to 1 by ``hresetn``, so its next state is a
  ``NAND2`` of the QN of ``u_busy_sync`` and ``hresetn``, as for the stages of
  that synchronizer.
* In 1.2 one ``OR2`` computes ``~ready_sync | busy_sync`` for the STATUS read
  of ``ahb_hrdata[1]``, the idle check of ``BUS_SAMPLE`` and the exits of
  ``BUS_WAIT``. ``BUS_WAIT`` must keep it, so the other two take new gates.

A net is counted as routed again when it is new or when a pin is added to it
or taken from it, as in 1.2. The 1.2 estimate missed existing nets whose pins
change (22 against 17), so every pin moved on an existing cell is counted
here. Fill and tap cells that are taken out and put back are not counted.

=============================  =====  ========  ============  ===========================================
Part                           Cells  New nets  Nets changed  Basis
=============================  =====  ========  ============  ===========================================
``busy_previous`` flop         1      1         0             one ``SDFHx1`` on ``hclk``
``busy_previous`` next state   1      1         2             ``NAND2`` of the QN of ``u_busy_sync`` and
                                                              the buffered ``hresetn``
STATUS and ``BUS_SAMPLE``      3      3         4             ``NAND2`` of the two QN for BUSY, to which
                                                              the STATUS term of ``ahb_hrdata[0]`` moves.
                                                              ``NOR2`` and ``OR2`` of BUSY and the QN of
                                                              ``u_ready_sync`` for the idle view and its
                                                              inverse, to which the STATUS term of
                                                              ``ahb_hrdata[1]`` and the ``BUS_SAMPLE``
                                                              check move. Changed: the true
                                                              ``busy_sync``, the 1.2 idle view and its
                                                              inverse, and the QN of ``u_ready_sync``
end of a dwell                 1      1         1             ``INV`` of the 1.2 ``ready_count == 15``
phase and ``core_busy``        0      0         2             two pins moved. Changed: the QN of
                                                              ``close_shift[1]`` and the ``OR4`` output
``core_ready`` clear           1      1         3             ``AO21`` of the ``PHASE_CLOSE`` decode and
                                                              the inverted dwell end. Changed: the QN of
                                                              ``commit_shift[1]`` and the two phase nets
``ready_count`` load           2      2         2             ``AO211`` of the two shift QN, the inverted
                                                              reset and the ``PHASE_RESET`` decode for the
                                                              inverted load, and an ``INV``
``ready_count`` enable         2      2         3             ``OR2`` of the 1.2 enable and the QN of
                                                              ``ready_count[4]``, and ``AO21`` of the reset
                                                              and the same two terms for the increment of
                                                              bits 2 to 4. Changed: the 1.2 enable, the QN
                                                              of ``ready_count[4]`` and the reset
``ready_count`` bits           5      5         5             ``AND2`` with the inverted load on bits 0,
                                                              2, 3 and 4, ``OR2`` with the load on bit 1.
                                                              Changed: the five 1.2 next-state nets
scan link                      0      0         1             one link in the ``hclk`` chain
clock leaf                     0      0         1             one ``hclk`` leaf
scan enable                    0      0         1             the scan enable of the new flop
hold buffer (margin)           1      1         0             one for the new flop, as in 1.2
Total                          17     17        25
=============================  =====  ========  ============  ===========================================

The estimate is 17 cells added and 42 nets routed again (17 new and 25
changed), so the goals allowed 34 cells and 84 nets. The mapping above was
evaluated against the 1.3 next states of the registers concerned on random
states of the 1.2 netlist, but the change may map to other cells, and
a rebuilt cone of ``ready_count`` or of the phase would be larger. The router
also routes neighbouring nets again to clear its first violations (41 nets
against 34 with changed pins in 1.2), which no count from the RTL gives. The
factor of two is meant to cover both.

Power and area (release 1.4)
----------------------------

Release 1.4 lays out both levels again for power and area, with the function,
ports, pins and outlines of 1.3. The measures below were chosen from the power
of the 1.3 core in the busy window of the idle-power run, at the typical
corner with the workload's activity, split by level and group
(``runs/attn_top/12_power_breakdown.rst``). The SRAMs are apart, as estimates
from their typical-only model.

======================================  ========  ========  ========
Group, 1.3 (mW)                         Top       Tiles     Core
======================================  ========  ========  ========
``clk`` buffers and inverters           4.14      26.87     31.01
clock gates                             0.04      1.07      1.11
register clock pins                     5.91      55.78     61.70
registers, data and outputs             4.16      35.45     39.61
logic                                   4.11      76.67     80.79
hold buffers                            1.59      2.80      4.39
setup and repair buffers                9.74      10.23     19.98
boundary buffers                        0.91      1.42      2.33
leakage, all Vt                         0.02      0.29      0.31
``hclk`` network                        0.06      --        0.06
standard cells                          30.69     210.58    241.27
SRAMs (estimate)                        37.99     --        37.99
======================================  ========  ========  ========

The clock network and the registers' clock pins carry 39% of the core, and
three of the tile's four groups sit in its processing elements. Leakage is
0.1%, so a higher Vt saves internal energy, not leakage. Each measure's
saving was estimated before the layout of 1.4, from these figures and from
trial runs on the layouts of 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 32

   * - Measure
     - Acts on (1.3)
     - Estimate
     - Basis
   * - tile tree to a leaf slew of 60 ps
     - tile ``clk`` buffers, 26.87 mW
     - 5.0 mW
     - 196 buffers in five levels against 238 in six, 0.62 mW a tile at
       global route
   * - tile recovery after routing: Vt raised and drive lowered at fixed bars
     - tile logic and buffers, 88.1 mW
     - 11.4 mW with the tree
     - the tile with its tree and the pass beside the 1.3 top: 229.9 mW
       against 241.3 mW
   * - top hold buffers fixed at their causes
     - top hold buffers, 1.59 mW, 3,213 cells
     - 0.8 mW, 160 um2
     - 3,213 buffers down to at most 1,600
   * - top tree for power, padded at the root
     - top ``clk`` buffers, 4.14 mW
     - 1 to 1.5 mW
     - about a third fewer buffers (476 to 322 after the tree on the new
       netlist), less the padding
   * - spare cells at the top
     - none
     - -0.05 mW
     - leakage and the clock pins of about 22 spare flops

The estimates add up to about 18 mW, so the core should come to about 223 mW,
under the goal of 229.2 mW (5% below 1.3) with room for the padding of the
top's tree and for the top's new layout. The recovery pass holds setup at
+10 ps at the slow corner and hold at +5 ps at the fast corner, on the flow's
own extraction, and leaves the tile's port cells alone, since the tile's
constraints stand in for the top's wires there. It may step the logic cells
down into their fractional drives (``xp``), which synthesis does not use.

An RTL change was also tried: each accumulator word's clock gate opened only
for a shift by a nonzero amount or the add of a nonzero product. It saved
15.9 mW on a fresh layout, but the locked testbench cannot catch the mutants
of its enable, and sign-off's mutant check does not run the RTL's assertions
(*Bagnolite-ATTN design review*, P3). The RTL of 1.4 is therefore that of 1.3,
and the change waits for a release whose testbench can grow.

Goals, each against 1.3: the busy window at most 229.2 mW with the idle share
within 15%, at most 1,600 hold buffers at the top, neither level's cell area
larger (5,401.8 and 3,519.4 um2, spare cells included), the mean clock
arrival at the top within 10 ps at every corner (*Bagnolite-ATTN design
review*, P1), and the outlines, pins, fanout rule, Vt share, flat timing and
port budgets as in 1.3.

Outline
-------

The starting utilizations fix the outline of each level, as derived in the
floorplan document (*Floorplan*, Sizes). Sign-off holds the die area of each
level to a goal, an upper bound that is the derived area rounded up, so a die
one row taller fails it.

==============  ===========================================  ===================  ==========  ==========
Level           Derivation                                   Outline (um)         Area (um2)  Goal (um2)
==============  ===========================================  ===================  ==========  ==========
``attn_tile``   68% of the scan netlist (5,136 um2), 70 um   113.616 x 70.000     7,953.12    7,960
                tall with four rows of margin on every side
``attn_top``    two columns of four tiles, and a spine       314.658 x 310.230    97,616.35   97,700
                at 62%, 87.426 um wide
==============  ===========================================  ===================  ==========  ==========

The areas are those of the routed layouts. The tiles stand in two columns of
four with 10.064 um channels, and the spine lies between them. The top's
outline has an aspect ratio of 1.014.
