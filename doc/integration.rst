Ixia-RSE integration notes
==========================

The NIC carries two copies of ``ixia_rse``, one per 200G port. Each copy is a hard macro placed from the
block's LEF abstract and timed from its Liberty model. Its packet engine sits in the notch of the L and
abuts the notch's two inner edges, and its DMA sits across the port on the left edge. The ports,
registers and behaviour are defined in the Ixia-RSE interface specification, and the floorplan, budgets
and estimates in the Ixia-RSE specification.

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
     - The block's constraints for the ``func`` and ``shift`` modes
   * - Pin-order file
     - The RX and TX pin order, the pin-order file written by the flow
   * - Cell audit
     - Instances off the approved list and the SLVT share, from the routed database

All views are built by ``make views`` from the same routed database and its GDS into ``build/views``,
and the target then checks the abstract and the models. The Liberty model times the block as a
whole, so the NIC's timing does not see paths inside it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ixia_rse.gds``
     - The routed block. The banks are empty cells, because the kit ships no layout for
       ``fakeram7_64x256``
   * - ``ixia_rse.lef``
     - Abstract with the pins, the M9 supply pins, and an obstruction in the shape of the L on every
       layer
   * - ``ixia_rse.v``
     - Netlist of the routed block without tap, fill and decap cells
   * - ``ixia_rse_slow.lib``, ``ixia_rse_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), cell ``ixia_rse``
   * - ``ixia_rse_slow.spef``, ``ixia_rse_fast.spef``
     - Parasitics extracted with the kit's OpenRCX rules
   * - ``ixia_rse_func.sdc``
     - Constraints of the ``func`` mode as read on the routed tree

Each corner's model and SPEF come from an OpenROAD session of its own with only that corner's
Liberty loaded, since a session with both corners gives the fast model the slow clock-to-output and
hides hold misses at the NIC. The models are written from the ``func`` constraints without the input
driving cells, which the model would otherwise count into every arc. They hold the latency of the
block's trees on ``clk`` and ``ring_clk``, which the NIC's tree must allow for, and carry no derate
and no clock uncertainty.

The abstract's size is the bounding box of the L, since LEF has no other outline. The notch carries no
obstruction. The kit's technology LEF defines no OVERLAP layer, so a placer that checks overlap by the
abstract's size will report the packet engine as overlapping the block. The kit's extraction rules
hold one RC corner, so the two SPEF files hold the same parasitics. The ``shift`` mode's constraints
are not written by the target yet. The target has run only on a trial database after a plain clock tree, with
placement parasitics, since no routed database exists yet.

Placement
---------

The notch belongs to the packet engine. The block has no shape in it on any layer. The block uses every
routing layer up to M9 over the rest of the L, so the NIC routes nothing across it.

The RX pins are on the notch's bottom edge and the TX pins on its left edge, in the packet engine's bit
order. The packet engine's pins must follow the pin-order file written by the flow. The DMA pins are on
the block's left edge, and the ring, clock, reset and test pins on its bottom edge.

Port timing
-----------

The block assumes the port delays of the Ixia-RSE specification (Timing budgets), counted from the mean
clock arrival at its registers. The DMA, the packet engine and the ring must each meet them at the
block's pins. The packet engine runs on ``clk``, drives the RX inputs from registers and captures the TX
outputs in registers.

Packet engine
-------------

The packet engine must meet the following rules. Without the first three, a partner two steps ahead can
fill the RX FIFO ahead of the step that would free it, and both engines stop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement
   * - In-order RX delivery
     - The whole of step s, ending with its last beat, is delivered before any beat of step s+1, and a
       segment's steps before the next segment's
   * - Early partner beats
     - Beats that a partner sends ahead of the expected step are held in the packet engine
   * - Independent TX credits
     - TX credits are returned without waiting for the engine to consume RX beats
   * - TX buffer
     - The packet engine has a TX buffer of 8 beats and never grants more credits than it has free
       entries
   * - Link-up
     - While ``tx_link_up`` is 0 the packet engine clears its count of RX credits and sends no RX beat
   * - Credit advertising
     - Each time the link comes up, the packet engine advertises only its free TX buffer entries, and an
       entry that is still occupied returns its credit once, when it drains
   * - RX credits
     - An RX beat is sent only against a credit that the engine has granted

``tx_link_up`` stays low for at least the minimum core reset length of the Ixia-RSE interface
specification (Minimum reset length). The packet engine must clear its RX credit count within that
time.

A core reset in mid-segment leaves the partners of that segment waiting for RX steps that never come.
An abort does not release them, because an aborted segment still consumes every remaining RX step up to
its last beat. The NIC must therefore either reset the partners' engines as well, or have the packet
engine deliver to each partner one empty beat with ``rx_last`` and ``rx_error`` = 1 for every step still
missing, so that the partner's segment completes with ``dma_out_error``.

Supply
------

The block's static drop analysis feeds each rail at points on its M9 straps at a 50 µm pitch. The NIC's
grid must connect to the block's M9 supply pins at least that densely. The drops of the block and of
the NIC add, and the block takes its share of the 3% limit as given in the Ixia-RSE specification (IR
drop). The NIC must deliver each rail at the block's feed points within 1% of the supply (7 mV at the
typical supply of 0.7 V), with the block drawing its stated current.

Clocks and resets
-----------------

``clk`` is the NIC's core clock at 900 MHz, shared with the DMA and the packet engine. ``ring_clk`` is the
ring clock at 200 MHz, asynchronous to ``clk``. Both clocks must run while either reset is asserted.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted and released in any order.
Each must stay low for the minimum reset length of the Ixia-RSE interface specification (Minimum reset
length). Before functional use both resets are applied with ``scan_en`` and ``test_mode`` at 0.

Each copy is one station of the register ring, addressed by its hop count, and adds one ``ring_clk``
cycle to the ring.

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

After a core reset the core's copy is invalid (config_valid = 0). The host flushes the
interrupted segment from the DMA and from the packet engine in both directions, commits the
configuration again (steps 2 and 3), and then restarts the DMA. After a ring reset the registers hold
their reset values while the core keeps its copy, so the host writes every configuration register again
before the next commit.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, 15 on ``clk`` and 1 on
``ring_clk``. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The
chains are stitched in the block, and the netlist gives their order.
