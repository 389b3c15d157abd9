Ixia-RSE core datapath micro-architecture
=========================================

The core datapath sits between the port units (DMA input, RX, TX and the repacker) and holds the merge
lanes. It contains the sequencer (``rse_seq``), the step-0 partitioner (``rse_partition``), the steering
unit (``rse_steer``) and L merge lanes (``rse_lane``), each with its word packer (``rse_pack``), its
adder (``rse_fadd``) and a step range tracker (``rse_step_range``). Everything runs on ``clk``. All sizes
follow the parameter ``LANES`` (L, 4 or 5).

Data flow
---------

A DMA beat is split at the step-0 midpoint as it leaves the output stage of the DMA input unit. The
sequencer captures the segment's configuration and the step-0 lane bounds at the edge that loads the
segment's first beat into that stage, so the split always sees its own segment's bounds. The split
register holds the beat once, with the far pairs marked for the TX unit and the lanes that its kept
pairs overlap marked for the steering unit, which writes it to the kept bank of each of those lanes.

RX beats leave the RX FIFO head into the steering register, are checked there, and are written to the
receive bank of every lane that they overlap. Each lane merges its kept and received banks at each step.
A merged pair in the far half of the next step goes to the TX unit as one pair of that lane's source.
A pair in the kept half goes to the lane's packer, which builds 4-pair words for the two child lanes of
the next step. At the last step the packer writes the lane's result into the lane's own idle bank set,
and the repacker reads it from there.

Banks and bank sets
-------------------

Each lane has four banks of 64 words by 256 bits. Banks ``kept_a`` and ``recv_a`` form set A, banks
``kept_b`` and ``recv_b`` form set B. One word holds one beat as it was received, so a word can hold
pairs of a neighbouring lane (only in a bank's first and last word) and pairs of the far half (at step
0). Absent pairs of a partial beat or word are written with a marker index, the step's kept base with
its width bit inverted, which lies outside the step's kept range. The reader filters every pair against
the lane's own range, so neither needs a mask in the bank.

A lane uses its sets in a fixed order of phases: step 0, step 1 and so on to step S-1, then the result,
then step 0 of the next segment. Consecutive phases alternate between the sets, so the set parity
carries across segments, and the result of a segment occupies the set that the next segment's step 1
would use. Three pointers walk this order independently.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Meaning
   * - ``kept_set``
     - Set written by kept words (DMA at step 0, the parent packer later, the own packer for the result).
       Toggles when the phase's kept end marker is captured.
   * - ``recv_set``
     - Set written by RX words. Toggles when the step's last RX beat is captured.
   * - ``read_set``
     - Set read by the merge or by the repacker. Toggles when the merge has read both banks, or when the
       repacker releases the result.
   * - ``kept_full[x]``, ``recv_full[x]``
     - The bank's phase is complete. Set when the end marker leaves the lane write register, so the last
       word is in the bank before the reader can start.
   * - ``holds_result[x]``
     - The set holds a complete result.
   * - ``kept_count[x]``, ``recv_count[x]``
     - Words written in the phase (0 to 64). Cleared with the flags when the set is released. Each count
       keeps its successor in a register of its own (``kept_count_next``, ``recv_count_next``), so that a
       write decision from the steering unit only selects between two registers.
   * - ``kept_step``
     - Step of the phase that ``kept_set`` is collecting, reset at each segment start.

A writer may write a set only while its bank is neither full nor holding a result. The writer waits
otherwise, which is how every writer waits for a free set. The reader takes a set only when both banks
are full, so a bank is never read and written in one cycle, and two writers never meet on one bank
because each phase of a bank has one source.

A word that would be the 65th of a bank, or the 129th of a result, is dropped and raises the overflow
event. Credits, end markers and the segment go on as usual.

Merge lane
----------

Stream feeders
^^^^^^^^^^^^^^

Each of the two streams (kept and received) uses the bank's output register as its word buffer, because
the bank holds its read data until its next access. A mask of consumed pairs and the lane filter select
the lowest remaining pair. When the last remaining pair of the word is taken, the next word is read in
the same cycle, so a stream delivers one pair per cycle even when every word holds a single pair of the
lane. When all words are read and consumed, the stream's next register receives an end key (bit 32 of
the key set), which compares above every index.

Compare and pop
^^^^^^^^^^^^^^^

The head and next pairs of both streams are registered (``head_key``, ``next_key`` and values), and so is
the comparison of the two heads (``compare_less``, ``compare_equal``). In every cycle three comparisons
are evaluated from registers alone: next kept against head received, head kept against next received,
and next against next. The pop is decided from the registered head comparison, and it only selects
which of the three results becomes the next registered comparison. The loop therefore holds one 33-bit
comparison and a 4-input select, and no adder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Head comparison
     - Action
   * - kept below received
     - Pop kept, and the next kept pair becomes the head
   * - equal
     - Pop both and add the values
   * - kept above received
     - Pop received
   * - both heads are end keys
     - The merge is over, the set is released and an end token follows the pairs

A head that is empty (a bubble) refills from its next register through the same select, so the
comparison stays valid whenever both heads are present.

Adder and output
^^^^^^^^^^^^^^^^

The popped pair enters the 3-stage adder with a tag that carries its index, its own value (for a single
pop, which passes unchanged), and its route. The route is decided at the pop from the head registers: far
when the index lies outside the next step's kept range, and the upper child when it is at or above the
boundary between the two child lanes. At the adder's output a pair is offered to the TX unit (far) or to
the packer (kept). A pair that cannot be accepted holds the adder and the pop, so the output stalls
while the TX unit or the child lanes' bank sets are not free. Far items pass a 2-entry buffer in the lane,
kept words pass the packer's word register, and the child lanes' readiness is registered in the top, so
the stall is decided from the lane's own registers and no ready signal from another unit reaches the
pop. The TX unit's ready moves only the far buffer's read pointer. The registered readiness is safe
because a child stays free for its step until the parent's end word reaches it, and a parent's first
word of a step comes at least seven cycles after its step number changes. The end token goes to both
the TX unit (as the lane's end item of the next TX step, except at the last step) and the packer (as its
flush).

Packer
^^^^^^

The packer holds up to three pairs. The pair that completes a word, or the end token that flushes it,
loads the word into the packer's word register, which offers it to the child lanes' write registers from
the next cycle on. The register keeps the adder's valid and the packer's select out of the 256-bit write
multiplexer in the top and out of the children's word counts. A word loads only into an empty register,
so the children's readiness never reaches the adder's enable. Words can then leave every other cycle,
which a full word of four pairs never exceeds, so with free children only an end token that directly
follows a full word waits, for one cycle. A lane changes its step and its child select only after its end
word has left the register. A word records whether it holds pairs of the lower child, of the upper child,
or both, and it is written to each child that it overlaps. The end word, which may hold no pair, is
written as an end marker to both children. The children of lane j at the next step are lanes 2j and 2j+1
when the kept half is the lower one, and lanes 2j-L and 2j+1-L when it is the upper one (those that
exist). Lane boundaries of consecutive steps coincide at both lane counts, so every child lane has
exactly one parent in a step. A parent's word moves only when every child of its step's mode is free for
exactly that step, which the top compares with each child's ``kept_step``.

At the last step the packer output goes to the lane's own result set: words 0 to 63 into the kept bank
and words 64 to 127 into the receive bank. The repacker reads a result word with a fixed latency of three
cycles. The lane registers the request, the bank is read in the next cycle, and in the cycle after that
the lane's result register (``res_data``) takes the bank output through the set and bank selects. The
set select ``read_set`` fans out to every bit of the word, so the wire to the repacker starts at the
result register and not behind that tree. The set is released when the repacker is done.

Steering
--------

The steering unit pops the RX FIFO head when a segment is open, every lane's receive set is free, and
the previous cycle did not steer a last beat. The pause after a last beat lets the lanes toggle their
``recv_set`` before a beat of the next step is popped. The steering register holds the beat, its step
tag and the step it was expected for, and the results of the beat's index checks. The checks that
compare indices (the step's range, each lane's bounds, the order of the beat's pairs, and each lane's
last stored index) run on the FIFO head, beside the steering register, and are registered with the
beat when it is popped. The last stored index that the head is compared with is the one that the
current edge leaves: the steering beat's highest index in the lane when that beat writes the lane.
The step range cannot move between a pop and the next cycle, since nothing is popped while a last beat
is in the steering register. In the next cycle the steering register combines the registered results,
so that its write decision, which crosses the die to every lane, starts a few gates after a register,
and writes the beat into the lane write registers of every lane that it overlaps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - RX beat
   * - 1
     - Pin register in the RX unit, presented at the FIFO head when the FIFO is empty
   * - 2
     - Steering register
   * - 3
     - Lane write register
   * - 4
     - Bank write

A beat that fails a check is dropped whole and its last flag still ends the step. The expected step
resets to 0 at each segment start and the unit closes after the last beat of step S-1, so an early beat
of the next segment waits at the FIFO head until that segment starts. During an abort every beat is
dropped in the same way.

Kept beats of step 0 are written to the kept banks of the lanes that the partitioner marked, once every
lane's kept set is free for step 0. That readiness is an AND over every lane's free flag, so it reaches
only the lanes' write bits and not the 256-bit select of their kept word. The select takes a parent's
word when that parent moves a word to the lane's pair, which is decided from registers, and the DMA
word otherwise. The DMA writes only at step 0 and a parent moves words only at step 1 or later, so the
two never meet at one lane, which the ``kept_source`` assertion checks in every cycle.

The lane write registers take their data and address in every cycle in which the lane clock runs, and
only the write bits depend on the steering decision, so the decision does not drive a 256-bit enable.

Step ranges and lane bounds
---------------------------

At step s the kept range is [k, k + W) with W = 2^e and e = N - 1 - s. The sequencer computes the first
step's base at segment start, k0 = B + rank bit (S-1) x 2^(N-1), and a left-aligned copy of the
remaining rank bits. Each tracker then advances by one step at a time: e falls by one, and the next base
is the current base with bit e-1 set when the next rank bit is 1. No adder is needed, because k is a
multiple of W.

A lane boundary is k + floor(j x W / L). Because W is a power of two, floor(j x 2^e / L) equals
floor(j x 2^32 / L) shifted right by 32 - e, so each boundary is a constant shifted by e and ORed into k.
For L = 4 the shift gives exactly j x 2^(e-2), and for L = 5 it gives the division by five without a
divider. The trackers register the boundaries of the current step and of the next step when the step
changes, so every comparator reads registers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Tracker
     - Boundaries
   * - Lane j
     - Own bounds j and j+1 of the merge step, the child boundaries 2j+1 and 2j+1-L of the next step
   * - Steering, RX
     - All inner boundaries of the step in the steering register

The sequencer computes the inner boundaries of step 0 itself when it captures the configuration, for
the partitioner.

Every magnitude comparison (lane bounds, last stored index, pair order, and the three loop comparisons)
uses ``rse_compare``, a prefix tree over bit groups that gives "less" and "equal" in log2 of the width
levels, so that no comparison becomes a ripple chain.

At four lanes every lane of a step is an aligned block of W/4 indices, so the lane of a pair is found by a
masked equality with the lane's lower bound, and the child of a kept pair is one index bit. The
lane-bound comparators serve the five-lane build.

Sequencer
---------

The sequencer captures the configuration when the DMA input unit starts a segment and starts the
segment's trackers, lanes, steering and TX unit one cycle later (``seg_begin``). A new segment may start
while the configuration is valid and enabled, no segment is loading or merging, fewer than two finished
segments wait for their last output beat, and the TX unit holds no segment behind the one on its link
(``tx_held``). A segment's merging ends when every lane has completed its result. Its error and abort
flags then enter a 2-entry queue, and the entry leaves when the repacker takes the segment
(``out_take``). The repacker takes a segment when it finds lane 0's result ready while the queue holds
an entry, and it samples the flags in that cycle. The other lanes then hold results of the same segment,
because a lane's next result waits until the repacker has released the last one. An aborted segment is
unloaded as zero pairs in every lane.

An abort request is taken while a segment is loading or merging and its merge has not ended in the same
cycle. While aborting, the DMA input drops the rest of the segment's input, the steering drops every RX
beat and DMA kept beat (keeping their last flags), and the lanes drop every pair but still merge and send
their end items, so the TX steps and the RX steps run out in order.

The error events of the units are registered into ``err_event`` for the ring side. The error level
(``seg_error``) belongs to the newest segment. It is cleared when a segment starts, so the TX unit
holds the level of an older segment that is still on its link. A credit error counts toward it only
while a segment is active.

Step hand-over
--------------

A lane starts the next step when both banks of its next set are full and its own output has drained.
From the last pop of a parent lane to the first pop of its child takes 10 cycles when the RX side of the
child's step is already complete.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - Both heads are end keys, the set is released and the end token enters the adder
   * - 3
     - End token at the adder output, offered to the far buffer and to the packer
   * - 4
     - End word in the packer's word register, offered to the children
   * - 5
     - End marker in the child's lane write register
   * - 6
     - Child's kept bank full, and the child leaves idle
   * - 7
     - First read of both banks
   * - 8 to 9
     - First pairs into the next and head registers
   * - 10
     - First pop

Pipeline depths
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Register stages
   * - DMA output stage to partitioner split register
     - 1
   * - Split register to kept bank write
     - 2 (lane write register, bank)
   * - RX pin register to bank write
     - 3 (steering, lane write register, bank)
   * - Merge start to first pop
     - 3
   * - Pop to adder output
     - 3
   * - Adder output to far buffer output
     - 1
   * - Adder output to child kept bank write
     - 3 (packer word register, child lane write register, bank)
   * - Adder output to own result bank write
     - 3 (packer word register, lane write register, bank)
   * - Result read request to result data
     - 3 (request register, bank, result register)

Resets and clock gating
-----------------------

The synchronized core reset passes one more register stage, once for the central units and once for
each lane, so every unit leaves reset in the same cycle. The port handshake outputs (``dma_in_ready``,
``dma_out_valid``, ``tx_valid``, ``tx_link_up`` and ``rx_credit``) are also gated by the piped reset,
so they close in the first cycle of the internal reset, one edge before the units' own registers clear.

Registers take their synchronous reset through their next-value logic, which synthesis may
restructure. The repacker's lane index (``lane``) selects its own next value through ``res_ready`` and
``res_pairs``. When synthesis folds the reset into that selection, the reset still clears the index
from either start value, but a four-state simulation of the netlist keeps it unknown through the whole
reset. The index therefore takes its reset from ``rse_reset_mask`` (instance ``u_repack.u_lane_reset``),
a module that synthesis keeps whole, so the reset stays an AND gate at the index flops.

Each lane's registers run on a gated clock, which must run in every cycle with lane activity: the lane's
reset, an incoming write or end marker, a full lane write register, a merge, drain or unload in
progress, a set ready to start, an item in the far buffer or the packer's word register, a change of the
abort level, or a result read until its word is in the result register. Because the gate receives its
clock ahead of the lane registers, its enable (``wake``) comes straight from a register on ``clk``,
loaded one cycle ahead from registers and register inputs that announce this activity: the lane's reset
and ``seg_begin`` a cycle early, the abort level's next value, a kept beat or a parent's packer word in
or entering its register, an RX beat at the FIFO head or held in the steering register, and the lane's
own state. The FIFO head stands for the pop, which is the steering's decision over every lane's
readiness and would bring that path into each lane's enable. The enable can open for a cycle without activity. That is harmless, because a lane register that
loads in such a cycle (a lane write register's address or data, pipeline data, or the drain's end flag)
is read only with a valid bit or a state that leaves it unused.

Instance names
--------------

The lanes are the generate block ``u_lane`` with one ``rse_lane`` instance, also named ``u_lane``, per
index. Flattened, a lane's banks are ``u_lane[j].u_lane.u_bank_kept_a``, ``u_bank_kept_b``,
``u_bank_recv_a`` and ``u_bank_recv_b``, each holding its macro ``u_macro``. The repacker's banks are
``u_repack.u_bank_0`` and ``u_repack.u_bank_1``.

Assertions
----------

The RTL holds concurrent assertions, read by simulation and ignored by synthesis (``read_slang
--ignore-assertions``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Rule
   * - ``ixia_rse``
     - No DMA input or output handshake, TX beat or RX credit while the core is in reset
   * - ``ixia_rse``
     - A parent's word moves only when every child of its step is free for that step (the registered
       readiness is never stale)
   * - ``ixia_rse``
     - A beat that arrives at an empty RX FIFO while the segment is open and every receive set is free
       is popped into the steering register at the next edge, and a steered write reaches the bank at
       the edge after the lane write register
   * - ``rse_lane``
     - At the end of each merge, a bank's word count is at most its own pairs divided by 4, rounded up,
       plus 1 (not applied to the step-0 kept bank, which may hold partial DMA beats)
   * - ``rse_lane``
     - The lane clock gate's registered enable is 1 in every cycle with lane activity (``gate_open``)
   * - ``rse_lane``
     - Each word count's successor register holds the count plus one (``g_count``)

Unit tests
----------

Two tests cover the core datapath below the top-level testbench. ``tests/rse_step_range/run.sh`` checks
every step's base, mask, rank bit and lane boundaries of 400 random configurations against the interface
specification's formulas at 4 and 5 lanes. ``tests/rtla_assertions/run.sh`` builds six altered copies of
the RTL (a DMA ready held open in reset, a receive bank write one edge late, a receive bank that skips a
word at every write, a count successor register that steps by two, a lane clock enable that leaves out
RX beats, a lane kept word select that takes a parent's word while the steering writes) and requires
each assertion above to fire, and the unaltered design to pass the same reset sequence without one. ``tests/rtla_lanes5/run.sh`` runs the testbench's runs on a five-lane build.

Limitations
-----------

- RX beats are popped only when every lane's receive set is free, not only the lanes that the beat
  overlaps. A lane more than one step behind the others delays RX beats of the other lanes.
- The last stored index per lane is updated by a steered RX write even when the lane then drops the word
  for overflow.
- A lane waits for its own output to drain before it starts the next step, which adds the adder depth to
  the step gap of a lane whose next banks are already full.
- The next segment's step-0 merge in a lane waits until the repacker has released that lane's result.
- A first beat waits while the TX unit holds a segment behind the one on its link. That needs a
  segment that runs through its merges while the previous one still waits for TX credits, as an empty
  segment can.
- Only the repacker's lane index has its reset kept apart from its next-value logic. Any other register
  whose next value depends on its own value can be synthesized so that it stays unknown through reset
  in the four-state netlist simulation, and only that simulation shows it.
- The lane activity that the clock gate must follow is an explicit list. A missing entry would stop a
  lane register, and only the testbench runs cover the list, through the ``gate_open`` assertion.
- Every lane's clock gate opens for any RX beat in the steering path and any DMA beat in the split
  register, whichever lanes the beat reaches.
- An abort reaches the lanes' output through a register, so pairs that leave the adder in the cycle
  after the abort is taken are still sent.
- The word-count assertion does not cover the step-0 kept bank, and the RX latency assertion starts from
  a beat that found the FIFO empty.
- The five-lane build is run only through a copy of the testbench with its lane count changed.
