Trial 20: the port mends from synthesis to global routing
=========================================================

Trial 20 runs commit a8fb597's RTL, which mends the five port faults of ``runs/rtl_freeze.rst``, with
the flow of trial 19 (fitted wire parasitics in every stage, 20 ps setup margin in the global route
stage's repairs). It ran in its own worktree on 8 threads, beside the bench, coverage and mutant runs
of the mended RTL and a clean-clone CI run, and stopped at the end of the global route stage as
planned.

=====================================  ==============================  ==============================
Figure (SS setup, FF hold)             Trial 19 (RTL of c8ade89)       Trial 20 (RTL of a8fb597)
=====================================  ==============================  ==============================
Cells after synthesis                  117,898                         116,679 (13,027.1 µm²)
After detailed placement, setup        -153.7 ps, TNS -1.30 ns         -236.0 ps, TNS -2.99 ns
After detailed placement, hold         not recorded                    -8.2 ps
Tree stage end, setup                  -34.2 ps, TNS -177.8 ps         -20.0 ps, TNS -60.4 ps
Tree stage end, hold (SS, FF)          -10.4 ps, -12.2 ps              10.5 ps, 8.9 ps
Global route, first repair start       -114.1 ps, 650 endpoints        -132.7 ps, 1,132 endpoints
Global route stage end, setup          -2.9 ps, TNS -2.9 ps            -36.5 ps, TNS -54.6 ps, 2
                                                                       endpoints
Global route stage end, hold (SS, FF)  11.2 ps, 6.7 ps                 10.2 ps, -15.7 ps
Overflow                               none                            none (1,970,094 µm of wire)
=====================================  ==============================  ==============================

The stages took 30 min (synthesis to detailed placement, 3.4 GB), 42 min (tree, 3.0 GB) and 82 min
(global route, 5.1 GB). The placement stage's design repair inserted 18,477 buffers in 5,225 nets.

The global route stage's first repair held at -46.8 ps on lane 2's ``wake`` register for most of its
2,257 iterations, and the stage ended with only the ``wake`` registers of lanes 2 and 1 failing
(-36.5 ps and -18.1 ps). From the placed timing report, the path starts at lane 3's ``recv_set``,
runs through the steering's pop decision (``head_pop``, which takes every lane's ``recv_free``) and
the top level's ``recv_pending`` into each lane's clock enable::

    u_lane[3].u_lane/recv_set$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)          71.8
    u_steer/_05806_/Y (NAND4xp75_ASAP7_75t_SL)                            557.6
    _5709_/Y (OR2x4_ASAP7_75t_SL)  (recv_pending = head_pop | steer_valid) 719.8
    u_lane[2].u_lane/_17948_/Y (NOR5xp2_ASAP7_75t_SL)                     965.6
    u_lane[2].u_lane/wake$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                 1277.6  -236.0 slack

The pop decision was never meant to reach the lane gates. Commit a7d1e91 takes the RX FIFO head's
valid, a register output, in its place (``runs/rtl_freeze.rst``), and trial 21 runs it from synthesis.

The hold miss at FF is at ``u_dma_in/loading`` from ``dma_in_last`` (-15.7 ps): the port register's
clock arrives 87 ps after the port's reference arrival, and the path has one hold buffer. Trial 18
ended its tree stage at the same register (-0.3 ps). The same port's setup path into
``dma_in_ready`` read -18.3 ps at the tree stage through two HB4xp67 hold buffers, so the input
registers of the DMA port are held between setup and hold by their clock arrival.

Not run: the detailed route, which needs the machine to itself for about three hours, and every
sign-off check of this trial.
