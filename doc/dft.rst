Ixia-RSE design for test and project checks
===========================================

Ixia-RSE has full scan. Every functional flop is an ASAP7 SDFH scan flop except the two flops of each
reset synchronizer and the first stage of each ``rse_sync`` synchronizer, and the scan flops form 16
chains: 15 on ``clk`` and 1 on ``ring_clk``. Each chain lies in one clock domain and is stitched in
placement order. The scan ports and the scan enable of the clock gates stand in the RTL, and
``scan_out`` is tied low there until the chains are stitched.

Scan structure
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Dir
     - Use in scan shift
   * - ``scan_en``
     - in
     - 1. Selects SI on every scan flop and opens every clock gate (ICG test enable)
   * - ``test_mode``
     - in
     - 1. Each internal reset follows its pin, bypassing the synchronizer
   * - ``scan_in[k]``
     - in
     - First scan flop of chain k
   * - ``scan_out[k]``
     - out
     - QN of the last scan flop of chain k
   * - ``clk``, ``ring_clk``
     - in
     - Shift clocks, 100 MHz

Chains 0 to 14 are on ``clk`` and chain 15 on ``ring_clk``. The lengths of the ``clk`` chains differ by
at most one flop. The SDFH flops have only a QN output, so every flop in a chain inverts, and a chain of
n flops passes ``scan_in`` to ``scan_out`` inverted when n is odd. The stitch records each chain's
length and inversion in its chain description, which is the reference for the pattern generator and
the shift simulation.

.. list-table:: Chains of the current netlist, stitched in the flow after global placement
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chains
     - Domain
     - Flops each
     - Inversion
     - Shift load
   * - 0 to 9
     - ``clk``
     - 965
     - inverted
     - 9.7 µs
   * - 10 to 14
     - ``clk``
     - 964
     - none
     - 9.7 µs
   * - 15
     - ``ring_clk``
     - 249
     - inverted
     - 2.5 µs

The current netlist has 14,731 flops, of which 14,719 are scan flops (14,470 on ``clk`` and 249 on
``ring_clk``) and 12 stay plain: ``u_core_reset`` and ``u_ring_reset`` (two flops each) and ``stage[0]``
of the eight ``rse_sync`` instances in ``u_cfg_sync``. The lengths change with the netlist, and the
chain description of each run gives them.

Scan flop swap
^^^^^^^^^^^^^^

Synthesis maps every flop to DFFHQN, because DFFHQx4, the falling-edge flops and the asynchronous set
and reset flop are kept from it. ``flow/scripts/scan_swap.tcl`` then replaces each DFFHQNx1, x2 and x3
by the SDFHx1, x2 and x3 of the same threshold voltage. The new instance keeps the name, module,
location and the D, CLK and QN nets. SE goes to the ``scan_en`` net, and SI to one low tie
(``scan_si_low_tie``) until stitching. The swap is a plain database edit rather than OpenROAD's
``scan_replace``, so the names and the synchronizer exclusions stay under the script's control.

The plain flops are found by hierarchy. The script reads the instance names of ``rse_reset_sync`` and
``rse_sync`` from the RTL and matches every flop inside a reset synchronizer, and the ``stage[0]`` flop
inside a synchronizer, in the flattened names. A synchronizer instance of the RTL that matches no flop
stops the script.

After the swap the script counts the flops by cell. It fails if any DFF, latch or other flop remains
outside the plain set, for example a DFFHQx4, which has no scan version. The count goes to the log and
to ``scan_swap.rpt`` in the flow's report folder. The swap runs after the floorplan step's tie repair,
so the SI tie stays a single cell. The floorplan is sized from the netlist before the swap, so the
outline counts DFFHQNx1 (0.29 µm²) where the layout holds SDFHx1 (0.36 µm²), about 1,070 µm² less than
the 14,719 placed scan flops take.

Stitching
^^^^^^^^^

``flow/scripts/scan_stitch.tcl`` runs after global placement and before detailed placement. It finds
each scan flop's domain by tracing the net on its CLK pin back through buffers, inverters and clock
gates (GCLK to CLK) to the ``clk`` or ``ring_clk`` port. A flop that is not placed, whose clock reaches
no port, or whose clock is inverted on the way stops the script.

Within a domain the flops are ordered in a serpentine over horizontal bands of 4.32 µm (16 rows), left
to right in even bands and right to left in odd ones, and the order is cut into chains of equal length.
``scan_in[k]`` drives the first SI, each QN drives the next SI, and the last QN drives ``scan_out[k]``,
each port through a BUFx2 port buffer. Placement's port buffering skips ``scan_in``, which drives nothing
until then, and its buffer removal takes the RTL's buffers off ``scan_out``, so the stitch adds the
missing port buffers beside their pins. The RTL's low tie on ``scan_out`` is taken off, and every low
tie that no longer drives anything is removed. Synchronizer first stages are
plain flops, so no chain reaches or ends on one.

The chain description is written to ``scan_chains.txt`` in the flow's results folder (or to
``SCAN_CHAIN_FILE``), and a summary with each chain's Manhattan length to ``scan_chains.rpt``.

.. code-block:: text

    chain 0 clk 1080 0 scan_in[0] scan_out[0]
    flop 0 0 u_steer/steer_data\[9\]$_SDFFE_PP0P_
    flop 0 1 u_steer/last_index\[126\]$_SDFFE_PP0P_

A ``chain`` line gives the index, the domain, the length and the inversion (1 when the chain inverts).
A ``flop`` line gives the chain, the position from ``scan_in`` and the instance name.

Scan shift simulation
---------------------

``tests/scan/scan_shift.py`` simulates a netlist in Verilator with ``scan_en`` and ``test_mode`` at 1,
both resets released and both clocks on one 100 MHz clock. The standard cells are modelled from the
approved Liberty (slow corner) by Yosys's ``read_liberty``. The clock gates have no function there and
use ``tests/scan/icg_models.v``, the bank macro uses ``rtl/models/fakeram7_64x256.sv``, and taps, fill
and decap are empty modules.

The testbench ``tests/scan/scan_shift_tb.sv`` applies a random 16-bit word to ``scan_in`` in every cycle
for the longest chain's length plus 256 cycles and prints ``scan_out`` after every rising edge. For each
chain the script searches the one delay and polarity at which ``scan_out`` repeats ``scan_in`` in every
cycle after the delay. The chain passes when exactly one delay fits, the delay equals the described
length and the polarity equals the described inversion. The flops start in an arbitrary state, which
only the first n cycles of a chain of n flops can show.

.. code-block:: text

    python3 tests/scan/scan_shift.py --odb build/flow/results/asap7/ixia_rse/base/3_3_place_gp.odb \
        --chains build/flow/results/asap7/ixia_rse/base/scan_chains.txt --work build/dft/shift

``--netlist`` takes a written netlist (the routed ``6_final.v``) in place of ``--odb``. The script fails
on an unreadable or inconsistent chain description, a build or simulation error, a missing cycle and any
chain that differs. The broken case ``tests/cases/scan_skip_flop.tcl`` connects flop 101 of chain 5 to
flop 99. On the placement trial the simulation then measures 1,078 flops without inversion where
1,079 inverted flops are described.

.. code-block:: text

    SCAN_DB_IN=build/dft/stitched.odb SCAN_CHAIN_FILE=build/dft/scan_chains.txt \
        SCAN_NETLIST_OUT=build/dft/broken.v openroad -no_init -exit tests/cases/scan_skip_flop.tcl
    python3 tests/scan/scan_shift.py --netlist build/dft/broken.v --chains build/dft/scan_chains.txt \
        --work build/dft/shift_broken

Four-state reset simulation
---------------------------

``tests/reset4/reset4.py`` runs ``tests/reset4/reset4_tb.sv`` in Icarus. Every flop and bank word starts
unknown, the inputs are quiet and known (``rx_link_up`` and ``dma_out_ready`` at 1, the rest at 0, and
``scan_en`` and ``test_mode`` at 0), ``clk`` runs at 1,111 ps and ``ring_clk`` at 5.0 ns with an offset.
Both resets are held low for the minimum length of the Ixia-RSE interface specification (32 ``clk``
cycles, which also covers 4 ``ring_clk`` cycles) and then released together. From the release on, for
200 ``clk`` cycles, each output below is sampled at every falling edge of its clock, and any unknown bit
fails the run with the signal, the time and the cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Outputs checked
   * - ``clk``
     - ``dma_in_ready``, ``dma_out_valid``, ``dma_out_last``, ``dma_out_error``, ``dma_out_keep``,
       ``tx_valid``, ``tx_last``, ``tx_step``, ``tx_error``, ``tx_keep``, ``tx_link_up``, ``rx_credit``
   * - ``ring_clk``
     - ``ring_out_frame``, ``ring_out_data``

Data outputs are not checked, because the Ixia-RSE interface specification leaves absent pairs
undefined.

Without ``--netlist`` the RTL is simulated, with the kit's Verilog model of the clock gate read where
the platform keeps it. With ``--slang`` the RTL is first elaborated by Yosys through slang (``proc`` and
``bwmuxmap``, with the bank and the clock gate kept as instances) and the elaborated Verilog is
simulated. Note that an unknown select then gives an unknown result where the RTL's ``if`` would take
the else branch, so this form is the more pessimistic one. With ``--netlist`` a gate netlist is
simulated with the cell models of the shift simulation. The check fails when Icarus cannot build the
design (it then lists the lines it rejects), when the run ends without a pass line, and on any unknown
output. With ``--drop-reset FLOP`` the netlist is copied with that flop's D taken from its own QN, so it
never leaves the unknown state, which is the bad case for a netlist. For the RTL, a copy of ``rtl`` in
the build folder without the reset of ``ring_out_frame`` serves:

.. code-block:: text

    python3 tests/reset4/reset4.py --work build/dft/reset4_bad \
        --netlist build/flow/results/asap7/ixia_rse/base/1_2_yosys.v \
        --drop-reset 'ring_out_frame$_SDFF_PP0_'

    cp -r rtl build/dft/rtl_no_reset
    sed -i '/ring_out_frame <= 1.b0;/d' build/dft/rtl_no_reset/rse_ring.sv
    python3 tests/reset4/reset4.py --slang --rtl-dir build/dft/rtl_no_reset --work build/dft/reset4_rtl_bad

Both resets are released between a clock's rising and falling edge, so the first sample of each clock
shows the state that the reset left, before any functional edge.

Cell audit
----------

``scripts/cell_audit.tcl`` reads a database and the approved cell list that ``flow/scripts/cell_list.py``
writes (``approved_cells.txt``, one cell name a line). Instances fall into three groups. Macros must be
``fakeram7_64x256`` (``AUDIT_MACROS`` gives another list). Cells without a signal pin (taps, fill and
decap, which have no Liberty view and so are on no list) are counted apart. Every other instance is a
standard cell and must be on the list.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Counted over
   * - ``off_list_instances``
     - 0
     - Standard cells and macros, clock tree, repair and hold buffers included
   * - ``slvt_share_pct``
     - at most 32
     - SLVT (``_SL``) standard cells over all standard cells
   * - ``hold_buffer_area_pct``
     - under 10
     - Area of the hold buffers over the area of all standard cells

Hold buffers are the instances named ``hold`` and a number, which is how ``repair_timing`` of this
OpenROAD names them. Leaving taps, fill and decap out of both shares makes them larger than a count
over every instance would.

.. code-block:: text

    AUDIT_DB=build/flow/results/asap7/ixia_rse/base/6_final.odb \
        AUDIT_CELLS=build/flow/lib/approved_cells.txt openroad -no_init -exit scripts/cell_audit.tcl

``tests/cases/audit_bad.tcl`` writes one bad database for each rule (``AUDIT_BAD`` = ``off_list``, ``slvt``
or ``hold``): an INVxp33 instance, logic swapped to SLVT up to 40% of the instances, or hold-named
buffers of 12% of the area.

Clock skew and insertion
------------------------

``scripts/clock_skew.tcl`` reads a database from after the clock tree with the approved Liberty of the
slow corner, the functional constraints with the tree taken as built, and propagated clocks. Parasitics
come from ``SKEW_SPEF`` or else from placement, with clock wires at the M5 values that the tree stage
builds the tree with (with the platform's default clock wire the same tree read 245.9 ps of skew and
801.9 ps of insertion instead of 117.3 ps and 556.5 ps, trial 14). For each of ``clk`` and ``ring_clk`` it takes the late
rising arrival at every edge-triggered register clock pin, banks excluded because they are clocked early
on purpose. The register skew is the spread of these arrivals and the insertion is the largest. Both
clocks are held to 40 ps of skew and 350 ps of insertion. A clock port that drives more than 64 pins
directly has no tree, and the check fails.

.. code-block:: text

    SKEW_DB=build/flow/results/asap7/ixia_rse/base/4_cts.odb openroad -no_init -exit scripts/clock_skew.tcl

``tests/cases/skew_bad.tcl`` puts one scan flop twenty buffers behind its tree leaf. On the trial tree
it became the latest register (929.6 ps) and raised the ``clk`` skew from 232.5 to 393.1 ps.

Bank clock advance and the ready paths
--------------------------------------

``scripts/bank_hold.tcl`` reads a database after the clock tree with the fast-corner Liberty only,
and ``scripts/ready_timing.tcl`` with the slow-corner Liberty only. Both read the functional
constraints with the tree taken as built, parasitics from a SPEF or else from placement, and then the
constraints again, since the port budgets count from the mean clock arrival. The first gives every
bank's clock advance over the mean register arrival of the lane that owns it (or of the repacker),
the reference that the tree stage taps to, and the worst hold slack on its inputs, and
counts the hold buffers that drive bank inputs. It fails on an advance under 45 ps or a negative
hold slack. The second times every path from ``dma_out_ready`` and fails on a negative slack.

.. code-block:: text

    make bank-hold ready-timing COVER_DB=build/flow/results/asap7/ixia_rse/base/4_cts.odb

``tests/cases/bank_hold_bad.tcl`` moves the first bank clock driver onto a register leaf net, and
``make ready-timing-bad`` gives ``dma_out_ready`` 400 ps more input delay.

Results
-------

The swap and the stitch ran as the floorplan and global placement hooks of the flow, on the current
synthesized netlist (14,719 scan flops) and on the netlist before it (16,438 scan flops). The checks
read those runs' databases and netlists, except where the table names another input.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Check
     - Input
     - Result
   * - Flop swap and count
     - Floorplan hook, current and earlier netlist
     - 14,719 and 16,438 flops swapped to SDFHx1, 12 plain, no flop without a scan version
   * - Swap, bad case
     - Synthesis database with a DFFHQx4 added
     - Fails, one flop without a scan version
   * - Stitch
     - Global placement hook, current netlist
     - 16 chains as tabled above, 1,734 to 3,309 µm of scan wire per ``clk`` chain, 718 µm on
       ``ring_clk``
   * - Shift simulation
     - Netlist of the global placement database, current netlist
     - All 16 chains match their length and inversion (14,719 flops)
   * - Shift simulation
     - Netlist of the global placement database, earlier netlist, scan ports buffered
     - All 16 chains match their length and inversion (16,438 flops)
   * - Shift simulation, broken chain
     - The earlier netlist with flop 100 of chain 5 skipped
     - Fails on chain 5 alone, 1,078 flops without inversion against 1,079 inverted described
   * - Four-state reset, RTL
     - RTL
     - Fails to build: Icarus rejects the concurrent assertions, a variable index into a
       two-dimensional packed array with a further select (``rse_lane``) and a variable member index
       inside a replication (``rse_repack``)
   * - Four-state reset, elaborated RTL
     - Current RTL through slang
     - No control output unknown in 200 cycles after reset
   * - Four-state reset, netlists
     - A synthesized netlist of the RTL before commit 18e93ff, and its global placement netlist
     - Fails in both: ``dma_out_valid`` unknown from clk cycle 5 after the release (41,070 ps) and
       ``dma_out_keep`` from cycle 6, with the bank address of ``u_repack`` unknown from the rising edge
       before (40,515 ps)
   * - Four-state reset, netlists
     - Earlier synthesized netlist and its global placement netlist
     - No control output unknown in 200 cycles after reset, in either
   * - Four-state reset, netlist
     - Fresh synthesis of commit 18e93ff, whose repacker holds its bank reads off until the cycle after
       reset
     - No control output unknown in 200 cycles after reset
   * - Shift simulation
     - Global placement netlist of run trial5 (commit bf7e15f)
     - All 16 chains match their length and inversion (15,838 flops)
   * - Cell audit
     - Database after detailed placement of run trial5
     - 0 off the list, SLVT 25.06%, no hold buffer
   * - Four-state reset, bad cases
     - RTL copy and earlier synthesized netlist, ``ring_out_frame`` without reset
     - Both fail, ``ring_out_frame`` unknown at the first ``ring_clk`` sample
   * - Cell audit
     - Global placement database, current netlist
     - 0 off the list, SLVT 27.08%, no hold buffer (109,160 standard cells)
   * - Cell audit, bad cases
     - An earlier placement database with each rule broken
     - Each fails: 1 off the list, SLVT 43.0%, hold buffers 12.2%
   * - Clock skew
     - Trial tree of the stock builder on an earlier placement (not the flow's tree)
     - Fails: ``clk`` skew 232.5 ps and insertion 769.1 ps, ``ring_clk`` 131.0 ps and 425.2 ps
   * - Clock skew
     - The flow's tree of run trial6
     - Fails: ``clk`` skew 152.1 ps and insertion 674.0 ps, ``ring_clk`` 73.0 ps and 414.7 ps
   * - Clock skew
     - The flow's tree of run trial14, placement parasitics with M5 clock wires
     - Fails: ``clk`` skew 117.3 ps and insertion 556.5 ps; ``ring_clk`` 36.8 ps and 274.3 ps meet both
   * - Clock skew, bad case
     - The same tree with one scan flop twenty buffers behind its leaf
     - Fails: ``clk`` skew 438.1 ps and insertion 877.3 ps
   * - Cell audit
     - Database after the clock tree of run trial6
     - 0 off the list, SLVT 23.91%, hold buffers 2.23% of the area (3,425)
   * - Bank clock advance
     - Database after the clock tree of run trial14, placement parasitics, advance per owning lane
     - Passes: advance 48.2 ps or more (lane 3 the least); every bank input meets hold (worst
       34.2 ps) with no hold buffer on it
   * - Bank clock advance, bad case
     - The same database, first bank driver on a leaf net
     - Fails, advance -99.9 ps, worst input hold -156.4 ps
   * - ``dma_out_ready`` paths
     - Database after the clock tree of run trial6
     - Fails, -59.1 ps over 790 paths
   * - ``dma_out_ready`` paths, bad case
     - The same database, 400 ps later ready
     - Fails, -459.1 ps

The four-state failure came from an unknown read decision of the repacker that fed back into its own
fill count's reset logic in one synthesis. Commit 18e93ff holds that decision at a known 0 during reset,
and a fresh synthesis then passes, but a register whose next value includes its own value could meet
the same pessimism in another synthesis, so the netlist run stays in the routed checks (``make routed-checks``, on the
synthesized and the final netlist; CI runs the RTL's four-state simulation only, to keep CI near 20
minutes). It met it a second time with
the registered lane clock-gate enable. That change left the repacker's RTL as it was, but its
synthesis then folded the reset of the repacker's lane index into the index's own selection logic,
and ``u_repack.lane[1]`` stayed unknown through the whole reset (the only one of 12,424 reset flops),
so ``dma_out_valid`` went unknown 12 cycles after the release. Forced to 0 or to 1 during reset, the
flop took 0 and the run passed, so the hardware resets correctly and the unknown is the simulator's
pessimism. The index's reset is now applied in ``rse_reset_mask``, a kept module whose AND gate sits
at the flops, and the netlist passes. Only that register is protected this way. On trial8's routed netlist the shift
simulation passes through all 16 chains (16,103 flops) and the four-state run passes. Both first
stopped at the build, because repair had resized the lane clock gates to ICGx4 and the simulations
modelled ICGx1 only. ``tests/scan/icg_models.v`` now models every clock gate on the approved list.
The cell audit passes on the routed database (no instance off the list, SLVT 26.84% of instances,
hold buffers 2.89% of standard cell area). Trial11's routed netlist passes the shift and four-state
runs too, and its cell audit gives SLVT 26.93% and hold buffers 2.94%. No database has yet passed the
clock skew check (trial11 routed: ``clk`` 151.9 ps of register skew and 575.2 ps of insertion at SS).
