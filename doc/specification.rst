Ixia-RSE specification
======================

Ixia-RSE (``ixia_rse``) is the recursive-halving sparse reduce-scatter engine of the NIC. It takes a
node's sparse vector from DMA as sorted 64-bit pairs, exchanges halves of the key range with a partner
at each step over the packet engine's TX and RX links, adds the values of equal indices in L merge
lanes (4 or 5), and returns the node's final range to DMA. It is one hardened block on ASAP7, implemented flat,
with 4L + 2 SRAM macros and about 115,000 standard cells, clocked at 900 MHz. The NIC places two copies,
one per 200G port.

The ports, registers and everything seen at them are defined in the Ixia-RSE interface specification.
Figures that rest on the typical-only view of the SRAM macro are marked as estimates.

A partition per lane was considered and rejected. The RX and kept-half buses cross every lane boundary
in every cycle, and a second level would add clock balancing between levels at the core period without
saving run time on those paths.

Operation
---------

Segment and steps
^^^^^^^^^^^^^^^^^

A segment is one reduce-scatter over the configured key range in S steps (1 to 16), with the range,
rank and step rules of the Ixia-RSE interface specification (Segment operation). It starts on its first
accepted DMA input beat, and the sequencer captures the core's configuration copy in that cycle and
holds it to the segment's end.

Load is the step-0 split. DMA beats pass the input register and checks and reach the range partitioner.
Far pairs go to the TX port, which realigns them into dense beats with step tag 0. Kept beats are written
as they arrive into the kept banks of every lane that they overlap. The partner's kept-half pairs arrive
on RX and are steered into the received banks.

At each step s every lane merges its kept and received banks, one output pair per cycle, and adds the
values of equal indices. For s < S-1 the merged pairs pass the partitioner at the midpoint of step s+1,
up to L pairs per cycle. Far pairs go to the TX port's packer for their source lane and leave with tag
s+1. Kept pairs go through the kept-path word packer of their source lane into the kept banks of the
other bank set. The partner's pairs for step s+1 arrive on RX during this merge.

At the last step the merged pairs pass the lane's own word packer into the lane's idle bank set. The
kept and received banks of that set hold the result together (128 words, 512 pairs).

Unload is done by the output repacker. It reads lane 0's result words, then lane 1's and so on, closes
the gap left by each lane's partial last word, and returns dense beats to DMA. Its two banks form an
output buffer of 128 beats, so the lanes' banks are released ahead of a slow DMA.

Lanes and their bounds
^^^^^^^^^^^^^^^^^^^^^^

The kept range [k, k + W) of a step is divided among the L lanes with the bounds of the interface
specification, lane j covering [k + floor(j * W / L), k + floor((j+1) * W / L)). W is a power of two
and at least 8, because RANGE_SPAN exceeds STEPS by at least 3. Every lane is therefore non-empty for
L = 4 and L = 5.

The kept range of step s+1 is one half of [k, k + W). In the lower half a boundary of step s,
floor(j * W / L), equals floor(2j * (W/2) / L), which is the boundary of lane 2j at step s+1. In the
upper half, floor(j * W / L) - W/2 equals floor((2j - L) * (W/2) / L) because W/2 is an integer, which
is the boundary of lane 2j - L at step s+1. The bounds of step s+1 therefore refine those of step s, and
every lane of step s+1 lies inside one lane of step s, for any L. Each kept bank has exactly one source
lane per step, and the stored order stays sorted without reordering. The partner uses the same bounds,
so each received bank also has one source lane.

Bank sets
^^^^^^^^^

Each lane has two bank sets (A and B), each of one kept and one received bank. The data of step s is
written into one set and read by the merge of step s, which writes the kept pairs of step s+1 into the
other set. The sets alternate from step to step, and the parity carries across segments, so the next
segment's step 0 uses the set that the last merge has read. A core reset restarts the parity at set A.

A set is free once its reader (a merge or the unload) has finished, and every writer waits for a free
set. The next segment's load can therefore overlap the previous segment's unload, and its first DMA
beat waits only for the previous segment's last merge.

Bank words and word packers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A bank word holds one beat as written (four pairs in index order). The fakeram7_64x256 macro has no
write mask, so pairs are gathered into whole words before they are written. The kept path has one
4-pair word packer per source lane, and the same packer collects the lane's final results. A word that
straddles two child lanes is written to both.

Only a bank's first word can start with pairs below the lane's range, and only its last word can end
with pairs above the range or absent pairs. The lane keeps a start offset and an end count for each
bank and skips those pairs when it reads. A bank that holds n of its lane's pairs therefore uses at
most ceil(n / 4) + 1 words. The one exception is a step-0 kept bank fed with partial DMA beats other
than the last, which the Ixia-RSE interface specification (DMA input) allows at the cost of storage.
Each such beat takes a word of its own.

A write that would need a 65th word is dropped and sets the overflow error. The segment does not stall,
credits are still returned, and it completes with ``dma_out_error``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 44 22

   * - Unit
     - Module
     - Function
     - Main sizing
   * - DMA input
     - ``rse_dma_in``
     - Input register at the pins, keep, range and order checks
     - 2-entry skid
   * - Range partitioner
     - ``rse_partition``
     - Split at the midpoint, kept-path word packers, feed of TX and steering
     - 1 beat per cycle at load, L pairs per cycle after
   * - TX port
     - ``rse_tx``
     - Realignment of the step-0 far pairs, one word packer per lane, arbiter, credit counter, pin
       register
     - Credit count up to 15
   * - RX port
     - ``rse_rx``
     - Pin register, FIFO with fall-through, credit return, link-up, step check
     - 8 entries of 256 bits
   * - Lane steering
     - ``rse_steer``
     - Writes kept and received beats into the lanes' banks
     - Bank write by the 4th edge after an RX beat
   * - Merge lane (L copies)
     - ``rse_lane``
     - Bank read, prefetch, compare-and-pop, FP32 add, output
     - 4 banks, 1 pair per cycle
   * - FP32 adder
     - ``rse_fadd``
     - IEEE 754 binary32 add, round to nearest even
     - 3 stages
   * - Step sequencer
     - ``rse_seq``
     - Step count, midpoints, lane bounds, bank set control, segment start and end
     -
   * - Output repacker
     - ``rse_repack``
     - Unload order, realignment, output buffer, DMA output skid
     - 2 banks, 2-entry skid
   * - Register ring
     - ``rse_ring``
     - Ring station and the ring-domain registers
     - One register stage
   * - Crossings
     - ``rse_cfg_sync``, ``rse_sync``
     - Configuration, request and status handshakes, two-flop synchronizers
     -
   * - Wrappers
     - ``rse_sram``, ``rse_clock_gate``, ``rse_reset_sync``
     - SRAM macro with its own clock gate, ICG cell, reset synchronizer
     -

The lane count L is the parameter ``LANES`` (4 or 5), and the SRAM count is 4L + 2. No other parameter
changes the size.

The compare-and-pop loop of a lane closes in one cycle because a pop chooses the next comparison. The
heads and next pairs of both streams are registered, and the three comparisons that the next cycle can
need (next kept against head received, head kept against next received, next against next) are computed
in parallel, so the pop only selects a precomputed result. The adder follows the pop and never sits in
the loop. A NaN result is ``0x7FC00000``, subnormals are kept, and an exact cancellation gives +0 and is
kept as a pair.

Memories
--------

Every bank is a fakeram7_64x256 macro (64 words of 256 bits, single port, no write mask) of 33.25 x
46.8 µm, with all 521 signal pins on one long edge on M4. Of these, 264 are inputs (6 address, 256 data,
write enable and chip enable) besides the clock. Each macro sits behind ``rse_sram`` with its own clock
gate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Instance
     - Count
     - Use
   * - ``u_lane_<j>/u_bank_kept_a``, ``u_bank_kept_b``
     - 2L
     - Kept half of a step, sets A and B
   * - ``u_lane_<j>/u_bank_recv_a``, ``u_bank_recv_b``
     - 2L
     - Received half of a step, sets A and B
   * - ``u_repack/u_bank_0``, ``u_bank_1``
     - 2
     - Output buffer

The kit's Verilog for the macro is an empty black box, so simulation uses the project's behavioural
model. Its Liberty is a typical-only view with 218 ps from clock to output and 50 ps setup and hold at
every input. Timing applies a 10% derate to the macro, and every figure that depends on the view is an
estimate.

Clocks, resets and test
-----------------------

Clocks and modes
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``clk``
     - 1,111 ps
     - 10 ns
     - Everything except the ring station
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - Ring station and ring-domain registers

The two clocks are asynchronous to each other and meet only in ``rse_cfg_sync`` and ``rse_sync``. The
modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are set to 1 by case
analysis, and in ``func`` both are 0.

Resets
^^^^^^

Every register has a synchronous reset, so every functional flop can be replaced by a scan flop (no
ASAP7 scan flop has an asynchronous reset). Each reset pin passes ``rse_reset_sync``, two plain flops in
its own domain that assert and release the internal reset synchronously, so no data register sees a
reset edge that the timer does not check. The synchronized core reset is piped once per lane to meet
the period, and the clock gates are held open during reset. The port handshake registers enter reset no
later than the logic behind them and leave it no earlier, so no port accepts a transfer while that
logic is in reset.

Both clocks run during reset. A reset of one domain clears that domain and its side of each crossing,
and the other domain sees a synchronized "other side in reset" level and keeps running. The minimum
reset lengths follow from the synchronizer depth, the reset pipe, the far domain's synchronizer and the
packet engine's view of ``tx_link_up``, and are given in the Ixia-RSE interface specification (Minimum
reset length).

Scan and clock gates
^^^^^^^^^^^^^^^^^^^^

Full scan uses 16 chains, 15 on ``clk`` and 1 on ``ring_clk``, each in one domain and stitched in
placement order. Only the reset synchronizer flops stay off the chains. In trial 11 the ``clk`` chains
hold 1,056 or 1,057 flops each, which is about 10.6 µs per load at the 100 MHz shift clock. The scan
ports stand in the RTL with ``scan_out`` tied low until stitching, and the inserted scan logic is listed
as such in the sign-off configuration. With ``test_mode`` at 1 each internal reset follows its pin, so
reset is controllable during test.

``rse_clock_gate`` instantiates the kit's ICGx1 cell with its test enable driven by ``scan_en``. There
is one gate per lane for the lane's registers and one per bank for the macro clock (4L + 2 in all).

Timing budgets
--------------

Core paths
^^^^^^^^^^

The core period is 1,111 ps at the slow corner (SS, 0.63 V, 100 C) with a setup uncertainty of 33 ps
and a hold uncertainty of 8 ps. Cells and nets carry a 5% derate, and the SRAM macros 10%. The register
overhead (clock to output and setup of a DFFHQN at SS) is about 70 ps. A register-to-register path
therefore has 1,111 - 33 - 70 = 1,008 ps, or about 950 ps of logic and wire after the derate.

Ports
^^^^^

Port delays count from the mean clock arrival at the registers. The port registers must sit within
30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 46

   * - Interface
     - Port delay
     - Left inside
     - Rule
   * - DMA in and out
     - 560 ps
     - about 450 ps
     - Register at the pin, except ``dma_out_ready``
   * - RX and TX
     - 420 ps
     - about 590 ps
     - Register at the pin
   * - Ring
     - 2.0 ns
     - about 3 ns
     - Register at the pin
   * - Every port in ``shift``
     - 4.0 ns
     - about 6 ns
     -

The figures left inside are the period less the port delay, the setup uncertainty, the register's own
setup or clock to output and the derate (for DMA, 1,111 - 560 - 33 = 518 ps, less about 70 ps). Every
DMA, RX and TX data input is captured in a register next to its pin, and every output is driven from
one. ``dma_in_ready`` is driven from a register, and the 2-entry input skid absorbs the cycle that it
lags. ``dma_out_ready`` cannot be registered, because a ready seen a cycle late loses or repeats a beat.
It steers the 2-entry output skid directly through a fan-out tree of about 200 ps at SS, inside the
450 ps.

RX beat to bank write
^^^^^^^^^^^^^^^^^^^^^

An RX beat is written to its banks at the fourth edge after it arrives: the pin register (edge 1), the
steering register (edge 2), the lane write register beside the bank (edge 3) and the SRAM capture
(edge 4). The FIFO is bypassed while it is empty. The farthest RX pin lies about 450 µm from the
farthest bank. The pin register stands at the pin and the lane write register at the bank, so the two
middle cycles carry the distance, about 225 µm per cycle.

Result word to repacker
^^^^^^^^^^^^^^^^^^^^^^^

A result word read for the unload reaches the repacker's realignment at the fourth edge after the read
request: the lane's request register (edge 1), the bank (edge 2), the lane's result register (edge 3)
and the repacker's input word register (edge 4). The bank output passes the set and bank selects into
the result register inside the lane, and the set select fans out to all 256 bits. The cycle after it
carries only the wire across the die and the repacker's lane select, so the fan-out and the crossing
never share a cycle.
The unload reads one word per cycle while the output buffer has room.

SRAM paths and the bank clock advance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM output path starts with 218 ps from clock to output, about 240 ps with the 10% derate
(estimate), and ends in a prefetch register in the lane, or in the lane's result register for an unload
read.

The SRAM inputs are the hold problem. The typical-only view keeps its 50 ps hold at the fast corner (FF),
and a lane write register with a short wire delivers new data about 20 ps after its clock at FF
(estimate). With the 8 ps hold uncertainty, the bank clock must arrive at least 50 + 8 - 20 = 38 ps
ahead of the lane registers' clock at FF. The bank clocks are therefore tapped ahead of the lane
registers (useful skew) by at least 45 ps at FF, leaving about 7 ps for the tree's own variation. Clock
buffers at FF run at about 0.6 of their SS delay, so the advance is about 80 ps at SS (45 / 0.6 = 75 ps,
rounded up). The register-to-SRAM paths keep several hundred ps of setup slack after losing the 80 ps,
and the SRAM-to-register paths gain it.

Each write data bit drives the same pin on both banks of a stacked pair, 47 µm apart. The banks
allow 227 ps of slew at their inputs. The driver of every bank input is sized so that its bank pins
see at most 120 ps at SS, which an INVx3 gives on these nets, so that no repeater stands beside the
banks' pin edges, where the bank pins must be reached.

Hold buffers are kept off the bank inputs because of their number. One HB1xp67 (0.058 µm²) on each of
the 4,752 bank inputs of 18 banks would take about 280 µm², more than a fifth of the hold buffer budget
given below.

Size
----

The first syntheses counted the cells at 4 and at 5 lanes. On the RTL of trial 2 four lanes gave
124,821 cells and five lanes 149,562, so ``LANES`` is 4. With 5 lanes the banks become 22 and the
floorplan adds a lane tile, so the floorplan scripts take the lane count from the netlist.

The planned size is that of trial 11's synthesis of the frozen RTL at four lanes: 115,184 standard
cells of 12,841.7 µm², of which 16,377 are flops and 22 are clock gates, and 18 banks. It replaces
the first estimate of about 51,000 cells, which is kept in the table for comparison. The counts by
unit are those of the synthesis statistics per module, and their total is the cell count of the
synthesized netlist.

.. list-table:: Cells by unit, trial 11 synthesis
   :header-rows: 1
   :widths: 34 34 11 9 12

   * - Unit
     - Modules
     - Cells
     - Flops
     - First estimate
   * - Merge lanes, 4 copies
     - ``rse_lane`` with ``rse_fadd``, ``rse_pack``, ``rse_step_range`` and five clock gates each
     - 64,907
     - 8,355
     - 28,000
   * - TX port
     - ``rse_tx``
     - 9,361
     - 1,532
     - 4,000
   * - RX port
     - ``rse_rx``
     - 7,457
     - 2,416
     - 6,000
   * - Partitioner and steering
     - ``rse_partition``, ``rse_steer`` with its ``rse_step_range``
     - 10,878
     - 921
     - 5,000
   * - DMA input
     - ``rse_dma_in``
     - 5,078
     - 887
     - 2,000
   * - Repacker
     - ``rse_repack`` with two clock gates
     - 10,550
     - 1,639
     - 4,000
   * - Ring, crossings, sequencer
     - ``rse_ring``, ``rse_seq``, and the top level with ``rse_cfg_sync``, the reset synchronizers
       and the kept-word selection between parent and child lanes
     - 6,953
     - 627
     - 2,000
   * - Total
     -
     - 115,184
     - 16,377
     - 51,000

The first estimate counted the kept-path word packers with the partitioner. In the RTL each is the
``rse_pack`` of its lane, so they stand in the lane row. The four lanes come to between 16,117 and
16,318 cells each.

.. list-table:: Merge lane by part, trial 11 synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Lane 0
     - Four lanes
     - Flops, four lanes
   * - Bank read, prefetch, compare-and-pop and output (``rse_lane``, with the lane clock gate)
     - 9,755
     - 38,854
     - 4,220
   * - FP32 adder (``rse_fadd``)
     - 2,826
     - 11,360
     - 1,392
   * - Word packer (``rse_pack``)
     - 2,370
     - 9,480
     - 1,836
   * - Step range (``rse_step_range``)
     - 1,225
     - 5,197
     - 907
   * - Bank clock gates
     - 4
     - 16
     -
   * - Lane
     - 16,180
     - 64,907
     - 8,355

.. list-table:: Area, trial 11 synthesis
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area
   * - Standard cells
     - 115,184
     - 12,842 µm²
   * - Of these, flops (DFFHQNx1, before the scan swap)
     - 16,377
     - 4,780 µm²
   * - Banks, 33.25 x 46.8 µm = 1,556 µm² each
     - 18
     - 28,010 µm²
   * - Cells and macros
     -
     - 40,852 µm²

Floorplan
---------

Outline
^^^^^^^

The core is an L. Its bounding box is about 1.6 : 1, and the packet engine takes a notch of a quarter of
the box at the upper right. The L's area is set by the starting utilization of 53%, counting macros.

- Core area = (standard cells + macros) / 0.53 = 40,852 / 0.53, about 77,100 µm².
- Box area = core area / 0.75, about 102,800 µm².
- Box width = sqrt(1.6 x 102,800), about 405 µm, and height about 253 µm.
- Notch = half the width by half the height, about 203 x 127 µm.

The floorplan scripts compute the outline from each run's synthesis on the placement grid. Trial 11
drew a core box of 403.2 x 254.9 µm with the notch from (203.8, 131.8), 77,518 µm² on the L at a
starting utilization of 52.7%. The standard cells then fill about 26% of the area outside the macros
(12,842 of 49,508 µm²), which leaves room for the macro pin access in the channels and the 256-bit
buses. With 5 lanes (16,108 µm² of cells on the RTL of trial 2, and 22 banks) the same rule gives
about 450 x 281 µm.

The die is a polygon made by ``initialize_floorplan``. If a stage cannot take a polygon, the die is the
box with a hard placement blockage and routing blockages on every layer over the notch, and the LEF
abstract then gives the L with an OVERLAP shape. The first floorplan run settles which is used.

.. code-block:: text

    236 +--------------------------+
        | DMA in   partitioner, TX |  notch (packet engine)
        | repacker     lane 3      |  TX pins on this inner edge
    118 | DMA out                  +--------------------------+
        |                              RX pins, RX and steering|
        |  lane 0        lane 1        lane 2                  |
      0 +------------------------------------------------------+
        0                 ring, clocks, test               380

Macro tiles and channels
^^^^^^^^^^^^^^^^^^^^^^^^

The lanes stand in key order. Each lane is a tile of its four banks in two facing pairs, an MY macro
beside an R0 macro with their pin edges facing a shared channel, one pair above the other. The lane's
logic sits in that channel. The channel starts at 25 to 30 µm, sized for about 520 pins per macro, and
is confirmed on the global-route congestion map. A tile is then 91.5 to 96.5 µm wide and 93.6 µm tall.
The repacker's two banks form one facing pair in the same way.

Macros are placed in R0 or MY only, on the manufacturing grid, and flush with the core edge where they
touch it. No pin edge faces a die edge or the back of another macro. The channel mouths carry soft
placement blockages so that placement does not choke them.

In trial 11's outline the upper arm is about 202 µm wide. Lane 3's tile beside the repacker pair needs
183 to 193 µm of it, before the strip that the TX pin registers take along the notch. The first
floorplan run confirms that the arm holds both or moves the repacker pair into the lower arm.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Edge
     - Pins
     - Order
   * - Left
     - 527
     - DMA input above DMA output
   * - Notch, bottom edge
     - 269
     - RX, control signals at the inside corner, then data bit 0 rising away from it
   * - Notch, left edge
     - 269
     - TX, control signals at the inside corner, then data bit 0 rising away from it
   * - Bottom, at x = 248 µm
     - 56
     - Ring, clocks, resets and test, in the gap between lane 1 and lane 2

The RX and TX order is the packet engine's, and the flow writes it as a pin-order file for the NIC.

Power grid
^^^^^^^^^^

Signals route on M1 to M7, and power on M8 and M9. The grid has the M1 and M2 rails along the cell
rows, M9 straps of 1.6 µm that alternate between the rails every 2.7 µm, and an M8 strap of 0.19 µm
centred on every rail. The rails reach the M9 straps of their net by single-column via stacks, and the
banks' M4 supply stripes by two-column stacks. Each M8 strap takes in the M8 pads of the stacks below
it and is cut to every M9 strap of its net that it crosses, so current spreads between the M9 straps
on M8 and every strap reaches a fed one. A 0.25 µm M8 strap lies over each bank supply pin, and at a
row end or bank edge the straps run on to an M9 strap of their net in the gap. No supply strap runs on
M3 to M7, and via landing pads are the only supply shapes there. The notch gets nothing on any layer.

The rows' straps (0.54 µm pitch) and the banks' straps (0.768 µm pitch) cannot share a track, so at a
bank edge the two meshes meet only where an M9 strap crosses straps of both. Without such a strap a
row region between two banks draws its current down its own M9 straps from the rows above the banks,
and the feed points over the banks beside it serve only the banks. At every bank edge each strap end
that faces the other mesh is therefore drawn on, as a bridge, to the nearest M9 strap of its net that
crosses a strap of the other mesh, wherever the bridge keeps 80 nm beside and 120 nm from the ends of
the other net's M8 shapes and merges with its own net's shapes without an edge shorter than 40 nm
(``flow/bridges.tcl``).

The M8 straps are drawn by the flow after pdngen, because pdngen drops a via stack that passes any
shape between its end layers, even one of its own net. A strap on the rails therefore has to come
after the stacks.

Below M8 every stack is then redrawn with the technology LEF's one-cut vias, VIA23 to VIA78, as many
one-cut stacks as the stack's largest cut count (one on a rail, two on a bank pin). They stand on the
columns where an M3, an M5 and an M7 track meet, every 576 nm, and the M4 and M6 pads lie on their own
tracks at minimum width. pdngen's tapered stacks leave 54 nm pads on M6 off the 64 nm tracks, in the
72 nm spacing class of wide M6 shapes, and each one blocks between three and four tracks. A stack for
which no column fits keeps pdngen's shapes and is logged, and a stack with a gap between its rail or
pin and its M9 strap stops the stage.

IR drop
^^^^^^^

The static drop limit of the block is 3% of the supply per rail, 21 mV at the typical supply of
0.7 V, with each bank taken at 4 mW. This is the block's whole limit, measured from its feed points to
every cell and bank. The 18 banks draw 72 mW, and with the logic the block draws about 150 mW, about
214 mA per rail. The NIC's bump map is not known, so the block assumes feed points on its M9 straps at a
50 µm pitch for each rail. If the M9 straps of a rail also stand 50 µm apart, the L holds about 27 feed
points per rail, each carrying about 8 mA.

The grid is designed to a drop of 2% (14 mV), which is kept as a design margin within the 3% limit
and is not itself a limit. What the NIC must deliver at the feed points is given in the Ixia-RSE
integration notes (Supply).

Clock tree
^^^^^^^^^^

``clk`` enters on the bottom edge at x = 248 µm (trial 14's floorplan), in the gap between lanes 1 and
2, and a trunk is built to the centres of the lane tiles and of the upper arm. Register skew is held to
40 ps and insertion delay to 350 ps at SS. The bank clocks tap the tree ahead of the lane registers by
the advance derived above, after each bank's own clock gate. A lane clock gate receives its clock
earlier than the registers that it feeds, so its enable is driven from a register placed beside the
gate. ``ring_clk`` feeds a small tree for the ring station and its registers, which sit near the ring
pins.

The flow builds the tree in three steps. Before the tree is built, every clock gate is sized up from
the wrapper's ICGx1 to ICGx4 (a one-drive gate gives about 200 ps of delay and 390 ps of slew into a
bank's 25 fF clock pin at SS), the 18 bank gates become ICGx8DC and are placed beside their bank's clock
pin, the bank gates are taken off ``clk``, and each clock port gets a
BUFx24 at its pin, because the port's own driver cannot drive the 150 µm to the tree's root buffers
(161 ps and 297 ps of slew at SS without it). The tree builder then
builds an H-tree for the registers on ``clk`` and, behind each lane gate, one for the lane's
registers, with clusters of up to 30 sinks within 45 µm, LVT buffers from BUFx4 to BUFx16f, a BUFx24
root and clock wires estimated on M5. Finally the bank gates of each lane, and those of the repacker,
get one BUFx12f driver placed among them. The driver hangs on a copy of a tree buffer, placed beside
that buffer with its input on the buffer's input net, so that the long wire to the driver loads no net
of the tree. The copied buffer is the one that gives the banks the advance at FF (65 ps aimed, 45 ps required,
130 ps at most), chosen among the twelve nearest early buffers by timing each choice. The advance
counts from the mean clock arrival of the registers of the lane that owns the banks, or of the
repacker, since a lane's registers sit behind its own clock gate and reach the clock up to 15 ps from
the block's mean. A pass of delay cells ahead of early subtrees then brings their registers toward the
latest one, never delaying a subtree that holds a tap copy. A group whose advance is still past the
ceiling gets HB4xp67 delay stages between its copy and its driver, up to six, and the stage
stops with an error if any group is left outside 45 to 130 ps: past the ceiling, the bank gates'
enables fail setup at SS by more than repair recovers. Since a copy adds only an input pin to the
net ahead of the copied buffer, two groups may copy the same buffer. Setup and hold are then repaired
on the built tree, with the scan enable left free so that the shift paths get hold repair too.

The register skew and insertion targets follow from the budgets above:

- Setup. A register-to-register path pays the skew between its launch and capture registers, and the
  5% derate on both clock paths below the point where they part (the common part is credited back):
  at most S + 0.10 I for skew S and insertion I. At 40 ps and 350 ps this is at most 75 ps at SS. It
  falls on the paths between distant units (DMA input to steering, steering to the lanes, lanes to the
  repacker), whose logic is shorter than a lane's merge and add paths. A tree of 100 ps and 522 ps,
  trial 15's estimate, costs up to 152 ps there.
- Hold. At FF the tree runs at about 0.6 of its SS delay, so the same targets cost at most about 45 ps
  of hold between distant registers, repaired by hold buffers within their 10% area budget. Inside a
  leaf cluster the spread was at most 32 ps in trial 14, and 4 ps at the 95th percentile.
- The bank clock advance. A group's advance is its lane's register insertion less the bank path
  (tap, driver, wire, gate), so a shorter tree shortens the advance by about 0.6 of the cut at FF. In
  trial 15 lane 0's banks hang on the pin buffer, the earliest tap there is, with 125.8 ps of advance
  at 522 ps of insertion. Cut to 350 ps, with the bank path as it is, the advance would be about
  125.8 - 0.6 x 172 = 23 ps, short of the 45 ps required. The 350 ps target therefore needs a faster
  bank path than one BUFx12f driver over the long wire, about 40 ps faster at SS for lane 0, such as a
  buffered bank trunk from the pin buffer.
- The floorplan. The farthest register lies 447 µm (Manhattan) from ``clk`` at (248.3, 0). With
  optimally repeated BUFx16f on M5 (0.50 ps/µm) the trunk alone takes about 224 ps, and pin buffer,
  trunk, three levels and a leaf come to about 392 ps with the derate. A trunk on M7 (0.375 ps/µm)
  brings this to about 334 ps.

The targets stay at 40 ps of register skew and 350 ps of insertion at SS, a clock cost of at most
75 ps on a path between distant units. The floorplan allows them only with a trunk on M7 and a
buffered bank path. With the trunk on M5 the least insertion is about 392 ps, and the same 75 ps then
leaves about 36 ps of skew. The figures above are estimates from the tree stage's wire model. The
routed, extracted figures of each trial are in its run record.

Cells and threshold voltages
----------------------------

A set-up script writes a run-time copy of the kit's Liberty without every xp33 cell, FAx1, HAxp5, and
every SLVT flop, latch and clock gate. The flow reads only that copy. It replaces the stock platform's
list of barred cells, which would bar every xp and x1p cell, the scan flops and the clock gates. The
adder map file is empty, so no FA or HA cell is inferred.

On top of the approved list, synthesis is kept off DFFHQx4 (Q output, no scan version), the falling-edge
flops and the asynchronous set and reset flop. Every flop then maps to DFFHQN and swaps to an SDFH scan
flop. Flops and clock buffers come from LVT, the primary threshold voltage. SLVT combinational cells are
used only where repair needs them, and a recovery pass swaps back those with slack.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Limit
   * - Instances off the approved list on the routed database, including cells inserted by clock tree
       synthesis, repair and hold fixing
     - 0
   * - SLVT share of instances
     - at most 32%
   * - Hold buffers, share of standard cell area
     - under 10% (about 1,280 µm² at trial 11's synthesis area)

Throughput
----------

Each lane retires one merged pair per cycle, so four lanes give at most 4 pairs per cycle, 230 Gb/s,
above the port rate. The sustained figure, taken over a whole run of back-to-back segments, and the
step-phase figure are defined in the Ixia-RSE interface specification (Throughput). The target is at
least 3.5 pairs per cycle on the workload defined below under Verification plan.

Between steps a lane waits for the last pairs of the partner's previous step. The gap is budgeted as
follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the step gap
     - Cycles
   * - Drain of the last merged pair through the adder, partitioner and TX packer to the pin
     - 8
   * - Link to the partner
     - 8
   * - RX pin to bank write
     - 4
   * - Restart of the merge (bank read, prefetch, head registers)
     - 5

The parts add to 25 cycles, and the estimate below rounds this up to 26. In the workload each lane
keeps 192 pairs at step 0 and receives 192 at every step, of which about 24 equal kept indices, so a
lane merges 360 pairs at step 0. Each step keeps half of the merged pairs, so the kept pairs settle at
about 168 a lane and the merged pairs at about 337. A segment then outputs about 21,690 pairs in about
5,430 merge cycles of the slowest lanes and 15 gaps of 26 cycles, which is 3.73 pairs per cycle over
the step phases. The load of each segment (1,536 pairs at 4 per cycle, 384 cycles) leaves the lanes
idle, so over a run of four segments the estimate is 3.45, short of the target, which it reaches only
with gaps of at most 19 cycles. These figures are the reference model's estimates (Ixia-RSE reference
model, Workload estimate).

Verification plan
-----------------

Reference model and testbench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A Python reference model (numpy float32 for the adds) is written from the Ixia-RSE interface
specification, and its generator writes the test vectors. The self-checking testbench ``ixia_rse_tb``
is written from the same specification, independently of the RTL. It has a scoreboard
that checks every segment's output, TX stream and status, and it emulates the partner and the packet
engine with credits, a link latency of 8 cycles each way and a partner in step with the engine. All
runs together take under 40 s.

The throughput workload is the workload run, 4 back-to-back segments of 16 steps with RANK 0x5A3C,
RANGE_BASE 0x3000_0000 and RANGE_SPAN 28. Its keys are spread evenly. A range that takes n pairs is cut
into n equal slots, and each pair takes a random index within its own slot. Each segment's DMA input is
1,536 pairs spread over the whole range in full beats, so each of the 4 lanes keeps 192 pairs at step 0,
three quarters of a bank. At every step the partner sends 768 pairs spread over the step's kept range,
192 into each lane's range, in beats packed per lane. Where a slot of the received pairs holds a kept
index, the received pair takes that index with a chance of 1 in 8, and otherwise a random index in the
slot that no kept pair holds. A slot stays empty if four random tries all hit kept indices. Values are
random normal numbers of either sign. The partner is in step with the engine, and ``dma_out_ready``
stays at 1. The run prints ``FIGURE pairs_per_cycle_overall`` over the whole run and
``FIGURE pairs_per_cycle`` over the segments' step phases, and it gives the switching activity for
power.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - The workload above, with both throughput figures
   * - ``test=directed``
     - Short segments on the model's vectors, including empty ranges, straddling beats, cancellation,
       NaN and subnormal values, and a segment requested between two configuration writes
   * - ``test=steps``
     - The partner's step s+1 arriving during step s and step s+2 right after it, and a step delivered
       out of order (error, no hang)
   * - ``test=partner_lead``
     - Back-to-back segments with a new RANGE_BASE and the partner leading by 1, 20 and 200 cycles
   * - ``test=errors``
     - Each RX and DMA error on a last beat, a beat without a credit, ``rx_error``, and bank overflow,
       each followed by a clean segment
   * - ``test=abort``
     - Abort during load and in mid-step, followed by a clean segment
   * - ``test=backpressure``
     - ``dma_out_ready`` random in every cycle
   * - ``test=core_reset``
     - Core reset alone, idle and in mid-traffic, ``dma_in_valid`` held high from the first cycle after
       it, ``rx_link_up`` dropped with RX beats still in the FIFO, then a full segment with the credit
       count back at 8
   * - ``test=ring_reset``
     - Ring reset alone in mid-traffic, with a ring access in the first cycle after it
   * - ``test=reset_min``
     - Each reset at its minimum length, alone and together, in each cycle of a transfer between clocks
   * - ``test=reset_random``
     - Resets asserted at random phases in traffic from a random start state
   * - ``test=latency``
     - RX credit within 5 cycles of acceptance when the bank is free

.. list-table:: RTL assertions
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Property
   * - RX latency
     - An RX beat that finds the FIFO empty and its bank free is written at the fourth edge
   * - Bank word count
     - A bank holding n of its lane's pairs uses at most ceil(n / 4) + 1 words, except a step-0 kept
       bank after a partial DMA beat other than the last
   * - Reset handshake
     - No port handshake completes while the internal reset behind it is asserted

Flow and sign-off
^^^^^^^^^^^^^^^^^

The installed ``signoff`` command is the project's sign-off. It checks the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at the slow
and fast corners, the electrical limits, placement, routing, the power grid with its static drop, and
DRC and LVS, against the locked limits of the specification. The project's own scripts cover what it
does not measure, and each is seen to fail once on a bad input.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Target
   * - Scan shift simulation
     - A pattern shifts through each of the 16 chains
   * - Four-state reset simulation
     - No control output is unknown after reset (Icarus)
   * - Utilization on the L
     - 53% at the first placement, counting macros
   * - Register skew and insertion
     - 40 ps and 350 ps at SS
   * - Cell audit
     - No off-list instance, SLVT share at most 32%, on the routed database
   * - Hold buffer share
     - Under 10% of standard cell area
   * - RX latency
     - Bank write at the fourth edge, credit within 5 cycles
   * - Floorplan rules
     - Outline, keep-outs, pin sides, 4L + 2 macros in R0 or MY, chains, routing and supply layers

The flop-type count after synthesis must show no flop without a scan version, and the first synthesis
records the cell counts at 4 and 5 lanes. After the clock tree, the fast-corner hold report on every
bank input and the count of hold buffers on those nets check the bank clock advance. The slow-corner
report from ``dma_out_ready`` checks that path against its 450 ps.

Continuous integration runs the lock, design and bench groups of the sign-off, the flow through global
placement, the early sign-off check on the placed database and the floorplan rules. A full sign-off
run rebuilds the block from a clean checkout to GDS outside continuous integration. Results and the
runs that decided something are kept in the run records.
