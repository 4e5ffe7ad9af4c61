Port rules of release 1.4 against the interface
===============================================

Eight rules at the ports of ``attn_top`` were measured on the RTL of release
1.4 in the simulator and compared with the interface specification. The RTL
behaved well in every case. Two sentences were false and six rules were
missing or in the wrong order, and only the documents were changed. The probe
bench drove one job at a time with a 1.35 GHz ``clk`` and a 400 MHz ``hclk``
at one fixed phase, and counted handshakes only. It is not part of the
repository, because the change is to the documents alone, so no make target
repeats these figures.

Stall in a short last chunk
---------------------------

With ``s_axis_tvalid`` high in every cycle, every chunk of every job took one
transfer a cycle except a short last chunk after two or more full chunks:

.. code-block:: text

   probe: LENGTH 258 chunk 2 keys 2: low before its first key 0, during keys 0, during values 25; first key taken at edge 1133, low at edges relative to it: 6..30
   probe: SUMMARY LENGTH 258 full_chunks 2 last_keys 2 last_chunk_key_low 0 last_chunk_value_low 25 all_low_after_queries 25 29-2n 25

The last chunk ``c`` reuses the halves of chunk ``c - 2``. Its key half is
released in the cycle ending at ``W``, the edge that takes its first key
transfer, so its keys never wait. The value half is released 29 cycles later
(``VALUE_OFFSET`` in the feeder), and the input holds the head while the half
is full. The two-entry input takes value transfers at ``W + 2n`` and
``W + 2n + 1``, and ``s_axis_tready`` is low from cycle ``W + 2n + 2`` to
``W + 30``, which is ``29 - 2n`` cycles for ``n`` = 2 to 14. With one key both
value transfers fit in the input, and the second carries TLAST, which pauses
the port anyway. From 15 keys the release comes before the first value
transfer. After a single full chunk the last chunk uses half 1, which no
earlier chunk of the job wrote.

===========  ==============  ========================  ===============
``LENGTH``   Full chunks     Keys in the last chunk    Low cycles
===========  ==============  ========================  ===============
129 to 148   1               1 to 20                   0
257          2               1                         0
258 to 270   2               2 to 14                   ``29 - 2n``
271 to 276   2               15 to 20                  0
386, 391     3               2, 7                      25, 15
642          5               2                         25
3971         31              3                         23
4096         32              128                       0
===========  ==============  ========================  ===============

All 45 runs agree with the derivation. The sustained rate is not affected,
because the loss comes once a job, at its end.

Other rules
-----------

===========================  ================================  ================================================
Rule                         Interface before                  Measured
===========================  ================================  ================================================
query pacing                 ready high at most every other    ready low in the cycle after each query taken,
                             cycle                             high in back-to-back cycles when none is offered
missing TLAST, then START    later transfers discarded         START OKAY, next packet of 36 transfers taken
                             through the next TLAST            and discarded, STATUS 0x1, the job runs on the
                                                               packet after it with both flags 0; after a core
                                                               reset the job runs on its own packet
refused START                ERROR in data cycles 1 and 2      ``hreadyout``, ``hresp`` 0,0 then 0,1 then 1,1
                                                               (LENGTH 0, 4,097 and a running job alike)
STATUS write                 OKAY, wait states not given       zero wait states, OKAY, STATUS unchanged
core reset, then discard     not ready 16 cycles, then         ready set by edge 3 after a one-cycle reset and
                             discard                           by edge 7 after five cycles, discard from the
                                                               next edge, state 00 for 16 and 20 cycles
ready after a job's last     low while no job runs             low in all 491 offered cycles up to the commit,
transfer                                                       set on the edge after it
===========================  ================================  ================================================

The clock range of the handshake was not simulated. Its lower bound is the
specification's rule 5 at a 1.35 GHz ``clk``, and its upper bound the
400 MHz at which the AHB side is timed.

Not measured: other ``hclk`` phases, a ``LENGTH`` other than 5 for the
rules in the second table, the output data, and the effect of a short last
chunk on ``cycles_per_key`` of a job that has one.
