Ixia-RSE interface specification
================================

Ixia-RSE (``ixia_rse``) performs one node's share of a recursive-halving sparse reduce-scatter. The host
programs a key range and a step count over the register ring, DMA streams the node's sparse vector in,
the engine exchanges halves with a partner at each step over the TX and RX links of the packet engine,
adds the values of equal indices, and returns the node's final range to DMA. This document defines what
is seen at the ports and registers. The implementation plan (Ixia-RSE specification) gives the internal
structure, sizes and budgets.

The parameter ``LANES`` (4 or 5, written L below) sets the number of merge lanes. It changes no port.

Data format
-----------

A pair is 64 bits: the index in bits 63:32 and an IEEE 754 binary32 value in bits 31:0. A beat is 256
bits and carries pairs 0 to 3, pair p in bits 64p+63:64p. Within a beat the present pairs are in
strictly increasing index order.

The 4-bit keep field marks the present pairs. It must be a run that starts at pair 0 (``0000``,
``0001``, ``0011``, ``0111`` or ``1111``). A beat whose keep is any other value is malformed. The data
bits of absent pairs are ignored on inputs and are undefined on outputs.

Within one node's input, indices are unique and strictly increasing across beats. Values are added
with round to nearest even. Subnormal values are kept. A NaN result is ``0x7FC00000``. An exact
cancellation gives +0, and the pair is kept. A pair without an equal index passes unchanged, NaN
included.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 900 MHz
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``dma_in_valid``
     - in
     - clk
     - DMA input beat valid
   * - ``dma_in_data[255:0]``
     - in
     - clk
     - DMA input pairs
   * - ``dma_in_keep[3:0]``
     - in
     - clk
     - DMA input present pairs
   * - ``dma_in_last``
     - in
     - clk
     - Last beat of the segment's input
   * - ``dma_in_ready``
     - out
     - clk
     - Engine accepts a DMA input beat
   * - ``dma_out_valid``
     - out
     - clk
     - DMA output beat valid
   * - ``dma_out_data[255:0]``
     - out
     - clk
     - Result pairs
   * - ``dma_out_keep[3:0]``
     - out
     - clk
     - Present result pairs
   * - ``dma_out_last``
     - out
     - clk
     - Last beat of the segment's result
   * - ``dma_out_error``
     - out
     - clk
     - Segment error, valid with ``dma_out_last``
   * - ``dma_out_ready``
     - in
     - clk
     - DMA accepts an output beat
   * - ``tx_valid``
     - out
     - clk
     - TX beat, one cycle per beat
   * - ``tx_data[255:0]``
     - out
     - clk
     - TX pairs
   * - ``tx_keep[3:0]``
     - out
     - clk
     - TX present pairs
   * - ``tx_last``
     - out
     - clk
     - Last beat of a step's stream
   * - ``tx_step[3:0]``
     - out
     - clk
     - Step tag
   * - ``tx_error``
     - out
     - clk
     - Segment error so far, valid with ``tx_last``
   * - ``tx_link_up``
     - out
     - clk
     - Engine side of the link is out of reset
   * - ``tx_credit``
     - in
     - clk
     - One pulse per TX credit returned by the packet engine
   * - ``rx_valid``
     - in
     - clk
     - RX beat, one cycle per beat
   * - ``rx_data[255:0]``
     - in
     - clk
     - RX pairs
   * - ``rx_keep[3:0]``
     - in
     - clk
     - RX present pairs
   * - ``rx_last``
     - in
     - clk
     - Last beat of a step's stream
   * - ``rx_step[3:0]``
     - in
     - clk
     - Step tag
   * - ``rx_error``
     - in
     - clk
     - Partner's segment error, valid with ``rx_last``
   * - ``rx_link_up``
     - in
     - clk
     - Packet engine side of the link is out of reset
   * - ``rx_credit``
     - out
     - clk
     - One pulse per RX credit granted to the packet engine
   * - ``ring_in_data[7:0]``
     - in
     - ring_clk
     - Ring byte in
   * - ``ring_in_frame``
     - in
     - ring_clk
     - Ring frame flag in
   * - ``ring_out_data[7:0]``
     - out
     - ring_clk
     - Ring byte out
   * - ``ring_out_frame``
     - out
     - ring_clk
     - Ring frame flag out
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - shift
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - shift
     - Scan chain outputs

Every output is driven from a register, except the DMA output stream, which is driven from the output
skid registers whose steering ``dma_out_ready`` controls directly.

The interface is specified for ``clk`` at 900 MHz and ``ring_clk`` at 200 MHz, at any phase between
them. The bounds given below in ``ring_clk`` cycles hold at these frequencies.

Segment operation
-----------------

Configuration
^^^^^^^^^^^^^

A segment is one reduce-scatter over the key range R = [B, B + 2^N), where B is RANGE_BASE, N is
RANGE_SPAN and S is STEPS. The configuration is valid when 1 <= S <= 16, N <= 32, N - S >= 3 and B is
a multiple of 2^N. The rank is RANK, of which bits S-1 to 0 are used.

The core holds its own copy of the configuration with a valid bit. The copy changes only on a CONTROL
commit. A segment takes the copy at its start and keeps it to its end, so a commit during a segment takes
effect at the next segment.

Segment start and ranges
^^^^^^^^^^^^^^^^^^^^^^^^

A segment starts when its first DMA input beat is accepted. ``dma_in_ready`` is 1 for a first beat only
while the copy is valid and enabled, the previous segment has finished its last merge, every segment
before the previous one has sent its last TX beat, and the core is out of reset. RX beats never start a
segment: step-0 beats that arrive early wait in the RX FIFO.

At step s (0 to S-1) the current range [lo, lo + 2W) is split at its midpoint lo + W. The engine keeps
the lower half when bit S-1-s of RANK is 0 and the upper half otherwise. The kept half is the range of
step s. At step 0 the current range is R. The final range of rank r is
[B + r * 2^(N-S), B + (r+1) * 2^(N-S)).

The kept range [k, k + W) of a step is divided among the lanes. Lane j covers
[k + floor(j * W / L), k + floor((j+1) * W / L)). Both partners use the same bounds.

Step data flow
^^^^^^^^^^^^^^

Load. Each DMA input pair in the far half of step 0 is sent on TX with step tag 0. Each pair in the kept
half is stored for lane merging. The partner's kept-half pairs of step 0 arrive on RX with tag 0.

Merge. At step s every lane merges its stored kept pairs with the received pairs of step s, in index
order, and adds the values of equal indices. For s < S-1 each merged pair in the far half of step s+1
is sent on TX with tag s+1, and each pair in the kept half of step s+1 is stored for step s+1. The RX
beats of step s+1 may arrive during the merge of step s.

Final step. The merged pairs of step S-1 are the result. The output returns them to DMA in index order.

Each TX and RX step stream ends with exactly one beat flagged last, which may hold no pair. Every step
from 0 to S-1 has a stream in each direction, even when it holds no pair.

Storage limit
^^^^^^^^^^^^^

Each lane stores the kept pairs and the received pairs of a step in two banks of 64 words, one beat per
word. A beat that lies across a lane boundary is stored in every lane that it overlaps, and only a
bank's first word can start, and its last word end, with pairs of another lane. The final result of a
lane is stored in 128 words. A write that would need a 65th word in a bank, or a 129th result word, is
dropped and sets the overflow error. The segment still completes, with ``dma_out_error``, and credits are
still returned. A lane therefore holds at least 253 kept and 253 received pairs at each step (64 words
less the two partial words at its ends) and at least 509 result pairs. From step 1 on, the kept pairs
of each source lane are packed four to a word from its first kept pair of the step, across its child
lanes without restarting.

Segment end
^^^^^^^^^^^

The output of a segment is dense. Every beat but the last has keep ``1111``. The last beat holds 0 to 4
pairs, has ``dma_out_last`` = 1, and carries the segment error on ``dma_out_error``. A segment whose final
range holds no pair outputs one beat with keep ``0000`` and last. ``dma_out_error`` is 0 on every other
beat. The segment ends when its last output beat is accepted. Segments end in the order they started.

The next segment may load while the previous one unloads. Its first beat waits until the previous
segment has finished its last merge.

DMA input
---------

The DMA input is a valid/ready stream. A beat transfers in a cycle where ``dma_in_valid`` and
``dma_in_ready`` are both 1. ``dma_in_ready`` is driven from a register and does not depend on
``dma_in_valid`` in the same cycle. A 2-entry skid sits behind the input register.

A segment's input is every beat from its first up to and including the beat with ``dma_in_last``. The
last beat may hold no pair. Beats other than the last should be full. A partial beat that is not the last
is taken as it is, and only costs storage.

Input checks. A beat is dropped whole, and the DMA error is set, when its keep is malformed, when any
of its pairs lies outside R, or when its first pair is not above the last index accepted in this
segment or its pairs are not strictly increasing. The last flag of a dropped beat still ends the input.

DMA output
----------

The DMA output is a valid/ready stream from a 2-entry skid. ``dma_out_valid`` stays 1 and the beat stays
unchanged until it transfers. ``dma_out_ready`` may change in any cycle. Within a segment, while
``dma_out_ready`` is 1 the output continues at one beat per cycle, except for up to two idle cycles at
each change of lane, one before the last beat, and one for each cycle in which a beat of the segment
waited for ``dma_out_ready``.

TX link
-------

A TX beat transfers in every cycle in which ``tx_valid`` is 1. The packet engine has no ready signal.
The engine sends a beat only while it holds a credit, and each beat uses one. Each ``tx_credit`` pulse
returns one credit. The engine counts up to 15 credits. The packet engine grants at most its number of
free TX buffer entries, which is 8.

Within a step, each TX beat holds pairs of one source, which is one lane or, at step 0, the DMA input.
Beats of one source are in index order and only a source's last beat may be partial. Beats of different
sources of the same step may interleave. Every beat of step s is sent before any beat of step s+1, and
every step of a segment before the next segment. ``tx_last`` marks the last beat of each step's stream,
and ``tx_error`` on that beat gives the segment's accumulated error at that time. ``tx_error`` is 0 on
other beats.

RX link
-------

An RX beat transfers in every cycle in which ``rx_valid`` is 1. The engine has an 8-entry RX FIFO. An
accepted beat is written to the FIFO. When the beat leaves the FIFO toward the lane banks, its entry is
free and the engine sends one ``rx_credit`` pulse.

The engine consumes RX beats in order. The head beat is consumed as the next beat of the expected step,
once a segment has started and the lanes it overlaps have a free bank for that step. The expected step is
0 at the start of each segment, and advances after each consumed last beat. After the last beat of step
S-1 the engine expects step 0 of the next segment, which waits for that segment to start. Beats of
step s+2 that arrive while step s merges wait at the head of the FIFO until the banks free up.

RX checks. A beat is dropped whole, and its last flag still counts for the expected step, when:

- its ``rx_step`` differs from the expected step (rx_step error),
- its keep is malformed, its pairs are not strictly increasing, any pair lies outside the kept range of
  the step, or any pair is not above the last index stored for its lane in this step (rx_data error).

A beat with the wrong ``rx_step`` sets only the rx_step error. ``rx_error`` = 1 on a consumed last beat,
dropped or not, sets the partner error. ``rx_error`` on other beats is ignored.

Link-up and credits
-------------------

``tx_link_up`` is 1 while the core is out of reset. ``rx_link_up`` is the packet engine's level. The link
is up while both are 1.

- While the link is down, the engine clears its TX credit count, sends no TX beat and no ``rx_credit``
  pulse, and drops RX beats without a credit. A TX beat can still be driven in the cycle in which
  ``rx_link_up`` falls and in the next, and an ``rx_credit`` pulse in the cycle in which it falls.
- Each time the link comes up, the engine sends one ``rx_credit`` pulse for each free RX FIFO entry, one
  pulse per cycle. An entry that is still occupied returns its credit once, when it drains.
- While the link is up, the engine tracks the RX credits that the packet engine holds. A beat that
  arrives when the packet engine holds none is dropped, returns no credit, and sets the credit error.

The packet engine follows the same rule for TX: after link-up it advertises only its free TX buffer
entries, and an occupied entry returns its credit once, when it drains.

Latency
^^^^^^^

With an empty RX FIFO and a free bank, an RX beat accepted at clock edge 1 is written to its lane banks
at edge 4 (pin register, steering register, lane write register, SRAM capture). Its ``rx_credit`` pulse
is driven within 5 cycles of its acceptance.

Packet engine requirements
^^^^^^^^^^^^^^^^^^^^^^^^^^

The packet engine must deliver RX beats in step order, the whole of step s with its last beat before any
beat of step s+1, and a segment's steps before the next segment's. It holds an early partner's beats
itself. It returns TX credits without waiting for the engine to consume RX beats. Without these rules, a
partner two steps ahead can fill the RX FIFO ahead of the step that would free it.

Register ring
-------------

The ring carries one byte and a frame flag per ``ring_clk`` cycle. Each station has one register stage:
a byte entering the engine on ``ring_in_data`` leaves on ``ring_out_data`` one ``ring_clk`` cycle later.

A frame is 7 consecutive bytes with ``ring_in_frame`` = 1, followed by at least one cycle with the flag
at 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - Bit 7: done. Bits 6:0: hop count
   * - 1
     - Command. Bit 0: 1 write, 0 read. Other bits are forwarded unchanged
   * - 2
     - Register address
   * - 3 to 6
     - Data, most significant byte first

A station that receives byte 0 with done = 0 and a hop count above 0 forwards it with the hop count less
one. With done = 0 and a hop count of 0 the station executes the command and forwards byte 0 as
``0x80``. A frame with done = 1 passes unchanged. On a read, the station replaces bytes 3 to 6 with the
register value held when byte 2 was received. On a write, the bytes pass unchanged and the register
takes the data when byte 6 is received. A read of an unmapped address returns 0 and a write to one is
ignored. A frame shorter than 7 bytes executes no write. Bytes after the seventh pass unchanged.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - Addr
     - Name
     - Bits
     - Reset
     - Access and meaning
   * - 0x00
     - RANK
     - 15:0
     - 0
     - RW. Node rank
   * - 0x01
     - STEPS
     - 4:0
     - 1
     - RW. Step count S
   * - 0x02
     - RANGE_BASE
     - 31:0
     - 0
     - RW. Range base B
   * - 0x03
     - RANGE_SPAN
     - 5:0
     - 3
     - RW. Range span N
   * - 0x04
     - CONTROL
     - 2:0
     - 0
     - Bit 0 enable (RW). Bit 1 commit and bit 2 abort (write 1 to request, read 0)
   * - 0x05
     - STATUS
     - 15:0
     - see below
     - Bits 3:0 read only, bits 15:8 sticky, write 1 to clear
   * - 0x06
     - SEGMENTS
     - 31:0
     - 0
     - RO. Segments ended since the ring reset, modulo 2^32

Unused bits read 0 and ignore writes.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - A segment has started and not ended
   * - 1
     - config_valid
     - The core's copy is valid and enabled
   * - 2
     - commit_pending
     - A commit or abort request has not yet been taken by the core
   * - 3
     - core_reset
     - The core is in reset
   * - 8
     - overflow
     - A bank or result write was dropped
   * - 9
     - dma
     - A DMA input beat was dropped
   * - 10
     - rx_step
     - An RX beat had the wrong step
   * - 11
     - rx_data
     - An RX beat was malformed, out of range or out of order
   * - 12
     - credit
     - An RX beat arrived without a credit
   * - 13
     - partner
     - A partner reported an error on ``rx_error``
   * - 14
     - aborted
     - A segment was aborted
   * - 15
     - config
     - A commit carried an invalid configuration

Bits 3:0 follow the core through a synchronizer and lag it by up to 3 ``ring_clk`` cycles. An error seen
in the core reaches bits 14:8, and a segment end reaches SEGMENTS, within 8 ``ring_clk`` cycles. If a
new error arrives in the cycle of a write that clears its bit, the bit stays set.

Commit and abort
^^^^^^^^^^^^^^^^

A CONTROL write with commit = 1 checks the configuration registers and sends RANK, STEPS, RANGE_BASE,
RANGE_SPAN and the enable bit to the core in one handshake. An invalid configuration sets the config
error, and the core's copy becomes invalid. commit_pending is 1 from the write until the core has taken
the copy, which takes at most 6 ``ring_clk`` cycles. The host waits for commit_pending = 0 before it
starts the DMA of a segment that needs the new copy. A commit with enable = 0 leaves the copy valid but
disabled, so no new segment starts.

A CONTROL write with abort = 1 sends an abort request in the same way. When it reaches the core, it acts
on the segment that is loading or merging, and otherwise has no effect. An aborted segment:

- drops the rest of its DMA input up to ``dma_in_last``, unchecked,
- consumes and drops its remaining RX beats up to the last beat of step S-1, returning their credits,
- sends on TX, for each step whose last beat was not yet sent, one beat with keep ``0000``, last and
  ``tx_error`` = 1, in step order,
- outputs one beat with keep ``0000``, ``dma_out_last`` and ``dma_out_error`` = 1,
- sets the aborted error.

The next segment starts only after the aborted segment has dropped the rest of its DMA input and RX
steps. Its TX beats and its output beat may still wait, and keep their order ahead of the next
segment's. A write with both commit and abort applies the abort first. Commit and abort bits written
while commit_pending = 1, or while core_reset = 1, are ignored.

Errors
------

Every error sets its STATUS bit and the error of the segment in which it occurs. The segment error is
sent on ``tx_error`` with each later step's last beat and on ``dma_out_error``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Condition
     - Effect
     - STATUS bit
   * - Bank or result word beyond capacity
     - Word dropped, segment completes
     - overflow
   * - DMA beat malformed, out of range or out of order
     - Beat's pairs dropped, last flag kept
     - dma
   * - RX beat with wrong ``rx_step``
     - Beat's pairs dropped, last flag kept
     - rx_step
   * - RX beat malformed, out of range or out of order
     - Beat's pairs dropped, last flag kept
     - rx_data
   * - RX beat without a credit
     - Beat dropped, no credit returned
     - credit
   * - ``rx_error`` on a consumed last beat
     - Segment error set
     - partner
   * - CONTROL abort
     - Segment run out as above
     - aborted
   * - Commit of an invalid configuration
     - Core copy invalid, no segment starts
     - config

A credit error belongs to the segment that is loading or merging. With none, it sets only its STATUS
bit.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain, which asserts and releases the internal
reset synchronously with the domain clock. Both clocks must run during reset. "In reset" below means the
internal reset.

Core reset alone
^^^^^^^^^^^^^^^^

While the core is in reset, ``dma_in_ready``, ``dma_out_valid``, ``tx_valid``, ``tx_link_up`` and
``rx_credit`` are 0, and RX beats are dropped without a credit and without an error. A segment in flight
is lost without output. The core's configuration copy becomes invalid and stays invalid after the reset
until the host commits again, so the remainder of an interrupted DMA input is never taken as a new
segment. The ring side keeps its registers, shows core_reset = 1, busy = 0 and config_valid = 0, and
drops a pending commit or abort. Errors and segment ends of the last 8 ``ring_clk`` cycles before the
reset may go unrecorded.

After the reset, ``tx_link_up`` rises, the link comes up when ``rx_link_up`` is 1, and the engine
advertises 8 RX credits. The bank set parity, the expected RX step and the TX step restart at 0.

Ring reset alone
^^^^^^^^^^^^^^^^

While the ring domain is in reset, ``ring_out_frame`` and ``ring_out_data`` are 0 and incoming frames are
lost. The registers return to their reset values and SEGMENTS to 0. The core keeps its copy and goes on
with its segments. Errors and segment ends that occur while the ring domain is in reset are not recorded.

A frame that is still arriving when the reset ends is also lost. Its remaining bytes execute nothing and
leave with ``ring_out_frame`` = 0. A frame whose byte 0 arrives in the first cycle after the reset is
executed.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

Each reset pin must stay low for at least 32 ``clk`` cycles and at least 4 ``ring_clk`` cycles,
whichever is longer (35.6 ns with both clocks at their nominal periods).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - What must be cleared
     - Cycles
   * - Own synchronizer and reset pipe (core)
     - 4 ``clk``
   * - Far domain sees the reset through its synchronizer and drops its half of each handshake
     - 3 ``ring_clk`` or 3 ``clk``
   * - The packet engine sees ``tx_link_up`` low (8-cycle link) and clears its credit count
     - 16 ``clk``
   * - Margin for the packet engine's own pipeline
     - to 32 ``clk``

Resets together
^^^^^^^^^^^^^^^

Both resets may be asserted and released in any order and at any phase. The outcome is that of each
reset alone.

Test modes
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``scan_en`` = 1 the scan chains shift on
both clocks and every clock gate is open. With ``test_mode`` = 1 each internal reset follows its pin
directly, bypassing the synchronizer, so that reset is controllable during scan test. A change of
``scan_en`` or ``test_mode`` destroys the engine's state. Before functional use, both resets must be
applied with ``scan_en`` and ``test_mode`` at 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - RX beat accepted and FIFO head consumed in one cycle
     - Both happen
   * - ``tx_credit`` pulse and TX beat in one cycle
     - Count unchanged
   * - ``tx_credit`` pulse while ``rx_link_up`` = 0, or count at 15
     - Pulse ignored
   * - Bank write and bank read on one bank
     - Never meet: a step writes one bank set and reads the other
   * - Two writers on one bank in one step
     - Never meet: each bank has one source lane per step
   * - Commit and the first DMA beat of a segment in one cycle
     - The beat is not accepted in the cycle in which the core's copy changes. After that cycle it is
       accepted on a valid and enabled new copy, and the segment takes that copy. On a disabled or
       invalid copy it waits for a commit of a valid configuration with enable = 1. A commit after the
       beat's acceptance applies to the next segment
   * - Abort and the segment's last merge finishing in one cycle
     - Abort has no effect
   * - New error and a clearing STATUS write in one cycle
     - Bit stays set
   * - Ring read of SEGMENTS or STATUS while it changes
     - Value held when byte 2 was received
   * - Register write by a frame while a commit is pending
     - The register changes. The pending request carries the values of its own write

Throughput
----------

Each lane retires one merged pair per cycle. The pairs output at step s are the distinct indices of the
step's kept and received pairs. The sustained throughput is the number of pairs output by all lanes over
all steps of a run of back-to-back segments, divided by the cycles from the first segment's first DMA
input beat to the last segment's last output beat, so every segment's load counts. The target is at
least 3.5 pairs per cycle on the workload defined in the Ixia-RSE specification (Verification plan).

The step-phase figure is a second figure with the same target, which leaves out the loads and unloads.
A segment's step phase runs from the first cycle in which any lane merges at step 0 to the last cycle in
which any lane merges at step S-1, and the figure divides the same pairs by the cycles of the step
phases. The step phase is not visible at the ports. The testbench measures it from the cycle after the
segment's load has ended (its last DMA input beat and the last RX beat of step 0 both accepted) to the
cycle of the segment's first output beat. That window includes the pipeline latency at both ends, so
the measured figure is slightly below the internal one.
