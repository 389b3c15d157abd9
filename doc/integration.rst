Ixia-RSE integration notes
==========================

The NIC carries two copies of ``ixia_rse``, one per 200G port. Each copy is a hard macro placed from the
block's LEF abstract and timed from its Liberty model. Its packet engine sits in the notch of the L and
abuts the notch's two inner edges, and its DMA sits across the port on the left edge. The ports,
registers and behaviour are defined in the Ixia-RSE interface specification, and the floorplan, budgets
and estimates in the Ixia-RSE specification.

The committed views (abstract, timing models and pin order) and the measured figures in these notes
come from the routed database of run trial22 after its ECO, its whole sign-off run and the project's
checks on that database. The block is not signed off, and its open items are given under Open items.

Outline
-------

The block is an L with the notch at the upper right. Coordinates are in µm from the lower left corner
of the bounding box, which is also the abstract's origin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Bounding box
     - 407.106 x 259.2 µm (105,522 µm²)
   * - Notch
     - x from 205.74 to 407.106, y from 133.92 to 259.2 (201.366 x 125.28 µm, 23.9% of the box)
   * - Area of the L
     - 80,295 µm²
   * - Core inset from the outline
     - 2.16 µm

The notch belongs to the packet engine, and the block has no shape in it on any layer. Over the rest
of the L the block uses every routing layer up to M9, so the NIC routes nothing across it. The
abstract's size is the bounding box, since LEF has no other outline, and the notch carries no
obstruction. The kit's technology LEF defines no OVERLAP layer, so a placer that checks overlap by the
abstract's size will report the packet engine as overlapping the block.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 8 42

   * - Edge
     - Pins
     - Count
     - Layer
     - Pin centres
   * - Left
     - DMA input
     - 263
     - M4
     - y from 180.540 to 255.036
   * - Left
     - DMA output, with ``dma_out_ready``
     - 264
     - M4
     - y from 4.140 to 129.756
   * - Notch, bottom edge
     - RX
     - 269
     - M5
     - x from 207.756 to 405.084
   * - Notch, left edge
     - TX
     - 269
     - M4
     - y from 135.900 to 257.196
   * - Bottom
     - Ring, clocks, resets and test
     - 56
     - M5
     - x from 242.796 to 258.636

On each notch edge the control pins stand at the inside corner, followed by data bit 0 and each next
bit further away, in the packet engine's bit order. The pin-order file written by the flow from the
block's database (``flow/pin_order.csv``) gives every RX and TX pin in that order with its direction,
edge, layer, centre and offset from the inside corner. The packet engine's pins must follow it.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, and the specification places the
port registers within 30 ps of that mean. The DMA, the packet engine and the ring must meet the
following at the block's pins. The packet engine runs on ``clk``, drives the RX inputs from registers
and captures the TX outputs in registers.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 18 16

   * - Ports
     - Clock
     - ``func``, max and min
     - ``shift``, max and min
     - Load in ``func``
   * - DMA input stream and ``dma_out_ready``
     - ``clk``
     - 560 ps, 0 ps
     - 4.0 ns, 0 ns
     -
   * - DMA output stream and ``dma_in_ready``
     - ``clk``
     - 560 ps, 0 ps
     - 4.0 ns, 0 ns
     - 10 fF
   * - RX inputs and ``tx_credit``
     - ``clk``
     - 420 ps, 0 ps
     - 4.0 ns, 0 ns
     -
   * - TX outputs and ``rx_credit``
     - ``clk``
     - 420 ps, 0 ps
     - 4.0 ns, 0 ns
     - 5 fF
   * - Ring input and output
     - ``ring_clk``
     - 2.0 ns, 0 ns
     - 4.0 ns, 0 ns
     - 5 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 1,111 ps bound
     - 4.0 ns, 0 ns
     - 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 1,111 ps bound
     - 4.0 ns, 0 ns
     - 5 fF

A port delay is the share of the cycle used outside the block, so the ``func`` input delay of 560 ps
is the latest arrival at the pin and the output delay of 560 ps the time the receiver needs after it.
Every input is driven by a BUFx2_ASAP7_75t_R in both modes, and every output carries 5 fF in
``shift``. ``dma_out_ready`` is the one DMA input without a register at its pin, since it steers the
output skid directly. Its paths meet the budget at SS with 40.3 ps to spare (``make ready-timing``).

The scan ports have no functional budget, so in ``func`` each path through them is bounded by one core
period. ``rst_n`` and ``ring_rst_n`` are bounded by one core period from the pin in ``func``, with no
hold check. In ``shift``, ``rst_n`` is timed on ``clk`` and ``ring_rst_n`` on ``ring_clk``, with the
4.0 ns budget, and the path from ``ring_rst_n`` into the core's synchronizer is bounded at 5,111 ps.
``scan_en`` and ``test_mode`` are static, 0 in ``func`` and 1 in ``shift``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``clk``
     - 1,111 ps
     - 10 ns
     - The NIC's core clock, shared with the DMA and the packet engine
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - The register ring, asynchronous to ``clk``

Both clocks must run while either reset is asserted. The Liberty models hold the latency of the block's
trees, which the NIC's tree must allow for. The insertion delay at SS is 670.3 ps on ``clk`` and
313.2 ps on ``ring_clk`` (``make clock-skew``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Domain
     - Minimum time low
   * - ``rst_n``
     - Core, ``clk``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer (35.6 ns at the ``func``
       periods)
   * - ``ring_rst_n``
     - Ring, ``ring_clk``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer (35.6 ns at the ``func``
       periods)

Both resets are asynchronous and active low, and each passes a two-flop synchronizer in its own
domain. They may be asserted and released in any order. Before functional use both resets are applied
with ``scan_en`` and ``test_mode`` at 0. With ``test_mode`` at 1 each internal reset follows its pin.

Packet engine
-------------

The packet engine carries each TX step stream to the partner of that step and delivers the partner's
stream on RX. The partner of step s is the rank that differs from this one in bit S-1-s only. The
engine relies on the following rules, which come from the Ixia-RSE interface specification (TX link,
RX link, Link-up and credits).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Rule
     - Requirement
   * - TX credits
     - The packet engine has a TX buffer of 8 beats and never grants more credits than it has free
       entries. Each ``tx_credit`` pulse returns one credit
   * - Independent TX credits
     - TX credits are returned without waiting for the engine to consume RX beats
   * - RX credits
     - An RX beat is sent only against an ``rx_credit`` pulse that the engine has given. The engine
       holds 8 RX entries
   * - In-order RX delivery
     - The whole of step s, ending with its last beat, is delivered before any beat of step s+1, and
       a segment's steps before the next segment's
   * - Early partner beats
     - Beats that a partner sends ahead of the expected step are held in the packet engine
   * - Step streams
     - Every step's RX stream carries its step on ``rx_step`` and ends with exactly one beat with
       ``rx_last``, which may hold no pair. A step with no pair still has its last beat
   * - Partner error
     - The partner's ``tx_error`` on a step's last beat is delivered as ``rx_error`` on the same beat
   * - Link-up
     - ``rx_link_up`` is 1 while the packet engine's side is out of reset. While ``tx_link_up`` is 0 the
       packet engine clears its count of RX credits and sends no RX beat
   * - Credit advertising
     - Each time the link comes up, the packet engine advertises only its free TX buffer entries, and
       an entry that is still occupied returns its credit once, when it drains

Without the in-order delivery, the early beats held outside and the independent TX credits, a partner
two steps ahead can fill the RX FIFO ahead of the step that would free it, and both engines stop.

A reset of the packet engine alone loses the beats that it holds, and with them the segment in flight.
The host then resets the core and recovers as after a core reset.

``tx_link_up`` falls with the internal core reset and stays low for at least the minimum reset length.
That length allows 16 ``clk`` cycles for the packet engine to see the level over its 8-cycle link and
clear its RX credit count, and the rest of the 32 cycles for its own pipeline.

The engine checks what arrives on RX. A beat sent without a credit is dropped, returns no credit and
sets the credit error. A beat with the wrong step, a malformed keep, or a pair outside the step's kept
range or out of order loses its pairs and sets the ``rx_step`` or ``rx_data`` error, but its last flag
still counts, so the step completes. Each error is part of the segment error, which the engine sends
on ``tx_error`` with the last beat of every later step and on ``dma_out_error``.

Core reset in mid-segment
^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset loses the segment in flight without output, and the engine's TX streams stop where they
stand. The partners of the steps that this engine had not finished wait for those streams, because a
segment completes only after the last beat of every step, and an abort at a partner does not release
it, since an aborted segment still consumes its RX beats up to the last beat of step S-1.

For each step of the lost segment whose last TX beat the engine had not sent, the packet engine must
therefore send that step's partner one empty beat (keep ``0000``) with last and error at 1 and that
step's tag, in step order. This is the stream that the engine itself sends on an abort. Each such
partner then takes the beat as a partner error, ends its segment with ``dma_out_error`` and passes the
error on with its later steps. The packet engine must also drop whatever the partners still send toward
this engine for the lost segment, including beats that it holds, since after the reset the engine
expects step 0 of a new segment. A core reset also empties the RX FIFO. A later segment with beats
already delivered is lost with it, and the packet engine and the host treat it as the interrupted
segment. The host then recovers the block as described under Host programming.

Supply
------

The block's static drop analysis feeds each rail at points on its M9 straps, at the nodes of a 50 µm
lattice over the L, each moved along x onto the nearest strap of that rail. There are 32 points per
rail. ``make feed-points`` writes the points from the floorplan's grid into the sign-off configuration
(``signoff/ixia_rse.feeds.toml``). Each rail has an M9 strap 1.6 µm wide every 5.4 µm, the two rails
alternating every 2.7 µm, and M8 straps on every row rail, and the abstract carries the M9 straps as
the supply pins. M8 bridges at every bank edge join the rows' straps to the banks' (Ixia-RSE
specification, Power grid).

The analysis takes each feed point as an ideal source at the supply, and the block's drop limit of 3%
(Ixia-RSE specification, IR drop) counts from those points. The NIC's grid must therefore connect to
each rail's M9 straps at every one of these points, or more densely, and deliver the supply there while
the block draws its current. A drop in the NIC's grid up to the feed points adds to the block's and
belongs to the NIC's own budget. The specification's estimate of about 150 mW gives about 214 mA per
rail, and the measured workload power of 129.1 mW about 184 mA, or about 5.8 mA per feed point on
average. With these points the static drop is 1.65% on VDD and 1.72% on VSS, within the 3% limit.

Power
-----

The table gives the power of the whole sign-off run on the routed database, with the activity of the
testbench's workload run (``test=workload``) in the ``func`` mode at TT.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power
   * - Banks (18 fakeram7_64x256), estimate
     - 79.4 mW
   * - Registers
     - 21.4 mW
   * - Combinational cells
     - 15.2 mW
   * - Clock tree
     - 13.1 mW
   * - Total, estimate
     - 129.1 mW

The bank figure rests on the typical-only view of the SRAM macro, so it and the total are estimates.
The activity comes from a simulation without cell delays, so glitch power is left out. The drop
analysis takes each bank at 4 mW.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The routed block, for the NIC's stream-out
   * - LEF abstract
     - The L outline, pins, supply pins on the M9 straps, and obstructions on every layer over the L
   * - Liberty model
     - Port timing of the routed block, one model per corner
   * - Netlist
     - Verilog netlist of the routed block, scan chains stitched
   * - SPEF
     - Parasitics of the routed block, one file per corner
   * - SDC
     - The block's constraints
   * - Pin-order file
     - The RX and TX pin order, written by the flow
   * - Cell audit
     - Instances off the approved list and the SLVT share, from the routed database

``make views`` builds the views from one routed database and its GDS into ``build/views``, and then
checks the abstract and the models. The Liberty model times the block as a whole, so the NIC's timing
does not see paths inside it. Each corner's model and SPEF come from an OpenROAD session of its own
with only that corner's Liberty loaded, since a session with both corners gives the fast model the slow
clock-to-output and hides hold misses at the NIC. The models are written from the ``func`` constraints
without the input driving cells, which the model would otherwise count into every arc, and carry no
derate and no clock uncertainty. The kit's extraction rules hold one RC corner, so the SPEF files of
the corners hold the same parasitics. The banks are empty cells in the GDS, because the kit ships no
layout for ``fakeram7_64x256``.

The views were built from the database that passes sign-off's timing checks, so their figures are
final for this RTL, with the estimates that the bank's typical-only view gives.

Host programming
----------------

A segment is started as follows.

1. Write RANK, STEPS, RANGE_BASE and RANGE_SPAN.
2. Write CONTROL with enable = 1 and commit = 1.
3. Read STATUS until commit_pending = 0, and check that config_valid = 1. If it is 0, the config error is
   set, and the registers must be corrected and committed again.
4. Start the DMA of the segment's input and output.

Further segments with the same configuration need only step 4. A new configuration may be committed
while a segment runs. It takes effect at the next segment, whose DMA is started only after
commit_pending has returned to 0.

After a core reset the core's copy is invalid (config_valid = 0). The host flushes the interrupted
segment (Core reset in mid-segment) from the DMA and from the packet engine in both directions, commits
the configuration again (steps 2 and 3), and then restarts the DMA. After a ring reset the registers hold
their reset values while the core keeps its copy, so the host writes every configuration register again
before the next commit.

Each copy is one station of the register ring, addressed by its hop count, and adds one ``ring_clk``
cycle to the ring.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, 15 on ``clk`` and 1 on
``ring_clk``. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The
chains are stitched in the block, and the netlist gives their order.

Open items
----------

The project's clock tree target is the open item that bears on integration.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Clock tree
     - ``clk`` register skew 165.3 ps and insertion 670.3 ps at SS against 40 ps and 350 ps
       (``ring_clk`` 67.3 ps and 313.2 ps). Clock pin slew and port register skew pass.

Setup and hold in both modes at every corner, slew and capacitance, routing, the static drop (1.65%
on VDD and 1.72% on VSS with the feed points above), the die area (105,522 µm²), LVS and DRC pass.
The rule for a core reset in mid-segment has not been simulated with two engines, since the testbench emulates the partner. The partner's side of it, ``rx_error`` on a
step's last beat, is covered by the testbench's errors run.
