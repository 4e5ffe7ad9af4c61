Bagnolite-ATTN interface specification
======================================

This is what you see at the ports and registers of ``attn_tile`` and
``attn_top``, in enough detail to verify either level from its ports. Cycle
numbers count edges of the clock named in each section. A signal "in cycle n"
is sampled at the rising edge that ends cycle n.

attn_tile
---------

Ports
~~~~~

==================  ====  =====  ============================================================
Port                Dir   Width  Meaning
==================  ====  =====  ============================================================
clk                 in    1      gated core clock from the top
rst_n               in    1      synchronous reset, active low, registered in the top
key_valid           in    1      a query or key beat is on ``key_data``
key_first           in    1      with ``key_load``: query beat 0; without: beat 0 of the job's first key
key_load            in    1      the beat is a query beat
key_data            in    128    beat; byte ``p`` is vector element ``16b + p`` of beat ``b``
value_valid         in    1      a value beat is on ``value_data``
value_data          in    128    value beat, laid out as key beats
scale               in    16     SCALE of the job, stable from the query load to the drain
drain_start         in    1      one-cycle pulse that starts the result drain
result_valid        out   1      a result beat is on ``result_data``
result_last         out   1      the beat is beat 16 of the drain
result_data         out   128    result beat
scan_en             in    1      scan enable; also the test enable of every clock gate
scan_in             in    4      scan chain inputs
scan_out            out   4      scan chain outputs, low until the chains are stitched
==================  ====  =====  ============================================================

Every output is driven by a register.

Timing
~~~~~~

* Query beats: ``key_valid`` and ``key_load`` high. The beat with ``key_first``
  high is beat 0 and clears the accumulators, the row sum, the maximum's valid
  flag and the query beat count. Beats 1 to 3 follow in order, with any number
  of idle cycles between them.
* Keys: ``key_valid`` high and ``key_load`` low for exactly four consecutive
  cycles, beat 0 first. ``key_first`` is high on beat 0 of the first key of a
  job and low otherwise. Keys may follow each other with no gap, or with any
  number of idle cycles between them.
* Values: the four value beats of a key are on the value port in cycles 29 to
  32, counted from the key's beat 0 on the key port (``T_VALUE`` = 29), with
  ``value_valid`` high. Any other offset gives wrong results.
* Drain: a ``drain_start`` pulse in cycle ``D`` gives result beats 0 to 16 in
  cycles ``D + 2`` to ``D + 18``, with ``result_valid`` high and
  ``result_last`` high on beat 16 alone. ``result_valid`` is low in every other
  cycle. A drain does not change the tile's state, so a second drain gives the
  same beats.
* A query load or a drain may start 50 cycles after the last key's beat 0, and
  not earlier. A query load and a drain must not overlap.
* ``key_valid`` and ``value_valid`` with ``key_load`` low before any query load
  after reset give undefined results but no hang.

Result beat ``n`` (n = 0 to 15) holds the accumulators of element ``n``:
bits ``32b+31:32b`` hold the accumulator of output dimension ``16b + n``.
Beat 16 holds the row sum in bits 31:0, the maximum in bits 63:32 and zeros in
bits 127:64.

Reset
~~~~~

``rst_n`` low in any cycle resets the tile's control: no result beat is sent,
keys and values in flight are dropped, and the maximum's valid flag is
cleared. Accumulators and the row sum are cleared by the next query load, not
by reset. A reset may be one cycle long. The tile accepts a query beat in the
first cycle after ``rst_n`` returns high.

attn_top
--------

Ports
~~~~~

=====================  ====  =====  ==========================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ==========================================================
clk                    in    1      core clock
rst_n                  in    1      core reset, synchronous to ``clk``, active low
s_axis_tvalid          in    1      input stream
s_axis_tready          out   1
s_axis_tdata           in    256
s_axis_tlast           in    1
m_axis_tvalid          out   1      output stream
m_axis_tready          in    1
m_axis_tdata           out   128
m_axis_tlast           out   1
hclk                   in    1      AHB clock
hresetn                in    1      AHB reset, synchronous to ``hclk``, active low
ahb_hsel               in    1      AHB-Lite slave select
ahb_haddr              in    12
ahb_htrans             in    2
ahb_hwrite             in    1
ahb_hsize              in    3
ahb_hwdata             in    32
ahb_hready             in    1
ahb_hreadyout          out   1
ahb_hrdata             out   32
ahb_hresp              out   1
scan_en                in    1      scan enable
scan_in                in    37     chains 0 to 31 pass through the tiles (tile ``t`` chain ``i`` is ``4t + i``)
scan_out               out   37     chains 32 to 36 are low until the top's chains are stitched
=====================  ====  =====  ==========================================================

Stream outputs and AHB outputs are driven by registers. Stream inputs are
registered before any logic but the ready.

Registers
~~~~~~~~~

All registers are 32 bits wide at word addresses. Only word transfers (HSIZE
``010``) to the four addresses below are accepted. Any other address (bits
11:4 not zero), size or an unaligned address gets a two-cycle ERROR response
and has no effect.

=======  ======  ======  =====  ==============================================================================
Offset   Name    Access  Reset  Fields
=======  ======  ======  =====  ==============================================================================
0x000    SCALE   RW      0      15:0 SCALE, the unsigned fraction ``SCALE / 2^16``; 31:16 read 0
0x004    LENGTH  RW      0      12:0 keys in the next job, 1 to 4,096; 31:13 read 0
0x008    CTRL    W       --     0 START; reads 0
0x00C    STATUS  R       --     0 BUSY, 1 READY, 2 FRAME_ERROR, 3 EARLY_LAST; 31:4 read 0
=======  ======  ======  =====  ==============================================================================

* BUSY is 1 while the synchronized core state reads busy, and for one
  ``hclk`` cycle after it stops reading busy. READY is 1 while the
  synchronized state reads idle and ready and BUSY is 0, so at the end of a
  job BUSY falls and READY rises in the same cycle. Both 0 means the core is
  in reset or in the 16 cycles after it.
* At a commit and at the end of a job the core's state passes through 11
  (busy and ready) for 16 core cycles, which the specification gives edge by
  edge (*Bagnolite-ATTN specification*, section "State dwell"). A START is
  accepted only once STATUS reads READY.
* After ``hresetn``, with the core idle, STATUS reads BUSY in the first three
  ``hclk`` cycles after ``hresetn`` returns high and READY from the fourth.
* FRAME_ERROR is 1 when the last job ended on a misplaced TLAST. It is valid
  while BUSY is 0, is cleared when a START is committed, and is cleared by a
  core reset.
* EARLY_LAST is 1 when the last job ended on an early TLAST. It is 0 when
  FRAME_ERROR is 0 or when the packet ran past ``16 + 4 * LENGTH`` transfers.
  It is set in the core cycle in which FRAME_ERROR is set by an early TLAST,
  is cleared with FRAME_ERROR, and is valid whenever FRAME_ERROR is. Both flags hold their
  final values from the first read in which BUSY reads 0 after a job.
* A core reset clears READY, FRAME_ERROR and EARLY_LAST in one core cycle,
  and their synchronizers can take the new values one ``hclk`` cycle apart.
  For one ``hclk`` cycle after a core reset starts, STATUS can therefore mix
  old and new values: READY 1 with FRAME_ERROR 0, or FRAME_ERROR 1 with
  EARLY_LAST 0. EARLY_LAST never reads 1 beside FRAME_ERROR 0.
* An ``hresetn`` alone restarts the synchronizers and leaves the core's flags
  as they are. FRAME_ERROR and EARLY_LAST read 0 in the first two ``hclk``
  cycles after ``hresetn`` returns high, while STATUS reads BUSY, and then
  follow the core's flags again.
* SCALE and LENGTH written while a job runs apply to the next job; the running
  job keeps the values captured at its start.
* A write to STATUS, or to CTRL with bit 0 low, has no effect and gets OKAY.

Releases 1.0 to 1.2 had neither the dwell nor the second sample of the busy
bit. At the end of a job they cleared BUSY 14 core cycles and one ``hclk``
cycle earlier, and after ``hresetn`` they read BUSY in the first two ``hclk``
cycles only. When the busy and ready synchronizers resolved one ``hclk`` cycle
apart, they could read 00 for one ``hclk`` cycle at the end of a job, and
answer ERROR to a START whose job the core had committed (design review, E3
and E4). Releases 1.0 and 1.1 read STATUS bit 3 as 0.

Transfer timing
~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high in its address phase. IDLE and BUSY transfers get a zero-wait OKAY.
SEQ and NONSEQ are treated alike.

* Reads of SCALE, LENGTH, CTRL and STATUS: zero wait states, OKAY. The read
  data is the register's value at the end of the address phase. A read whose
  address phase coincides with the data phase of a write to the same register
  returns the written value.
* Writes of SCALE, LENGTH and STATUS: zero wait states, OKAY. SCALE and
  LENGTH take ``ahb_hwdata`` at the end of the data phase.
* ERROR: in the first cycle of the data phase ``ahb_hreadyout`` is low and
  ``ahb_hresp`` high, in the second both are high.
* Writes of CTRL: ``ahb_hreadyout`` is low in the first cycle of the data
  phase, in which ``ahb_hwdata`` is sampled. With bit 0 low the next cycle
  ends the transfer with OKAY. With bit 0 high the write is a START:

  ====================================================  =======================================
  Condition, tested in the first data-phase cycle         Response
  ====================================================  =======================================
  LENGTH is 0 or above 4,096                            ERROR
  the synchronized state does not read idle and ready   ERROR
  otherwise                                              request raised; wait states until the
                                                         answer, then OKAY (job started) or
                                                         ERROR (core reset, no job)
  ====================================================  =======================================

  A refused START gets the ERROR response in the second and third cycles of
  the data phase. An OKAY means that exactly one job was committed. An ERROR
  means that no job runs.

The START handshake and STATUS behave as stated here for ``clk`` at 1.35 GHz
and an ``hclk`` above 368.2 MHz (a period below 2.716 ns) and at most 400 MHz,
at which the AHB side is timed. The lower bound comes from the request's way
back into the core after a core reset, and the derivation is in the
specification (*Bagnolite-ATTN specification*, section "Lowest ``hclk``
frequency"). At the nominal 400 MHz that rule keeps 0.65 ns of margin.

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  ==============================================
Case                                                Outcome
==================================================  ==============================================
START while a job runs or while results wait to     ERROR; the running job is unaffected
drain into a busy result SRAM
START at the end of a job, before STATUS reads      ERROR, with no effect
READY
START while the core is in reset or in the 16       ERROR
cycles after it
START in the first ``hclk`` cycle after             ERROR, because the synchronizers read busy
``hresetn`` returns high
core reset while a START is held                    ERROR if the reset comes before the commit;
                                                    OKAY, then the job aborted, if after. A
                                                    reset within about one ``hclk`` period of
                                                    the commit can give either answer, and no
                                                    job runs either way
AHB reset while a START is held                     no response (the master is reset too); the
                                                    job starts only if the core committed before
                                                    the request fell
writes to SCALE or LENGTH during a START's wait     impossible: the bus is held
STATUS read in the cycle after a START's OKAY       BUSY
read in the cycle after a write, same register      the written value
STATUS read in the ``hclk`` cycle in which a core   old and new values of READY, FRAME_ERROR and
reset reaches the synchronizers                     EARLY_LAST can mix, as stated under Registers
LENGTH of 0, 4,097 to 8,191                         START refused with ERROR
==================================================  ==============================================

Input stream
~~~~~~~~~~~~

A job's input is one packet of ``16 + 4L`` transfers, in this order:

1. 16 query transfers. Transfer ``2t`` holds query beats 0 (bits 127:0) and 1
   (bits 255:128) of tile ``t``, transfer ``2t + 1`` beats 2 and 3.
2. For each chunk of 128 keys (the last chunk holds the rest, 1 to 128): two
   transfers for each key of the chunk, in key order (beats 0 and 1, then beats
   2 and 3, low half first), then two transfers for each value of the chunk in
   the same layout.

``s_axis_tlast`` is high on the last transfer. ``s_axis_tready`` is low from
a job's last transfer until the next START is committed, except while
discarding. During the query transfers it is low in the cycle after each query
transfer is taken. During keys and values it is high in every cycle in which
the write can proceed, so a source at full rate sees no stall after the first
chunk, except that a last chunk of ``n`` = 2 to 14 keys after two or more full
chunks waits ``29 - 2n`` cycles in its values for the value half that the
chunk two before still reads.

Transfers are counted from 0 at the first transfer of the packet, and ``L`` is
the job's LENGTH. FRAME_ERROR and EARLY_LAST are given as STATUS reads them
once BUSY reads 0.

=====================================  =======  ===========  ==========  ========================================
Case                                   Packet   FRAME_ERROR  EARLY_LAST  Input
=====================================  =======  ===========  ==========  ========================================
TLAST on transfer ``16 + 4L - 1``      sent     0            0           The job takes its transfers.
TLAST on an earlier transfer (early)   none     1            1           The transfer is taken and the job ends:
                                                                         no new key is read, the keys already
                                                                         read finish, and the tiles are cleared
                                                                         by the next query load.
no TLAST on transfer ``16 + 4L - 1``   sent     1            0           The job completes on its first
(missing)                                                                ``16 + 4L`` transfers, and later
                                                                         transfers are taken and discarded
                                                                         through the next TLAST.
core reset in mid-packet               none     0            0           After reset, transfers are taken and
                                                                         discarded through the next TLAST or
                                                                         until a START is committed. A source
                                                                         cut by a core reset must finish its
                                                                         packet before software writes START.
transfers offered while no job runs    --       unchanged    unchanged   Not taken (``s_axis_tready`` low),
                                                                         except while discarding after a reset
                                                                         or a missing TLAST.
=====================================  =======  ===========  ==========  ========================================

A packet that ran long holds the job's results only if the source lost just
its TLAST. The input then discards the next packet too, and STATUS does not
show it, so software that sent exactly ``16 + 4L`` transfers resets the core,
once the job's result packet has been received, before its next START. A
source that sent more keys than LENGTH gets a packet whose values are shifted
against their keys, and the core cannot tell it from a good one.
With LENGTH 100 and a packet of 101 keys (``16 + 4 * 101`` = 420 transfers,
TLAST on the last), the core takes transfers 216 and 217, which hold the
source's key 100, as value 0, so every weight meets the previous key's value.
The job ends at transfer 415 with FRAME_ERROR 1 and EARLY_LAST 0, sends the
corrupted packet and discards transfers 416 to 419. When STATUS reads
FRAME_ERROR 1 with EARLY_LAST 0, software must therefore compare its own key
count with LENGTH before it keeps the packet.

Output stream
~~~~~~~~~~~~~

Each job that completes sends one packet of 136 beats: the 17 result beats of
tile 0, then tile 1, up to tile 7, in the layout of the tile's result port.
``m_axis_tlast`` is high on beat 135. ``m_axis_tvalid`` stays high until its
beat is taken, and ``m_axis_tdata`` and ``m_axis_tlast`` are stable meanwhile.
Packets leave in job order. With ``m_axis_tready`` held high the stream sends
four beats in every five cycles, because the SRAM read is issued on a credit
that returns a cycle after each beat is taken, so a packet takes 170 cycles.

A core reset cuts a packet: ``m_axis_tvalid`` falls with no TLAST, and the
next beat sent is beat 0 of a later job. A receiver that is not reset with the
core sees one packet longer than 136 beats and can drop it on that length.
An AHB reset does not affect the output stream.

Throughput
~~~~~~~~~~

With ``s_axis_tvalid`` high in every cycle and ``m_axis_tready`` high, the
input takes one transfer in every cycle after the query transfers, except in
the stall of a short last chunk given under "Input stream", so a 4,096-key job
streams at exactly four cycles a key. A job may start while the previous job's
packet is still leaving.

Test ports
~~~~~~~~~~

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1, every
clock runs at 10 ns and the chains shift one bit per cycle. ``scan_out[36:32]``
and the tiles' ``scan_out`` are low until the chains are stitched in the
layout.
