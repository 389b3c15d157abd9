Trial 8: the frozen RTL to the routed database
==============================================

RTL at commit 0ebcb78 (the freeze, ``runs/rtl_freeze.rst``) and flow scripts at commit 7e33184. The
run was ``make flow-final FLOW_VARIANT_NAME=r8`` in ``build/flow-r8``, on 8 threads to global routing
and 12 in detailed routing. The flow is that of trial 7, with one change: a bank group that no free
tree buffer brings to the advance may share one, if every other group keeps 50 ps.

Placement
---------

Synthesis gave 115,184 cells. Placement repair, with ``scan_en`` free, inserted its buffer tree,
and detailed placement with its setup repair left::

    corner slow: setup wns -6.7 ps, tns -10.2 ps, hold wns 17.4 ps
    corner fast: setup wns 263.5 ps, tns 0.0 ps, hold wns -8.6 ps

The four-state reset simulation of the synthesized netlist and the scan shift simulation of the
placed netlist (16 chains, 16,103 flops) pass.

Clock tree
----------

With the registered lane enables, the tree stage (25 minutes) ended at::

    corner slow: setup wns -3.7 ps, tns -3.7 ps, hold wns 10.3 ps
    corner fast: setup wns 252.6 ps, tns 0.0 ps, hold wns 7.1 ps

The lane gates no longer appear among the worst paths. The tap search gave the lanes' banks
advances of 79.3 to 134.3 ps. The repacker's banks again found every nearby early buffer taken, and
share lane 2's tap at 39.1 ps, short of the 45 ps. On this database, with placement parasitics and the
platform's clock wire resistance::

    clk: 15859 registers, arrival 572.8 to 819.8 ps, mean 658.1 ps
    FIGURE clk_register_skew_ps 247.0
    FIGURE ring_clk_register_skew_ps 56.9
    FIGURE ring_clk_insertion_ps 361.5
    FIGURE bank_worst_hold_ps 12.0
    FIGURE bank_clock_advance_min_ps 39.0
    FIGURE bank_hold_buffers 0
    FIGURE dma_out_ready_slack_ps -21.9

The two lane drivers on the pin buffer and on the first delay buffer load the trunk, and the mean
register arrival is 92 ps later than in trial 7.

Global route
------------

No overflow after 12 extra iterations (7 minutes of routing, 42 minutes for the stage with its
repair). The stage's closing report, with global-route parasitics::

    corner slow: setup wns -57.4 ps, tns -410.5 ps, hold wns 10.0 ps
    corner fast: setup wns 250.1 ps, tns 0.0 ps, hold wns -2.2 ps

The worst paths end in lane 1's adder tag register, the repacker's input word and lane 1's bank gate
enables.

Detailed route
--------------

The first detailed route started at 10:00 on 12 threads, with 33 to 40 GB of memory, and was stopped
in its twelfth pass. It was run again from the saved global route
(``make flow-step STEP=do-5_2_route FLOW_VARIANT_NAME=r8 FLOW_THREADS=12``) with the route stage
ending after its pass 14 (``DETAILED_ROUTE_END_ITERATION = 14``). The second run gave the same count
as the first after every pass that both reached, so the router repeats exactly at 12 threads. Its
pass times were longer, since the first passes shared the machine with a trial 9 floorplan and
later ones with trial 9's placement and a CI run.

=====  ==========  ==============  ==============
Pass   Violations  Minutes, run 1  Minutes, run 2
=====  ==========  ==============  ==============
0      101,202     25.3            27.1
1      42,712      27.3            37.1
2      43,728      21.7            24.9
3      16,019      17.3            19.4
4      10,876      10.4            13.3
5      8,813       8.6             10.8
6      7,549       8.3             8.9
7      6,763       8.1             9.1
8      6,271       8.0             9.5
9      5,752       10.8            11.8
10     4,032       15.1            17.5
11     3,279                       17.8
12     2,868                       14.8
13     2,607                       21.4
14     2,217                       18.5
=====  ==========  ==============  ==============

The stage took 4 hours 28 minutes (4 hours 22 in the router) and 41.8 GB at its peak. The 2,217
markers left are 994 end-of-line keep-out, 530 shorts, 300 metal spacing, 245 end-of-line
spacing, 117 cut spacing and 30 cut shorts, on M2 (668), M3 (669), M4 (447) and above. Half of them (1,113) lie in the 20 µm square at (60, 40) µm
in lane 0's channel, and most of the rest in lane 1's channel between (140, 20) and (160, 100) µm.

In the report after pass 5, 5,296 of the 8,813 markers were end-of-line and cut spacing rules, 2,367
shorts and 991 metal spacing, nearly all on M2 to M4. They cluster in the lane channels between the
bank pairs: 2,342 in the 20 µm square at (60, 40) µm in lane 0's channel, which the result bus to the
repacker also crosses, and 4,618 in the column from (140, 20) to (180, 140) µm along lane 1's channel.
The layout picture shows those channels filled solid with cells. Global routing saw no overflow
there, because its 25% reserve on M2 and M3 does not cover the pin density of channels packed to the
full. The next placement should cap the density inside the lane channels, or widen them, before any
further routing trial.

The channels fill up after global placement, not in it. ``make flow-density`` on trial 8 shows no
10 µm bin above 64% of its row area after global placement, against 88 to 98% after detailed
placement at the channels' upper ends, where they meet the trunk: (70, 70), (50, 70), (160, 70) and
(150, 70) µm. Placement's repair, with the ``scan_en`` tree, and its setup repair put their buffers
there. A placement-only trial from trial 8's placed pins, with routability-driven global placement
(``GPL_ROUTABILITY_DRIVEN=1`` in ``build/flow-rd``), took the densest bins from 98, 94, 93 and 88% to
93, 86, 80% and under 75%, and the bins at 90% or more from 5 to 2, with setup at -3.1 ps (TNS
-12.3 ps) after detailed placement against -6.7 ps. It was not carried further. Lane 0's channel stays
at 93%, so a density cap or wider channels are still needed there.

Fill, report and GDS
--------------------

Fill, the final report (with extraction) and the GDS merge ran with
``make flow-step STEP="do-5_3_fillcell do-5_route do-5_route.sdc do-finish" FLOW_VARIANT_NAME=r8``
and ``STEP=do-gds``, in 9 minutes together. The GDS is 272 MB.

Sign-off
--------

The full run, ``signoff run signoff/ixia_rse.toml -D results=build/flow-r8/results/asap7/ixia_rse/base
-j 8 --record``, ran both modes at every corner on the routed database, the GDS and the synthesized
netlist. Its verdict was FAIL. Most of the failed rows were pending entries written before the routed
database existed, under which nothing failed any more (placement, structure, grid, equivalence, RTL
comparison, macros, gate simulation, parasitics, corners, power and antenna); those entries are gone
from ``signoff/pending``. The checks that failed on the design:

=============  ============================================================================
Check          Result
=============  ============================================================================
slack          func, SS: setup -186.8 ps, 1,146 of 36,994 endpoints, TNS -41.03 ns (worst
               from lane 3's read set to the repacker's input word). Hold meets at every
               corner, by 0.65 ps at FF.
               Shift, every corner: one path from ``ring_rst_n`` to the core's
               synchronizer of the ring reset, -3.41 ns against a 1,111 ps bound that
               included the port's 4 ns shift budget
electrical     slew over 320 ps at 1,576 pins at SS (worst 625 ps), capacitance over
               23.04 fF at 34 pins
clocks         clock slew over 60 ps at 115 of 16,115 clock pins at TT (worst 104.9 ps)
ir             13.99% on VDD (97.9 mV) and 11.11% on VSS, at lane 3's banks, fed at 32 M9
               points per rail
routing        2,220 markers, 497 shorts and no open in 138,145 signal nets
lvs            212 shorts in the GDS trace, at the routing markers
drc            12 rules beyond a stock block's in 222 of 1,107 windows: 380 V6 spacing
               markers in the supply via stacks, and M4 to M7 and V4 to V5 spacing around
               the routing markers in lanes 0 and 1
crossings      the core's reset level that feeds the ring side's synchronizer has no entry,
               since synthesis merges the central reset pipe register with lane 0's and the
               netlist names it ``lane_rst[0]``
=============  ============================================================================

Lines of the run's log::

    OPEN  slack        32 of 36 items passed, 1201 s
            fail setup/func/SS: -0.18676 ns (at least 0), u_lane[3].u_lane/read_set$_SDFFE_PP0P_/QN
                 to u_repack/word_in[4]$_SDFFE_PP0P_/D; 1146 of 36994 endpoints miss, by 41.03 ns in all
    OPEN  ir           0 of 2 items passed, 1555 s
            fail drop/VDD: 13.993 % (at most 3), 97.9 mV at u_lane[3].u_lane/u_bank_kept_b/u_macro
    OPEN  routing      4 of 36 items passed, 3688 s
    PASS  goals        1 of 1 items passed, 0 s

The figures that ``--record`` wrote to ``runs/signoff.csv`` include ``setup_slack_ns`` of -3.413,
which is the shift-mode path described below, and ``power_mw`` of 125.96 for the workload at TT.

The shift path and the crossing were faults in the constraints and the configuration, and both were
mended after the run. The shift constraints bound the path from ``ring_rst_n`` into the core's
synchronizer at one core period after the port's shift budget, and the crossing entry names
``lane_rst[0]``. Partial runs on the same database show both mended (``build/signoff-r8-fix`` for the
crossings, ``build/signoff-r8-fix2`` for the timing and constraint checks). A first attempt at the
shift path, a false path, passed the timing but failed the constraint check, which wants every
crossing bounded. The rest are open in ``signoff/pending``.

Routed checks
-------------

``make routed-checks FLOW_VARIANT_NAME=r8`` on the routed database, with the final report's SPEF:

=====================================  ====================================  ==========
Check                                  Result                                Target
=====================================  ====================================  ==========
Cell audit                             0 off the list, SLVT 26.84%           0, 32%
Hold buffers                           4,688, 2.89% of cell area             under 10%
``clk`` register skew and insertion    175.7 ps, 594.2 ps                    40, 350 ps
``ring_clk`` skew and insertion        39.7 ps, 251.8 ps                     40, 350 ps
Bank inputs at FF                      4,752 meet hold, worst 54.1 ps,       45 ps
                                       advance 79.5 ps or more, no hold
                                       buffer
``dma_out_ready`` paths at SS          -17.0 ps                              0 ps
Scan shift, routed netlist             16 chains, 16,103 flops, pass
Four-state reset, routed netlist       pass
Hand-off views                         written, and the views check passes
=====================================  ====================================  ==========

The shift and four-state runs first failed to build, since the routed netlist uses ICGx4 clock gates
and the simulations had a model of ICGx1 only. With every approved clock gate modelled, both pass.
Each bad case of these checks was rejected again.

The register skew comes from the tree, not the wires: with placement parasitics and the platform's
clock wire resistance it read 247.0 ps, and with routed parasitics 175.7 ps. The lane clock gates
are reached about 485 ps after the pin (placement parasitics), and the DMA input registers at the
left edge are the latest.
