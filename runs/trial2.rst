Trial 2: global placement did not converge
==========================================

The netlist of RTL commit 6caa86e was run from a clean build with the flow at commit cb5fab6, which
adds the notch blockage, ``global_connect`` after global placement and the sizing pass. The run was
stopped in global placement after 30 minutes.

Synthesis gave 124,821 cells (13,579 um2), all 16,452 flops DFFHQNx1_ASAP7_75t_L, 32.6% SLVT, and the same outline as trial 1.
A synthesis of the same RTL with ``LANES`` at 5 (``FLOW_PARAMS="LANES 5"``, build/flow-lanes5) gave::

    cells 149562 (16107.8 um2)
    threshold L 25755 (17.2%)  R 77096 (51.5%)  SL 46711 (31.2%)
    register DFFHQNx1_ASAP7_75t_L 18897
    register ICGx1_ASAP7_75t_R 27

so four lanes stay nearer the specification's 50,000 cells, though both counts are far above it.

What failed
-----------

The routability loop of the global placer ran to iteration 2255 (trial 1: 980), with a routing
overflow estimate that fell only from 3128 to about 1340. The second timing-driven step then added
4545 buffers, and the density overflow oscillated between 0.33 and 0.49 past iteration 5100::

    [INFO GPL-0101]    Iter: 2255, overflow: 0.194, keep resizer changes at: 1, HPWL: 1558908563
    [INFO RSZ-0038] Inserted 4545 buffers in 2218 nets.
         5100 |   0.3623 |  3.278259e+07 |   -2.13% |  2.66e-05 |
         5110 |   0.4926 |  3.201133e+07 |   -2.35% |  3.09e-05 |

The log also showed that ``buffer_ports`` took the hold delay cell HB3xp67 as port buffer (543 input
and 542 output buffers), because it is the smallest buffer on the list. That costs the port paths
delay that the 420 ps and 560 ps budgets do not allow.

Fix
---

Trial 3 places without routability inflation (``GPL_ROUTABILITY_DRIVEN = 0``), names BUFx4 as the
port buffer, and holds the checks to the database after detailed placement, where the cells are on
their rows (commit 166c0aa). Global routing will show whether the channels need the inflation back.

Not checked
-----------

Nothing after global placement ran. No timing figure exists for this netlist.
