Trial 9: wider lane channels, judged at global route
====================================================

Trial 8's detailed route spent most of its passes in the lane channels, which placement repair had
packed to 88 to 98% of their rows. Trial 9 widened every lane channel from 28 to 36 µm and turned on
routability-driven global placement, on the frozen RTL and otherwise trial 8's flow. It ran from
commit 7f5cd3e of a trial branch, which set the two values in ``flow/tiles.tcl`` and
``flow/config.mk``. On main the same run is::

    make flow-place FLOW_VARIANT_NAME=r9 LANE_CHANNEL_UM=36 GPL_ROUTABILITY_DRIVEN=1
    make flow-step STEP=grt FLOW_VARIANT_NAME=r9 LANE_CHANNEL_UM=36 GPL_ROUTABILITY_DRIVEN=1

It ran on 8 threads beside trial 8's detailed route and stopped after global routing.

Floorplan and placement
-----------------------

The lower row took the wider tiles with room to spare (lane 2 now ends at 345 µm of 405 µm), and
lane 3's tile still fits beside the repacker pair in the upper arm, with a 19.6 µm strip left for
the TX registers. ``make flow-density`` on the placed database:

==========================  =======================  =======================
Bins of 10 µm               Trial 8 (28 µm)          Trial 9 (36 µm)
==========================  =======================  =======================
At 90% or more              5                        2
Densest                     98, 94, 93, 88%          99, 94, 83, 80%
==========================  =======================  =======================

The two bins that stay full are not lane logic. At (180, 70) µm, 194 of the cells are BUFx4f
``wire`` buffers that placement repair put on the nets broadcast from steering to every lane, and
they form a column along lane 1's received banks. At (50, 70) µm the bin holds lane 0's range
registers and the buffers of the same nets. Wider channels therefore do not remove the hot spots,
which follow the broadcast nets.

Timing
------

=========================  ==================  ==================
Stage                      Trial 8             Trial 9
=========================  ==================  ==================
Detailed placement, SS     -6.7 ps, -10.2 ps   -3.2 ps, -12.7 ps
Clock tree, SS             -3.7 ps, -3.7 ps    -14.7 ps, -32.1 ps
Clock tree, FF hold        7.1 ps              8.7 ps
Global route, SS           -57.4 ps, -410.5    -68.2 ps, -4,420.3
Global route, FF hold      -2.2 ps             -6.3 ps
Overflow                   0                   0
Instances after the tree   140,629             142,530
=========================  ==================  ==================

The worst paths after global routing end in the repacker's output word (the paths from
``dma_out_ready``) and in the enables of lane 1's bank clock gates. The tap search gave lane 1's banks
the clock pin buffer as their tap, an advance of 195.9 ps, where trial 8 gave them 79.3 ps. The bank
gates' enables and the banks' inputs then lose that time in setup::

    u_lane[1].u_lane/u_bank_recv_a/u_clock_gate.u_icg/ENA   -67.7 ps
    u_lane[1].u_lane/u_bank_recv_b/u_macro/ce_in            -52.8 ps

Lane 3's banks got 55.1 ps against the 65 ps that the search asks for at SS, and the repacker's
82.9 ps.

Result
------

The change is not taken. Wider channels ease the placement but leave the two hottest bins in place,
and global-route timing is worse, mostly from the tap that lane 1's banks got. Two changes follow for
the next trial: the tap search must also bound the advance from above, so that the bank gates keep
their setup, and the broadcast nets from steering need a planned buffer tree (or a register stage at
the lane tiles) so that repair does not string wire buffers through a channel. The detailed route
was not run, so whether 36 µm channels route faster is not known.
