Ixia-RSE verification plan
==========================

The self-checking testbench ``ixia_rse_tb`` drives the engine only through its ports. It is written
from the Ixia-RSE interface specification, independently of the RTL and of the Python reference model,
and checks every port transfer against its own pair-level reference of the reduce-scatter. The design
is instantiated once, as ``dut``, with its default parameters. The testbench reads the golden vectors in
``tests/cases`` with ``$readmemh`` and writes no file.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/ixia_rse_tb.sv``
     - Top module, clocks, port agents, protocol checks and scoreboard comparisons
   * - ``tb/ixia_rse_tb_segment.svh``
     - Segment class and the pair-level reference model
   * - ``tb/ixia_rse_tb_float.svh``
     - Integer binary32 adder of the reference
   * - ``tb/ixia_rse_tb_tests.svh``
     - The twelve runs
   * - ``tb/ixia_rse_tb_order.svh``
     - Cases of overlapping segments, called from the ``errors``, ``abort`` and ``backpressure`` runs

Each run is selected by ``+test=NAME``. ``clk`` runs at ``+period_ns`` (1.111 ns by default), rounded to
whole picoseconds, and ``ring_clk`` at 5.0 ns. Both resets are held low from time 0 for the minimum
reset length. Stimulus comes from the testbench's own xorshift generator, seeded from the run name and
``+seed`` (1 by default), so a run repeats exactly whatever the simulator's own seed is. The cases of
overlapping segments reseed the generator from their own name before they build their segments, so they
draw the same stimulus whatever ran before them. Every variable
is set before the first clock edge. ``+verbose`` prints every port transfer.

A run prints ``BENCH PASS`` as its last line when every check held, and ``BENCH FAIL`` with the run,
the time, the cycle and the broken rule at the first failure, after which it stops. A watchdog ends
every run at 400 us of simulated time, and each wait for a segment, a ring frame or a commit has its own
limit.

Port agents
-----------

DMA input
  Presents each segment's beats in order, keeps a beat unchanged while ``dma_in_ready`` is 0, and
  starts the next segment's first beat right after the previous segment's last beat. A run can delay a
  segment, pause it at a beat, or drop ``dma_in_valid`` at random.

DMA output
  Drives ``dma_out_ready`` at 1 or at random in every cycle.

Packet engine, TX side
  Holds 8 TX buffer entries (1 where a run says so). Each TX beat takes an entry, and the entry drains after a delay (2 cycles
  by default, random in order between 4 and 160 cycles under back-pressure, which gives both starvation
  and bursts). A drained entry returns one ``tx_credit`` pulse. The packet engine sees ``tx_link_up``
  over the 8-cycle link. Each time the link comes up in its view it advertises only its free entries.

Packet engine, RX side
  Counts the ``rx_credit`` pulses it holds and sends an RX beat only with a credit, except for a beat
  that a run marks as uncredited, which it sends after holding no credit for 20 cycles. It drives
  ``rx_link_up`` at 1 except where a run takes the link down. Its credit count clears when it sees
  ``tx_link_up`` fall or drops ``rx_link_up`` itself. It counts pulses whenever they come, because the
  engine advertises its credits as soon as both levels are 1 at the ports, up to 8 cycles before the
  packet engine sees ``tx_link_up`` rise. A packet engine that cleared its count for as long as it saw
  ``tx_link_up`` at 0 would lose that advertisement after every core reset.

Partner
  Sends each segment's RX streams in step order, whole steps and whole segments, in one of three modes.
  In step: RX beat k of n in step s leaves 8 cycles after the engine's own TX beat of step s at the
  same relative position, and the step's last beat 8 cycles after the engine's last TX beat of step s.
  Eager: beats leave as soon as credits allow, so step s+1 arrives during step s and step s+2 right after
  it. Lead: step 0 leaves at a set time before the segment's DMA input, later steps in step.

Ring host
  Sends 7-byte frames with one idle cycle after each, and reads back each frame as it leaves
  ``ring_out``. ``configure`` writes RANK, STEPS, RANGE_BASE and RANGE_SPAN, writes CONTROL with
  enable and commit, and reads STATUS until commit_pending is 0.

Stimulus
--------

Keys are spread evenly over a range: the range is cut into as many equal slots as pairs, and each pair
takes a random index within its slot, so every lane's sub-range holds the same count within one pair
for 4 or 5 lanes. The received pairs of each step are generated from the kept pairs that the reference
holds at that step. A chosen share of the slots that hold a kept index takes that index, and with
special values a quarter of those take the kept value negated and another quarter take it negated and moved
by a few units in a random mantissa bit, so exact and near cancellations occur. Special
values add zeros of both signs, subnormals, infinities, NaNs and values near the largest exponent.
RX beats are packed per lane or straight through, and every step ends either on a partial beat with
``rx_last`` or on an extra empty last beat.

Reference model
---------------

The reference works on pairs, from the beats that the agents send.

1. DMA input beats pass the input checks in order. A beat is dropped when its keep is not a run from
   pair 0, a pair lies outside the range, its pairs are not strictly increasing, or its first pair is
   not above the last index accepted in the segment.
2. Pairs in the far half of step 0 are expected on TX at step 0. The kept pairs are stored one beat per
   word in every lane that the beat's first to last kept pair lies across.
3. RX beats are taken in order against an expected step that advances on every last flag. A beat with
   the wrong ``rx_step``, a malformed keep, a pair outside the step's kept range, or a pair not above
   the last index stored for its lane is dropped, and ``rx_error`` on a last beat sets the partner error.
   Accepted beats are stored one beat per word.
4. Each step merges the kept and received pairs in index order and adds equal indices. Merged pairs in
   the far half of the next step are expected on TX with the next step's tag, and the rest are packed
   four to a word per source lane into the next step's kept banks, a word going to every lane it lies
   across. At the last step the merged pairs are packed the same way into each lane's result words.
5. A word beyond 64 in a bank, or beyond 128 result words in a lane, is dropped with its pairs and sets
   the overflow error.

The add is an integer implementation of binary32 with round to nearest even and subnormals kept. A NaN
result is ``0x7FC00000``, and an exact cancellation gives +0. The reference also counts the merged pairs
of every step for the throughput figure, and gives each error the step or the time from which it must
show on ``tx_error``.

The testbench's lane bounds use ``LANES`` = 4, the design's default. Lane bounds matter to the storage
limit, the per-lane RX order check and the TX source checks below. The reference agrees with every
golden case of the Python model, which states that its cases hold for 4 and 5 lanes.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Rule checked
   * - DMA output
     - Every result pair equal and in order, every beat but the last with keep ``1111``, the last with 0
       to 4 pairs, ``dma_out_error`` equal to the segment error on the last beat and 0 elsewhere, the
       beat held unchanged while ``dma_out_ready`` is 0, no beat outside a segment, segments ending in
       the order they started
   * - TX
     - Tag equal to the expected step, steps and segments in order, the pairs of each step equal to the
       expected ones as a sorted multiset, keep a run from pair 0, pairs in the far half and increasing
       within a beat, all pairs of a beat from one source (one lane of the previous step, or the DMA
       input at step 0), beats of one source in index order, no beat of a source after its partial beat,
       ``tx_error`` 0 on beats without ``tx_last``, no beat without a credit or with ``rx_link_up`` at 0
   * - ``tx_error``
     - On each last beat, 1 when an error that must have reached the engine came earlier (a DMA error
       from step 1 on, an RX error of step s from step s+2 on, an uncredited beat 30 cycles before),
       and 0 when no error at all came before it at the ports
   * - Credits
     - The packet engine never holds more than 8 RX credits, no ``rx_credit`` while the link is down,
       8 RX and 8 TX credits back whenever the engine is idle
   * - Resets
     - From the fourth ``clk`` edge with ``rst_n`` low, ``dma_in_ready``, ``dma_out_valid``,
       ``tx_valid``, ``tx_link_up`` and ``rx_credit`` are 0, and from the fourth ``ring_clk`` edge with
       ``ring_rst_n`` low, ``ring_out_frame`` and ``ring_out_data`` are 0
   * - Ring
     - Every byte leaves one ``ring_clk`` cycle after it entered, byte 0 with its hop count less one or
       as ``0x80`` when executed, data bytes unchanged except on an executed read, frames of their own
       length
   * - Registers
     - STATUS bits 3:0 and the sticky bits after every segment of interest, sticky bits cleared by a
       write of ones, SEGMENTS equal to the segments ended since the ring reset

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and checks
   * - ``workload``
     - The throughput workload of the Ixia-RSE specification (Verification plan), about 48 words in
       every kept and received bank. Prints both throughput figures.
   * - ``directed``
     - The golden cases of the reference model, each after a commit of its configuration, with the
       partner in step and eager in turn, and the three back-to-back cases with each commit made while
       the previous segment runs. The testbench's reference must equal the golden TX pairs, results,
       error and merged count before the engine is compared with them.
   * - ``steps``
     - S = 1, S = 16 at the smallest span (N = 19), every span N from 4 to 32 with a random step count
       up to N - 3, the smallest span N - S = 3 with every index present and equal indices on special
       values, keys in the top eighth of the range only (whole lanes empty for some steps), keys and received pairs
       in the lowest sixteenth (lane 0 ends every step last), exact and
       near cancellations on every equal index, partial and empty DMA beats before the last at N = 32, an
       eager partner (step s+1 during step s, step s+2 right
       after), a segment started between two configuration writes (it runs on the committed copy),
       a commit during a segment (it applies to the next one), and at every span from 4 to 32 a one-step
       segment with a partial DMA beat whose only pair lies one above the kept half's lowest index (in
       lane 0), with random bits in its absent slots. Last, the commit sweep below with a valid copy
       (S = 2) committed with enable 0.
   * - ``partner_lead``
     - Back-to-back segments with a new RANGE_BASE and RANK each time, committed while the previous
       segment runs, with the partner's step 0 leading the first DMA beat by 1, 20 and 200 cycles.
   * - ``errors``
     - Bank overflow from keys clustered in one lane, DMA beats unsorted, out of order, out of range,
       malformed and a malformed last beat (at full rate and with gaps between beats), RX beats across a
       lane boundary whose pair 1, 2 or 3 is not above its own lane's last index, the order check
       against a lane's last index decided by each index bit in turn (below), equal indices within a
       beat and against the last index of the segment or lane on DMA and RX, a wrong ``rx_step`` on a
       last beat, an out-of-range pair on a last beat and an out-of-order beat, an uncredited beat before a segment starts (credit bit
       only) and during a segment (segment error), ``rx_error`` on a last beat, commits of three
       invalid configurations and of a valid one with enable 0 (no segment starts until a valid, enabled
       commit). Each is followed by a clean
       segment below the error segment's range, and the sticky bits are checked and cleared. Then the
       commit sweep below with an invalid copy (S = 0), and two segments back to back (S = 2, 400 and
       100 input pairs, partner eager), one of them with keep ``0101`` in its first DMA beat, with
       ``dma_out_ready`` at 0 until 0, 120 or 300 cycles after the second segment's first beat: each
       last beat carries its own segment's error.
   * - ``abort``
     - CONTROL.abort during the load of step 0 (input paused), abort and commit in one write (the abort
       ends the running segment and the next segment runs on the new copy), abort with no segment in
       flight, and abort during the merge of step 0, with S = 4 and the partner eager. Checks the TX pairs as a subset of the expected
       ones, one empty last beat with ``tx_error`` for each step not yet ended, one output beat with keep
       ``0000``, last and error, the RX steps consumed with their credits, and the aborted bit. Then an
       abort of a 5-step segment after its step-1 TX, with ``dma_out_ready`` at 0 from then and the next
       segment offered 12 ring cycles after the write: the next segment's whole result, without error,
       for an output released 0, 300 and 420 cycles after its start, and the aborted bit cleared after
       the abort and not set again. Last, an abort written 0 and 100 cycles after the last RX beat of a
       one-step segment with about 1,500 result pairs, while the previous result waits at the DMA port
       for 1,500 cycles: the abort beat alone.
   * - ``backpressure``
     - Three 5-step segments with TX credits returned slowly and in bursts, ``dma_out_ready`` at 45%,
       ``dma_in_valid`` at 60% and random gaps on RX. Then, with one TX entry whose credit returns 150
       cycles after each beat, a 3-step segment whose step-2 TX still waits when the next segment starts,
       with keep ``0101`` in the first DMA beat of either segment: ``tx_error`` on each step gives its own
       segment's error. Last, with 8 entries returned 150 cycles after each beat, three 2-step segments
       back to back, the middle one a single empty last beat, for 100 to 160 input pairs: no hang, and the
       TX steps in segment order.
   * - ``core_reset``
     - Core reset alone in step 2 of an 8-step segment: STATUS during and after, the segment lost,
       a commit written during the reset and ignored, ``dma_in_valid`` held from the first cycle after
       the reset with no transfer until a new commit,
       8 RX and 8 TX credits back, then a full segment. Then ``rx_link_up`` down and up while the RX FIFO
       holds five beats: exactly 3 credits advertised, and the segment completes.
   * - ``ring_reset``
     - Ring reset alone in mid-segment: the segment completes, a write in the first ring cycle after
       the internal reset ends takes effect, registers read their reset values, the core keeps its copy.
       Then a 42-byte read of an unmapped address whose tail holds five writes of RANK, with
       ``ring_rst_n`` falling as byte 2 enters and held for 33 ``clk`` cycles and 1 to 7 ``ring_clk``
       cycles, so that it rises while the bytes still arrive: the frame is lost and RANK reads 0. Last,
       a write cut by the reset and a write whose byte 0 comes in the first ring cycle after the internal
       reset ends, with the pin rising at three phases: only the second write takes effect.
   * - ``reset_min``
     - Resets at their minimum length from random traffic: core alone, ring alone, both together and
       7.3 cycles apart, the core reset at each of 60 ``clk`` cycles after a commit reaches the ring
       station (the whole four-phase handshake), and the ring reset at each of 14 ``ring_clk`` cycles
       of that commit, each followed by a
       clean segment.
   * - ``reset_random``
     - Sixteen resets (core, ring or both) at random phases and lengths in random traffic, each followed
       by a clean segment.
   * - ``latency``
     - Register reset values, unused bits and unmapped addresses, frames for other stations, finished
       frames, short and long frames, frame round trips, commit_pending two frames after a commit, and
       the RX credit latency of beats sent one at a time into free banks (at most 5 cycles).

Commit sweep
------------

The ``errors`` and ``steps`` runs end with a commit swept against the first DMA beat of a segment.
Before each of 36 points a one-step copy (RANK 0, RANGE_BASE 0x00050000, RANGE_SPAN 16) is committed
with enable. The new copy is then committed, and the first beat of a 40-pair segment is offered 0 to 35
``clk`` cycles after the ring station takes byte 6 of the commit. The segment either starts on the old
copy and completes with its expected result, or waits. A TX beat tagged with a step other than 0 shows a
start on the new copy and fails the run. A segment that started on the old copy is followed by one that
must wait. A beat offered 29 cycles or more after the write, when the core must have taken the copy
(within 6 ``ring_clk`` cycles), must wait. A commit of the one-step copy then releases the waiting
segment, and STATUS is checked. The sweep fails unless both outcomes occur.

Throughput
----------

The step phase is not visible at the ports. For each segment the testbench counts the cycles from the
end of its load, which is the later of its last DMA input beat and its last RX beat of step 0, to its
first output beat, and takes the pairs from the reference: the distinct indices merged at every step.
``FIGURE pairs_per_cycle`` is the workload's total pairs over the total of these windows.
``FIGURE pairs_per_cycle_overall`` divides the same pairs by the cycles from the first segment's first
DMA beat to the last segment's last output beat.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Target
   * - ``pairs_per_cycle_overall``
     - 3.40
     - at least 3.5, missed
   * - ``pairs_per_cycle``
     - 3.67
     - at least 3.5

These values come from the ``workload`` run of the sign-off bench check on the current RTL, which
also passed the other eleven runs. The whole set of runs took 1.9 s of simulation. The power
activity is taken from the same run.

RX order check
--------------

The ``errors`` run has one segment in which each bit of a lane's last index in turn decides whether
an RX beat is above it. The segment has span 32, base 0 and three steps, so every lane of step 0 is
2^29 indices wide. Step 0's RX stream is written by the testbench lane by lane in index order. In
each lane, full beats end on an index L whose lowest set bit is k, for k = 1 first and then
k = 28 down to 2. After each such beat come beats that carry L - 1 in pair p, for p = 0 to 3 (p = 0
only in lane 0), with pairs 0 to p - 1 at the top indices of the lane below. Only pair p lies in the
lane, and only its order check fails.

L and L - 1 are equal above bit k, and below it L holds zeros where L - 1 holds ones. The check must
therefore decide at bit k that L - 1 is not above L. A compare that ignored bit k would let the lower
bits decide and accept the beat. The reference drops each of the 364 beats with the rx_data error,
and the run stops if it drops any other beat. The engine is then held to the specified response by
the usual checks: TX pairs and results without the dropped pairs, ``tx_error`` on the last beat of
step 2, ``dma_out_error``, and the rx_data bit in STATUS. The accepted beats are full, so no bank
holds more than one word beyond its pairs.

Bit 0 is not probed, because a compare that ignored bit 0 would still find L - 1 not above L. Bits 29
to 31 are equal for every index within one lane, so they never decide this check.

Mutants
-------

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in control logic, and needs
26 and 14 of them caught. Its run on the current RTL and testbench (bench, coverage and mutant
checks) catches 29 of 30 and 20 of 20, and proves 2 more of the first draw equivalent. Trial 11's
full sign-off, before the RX order case above was added, caught 28 of 30 with the same draw.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Effect at the ports
     - Result
   * - Equality of bit 6 forced in the order check of pair 1 against lane 2's last index
       (``u_steer``, ``rse_compare``)
     - A beat whose pair 1 lies one below lane 2's last index, with bit 6 deciding, is accepted
     - Caught by the ``errors`` run in the segment of the RX order check, with one TX pair too many
       at step 1
   * - A lane's final TX beat of a step sent without ``tx_last`` (``rse_tx``)
     - The step ends on an extra beat with keep ``0000`` and ``tx_last``
     - Survives, because the interface specification allows that stream (see below)

Limits
------

The following are not checked:

- the bank and word layout inside the engine, beyond the pairs that the storage limit drops,
- ``tx_error`` on a last beat sent between an error's arrival at the ports and the point at which it
  must have reached the engine,
- the time from an error to its STATUS bit, except for one DMA input error in the ``latency`` run,
- a register write while a commit is pending, and a read of STATUS or SEGMENTS as it changes,
- a commit and a segment's first DMA beat in the same cycle, and an abort in the cycle that the last
  merge ends,
- the scan ports and test modes, which the scan shift simulation covers,
- lane-dependent rules at 5 lanes, because the testbench's lane bounds assume 4,
- a DMA kept beat offered while a lane's kept set is not free for step 0: with the steering's
  readiness taken out of its kept write, every run still passes (a probe, ``runs/rtl_freeze.rst``),
  and whether the design can reach that case was not analysed.

An engine that sends a step's final lane beat without ``tx_last`` and then one more beat with keep
``0000`` and ``tx_last`` meets every TX rule of the interface specification, because a step's last beat
may hold no pair and nothing bounds the number of beats in a step. The testbench accepts such a stream.
Rejecting it would need a rule in the specification that a step's last beat is empty only when its
sources hold no pair left to send.

The RX order check against a lane's last index is exercised bit by bit only at step 0 of one segment,
as described above. At other steps it meets only the indices of the random streams and of the other
``errors`` cases.
A stream of accepted single-pair RX beats for one lane stops on the design's assertion that a bank
holds at most one word more than its pairs need, so the testbench sends none. The interface
specification does not say whether a partner may send such a stream.
