Ixia-RSE reference model
========================

The reference model (``model/rse_model.py``) computes what one node of the reduce-scatter sees at its
ports, pair by pair, from the Ixia-RSE interface specification alone. It takes a configuration (RANK,
STEPS, RANGE_BASE, RANGE_SPAN and the lane count L), the node's DMA input beats and its RX beats, and
gives the TX pairs, bank contents, merged pairs and result of every step, together with the segment's
errors. It has no notion of cycles, so it says nothing about timing, credits or back-pressure. It is
written in Python 3 and needs only numpy, whose float32 additions give the IEEE 754 sums with round to
nearest even and subnormals kept.

Engine model
------------

The model follows a segment in the order of the specification: the load splits the DMA input at the
midpoint of step 0, then each step stores its received beats and merges every lane. Its results are
listed below, by step s and lane j where they apply.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Content
   * - ``kept_range(s)``, ``lane_bounds(s)``
     - Kept range of step s and the bounds of each lane, as in the specification's section on segment
       start and ranges
   * - ``tx[s]``
     - Far pairs of step s by source (the DMA input at step 0, a lane after that)
   * - ``kept[s][j]``, ``received[s][j]``
     - Pairs that the lane's banks hold at step s, after any dropped word
   * - ``kept_words[s][j]``, ``received_words[s][j]``
     - Words that the lane's banks needed at step s, including dropped ones
   * - ``merged[s][j]``, ``equal[s][j]``
     - Merged pairs of the lane at step s and the number of equal indices added
   * - ``output()``
     - Result pairs in output order (lane 0 first)
   * - ``errors``, ``out_error``
     - Errors of the segment (overflow, dma, rx_step, rx_data, partner) and the value of
       ``dma_out_error``
   * - ``merged_count()``
     - Merged pairs summed over lanes and steps, the numerator of the throughput figure

A DMA beat is dropped whole when its keep is malformed, when a pair lies outside the range, or when
its pairs do not rise above the last accepted index. An RX beat is dropped whole when its step tag is
not the expected step, or when its keep is malformed, a pair lies outside the kept range, or a pair is
not above the last index stored for its lane. A dropped beat still ends its stream when it carries the
last flag. The RX stream is split into steps at its last flags, and ``rx_error`` is taken only from
a last beat.

A lane bank holds 64 words. At step 0 every accepted DMA beat (kept pairs only) and at every step every
accepted RX beat takes one word in each lane in which it holds a pair. From step 1 on, each lane's kept
pairs pass one packer per source lane, which forms words of four consecutive pairs starting at the
source's first kept pair, and a word takes one word in every child lane in which it holds a pair. A
word past the 64th is dropped with its pairs and sets the overflow error. The result of a lane takes
its pairs divided by four, rounded up, of 128 words.

Group model
-----------

``Group`` runs 2^S nodes in lockstep. The RX stream of node r at step s is the TX of its partner
r XOR 2^(S-1-s) at that step, which is the partner's DMA far half at step 0 and the far half of its
merged pairs of step s-1 after that. Each stream is packed as a partner's TX would be: every beat holds
pairs of one source, beats are full but for each source's last, sources interleave at random, and the
step ends with a last beat that holds the final pairs or none. Sources whose pairs would share a lane
of a 4- or 5-lane receiver are packed together, densely and in index order, so a stream is accepted at
either lane count and no bank needs more than ceil(n / 4) + 1 words for n pairs. The generator checks
that bound on every bank of every case without overflow, at both lane counts. ``rx_error`` on
a last beat carries the partner's errors as they stand when its step's TX ends.

Nodes are created when they first hold or receive a pair, so a 16-step group with sparse inputs stays
small. ``reference_reduce`` repeats the reduction without lanes or banks, and the generator checks
every group without errors against it.

Float adds
----------

Two pairs with equal indices give one pair whose value is the float32 sum. A NaN sum is written as
``0x7FC00000``, and an exact cancellation gives +0. A pair without a partner in the merge passes
unchanged, whatever its value.

Golden vectors
--------------

``model/gen_cases.py`` writes each case to ``tests/cases/<case>/`` in the testbench's hex format, with
a README.rst that gives the case's purpose and figures. Seeds are fixed, so every run writes the same
files. Back-to-back segments are written as one folder per segment (``b2b_seg0`` to ``b2b_seg2``),
which the testbench runs in order with a commit of the next configuration between them. Every case is
run through the model at 4 and 5 lanes, and the generator stops if any expected figure differs, so a
case holds for either value of ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 8 8 8 42

   * - Case
     - S
     - DMA beats
     - RX beats
     - Result pairs
     - Error
     - Purpose
   * - s1
     - 1
     - 10
     - 6
     - 35
     - 0
     - One step, RANK with bits above S set
   * - s2_basic
     - 2
     - 12
     - 11
     - 29
     - 0
     - Two steps, many equal indices
   * - s3_random
     - 3
     - 30
     - 44
     - 51
     - 0
     - Three steps over a 2^16 range
   * - span_min
     - 4
     - 22
     - 26
     - 8
     - 0
     - Smallest span (N - S = 3), dense keys
   * - s16_top
     - 16
     - 11
     - 34
     - 11
     - 0
     - Span 32, final range at the top of the index space
   * - s16_span_min
     - 16
     - 10
     - 34
     - 8
     - 0
     - Sixteen steps at the smallest span
   * - lane_straddle
     - 3
     - 24
     - 27
     - 31
     - 0
     - Beats across every lane boundary for 4 and 5 lanes
   * - interleave
     - 2
     - 30
     - 27
     - 81
     - 0
     - Beats of two source lanes interleaved at step 1
   * - fp_special
     - 2
     - 10
     - 9
     - 29
     - 0
     - Cancellation, signed zeros, subnormals, overflow to infinity, NaN, ties
   * - empty_input
     - 3
     - 1
     - 3
     - 0
     - 0
     - No pair anywhere
   * - empty_result
     - 2
     - 9
     - 4
     - 0
     - 0
     - Pairs on TX, none in the final range
   * - b2b_seg0 to b2b_seg2
     - 3, 3, 2
     - 8 each
     - 13, 13, 8
     - 25, 26, 26
     - 0
     - Back-to-back segments with new ranges
   * - err_overflow_dma
     - 2
     - 80
     - 6
     - 73
     - 1
     - Kept bank of step 0 needs 70 words
   * - err_overflow_rx
     - 1
     - 10
     - 71
     - 277
     - 1
     - Received bank of step 0 needs 70 words
   * - err_overflow_kept
     - 2
     - 38
     - 38
     - 262
     - 1
     - Kept bank of step 1 needs 70 packed words
   * - err_dma
     - 2
     - 15
     - 10
     - 35
     - 1
     - Five DMA beats dropped, one of them the last
   * - err_rx_step
     - 3
     - 16
     - 28
     - 52
     - 1
     - Wrong step tag on a data beat and on a last beat
   * - err_rx_data
     - 3
     - 15
     - 27
     - 54
     - 1
     - Malformed keep, pair outside the kept range, repeated beat
   * - err_partner
     - 2
     - 10
     - 11
     - 39
     - 1
     - ``rx_error`` on a last beat
   * - rx_error_not_last
     - 2
     - 10
     - 12
     - 33
     - 0
     - ``rx_error`` on a beat that is not last, ignored

The 22 segments hold 849 input beats in all.

Running
-------

The commands are run from the top of the checkout.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Effect
   * - ``python3 model/gen_cases.py``
     - Writes every case under ``tests/cases/``
   * - ``python3 model/gen_cases.py --check``
     - Compares the stored cases with a fresh run and fails on any difference
   * - ``python3 model/gen_cases.py --list``
     - Prints each case's sizes
   * - ``python3 -m pytest model/tests``
     - Runs the model's own tests (a few seconds, needs pytest)
   * - ``python3 model/workload.py``
     - Prints the workload estimate below
   * - ``python3 model/show_case.py tests/cases/<case> [--lanes 5]``
     - Prints each step's kept range, lane bounds, bank words and pairs, and merged pairs for a
       stored case

The tests check every group result against a dense float32 sum taken in the order of recursive
halving, show that the lane bounds nest for 4 and 5 lanes over every span and step count, cover each
error and the storage limit with directed beats, and replay every stored case through the model.

Workload estimate
-----------------

``model/workload.py`` estimates the throughput workload of the Ixia-RSE specification (Verification
plan) on one 16-step segment. It places the keys at the middles of equal slots rather than at random
within them, uses a RANGE_SPAN of 32 at RANK 0, and makes exactly one received index in eight equal to
a kept one at every step. Each lane keeps 192 pairs at step 0 and receives 192 at every step, and later
kept banks hold what the model's merges leave. The step phase is taken as the slowest lane's merged
pairs at each step plus one gap between steps, at one pair a cycle. These are estimates from the model,
not measurements. They leave out the pipeline latency at both ends of the step phase, which the
testbench's window includes, so a measured figure will be slightly lower.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (LANES = 4)
     - Gap 26 cycles
     - Gap 32 cycles
   * - Merged pairs per segment
     - 21,688
     - 21,688
   * - Merge cycles of the slowest lanes
     - 5,429
     - 5,429
   * - Step phase, cycles
     - 5,819
     - 5,909
   * - Pairs per cycle over the step phase
     - 3.73
     - 3.67
   * - Pairs per cycle over 4 segments with loads
     - 3.45
     - 3.40

The whole-run figure assumes that each load of 384 DMA beats follows the previous segment's last merge
and that each unload overlaps the next load. It reaches 3.5 only with a step gap of at most 19 cycles.
The kept banks settle at about 168 pairs a lane, and the fullest bank needs 48 of its 64 words.

The script also prints a lighter workload, in which the partner sends each lane as many pairs as the
lane keeps, so both sides shrink by about 0.9375 a step. At four lanes it merges 14,818 pairs a segment
and gives 3.60 and 3.52 pairs per cycle over the step phase, and 3.27 and 3.20 over the run, at gaps of
26 and 32 cycles. Both workloads are printed for LANES = 5 as well, with 192 pairs kept in each lane at
step 0 and, in the first, 192 received in each lane at every step.

Choices where the specification is open
---------------------------------------

The model makes these choices, and the generated cases are kept clear of those that change a
port-visible result.

* A beat overlaps a lane when it holds a pair in the lane's range. A beat whose pairs surround a lane
  without one inside would take at most one word there, which never reaches the limit.
* The result of a lane is packed from its first pair, so it never needs a 129th word, because two banks
  of 64 words hold at most 512 pairs.
* The ``tx_error`` of a step holds the errors of the load and of every earlier step. Errors of RX
  beats that arrive early may also reach it, depending on timing, so the golden vectors carry no
  expected ``tx_error``.
* The RX streams are packed by a 4-lane partner. Where a lane of a 5-lane receiver would take pairs of
  two of the partner's lanes, those lanes are packed as one source, so a beat can hold pairs of both.
  The engine does not check a beat's source, and this keeps every case valid at both lane counts.
* CONTROL.abort is not modelled, because its effect on TX and RX depends on the cycle in which it
  arrives.
