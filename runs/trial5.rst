Trial 5: placed timing met within the target
============================================

RTL and flow at commit bf7e15f, run with ``make ci-flow`` on 8 threads from a clean build. Since
trial 4, the packer registers its word before the child lanes' write registers (RTL commit bb8566e),
the repacker's read decision is held off during reset (18e93ff), the hold delay cells are barred up to
placement, and setup is repaired after detailed placement.

Synthesis gave::

    cells 114833 (12599.8 um2)
    threshold L 22184 (19.3%)  R 63399 (55.2%)  SL 29250 (25.5%)
    register DFFHQNx1_ASAP7_75t_L 16112
    register ICGx1_ASAP7_75t_R 22

and a 407.8 x 250.6 um box with the notch from (206.1, 127.4), 76,629 um2 on the L at 53.0%.

Setup repair
------------

The repair after detailed placement started from 2,803 violating endpoints and a worst slack of
-373.6 ps, led by the kept word registers of lane 2. It resized 1,222 instances (1,097 of them by a
threshold swap) and inserted 15 buffers::

    0* |  0 |    0 |  0 | 0 |  0 | +0.0% | -373.607 | -25594.5 | -302603.2 | 2803 | u_lane\[2\].u_lane/kept_reg_data\[56\]
    final |  3 | 1222 | 15 | 0 | 49 | +0.0% |    0.078 |      0.0 |       0.0 |    0 | u_repack/wb_data\[177\]

Placed timing
-------------

After the repair, detailed placement again and a fresh wire estimate, with ideal clocks, the 5%
derates, 10% on the banks and 33 ps of setup uncertainty::

    corner slow: setup wns -7.2 ps, tns -109.7 ps, hold wns 17.5 ps
    corner fast: setup wns 249.5 ps, tns 0.0 ps, hold wns -8.6 ps

The slow corner is 7.2 ps short, within the 55 ps that the placed stage allows. Every remaining
violation ends in the repacker's held beat (``u_repack/wb_data``), whose input comes from a lane bank
through the lane's result multiplexer and the realignment in one cycle. A capture register in the
repacker would remove it. The fast-corner hold miss of 8.6 ps is for the clock tree stage's hold
repair.

After detailed placement::

    cells 124618 (15064.5 um2), tap and filler 9303
    threshold L 29786 (23.9%)  R 63601 (51.0%)  SL 31231 (25.1%)
    register SDFHx1_ASAP7_75t_L 15821, SDFHx2 14, SDFHx4 3, DFFHQNx1 12 (synchronizers)

Checks
------

Both modes' placed checks passed (no unconstrained endpoint, no constraint matching nothing, legal
banks, supplies connected). The floorplan check first failed on one rule::

    FAIL scan chains            15 of 16 scan outputs driven by a register

because placement had put more than eight wire repeaters between one chain's last flop and its
``scan_out`` pin, and the check followed eight buffers at most. The check now follows up to 64
buffers, still stops at any other cell, and then passed on this database; its bad case is still
rejected. The early sign-off run on the database after detailed placement passed lock, placement,
constrained, exceptions and sdc (SIGNOFF PARTIAL). The scan shift simulation passed on all 16 chains
(15 of 1,040 or 1,039 flops on ``clk``, one of 249 on ``ring_clk``). The cell audit of the placed
database found no instance off the approved list and an SLVT share of 25.1%.

Not run: clock tree, routing and everything after them.
