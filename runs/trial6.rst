Trial 6: clock tree and global route
====================================

RTL at commit 7f02011 (the repacker's lane-select capture register), flow scripts at commit b490e97
for placement and the clock tree and at the commit of this record for global routing. Synthesis to
detailed placement ran with ``make flow-place`` on 8 threads, the clock tree stage with ``make
flow-step STEP=do-cts`` on 8 threads, and global routing with ``make flow-step STEP=do-5_1_grt`` on 4
threads in build copies (``build/flow-grt3``, ``build/flow-grt5``), where ``flow-final`` routes on 12.

Placement
---------

The capture register in the repacker removed the held-beat paths that led trial 5. After detailed
placement and its setup repair::

    corner slow: setup wns -3.0 ps, tns -10.2 ps, hold wns 23.4 ps
    corner fast: setup wns 258.5 ps, tns 0.0 ps, hold wns -8.9 ps

Clock tree
----------

The first tree, with the tree builder's BUFx8 and BUFx12 defaults and the bank gates left on the
tree, put the registers' mean arrival at 510 ps at SS, eight buffers deep. Clusters of 30 sinks within
60 µm, a BUFx24 root and BUFx16f in the list took it to 486 ps and seven levels. Tapping each bank
gate directly onto the nearest early buffer failed: a one-drive gate gave 218 ps and 389 ps of slew
into the bank's clock pin at SS, and the taps far out on the trunk loaded it by up to 40 ps. The
gates were therefore sized to ICGx4, and each lane's four bank gates, and the repacker's two, share
one BUFx12f driver whose tap is chosen by timing each of the eight nearest early buffers.

On the built tree, with placement parasitics, ``make bank-hold`` at FF gave::

    FIGURE bank_inputs 4752
    FIGURE bank_worst_hold_ps 10.3
    FIGURE bank_clock_advance_min_ps 23.9
    FIGURE bank_hold_buffers 0

Every bank input meets hold with no hold buffer on it, but only lanes 0 to 2 reach the 45 ps advance
(47.0 to 62.1 ps). Lane 3 (23.9 to 25.9 ps) and the repacker (28.3 ps) miss it, because the taps that
the driver could reach were all on the trunk's root buffer, which the five drivers loaded together.
``make clock-skew`` at SS::

    clk: 15855 registers, arrival 521.8 to 674.0 ps, mean 574.0 ps
    FIGURE clk_register_skew_ps 152.1
    FIGURE clk_insertion_ps 674.0
    FIGURE ring_clk_register_skew_ps 73.0
    FIGURE ring_clk_insertion_ps 414.7

A first reading gave 220.4 ps of skew on ``clk``, because the script's test for a bank compared a
timer name with an escaped database name and so counted the bank clock pins among the registers. The
test now looks up the cell's master by its reference name. The same test in the tap script's
register mean still counts the 18 bank pins. It stays as it is until the next tree, so that this run
can be rebuilt. The clock port drives two root buffers that stand far from the pin, which alone costs
161 ps at SS, with 297 ps of slew at the port. Both clocks miss their skew and insertion targets.

Setup and hold repair on the built tree left::

    corner slow: setup wns -83.0 ps, tns -2483.9 ps, hold wns 10.3 ps
    corner fast: setup wns 236.0 ps, tns 0.0 ps, hold wns 9.1 ps

with 1,735 hold buffers inserted (3,425 hold-buffer instances in all, 2.23% of the standard cell
area, no instance off the list and an SLVT share of 23.9% by ``scripts/cell_audit.tcl``). The worst
paths:

=========================================================  ========  =================================
Endpoint                                                   Slack ps  Cause
=========================================================  ========  =================================
``u_lane[0].u_lane/u_clock_gate.u_icg/ENA``                -83.0     the gate's clock arrives 260 ps
                                                                     before its enable's source
``u_dma_in/dma_in_ready`` (from ``dma_in_valid``)          -58.5     two HB4 hold cells on the input
``u_repack/out_data[0][*]`` (from ``dma_out_ready``)       -47.4     the ready's fan-out into 256 bits
=========================================================  ========  =================================

The lane gate's enable is a wide OR of combinational terms, the worst of them from the steering
unit's compare logic, where the specification asks for a register beside the gate. That needs an RTL
change.

Global route
------------

With the platform's 25% adjustment on every layer, global routing still had 507 overflowing cells
after 25 extra iterations, nearly all of them horizontal, in lane 1's channel around (140-180,
40-80) µm, where the lane's own buses and the 1,024-bit result bus to the repacker meet. The
adjustment is a reserve for pin access, which uses M1 to M3, so ``flow/fastroute.tcl`` keeps 25% on
M2 and M3 and sets 10% on M4 to M7, ahead of global routing. The same tree then routed with no
overflow after 10 extra iterations (16 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1354439        458695           33.87%             0 /  0 /  0
    M3             1853894        663786           35.80%             0 /  0 /  0
    M4             1561861        491437           31.46%             0 /  0 /  0
    M5             1960652        440700           22.48%             0 /  0 /  0
    M6             1918401        398425           20.77%             0 /  0 /  0
    M7             1909352        200852           10.52%             0 /  0 /  0

The stage's own repair then stopped making progress: ``repair_design`` after the global route
worked through 133,000 of 134,010 nets in 8 minutes and was still on the last thousand 45 minutes
later. The net it was left with is most likely ``scan_en``, which the router reported with 16,122
terminals. The functional constraints hold ``scan_en`` at 0, so placement's repair never buffered
it, while the clock tree stage frees it for hold repair. The run was stopped there, and a copy
(``build/flow-grt5``) routed the same tree with ``SKIP_INCREMENTAL_REPAIR = 1``: no overflow after 10
extra iterations (19 minutes), on to antenna repair and detailed routing without repair at global
route.

Summary
-------

=================  ========  =========  =========  ========  ===========
Stage              WNS ps    TNS ps     hold ps    overflow  cells
=================  ========  =========  =========  ========  ===========
detailed place     -3.0      -10.2      -8.9                 124,643
clock tree         -83.0     -2,483.9   9.1                  128,839
global route                                       0
=================  ========  =========  =========  ========  ===========

The slacks are the flow's own reports with placement parasitics (slow-corner setup, fast-corner
hold). ``make ready-timing`` on the clock tree database, which reads the constraints again once
the parasitics exist, gives -59.1 ps for the 790 paths from ``dma_out_ready``.

The two new covers were each seen to fail on a bad input made from the clock tree database.
``make bank-hold-bad`` moves the first bank driver onto a register leaf net, and the check rejects it
(advance -63.0 ps, worst bank input hold -118.0 ps). ``make ready-timing-bad`` gives
``dma_out_ready`` 400 ps more input delay, and the check rejects it (-459.1 ps).

Open after this run
-------------------

- The lane gate enable. A registered enable (commit bb97234) passed the bench, coverage and
  mutants, but in the four-state reset simulation of its synthesized netlist the repacker's state
  register went unknown two cycles after the release, although every repacker input was known, and
  ``dma_out_valid`` followed in the twelfth cycle. A monitor on that netlist showed every repacker
  input known and stable, and the repacker's ``lane`` register as the first unknown flop, at the
  first edge after the release. The netlist of this run passes the same simulation. The change was
  taken back out until the cause was found. The monitor had started at the release, and the flop
  had been unknown through the whole reset: synthesis had folded its reset into its own selection
  logic. Commit 0ebcb78 applies that reset in a kept AND gate and puts the registered enable back
  (the DFT document, four-state section).
- ``scan_en`` needs its own buffer tree ahead of global routing, so that neither the router nor the
  repair meets a 16,122-pin net. On a trial copy of the placement of commit bb97234's RTL, freeing ``scan_en`` ahead of the
  placement repair gave it a tree (137,308 instances against 135,725) in 84 s of ``repair_design``,
  and detailed placement then read -8.8 ps at SS. That hook is not in the flow yet.
- The bank taps must not share one buffer. Lane 3 and the repacker fall short of the advance.
- The clock port's root buffers stand far from the pin.
- Hold repair put two HB4 cells on ``dma_in_valid``, 266 ps at SS, which ``dma_in_ready`` then misses by
  58.5 ps.
- The ``dma_out_ready`` fan-out into the skid.
- Detailed routing, the GDS and the sign-off run.
