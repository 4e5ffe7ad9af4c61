Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading of the plan added the cases C1 to
C3. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Test names are the benches' runs (``top:`` for the top testbench, ``tile:``
for the tile testbench) and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Value SRAMs read and written in one cycle: with "issue key j once value
       j is written", value reads of a chunk overlap its own value writes for
       about 225 cycles, giving wrong values or a stall to 6 to 8 cycles a key.
     - serious
     - Key reads start when the chunk's last value transfer is accepted;
       trigger latency no longer than the write pipeline, which is shorter
       than ``T_VALUE``; key half handed back the cycle after its last read,
       decoded from the read count; reads win over writes.
     - Assertion in ``attn_sram_256x128``; ``top:workload`` (results and
       ``cycles_per_key``); ``top:pauses`` (pauses at every point of the last
       40 value transfers and one of 600 cycles).
   * - R2
     - Synchronous resets never reach registers behind closed clock gates:
       X tile state, a spurious ``m_axis_tvalid`` from all ones, a tile that
       resumes an old drain.
     - serious
     - Reset-hold term ORed into every gate enable, held for the reset
       pipeline depth plus two cycles; resets of one cycle are legal.
     - ``make poweron``, the four-state power-up run of the top
       (``tb/attn_top_poweron_tb.sv``);
       gate-level simulation from all ones; ``top:core_reset`` (reset in
       mid-drain, then a bit-exact job of 136 beats).
   * - R3
     - STATUS reads idle between START and the core's busy, so a second START
       is accepted.
     - serious
     - START is answered only once the synchronized state reads busy, and the
       core holds busy until it sees the request low. A separate ``hclk`` busy
       bit is not needed, because the answer itself waits for busy.
     - ``top:status`` (STATUS every cycle for ten cycles after START, START
       again in each of the first eight: BUSY and ERROR).
   * - R4
     - Latency not observable at the tile ports: an extra weight-unit stage
       with one value-port register fewer keeps ``T_VALUE`` and breaks 32.
     - minor
     - The value port is registered exactly once; an RTL assertion checks
       that each weight leaves exactly 30 cycles after its beat 0.
     - ``tile:latency_early``, ``tile:latency_late``; fault
       ``weight_unit_extra_stage`` must fire the assertion.
   * - R5
     - No path given for the query transfers.
     - minor
     - Queries go from the input register to the tiles, one beat a cycle.
     - Every case has a different query in each tile.
   * - R6
     - The kit's SRAM model ORs writes, starts at X and cannot hold its read
       under back-pressure.
     - minor
     - Own behavioural model with plain writes; two-entry skid buffer behind
       the result SRAM read.
     - ``top:random`` (three or more chunks, ``m_axis_tready`` toggling).
   * - R7
     - Gating the drain path on job activity stops the output stream.
     - minor
     - The output side stays enabled while unsent words remain or
       ``m_axis_tvalid`` is high.
     - ``top:workload`` counts all 136 beats and starts its idle window after
       the last.
   * - R8
     - START races a core reset: a START shortly after ``rst_n`` falls gets
       OKAY and runs after reset; a request pending across a short reset
       restarts an aborted job.
     - serious
     - Request with an answer; 16 cycles of not ready after reset; accept
       only a request seen low since reset; one encoded state level;
       synchronizers reset to busy; commit three cycles after capture.
     - ``top:start_race`` (core reset edge swept from 10 cycles before to 20
       after a START data phase, widths 1, 2, 3 and 20);
       ``top:ahb_reset`` (STATUS and START in the first cycle after it).
   * - R9
     - LENGTH and TLAST errors hang or misframe the stream.
     - serious
     - LENGTH 0 or above 4,096 refused; 13-bit counts; TLAST checked against
       LENGTH; resync through the next TLAST after a core reset.
     - ``top:ahb_regs`` (LENGTH 0, 4,097 and 8,191 refused); ``top:random``,
       ``top:status``, ``top:core_reset`` and ``top:framing`` (LENGTH 1, 127,
       128 and 129); ``top:workload`` (4,096); ``top:framing`` (TLAST early
       and missing); ``top:core_reset`` (reset after 1,000 transfers with
       the source continuing, then two jobs; reset at output beat 50).
   * - R10
     - The result SRAM is overwritten under long back-pressure.
     - serious
     - A drain waits until its result SRAM has been sent.
     - ``top:backpressure`` (TREADY low across three jobs).
   * - R11
     - A slave that registers its AHB inputs cannot answer IDLE with zero
       wait states or give a timely ERROR.
     - serious
     - Outputs registered, inputs decoded from the pins.
     - AHB protocol assertions in the top testbench; ``top:ahb_regs``.
   * - R12
     - A commit check at capture plus two can pass on a metastable first
       stage; the crossing bound lacked ``-ignore_clock_latency``.
     - minor
     - Commit at capture plus three; ``set_max_delay -ignore_clock_latency``
       with ``set_false_path -hold``.
     - Sign-off ``crossings`` and ``constrained``; ``top:start_race``.
   * - R13
     - With ``scan_en`` held at 1 in the flow, shift paths behind clock gates
       get no hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free; sign-off modes hold it.
     - Sign-off hold in ``shift`` at the fast corner; scan shift simulation.
   * - R14
     - Top utilization of 62% is unreachable when SRAMs are left out of the
       count.
     - serious
     - Top utilization counts standard cells plus SRAM footprints over the
       spine area.
     - Floorplan check on the placed top.
   * - R15
     - The tile outline of 96 x 70 um is too small for 5,800 scan flops and
       32 multipliers.
     - serious
     - Tile sized at 68% of the scan netlist.
     - First tile synthesis with scan swap; floorplan check; global-route
       overflow.
   * - R16
     - A single-cycle multiply-add per element needs over 35% SLVT.
     - serious
     - Products registered one cycle ahead; accumulator shift applied while
       idle; one add per cycle.
     - Placed slack of ``attn_tile`` at SS; SLVT share script.
   * - R17
     - Single-point bumps read 2.7% of drop at the top.
     - serious
     - Source points along the M9 straps under each 16 um pad; wide M8 and
       M9 straps; 0.5% tile and 2.5% top shares.
     - Sign-off ``ir`` on the routed top and tile.
   * - R18
     - The spine strip beside the middle SRAM row is over-full.
     - minor
     - Outer strips serve outer pins; AHB slave in a row gap or the centre.
     - Strip density at the first top placement.
   * - C1
     - An AHB read in the cycle after a write to the same register returns
       the old value with a zero-wait OKAY.
     - serious
     - HWDATA is forwarded into the read data when the read's address phase
       meets the write's data phase at the same register.
     - ``top:ahb_regs`` (back-to-back write and read of SCALE and LENGTH).
   * - C2
     - An early TLAST leaves valid value beats frozen in gated tiles, which
       add into the next job's accumulators; or a packet is sent under one
       reading and not the other.
     - serious
     - An early TLAST stops key reads at a key boundary, keeps the tile
       clocks until every key already read has passed, sends no packet and
       sets FRAME_ERROR. The next query load clears the tiles.
     - ``top:framing`` (early TLAST, then a good job at once, bit-exact).
   * - C3
     - STATUS stays busy for ever when the core's busy state is shorter than
       an ``hclk`` period.
     - serious
     - The core holds busy until it sees the request low, and the slave
       answers from the busy level itself; a core reset reads not ready.
     - ``top:framing`` (START whose first transfer carries TLAST, STATUS
       polled until idle); ``top:core_reset`` (core reset just after OKAY).
   * - F1
     - The tile's serpentine of fenced element registers (four rows of four)
       overflows global routing by 33,381 tracks: the result select brings
       128 bits from every element to the east edge, and fenced registers
       push each element's logic into the gaps between fences, so about
       2,700 nets cross one column boundary against about 2,470 tracks.
     - serious
     - Only the weight unit and its logic are fenced, beside the value and
       result pins, and the fence is released after global placement. The
       placer keeps the chain in rough order, element 0 toward the key pins
       and element 15 beside the weight unit. Hops of the chain are no
       longer all between neighbours.
     - Tile global route (run record *Tile global route overflow from the register fences*); routed
       setup and hold of ``attn_tile`` at SS and FF.
   * - F2
     - The key SRAMs of the middle row faced outward, so their read data had
       to cross back over the SRAM on M6 beside the beat distribution, and
       global routing of the placed top overflowed by 1,123 tracks beside
       tiles 1, 2, 5 and 6.
     - minor
     - Those two SRAMs face the empty centre slots, where the feeders sit.
     - Top global route (run record *Top placement: middle-row SRAMs turned to the island*).

Release 1.1
-----------

The change of release 1.1, a boundary buffer at each south input and a clock
buffer at ``clk``, was reviewed before the layout work against the same
requirements. Its cases B1 to B6 follow the rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - With a 0 ps input edge every input of the top's model agrees with the
       layout within 0.13 ps except ``m_axis_tready``, whose fast-corner
       setup is 2.3 ps optimistic at a register behind a clock gate. A pin
       buffer does not remove this error.
     - serious
     - The cause is the model writer, which follows no arc that starts at an
       output pin (the full adder's CON to SN on the drain's skid counter).
       The top's views now time each check table of an input whose paths
       pass such an arc with and without it and add the difference
       (``flow/model_output_arcs.tcl``).
     - ``make model-check`` at the fast corner on ``m_axis_tready``; the run
       record *Timing models of the top*.
   * - B2
     - Any cell within 10 um of an AHB, ``hresetn`` or ``hclk`` pin on the
       west edge would stand in a plain channel, which the floorplan rule
       keeps free of cells.
     - serious
     - No buffers there. These ports keep the 1.0 structure, and their model
       error stays an open item with its figures and cause.
     - The floorplan check (no AHB, ``hresetn`` or ``hclk`` port on the list
       of first cells) and the model check's AHB and ``hclk`` rows.
   * - B3
     - ``scan_in[32]`` to ``scan_in[36]`` have no loads until the scan stitch
       after global placement, which connects the first flop to the port net
       itself, so a buffer placed before global placement would be bypassed.
     - serious
     - The stitch adds and fixes these five buffers right after it connects
       the chains, and each chain starts from its buffer's output.
     - The floorplan check's first-cell rule on the placed and routed top,
       and the model check at ``scan_in[36]``.
   * - B4
     - The first plan put the ``hclk`` and ``hresetn`` buffers in the south
       band, 250 um of wire from their pins on the west edge.
     - minor
     - The band holds the buffers of ``clk``, ``rst_n`` and the stream and
       scan inputs only.
     - The floorplan check's list of first cells and its distance rule.
   * - B5
     - The layout constraints drove the inputs with a fixed 15 ps edge, where
       sign-off uses ``BUFx4_ASAP7_75t_R``, so the flow read the stream inputs
       at +65.1 ps where sign-off read +14.4 ps, and repair would not act on
       the cost of a pin buffer.
     - minor
     - The layout constraints drive every input with ``BUFx4_ASAP7_75t_R``
       into 5 fF loads. Synthesis and the timing views keep the fixed edge.
     - The flow's and sign-off's worst stream input slack side by side on the
       1.1 layout (run record *Top boundary buffers*).
   * - B6
     - ``--release`` holds the main figures within 2% of the recorded ones,
       so a new layout fails against the record of 1.0.
     - minor
     - A ``--record`` run of the 1.1 layout first, then ``--release``.
     - Both runs in the sign-off record of release 1.1.

Release 1.2
-----------

The change of release 1.2, STATUS bit 3 EARLY_LAST, was reviewed before its
layout work against the same requirements. Its cases E1 and E2 follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - With LENGTH 100 and a source that sends 101 keys (``16 + 4 * 101``
       transfers, TLAST on the last), the core takes transfers 216 and 217
       (the source's key 100) as value 0, so every weight meets the previous
       key's value. ``input_missing_last`` fires at transfer 415, FRAME_ERROR
       is 1 and EARLY_LAST 0, and the corrupted packet is sent. The plan read
       this status as good results.
     - serious
     - FRAME_ERROR 1 with EARLY_LAST 0 means that the packet ran past
       ``16 + 4 * LENGTH`` transfers. The interface states that the packet
       holds the job's results only if the source lost just its TLAST, and
       that software compares its own key count with LENGTH.
     - ``top:early_last`` (LENGTH 127 with a 128-key packet: FRAME_ERROR 1,
       EARLY_LAST 0, one packet) and ``top:framing`` (a correctly sized
       packet without TLAST). The fault
       ``tests/faults/early_last_on_missing_tlast.patch``, which sets
       EARLY_LAST on a missing TLAST, must fail the bench. The model's
       self-test checks the framing outcomes and the values that the core
       takes from a 101-key packet with LENGTH 100.
   * - E2
     - After an early TLAST (READY, FRAME_ERROR and EARLY_LAST all 1) a core
       reset clears ``core_ready``, ``frame_error`` and ``frame_early`` on one
       ``clk`` edge. Their synchronizers can resolve one ``hclk`` cycle apart,
       so a STATUS read can return EARLY_LAST 1 with FRAME_ERROR 0.
     - minor
     - EARLY_LAST reads as the AND of the two synchronized flags. The
       interface states that STATUS can mix old and new values for one
       ``hclk`` cycle after a core reset starts.
     - The assertion ``early_last_with_frame_error`` on every STATUS read of
       the top testbench, which ``make skew`` exercises with every
       synchronizer skewed and core resets with both flags set. The fault
       ``tests/faults/early_last_without_and.patch`` must fail ``make skew``.
       ``top:early_last`` reads STATUS in every ``hclk`` cycle around core
       resets with the flags set.

The skew run of the 1.2 testbench, in which every synchronizer may take one
cycle more at random, showed two more cases in the START handshake. They were
not fixed in release 1.2, whose change was limited to EARLY_LAST. Release 1.3
fixed both.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E3
     - At a commit ``core_busy`` rises only two ``clk`` cycles before
       ``core_ready`` falls, so the state level passes through 11 for 1.5 ns,
       less than one ``hclk`` period. When the busy synchronizer takes one
       cycle more than the ready synchronizer, the slave reads 00 while it
       holds a START in its wait state and answers ERROR, though the core has
       committed the job and runs it. Seen at about 4,982 ns into the
       ``early_last`` run with every synchronizer skewed.
     - serious
     - Fixed in release 1.3: the 11 state lasts ``STATE_DWELL`` = 16 core
       cycles at a commit, so the slave sees busy no later than the loss of
       ready.
     - ``make skew``, with every synchronizer skewed and back-to-back STARTs,
       checks that a START answered OKAY runs exactly one job and that after
       one answered ERROR no job runs. The fault
       ``tests/faults/both_bits_at_once.patch`` (10 to 01 on one edge at a
       commit) must fail it. In release 1.3 the same run on the 1.2 RTL
       failed on E3 and E4, as it must.
   * - E4
     - At the end of a job ``core_ready`` rises two ``clk`` cycles before
       ``core_busy`` falls. With the same skew a STATUS read can give 00
       (neither busy nor ready) for one ``hclk`` cycle, which the interface
       reserves for a core in reset. Seen as STATUS ``0xC`` in the skew run.
     - minor
     - Fixed in release 1.3: the 11 state lasts 16 core cycles at the end of
       a job, and BUSY and READY change on the same ``hclk`` edge (H1).
       Releases 1.0 to 1.2 keep it as a known limit, which the interface
       states.
     - ``make skew`` checks that STATUS never reads 00 except from a core
       reset until READY rises after it. With the second busy sample a
       two-cycle closing dwell brings no 00 to the ports, so the run also
       checks the length of each dwell at the synchronizers' inputs. The
       fault ``tests/faults/dwell_at_commit_only.patch`` (a closing dwell of
       two cycles) must fail that check.

Release 1.3
-----------

The change of release 1.3, a dwell of 16 core cycles in the 11 state and a
second sample of the synchronized busy bit, was reviewed before its layout
work against the same requirements. Its cases H1 to H3 follow. This table
gives no results. The release notes of 1.3 hold them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - A START commits at core edge ``C`` and the level is 11 until
       ``C + 16``. A one-cycle core reset clears both bits on one edge at
       ``C + 8``. When ``u_ready_sync`` takes the change one ``hclk`` edge
       after ``u_busy_sync``, STATUS reads READY 1 with BUSY 0 for one cycle,
       and software that polls for the end of a job waits for a packet that
       never comes. The dwell widens the window for this from 4 to 32 core
       cycles a job.
     - serious
     - The slave keeps ``busy_sync`` one more ``hclk`` cycle in
       ``busy_previous``, set by ``hresetn``. BUSY reads 1 until ``busy_sync``
       has been low on two edges in a row, and READY and the idle check of
       ``BUS_SAMPLE`` need the same, so BUSY and READY still change together
       at the end of a job. A second sample for READY alone would read 00 for
       one ``hclk`` cycle after every job.
     - ``make skew``, with a core reset during each dwell and an ``hresetn``
       alone during each dwell, checks that READY never reads 1 from a core
       reset until the end of its hold. The fault
       ``tests/faults/ready_without_second_busy_sample.patch`` must fail it.
       ``make poweron`` checks that the new flop leaves reset known.
   * - H2
     - The lowest ``hclk`` frequency was taken from the dwell alone, 169 MHz
       (2 / 11.85 ns), which leaves out the crossing's bound and the other
       rules of the handshake. At 200 MHz, after a one-cycle core reset while
       idle, a late ``u_ready_sync`` lets ``BUS_SAMPLE`` see the core idle.
       The request reaches the core after ``PHASE_RESET`` and commits at
       19.26 ns, and the slave reads 00 at 19.9 ns and answers ERROR while the
       job runs.
     - serious
     - The specification derives the lowest ``hclk`` from every rule: the
       dwells, ``READY_HOLD`` against the ``hclk`` periods that a core reset
       must stay visible, and the request's way back into the core, each with
       the crossing's bound of one core period. The result is 368.2 MHz, bound
       by the request's way back, against the plan's estimate of about
       310 MHz. The interface states it.
     - The specification's derivation with its cycle counts (*Bagnolite-ATTN
       specification*, section "Lowest ``hclk`` frequency"). The model's
       self-test (``make model-test``) checks each rule's bound against a
       search of ``hclk`` phases, crossing delays and extra synchronizer
       edges, on both sides of the bound, and finds this case at 200 MHz.
   * - H3
     - With ``rst_n`` such that the core reset lands one cycle after a commit,
       ``core_busy`` is high for 0.74 ns, and in most ``hclk`` phases
       ``u_busy_sync`` never sees it. The slave answers ERROR although the
       core raised ``job_start``. The reset ends the job, so no job runs.
     - minor
     - The interface states that a core reset within about one ``hclk``
       period of a commit gives that START ERROR or OKAY, and that no job
       runs either way. The skew run checks that no job runs after an ERROR
       (no packet, the input discarded), not the internal commit.
     - ``make skew`` with a core reset in the cycle after a commit.

Release 1.4
-----------

The plan of release 1.4, a new layout of both levels for power and area with
the function of 1.3, was reviewed before its layout work against the same
requirements. Its cases P1 to P6 follow. The release notes of 1.4 hold the
results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Every port budget counts from the mean clock arrival at the registers,
       and the die's tree and the router's registers are balanced against
       1.3's (422.9 ps for ``clk`` at SS). A tree built for power that loses
       a level moves the mean about 35 ps earlier. Sign-off still passes
       against the new mean, but on the die the router's inputs to the core
       lose 35 ps of setup and the core's outputs 35 ps of the router's hold,
       in all 64 cores.
     - serious
     - The mean arrival of ``clk`` and ``hclk`` at the top's registers stays
       within 10 ps of 1.3's at each corner (``clk`` 422.9, 312.7 and
       249.6 ps, ``hclk`` 136.5, 97.4 and 75.7 ps at SS, TT and FF), padded at
       the root where a tree gets shorter. The integration notes give the new
       figures.
     - Six goals on sign-off's ``clock_arrival`` figures in
       ``signoff/attn_top.toml``, and the clock table of the 1.4 top at three
       corners in the release record.
   * - P2
     - The floorplan check holds every flop to be a scan flop on one chain,
       once. A spare flop with its clock tied cannot shift, and an unclocked
       register fails the clock checks. The plan's mix also counted one flop
       an ECO, where 1.2 took three and 1.3 one.
     - serious
     - Spare flops are scan flops on the clock tree, in the chains of their
       clock, with the data input tied. The mix follows four flops in 40
       cells, with a pair of flops beside the AHB slave.
     - ``make scan-top`` through every chain at its new length, spares
       included, and the floorplan check's chain rule on the 1.4 top.
   * - P3
     - A register changed to load only when needed has a mutant that forces
       the enable on, which changes nothing at the ports and survives the
       locked testbench.
     - minor
     - An assertion of intent was tried with the one RTL change made: the
       accumulator gate opened only for a step that changes the word. Its
       assertions caught every forced-on term in the benches, but sign-off's
       mutant check rebuilds each mutant without the RTL's assertions and
       could not prove those mutants harmless, so five of its twenty control
       mutants survived. No RTL power change goes into 1.4. The change and
       its measured saving wait for a release whose testbench can grow.
     - The tile's control draw with the change (12 of 20 caught) and the four
       faults that forced each enable term on and failed the tile bench, in
       the run record of the change. The tile's mutant draws of 1.4, on the
       RTL of 1.3.
   * - P4
     - The power goal named a figure that sign-off does not give. 241.3 mW is
       the idle-power run's workload window without SRAMs, while sign-off's
       top ``power_mw`` is 296.0 mW with the tiles at their own 25.4 mW and the
       SRAMs at 3 mW, so 229.2 mW there would be a cut of 22.6%.
     - minor
     - The goal is held on the idle-power run's busy window, and sign-off's
       ``power_mw`` of each level is recorded beside it.
     - ``make idle-power`` with its bound of 229.2 mW
       (``POWER_BUSY_GOAL_MW``), which fails on a bound of 1 mW in
       ``make idle-power-selftest``.
   * - P5
     - The hold-buffer causes (936 scan, 526 data and 438 SRAM chain ends)
       were counted on 1.0 after global routing, before 1.1's tree, and the
       port registers already sat within 18 ps of the mean.
     - minor
     - The chain ends are counted again on the 1.3 top before the layout.
       Data-only input port registers are clocked early by the hold margin,
       within the port-skew rule, while the valid and ready registers stay at
       the mean.
     - ``make hold-chains`` on the 1.3 and the 1.4 tops, with the goal of
       1,600 hold buffers (``runs/attn_top/12_power_breakdown.rst`` and the
       release record).
   * - P6
     - The floorplan check holds the tile to 68% plus or minus one point of
       its fixed 7,553 um2 core, 5,061 to 5,212 um2 with scan flops. About
       840 gates of 0.09 um2 move it out, and the fixed outline cannot follow.
     - minor
     - Every RTL change keeps both levels inside their windows, checked at its
       first synthesis. The tile's outline is now fixed in the flow instead of
       being sized from the netlist, so that a change of area shows as a
       change of utilization.
     - The floorplan check on the 1.4 layouts. With the change of P3 the
       tile's scan netlist was 5,139 um2, 68.0% of its core. Without it the
       RTL is that of 1.3 (5,136 um2).
