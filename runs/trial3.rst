Trial 3: timing-driven placement stalled
========================================

RTL commit 179a81c was run with the flow at commit 166c0aa: no routability inflation, BUFx4 port
buffers, checks after detailed placement. The run was stopped in global placement.

The RTL had lost a 256-bit word register in every lane, and synthesis gave::

    cells 107643 (11624.5 um2), tap and filler 0
    threshold L 19311 (17.9%)  R 56796 (52.8%)  SL 31536 (29.3%)
    register DFFHQNx1_ASAP7_75t_L 13963
    register ICGx1_ASAP7_75t_R 22

The outline shrank to a 397.9 x 250.6 um box with the notch from (201.2, 127.4), 74,782 um2 on the L.

What failed
-----------

The first timing-driven step of the global placer starts a ``repair_design`` at iteration 214. It
printed its first row and nothing more in 20 minutes, at 175% CPU::

    [INFO GPL-0101]    Iter: 214, overflow: 0.634, keep resizer changes at: 1, HPWL: 1157887139
            0 |     +0.0% |       0 |       0 |             0 |    102099

On trial 1's netlist the same step had finished within the 12 minutes of the whole placement. The
cause was not found: the netlist, the port buffer and the missing routability inflation all changed
at once, and there was no time to separate them.

Fix
---

Trial 4 places without timing-driven buffering (``GPL_TIMING_DRIVEN = 0``, commit e9b9fea). The
setup pass in the global placement hook (sizing and threshold voltage) stays, so the placed timing
still reflects the cell sizes. Whether ``repair_design`` stalls again in the resizer step after global
placement is left to that run.
