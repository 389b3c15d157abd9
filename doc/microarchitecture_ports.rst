Ixia-RSE port units
===================

Four units sit between the block's pins and the core datapath: the DMA input (``rse_dma_in``), the RX
link (``rse_rx``), the TX link (``rse_tx``) and the output repacker (``rse_repack``). Every pin input
that carries data is captured in a register beside its pin, and every output pin is driven from a
register, with the two exceptions that the interface allows: ``dma_out_ready`` selects the next value
of the DMA output skid directly, and ``rx_link_up`` gates RX acceptance in the cycle it arrives. All
four units run on ``clk`` and reset every register synchronously on ``rst``. Each has its own unit
test under ``tests/<unit>/``.

DMA input
---------

A beat accepted at the pins is held in the pin register, checked, and moved into a 2-entry skid
(a head entry and a spare). The head entry is the unit's output toward the partitioner, so
``out_data`` comes straight from a register. ``dma_in_ready`` is a register. It is set for the next
cycle only when the pin register and the skid will together hold at most two beats, which leaves room
for the beat that may be accepted in the cycle when it is 1. The unit therefore accepts one beat per
cycle while ``out_ready`` is 1, and a beat reaches ``out_valid`` two cycles after it is accepted.

For the first beat of a segment, ``dma_in_ready`` also needs ``start_ok``. A first beat blocks further
starts until the cycle after ``seg_start``, because ``start_ok`` is computed from state that
``seg_start`` updates. A first beat moves into the skid only when the spare entry is empty, so
``seg_start`` (the cycle of that move) depends on registers alone. It normally follows the acceptance
by one cycle. The range check uses ``cfg_base`` and ``cfg_span`` as they were in the cycle in which the
first beat was accepted.

The core's copy changes in the cycle after ``rse_cfg_sync`` takes a request from the ring
(``config_take``), but ``dma_in_ready`` for that cycle is set from ``start_ok`` on the old copy. The top
level therefore passes ``start_ok & ~config_take`` to the unit. No first beat is accepted in the cycle in
which the copy changes, so every segment is judged valid and enabled on the copy that it takes. An abort
request also raises ``config_take`` and blocks a first beat for that one cycle.

.. list-table:: Input checks, applied as the beat leaves the pin register
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - Keep
     - keep is not ``0000``, ``0001``, ``0011``, ``0111`` or ``1111``
   * - Range
     - a present pair has ``(index ^ base) >> span`` not 0 (no check at span 32)
   * - Order
     - pair 0 is not above the last index of the last passing beat of the segment, or the present
       pairs are not strictly increasing

A failing beat keeps its data and last flag, gets keep ``0000``, and pulses ``err_dma`` one cycle
later. While ``drop`` is 1, ``out_keep`` is forced to ``0000`` and no ``err_dma`` is raised.

.. list-table:: Core-side ports
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``start_ok``
     - in
     - A new segment may start (level). Must be 0 in the cycle after ``seg_start``
   * - ``cfg_base[31:0]``, ``cfg_span[5:0]``
     - in
     - The core's configuration copy
   * - ``seg_start``
     - out
     - Pulse in the cycle the first beat of a segment moves into the skid
   * - ``drop``
     - in
     - Abort level. Beats leave with keep ``0000``
   * - ``out_valid``, ``out_data[255:0]``, ``out_keep[3:0]``, ``out_last``, ``out_ready``
     - out, in
     - Checked beats toward the partitioner
   * - ``err_dma``
     - out
     - Pulse per beat dropped by a check

RX link
-------

The pin register captures every cycle. A beat is accepted when ``rx_valid``, ``rx_link_up`` and
``local_up`` are 1 and the packet engine holds a credit. The beat then sits in the pin register, which
is presented on the ``head_*`` outputs while the 8-entry FIFO is empty. When ``head_pop`` does not
take it, it is written into the FIFO. The FIFO uses a write pointer and a one-hot read pointer.

Each of the eight entries is occupied (FIFO or pin register), granted (a credit held by the packet
engine) or owed. The unit keeps only the granted count, and sends an ``rx_credit`` pulse in every
cycle in which the link is up and the occupied and granted counts add up to less than 8. The granted
count clears while the link is down, so the first cycles after link-up advertise exactly the free
entries, one pulse per cycle. A beat that arrives while the link is up and nothing is granted is
dropped and pulses ``err_credit`` one cycle later. A beat that arrives while the link is down is
dropped silently.

.. list-table:: RX timing with an empty FIFO
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - Beat on the pins
     - t
   * - Beat on ``head_*``, popped into the steering register
     - t + 1
   * - ``rx_credit`` pulse for its entry
     - t + 3

.. list-table:: Core-side ports
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``local_up``
     - in
     - The engine side of the link is out of reset (``local_up`` of ``rse_tx``)
   * - ``head_valid``, ``head_data[255:0]``, ``head_keep[3:0]``, ``head_last``, ``head_step[3:0]``,
       ``head_error``
     - out
     - Oldest beat, from the FIFO or from the pin register
   * - ``head_pop``
     - in
     - Consumes the head. Ignored while ``head_valid`` is 0
   * - ``err_credit``
     - out
     - Pulse per beat dropped for lack of a credit

TX link
-------

Beats come from one source at a time. At step 0 the source is the DMA far stream, which a realigner
packs into dense beats with a residue of up to three pairs. At steps 1 to S-1 the sources are the
lanes, each with its own 4-pair packer. A packer asks for the link when it holds four pairs, or when
its lane has ended the step and pairs remain. A round-robin arbiter grants one request per cycle while
a credit is available, and the granted packer takes a new pair in the same cycle.

A step ends with exactly one beat flagged ``tx_last``. At step 0 this is the beat that sends the
DMA stream's last item, or a flush beat when the residue and the last item together exceed four pairs.
At a lane step it is the beat that empties the last lane still holding pairs after every lane has
ended, or an empty beat when nothing is left. Lane items for step 1 are accepted during step 0, but
are sent only from step 1. After a lane's end item, ``far_ready`` stays 0 until the step advances.
A ``seg_start`` that arrives while a segment is still on the link is held and starts the next segment
when the current one sends its last beat. ``seg_held`` is 1 while a segment is held, and the sequencer
starts no segment then, so the unit holds at most one.

``tx_error`` on a last beat is ``seg_error`` while the segment on the link is the newest one. From the
cycle in which a newer segment's ``seg_start`` arrives, the unit sends the level that ``seg_error`` had
in the cycle before, because the sequencer clears it for the newer segment.

The credit counter holds up to 15 credits. It is cleared while ``tx_link_up`` or the registered
``rx_link_up`` is 0. A credit pulse, registered at its pin, may be spent in the cycle after it arrives,
so a beat can leave two cycles after a pulse at the pins. A pulse and a sent beat in one cycle leave the
count unchanged, and a pulse at a count of 15 is ignored.

While ``aborting`` is 1 the segment on the link drops every pair held in its packers and residue,
sends no further data beat, and ends each remaining step with an empty beat with ``tx_last`` and
``tx_error`` set. When a newer segment is waiting behind the one on the link, ``aborting`` applies
to the newer one.

.. list-table:: Core-side ports
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``seg_start``, ``seg_steps[4:0]``
     - in
     - Segment start pulse and its step count
   * - ``dfar_valid``, ``dfar_data[255:0]``, ``dfar_mask[3:0]``, ``dfar_last``, ``dfar_ready``
     - in, out
     - Far pairs of each DMA beat (any contiguous run, possibly empty)
   * - ``far_valid[L]``, ``far_end[L]``, ``far_pair[L][63:0]``, ``far_ready[L]``
     - in, out
     - One pair or one end item per lane
   * - ``seg_error``
     - in
     - Error level of the newest started segment
   * - ``aborting``
     - in
     - Abort level of the newest started segment
   * - ``seg_held``
     - out
     - A segment waits behind the one on the link (level)
   * - ``local_up``
     - out
     - Register copy of ``tx_link_up``
   * - ``tx_step_done``, ``tx_seg_done``
     - out
     - Pulses in the cycle a step's last beat, or step S-1's last beat, is on the pins

Output repacker
---------------

The repacker reads each lane's result words in lane order and packs the pairs into dense beats. For
each lane it waits for ``res_ready``, reads words 0 to ceil(pairs / 4) - 1 at one word per cycle, and
pulses ``res_release`` once the last word has reached the lane's result register (or at once for a lane
with no pair). Each read carries a token down a 3-stage pipe that lines it up with ``res_data``, three
cycles later. The word selected by the token's lane is registered in ``word_in`` one cycle after that,
and the realignment works from that register. The wire from the lanes therefore runs from the lanes'
result registers to ``word_in`` with only the lane select between them. A residue of up to three pairs
closes the gap of each lane's partial last word, so one word gives at most one beat.

A full beat is held in a register until the next beat or the end of the segment is known, so the end
can mark it last. The held beat is then written to the output buffer, two ``rse_sram`` banks
(``u_bank_0`` and ``u_bank_1``) used as one 128-beat ring with even beats in bank 0 and odd beats in
bank 1. A write always wins a bank. A read of the same bank waits one cycle, which puts reads and writes
on opposite banks from then on. Lane reads stop while more than 120 beats are in the buffer. A token
issued at a fill of 120 can still be followed by seven writes, one for each of the five tokens in the
pipe and two for a finish token (the held beat and the last beat), so the buffer holds at most 127
beats.

Beats other than a segment's last are full and carry no error. The last beat's position, keep and error
are kept in a 2-entry record queue and joined to the beat when it is read. An empty or aborted
segment gives one beat with keep ``0000``, last and its error. The segment's error is
``seg_aborted`` or ``seg_error``, both sampled when lane 0's result is found ready, in the cycle in
which ``seg_take`` pulses.

The output side is a 3-entry queue. Entry 0 drives the ``dma_out_*`` pins, and ``dma_out_ready``
selects the next value of entries 0 and 1 directly. Bank reads are issued from register state only,
while the queue and the read in flight together hold at most two beats, and the third entry catches
the read that completes after the DMA side has stalled. ``seg_done`` pulses in the cycle after the last
beat is taken.

.. list-table:: Repacker timing
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - First ``res_rd`` of a segment
     - t
   * - Its ``res_data``
     - t + 3
   * - First output beat valid, with the following word already read
     - t + 7
   * - Last of the 511 beats of a 4-lane, 2,042-pair segment with ``dma_out_ready`` at 1
     - 515 cycles after the first beat (unit test)

.. list-table:: Core-side ports
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - Test enable of the two bank clock gates
   * - ``res_ready[L]``, ``res_pairs[L][9:0]``
     - in
     - Lane result complete and its pair count. ``res_ready`` must fall within 2 cycles of
       ``res_release``
   * - ``res_rd[L]``, ``res_addr[L][6:0]``
     - out
     - Word read, from registers. All lanes share one address register
   * - ``res_data[L][255:0]``
     - in
     - The word, three cycles after ``res_rd``, from the lane's result register
   * - ``res_release[L]``
     - out
     - The lane's result set may be freed
   * - ``seg_aborted``, ``seg_error``
     - in
     - Segment outcome, sampled as described above
   * - ``seg_take``
     - out
     - Pulse when the outcome is sampled. The next segment's outcome may follow in the next cycle
   * - ``seg_done``
     - out
     - Pulse after the segment's last beat is taken
