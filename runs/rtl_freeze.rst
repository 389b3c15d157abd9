RTL freeze
==========

The RTL is frozen at commit 0ebcb78: ``rtl/`` and the bank model in ``rtl/models/``. From this commit
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit
message and in the run record that shows it.

``make ci`` from a clean clone of commit 4b7dee7, whose RTL equals the frozen commit's, gave:

============================  ========================================================
Check                         Result
============================  ========================================================
design                        14 of 14 items
bench                         12 of 12 runs, 3.67 pairs per cycle (3.40 over the run)
coverage                      98.28% of lines, 98.07% of branches
mutants                       28 of 30 caught, 20 of 20 in control logic
============================  ========================================================

On the synthesized netlist of trial 8, the four-state reset simulation (``make reset4-netlist``)
passes, and the scan shift simulation passes through all 16 chains (16,103 flops) of its placed
netlist.

The last three changes before the freeze came from layout runs. Trial 5 ended in the repacker's held
beat, which took a lane bank's read data through the lane select and realignment in one cycle, so the
selected word is now registered first (commit 7f02011). Trial 6 missed the clock-gating check at the
lane gates by 83 ps, because the lane enable was a wide OR of combinational terms reaching back into
the steering compare logic, while the lane gate takes its clock ahead of the registers. The enable now
comes from a flop on ``clk`` loaded one cycle ahead (commit cdfb14d), and the ``gate_open`` assertion
checks in every cycle that it covers the lane's activity. With that change, synthesis folded the reset
of the repacker's lane index into the index's own selection logic, which the four-state simulation
cannot resolve, so that reset is now applied in a kept AND gate at the flops (commit 0ebcb78).

The layout of the frozen RTL is trial 8 (``runs/trial8.rst``).

Change after the freeze: the lane result register
-------------------------------------------------

The RTL changed after the freeze in commit c7a99a5, for the worst setup paths of two layout runs. Trial
11's sign-off measured -171.7 ps at SS over 975 endpoints, worst from lane 3's ``read_set`` to the
repacker's ``word_in``, and its 20 worst routed paths all ran from a lane's ``read_set`` to
``word_in``. Trial 12's placement ended at the same register, -102.0 ps at ``word_in[147]`` from lane
2 in the bottom row. In one cycle that path took ``read_set`` through its fan-out to the 256-bit set
select (ten buffers, the last out at 440 ps), the set and bank selects in the lane, and the wire to the
repacker at the upper left, on which placement put 22 wire buffers (513 ps) in series. Its data arrived
at 1,157 ps against 1,055 ps required, so no repair of the wire or of the tree could close it.

Lines of trial 11's sign-off log and of trial 12's placed timing report::

    fail setup/func/SS: -0.17171 ns (at least 0), u_lane[3].u_lane/read_set$_SDFFE_PP0P_/QN
         to u_repack/word_in[1]$_SDFFE_PP0P_/D; 975 of 36994 endpoints miss, by 31.55 ns in all
    u_repack/word_in[147]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1055.03 1157.05 -102.03 (VIOLATED)

Each lane now registers its result word (``res_data``) after the set and bank selects, in the cycle in
which the bank output holds a requested word, so the wire across the die starts at a register. The
repacker's token pipe has a fifth stage, ``word_in`` takes the selected word one cycle later, and the
realignment follows the fifth stage. A lane's release is unchanged, in the cycle after the lane's
result register takes the last word. The result read latency is three cycles, and a segment's
first output beat comes one cycle later than before. The throughput window of the interface
specification ends at that beat, so each workload segment's measured step phase grew by one cycle.

The path from the lanes to the output buffer cannot stall. A token in flight always writes its word,
and ``dma_out_ready`` reaches only the output queue and the buffer reads. The only protection against
overflow is the read threshold, which now keeps room for one more word. A token issued at a fill of 120
can still be followed by seven writes, one for each of the five tokens in the pipe and two for a finish
token (the held beat and the last beat), so lane reads stop while more than 120 beats are in the buffer
(121 before) and the buffer holds at most 127 of its 128 beats. In the repacker unit test, with the
threshold raised to 122 the buffer reached 128 beats, and at 123 it overflowed and every seed failed on
corrupted pairs. The output queue and its catch entry are unchanged.

The repacker unit test's lane model gains the same register stage. The sign-off bench and its expected
figures are unchanged.

===========================  ===============================  ===================================
Check                        Frozen RTL                       Changed RTL
===========================  ===============================  ===================================
design                       14 of 14 items                   14 of 14 items
bench                        12 of 12 runs, 3.67 pairs per    12 of 12 runs, 3.67 pairs per cycle
                             cycle (3.40 over the run)        (3.40 over the run)
workload step phases         90,028 pairs in 24,513 cycles    90,028 pairs in 24,517 cycles
coverage                     98.28% of lines, 98.07% of       98.29% of lines, 98.08% of branches
                             branches
mutants                      28 of 30 caught, 20 of 20 in     29 of 30 caught, 20 of 20 in control
                             control logic                    logic
repacker unit test           first beat 7 cycles after the    first beat 8 cycles after the first
                             first read, 511 beats in 516     read, 511 beats in 516 cycles, buffer
                             cycles, buffer up to 127 beats   up to 126 beats
synthesis                    115,184 cells, 16,377 flops,     117,309 cells, 17,414 flops,
                             12,841.7 µm²                     13,138.9 µm²
===========================  ===============================  ===================================

The frozen RTL's bench, coverage and mutant figures are those of trial 11's sign-off, and its synthesis
is trial 11's. Its workload cycles come from a later bench run of the same RTL, and its unit test
figures from a run of the frozen repacker and unit test. The changed RTL's figures come from
``signoff run signoff/ixia_rse.toml --only design,bench,coverage,mutants`` and
``make flow-synth FLOW_VARIANT_NAME=rtl13``. The four-state reset simulation passes on the RTL
elaborated by slang (``make reset4-slang``) and on the new synthesized netlist, the reference model's
tests and case check pass, and the assertion unit test still fires each of its assertions and none on
the unaltered design. With assertions on, the testbench's runs pass at four lanes (12 runs) and at five
lanes (``tests/rtla_lanes5/run.sh``, 9 runs, 4.49 pairs per cycle) without a failed assertion,
``gate_open`` included. The changed RTL has not been placed or routed, and the scan shift simulation has
not been run on it.

Change after the freeze: the lanes' kept word select and the reset pipe
------------------------------------------------------------------------

The RTL changed again in commit 1ed21c7, for the two largest groups of trial 16's routed setup
misses. Trial 16's partial sign-off run (``runs/trial16.rst``, ``build/signoff-t16-layout``) measured
-88.0 ps at SS over 360 endpoints (TNS -10.37 ns). Grouped by start and end register in its slack
table:

.. list-table::
   :header-rows: 1
   :widths: 60 15 15

   * - Start to end
     - Endpoints
     - Worst
   * - a lane's ``holds_result`` or ``kept_set`` to another lane's ``kept_reg_data``
     - 224
     - -88.0 ps
   * - ``lane_rst[0]`` to ``kept_reg_data``, ``recv_reg_data`` and ``merge_step``
     - 68
     - -73.1 ps
   * - the steering register to the lanes' ``recv_count`` and ``err_overflow``
     - 29
     - -75.3 ps
   * - others (bank gate enables and selects, TX data)
     - 39
     - -65.4 ps

The first group ran from one lane's set flags through its ``kept_free``, the steering's
``kept_ready``, which is an AND over every lane's free flag, and ``steer_kept_write`` into the
256-bit select of another lane's kept word, across the die in one cycle (lane 2 to lane 0 through 8
wire buffers at the worst). The select now takes the parents' moves first, which are decided from
registers (``pack_valid`` in the parent lane and ``pack_ready`` in the top), and the DMA word
otherwise. The DMA writes a lane only at step 0 and a parent moves words only at step 1 or later, and
a lane takes its kept word only on a write, so every written word is the same as before. The
``kept_source`` assertion checks in every cycle that no parent moves a word to a lane's pair while the
steering writes that lane or ends its step.

The second group started at ``lane_rst[0]``, the only reset pipe flop in trial 16's netlist. The RTL
has five (``rst`` and one ``lane_rst`` for each lane), but synthesis merged the equal flops, so one
flop drove every synchronous reset of the block. Each stage is now an ``always_ff`` of its own with a
keep attribute, and trial 17's synthesized netlist has all five.

The other two groups are unchanged by this commit.

===========================  ===============================  ===================================
Check                        Commit c7a99a5                   Commit 1ed21c7
===========================  ===============================  ===================================
design                       14 of 14 items                   14 of 14 items
bench                        12 of 12 runs, 3.67 pairs per    12 of 12 runs, 3.67 pairs per cycle
                             cycle (3.40 over the run)        (3.40 over the run)
coverage                     98.29% of lines, 98.08% of       98.29% of lines, 98.08% of branches
                             branches
mutants                      29 of 30 caught, 20 of 20 in     29 of 30 caught, 20 of 20 in control
                             control logic                    logic
assertions, four lanes       12 runs, none fails              12 runs, none fails
assertions, five lanes       9 runs, 4.49 pairs per cycle     9 runs, 4.49 pairs per cycle
synthesis                    117,309 cells, 17,414 flops,     117,779 cells, 17,418 flops,
                             13,138.9 µm²                     13,081.9 µm²
===========================  ===============================  ===================================

The figures of commit c7a99a5 are those of trial 16's whole sign-off run (``runs/trial16.rst``) and
of the previous section, and its synthesis is trial 16's. Those of commit 1ed21c7 come from
``signoff run signoff/ixia_rse.toml --only design,bench,coverage,mutants`` at that commit, from
``tests/rtla_assertions/run.sh`` and ``tests/rtla_lanes5/run.sh``, and from trial 17's synthesis
(``runs/trial17.rst``). The surviving mutant is the same TX one. In the assertion test each of the
five assertions fires on its break, ``kept_source`` on a select that takes the lower parent's word
whenever that parent is in its lower mode, and none fires on the design itself; the runs at four
lanes are the bench's 12 with assertions on (a Verilator build with ``--assert`` outside the
repository's scripts), and none of them fails an assertion. The four-state reset simulation passes on the RTL elaborated by
slang (``make reset4-slang``) and rejects its bad case (``make reset4-bad-rtl``).

A probe of the steering's readiness found a weakness of the bench. With ``kept_ready`` taken out of
the steering's kept write (the DMA writing a lane that is not free), all 12 bench runs still pass,
so no run presents a DMA kept beat while a lane's kept set is not free for step 0. Whether that case
can arise at all was not analysed, and no run was added for it.

Change after the freeze: the steering checks and the word count successors
---------------------------------------------------------------------------

The RTL changed again in commits 6349f76 and c8ade89, for the third group of trial 16's routed setup
misses, the only one left after commit 1ed21c7. Trial 17b's global route repair started at -140.6 ps
(SS, global route parasitics) over 1,369 endpoints, worst at the lanes' ``recv_count`` and
``err_overflow``, and the 1,369 were still failing when its session ended at -56.1 ps. A probe of
trial 17b's tree-stage database (OpenSTA at SS with placement parasitics, script not committed) traced
the path from ``u_steer/steer_data[224]`` through a 32-bit compare against a lane's last stored index,
the pair and data checks and the write decision (580 ps), then across the die to lane 3 (two wire
buffers) and through seven gates of its word count into ``recv_count[5]``, 930 ps of data delay in
all. The second worst, to ``kept_count[5]``, ran from lane 0's ``kept_full`` through the steering's
``kept_ready`` to lane 3 and through the same seven gates.

- The steering unit's index compares (the step's range, each lane's bounds, the order of the beat's
  pairs and each lane's last stored index) run on the RX FIFO head, beside the steering register, and
  their results are registered with the beat when it is popped. The last stored index that the head is
  compared with is the one that the current edge leaves, the steering beat's top index for the lane
  when that beat writes it. The step range cannot move between a pop and the next cycle, since nothing
  is popped while a last beat is in the steering register. The RX latency stays four edges, and every
  check accepts and rejects the same beats as before. Commit 6349f76 compared the head against both the
  last index and the steering beat's top index (32 compares), which put synthesis 186 µm² over trial 17
  and the outline past the die area ceiling; commit c8ade89 makes one compare for each pair and lane.
- Each word count keeps its successor in a register, so the write decision only selects between two
  registers. The new ``g_count`` assertion holds each successor at its count plus one, and the
  assertion test breaks it.

Commit 529c906 loaded the check registers in every cycle instead of on the pop, since synthesis had
merged the pop (an AND over every lane's free flag) into the compares' last gates. Its trial (18c in
``runs/trial18.rst``) placed at -36.1 ps through the registers' data against trial 18's -27.6 ps and
reached the same tree-stage setup, so it was reverted (commit 7aed15b), and the RTL is again that of
commit c8ade89, which trial 18 runs.

===========================  ===============================  ===================================
Check                        Commit 1ed21c7                   Commit c8ade89
===========================  ===============================  ===================================
design                       14 of 14 items                   14 of 14 items
bench                        12 of 12 runs, 3.67 pairs per    16 of 16 items, 3.67 pairs per cycle
                             cycle (3.40 over the run)        (3.40 over the run)
coverage                     98.29% of lines, 98.08% of       98.32% of lines (1,284 of 1,306),
                             branches                         98.10% of branches (618 of 630)
mutants                      29 of 30 caught, 20 of 20 in     29 of 30 caught (2 others proved
                             control logic                    equivalent), 20 of 20 in control logic
assertions, four lanes       12 runs, none fails              12 runs, none fails
assertions, five lanes       9 runs, 4.49 pairs per cycle     9 runs, 4.49 pairs per cycle
assertion test               5 breaks, each fires             6 breaks, each fires
synthesis                    117,779 cells, 17,418 flops,     117,898 cells, 17,570 flops,
                             13,081.9 µm²                     13,152.2 µm²
===========================  ===============================  ===================================

The figures of commit c8ade89 come from ``signoff run signoff/ixia_rse.toml --only
lock,design,bench,coverage,mutants``, ``tests/rtla_assertions/run.sh`` (at commit f57550a, whose RTL
is c8ade89's, after the first run at c8ade89 failed on its words break, which commit f57550a
rewrote), ``tests/rtla_lanes5/run.sh``, the bench's 12 runs with assertions on (a Verilator build
with ``--assert`` outside the repository's scripts), ``make reset4-slang reset4-bad-rtl`` and trial
18's synthesis (``runs/trial18.rst``). The signoff bench check counts 16 items where the earlier table
counted its 12 runs. The surviving mutant is the TX one of the earlier changes. Commit 529c906 gave
the same bench, mutant, assertion and five-lane figures, 98.32% of lines and 98.09% of branches (617
of 629), and 117,349 cells (13,140.5 µm²).

Change after the freeze: the port faults
----------------------------------------

The RTL changed again for five faults at the ports, each a break of the interface specification on
legal input and each with a bench case that fails on the RTL of commit c8ade89 and passes on the
mended RTL. Trial 20 synthesized the mended RTL (commit a8fb597), and its global route stage then
found one more cause, described below. The RTL is frozen again at commit a7d1e91, which trial 21
runs.

=====================================  ==============================================  ================================
Fault                                  Mend                                            Bench case (run)
=====================================  ==============================================  ================================
Output error and abort flags taken     The sequencer's flag queue is popped when the   ``order_error_held_output``
from the head of a queue that left     repacker starts a segment at lane 0, which it   (errors),
on the last output beat, so a held     may only after that segment's last merge, and   ``order_abort_held_output``,
result gave the next segment its       the repacker samples both flags then            ``order_abort_last_merge``
flags, and an abort in the last                                                        (abort)
merge cut a result
``tx_error`` from the sequencer's      The TX port holds the error of the segment on   ``order_tx_error_next_segment``
current segment error, cleared at      its link once a newer segment has started       (backpressure)
the next start
A third start overwrote the TX         A first beat waits while the TX port holds a    ``order_tx_three_segments``
port's pending segment and hung the    segment behind its link                         (backpressure)
engine
A commit in the cycle of a first       No first beat is made ready for the cycle in    ``commit_collision`` (errors
beat started a segment on an invalid   which the core's copy changes                   with an invalid copy, steps
or disabled copy                                                                       with a disabled one)
After a ring reset released in         A frame in progress while the ring domain is    ``ring_reset_in_frame``
mid-frame, the frame's tail ran as a   in reset is lost up to the next gap in the      (ring_reset)
frame                                  frame flag, and is not forwarded
=====================================  ==============================================  ================================

The first failures on the unmended RTL were ``segment 27: dma_out_error 1, expected 0`` (errors),
``segment 10: 0 output pairs, expected 74`` (abort), ``segment 3 step 2: tx_error missing``
(backpressure), ``commit collision, point 2: TX beat tagged step 1`` (errors and steps) and
``RANK 00001234 after a ring reset released 2 ring cycles past 33 clk cycles in mid-frame``
(ring_reset). The bench stops at its first failure, so the abort-in-the-last-merge case and the three
segments case were run alone from a copy of the bench outside the repository, where they failed with
``extra output pair`` and ``segment 5 did not end``.

Trial 20's global route stage repair stopped at -46.7 ps (SS, with its 20 ps margin) on lane 2's
``wake`` register, where its placement had read -236.0 ps. The path ran from lane 3's ``recv_set``
through the steering's pop decision, which takes every lane's readiness, to ``recv_pending`` and into
each lane's clock enable, so a steering decision reached the lane gates. In commit a7d1e91
``recv_pending`` takes the RX FIFO head's valid, a register output, in place of the pop. The head is
valid in every cycle in which the pop can be, so the enable still opens for every RX write (the
``gate_open`` assertion), and it may also open while a beat waits at the head.

===========================  ===================================  ===================================
Check                        Commit c8ade89                       Commit a7d1e91
===========================  ===================================  ===================================
design                       14 of 14 items                       14 of 14 items
bench                        16 of 16 items, 3.67 pairs per       16 of 16 items, 3.67 pairs per
                             cycle (3.40 over the run)            cycle (3.40 over the run)
coverage                     98.32% of lines, 98.10% of branches  99.47% of lines (1,312 of 1,319),
                                                                  99.06% of branches (630 of 636)
mutants                      29 of 30 caught, 20 of 20 in         28 of 30 caught (1 other proved
                             control logic                        equivalent), 20 of 20 in control
synthesis                    117,898 cells, 13,152.2 µm²          116,679 cells, 13,027.1 µm² at
                                                                  commit a8fb597 (trial 20)
===========================  ===================================  ===================================

The figures of commit a7d1e91 come from ``signoff run signoff/ixia_rse.toml --only
lock,design,bench,coverage,mutants`` at that commit (commit 783f204, whose RTL is a8fb597's, gave the
same figures), and from trial 20's synthesis. At commit a7d1e91 ``tests/rtla_assertions/run.sh``
passes (each of its six breaks fires, the ``wake`` break among them, and no assertion fires on the
design in the reset test), the bench's 12 runs with assertions on (a Verilator build with ``--assert``
outside the repository's scripts) pass with no assertion failing, and ``tests/rtla_lanes5/run.sh``
passes its 9 runs at five lanes, with 4.49 pairs per cycle over the step phases and 4.09 over the
whole workload run.

Two mutants survive. One is the TX one of the earlier changes. The other holds the sequencer's
second queue entry write always enabled (``queue_count == 2'd1 && out_take`` stuck at 1), and no input
reaches it: a segment's flags are pushed when its last merge ends, and lane 0 cannot end the next
segment's merges while it still holds this segment's result, so the queue never holds two entries
that the repacker has not taken. Coverage lists the same lines as not reached. The queue keeps its two
entries so that its bound does not rest on the lanes.

Known limits of the new cases: the commit collision falls at one sweep point (about 2 clk cycles after
the station takes the commit's last byte) at every clock phase, and the other 35 points repeat the
waiting case; the lost frame's forwarded bytes are not checked, because the bench's ring monitor would
take the tail as a frame and is switched off for those frames; and every case runs with seed 1.
