Trial 13: the lane result register and the new supply grid
==========================================================

Trial 13 is trial 12's flow on the RTL of commit c7a99a5, which registers each lane's result word
before the die crossing to the repacker (``runs/rtl_freeze.rst``), with the supply grid of commit
c1430be. It started from synthesis, on 8 threads to global routing and 12 in detailed routing, in
``build/flow-r13`` (``make flow-final FLOW_VARIANT_NAME=r13`` at commit c1430be repeats it).

Supply grid
-----------

Trial 11's grid had no lateral path. Its second-pass M8 straps were cut at the rails' own via stacks,
because pdngen takes the shapes of its first pass as obstructions, and only about 1,550 µm of strap per
net survived in pieces longer than 2 µm. A single-pass grid with M8 stripes between the rails kept the
M8 but cannot be built on the floorplan (PDN-0179, VSS rails between the repacker's banks left
unconnected), and pdngen drops any stack that passes a shape between its end layers, even one of its
own net, so M8 on the rails cannot come from pdngen at all.

The new grid puts the M9 straps 2.7 µm apart, alternating nets, builds the rail and bank stacks with
pdngen, and then draws a 0.19 µm M8 strap on every rail and a 0.25 µm strap on every bank supply pin
with odb, joined by V8 cuts to each M9 strap of their net that they cross. At row ends and bank edges
the straps run on to an M9 strap of their net in the gap, and the banks' grid has no halo, since a
halo let one bank's grid block the stacks of the bank that abuts it (lane 1's kept banks had lost all
122 stacks of the fed strap at x = 129.06 µm). Each candidate was built on trial 11's routed database
with the supply wiring and pins removed, and judged with the drop method of sign-off's ir check
(same layer resistances, instance power and feed points), which gives sign-off's own figures on trial
11's grid:

=========================================================  ============  ============
Grid                                                       VDD           VSS
=========================================================  ============  ============
Trial 11                                                   16.00%        10.77%
Single pass with M8 on the rails                           10.75%        9.04%
and no halo on the banks' grid                             8.56%         8.83%
and M9 straps fed through M8 at 2.7 µm                     4.03%         3.20%
Commit c1430be                                             2.49%         2.83%
Commit c1430be without the strap ends in the gaps          5.19%         11.79%
=========================================================  ============  ============

The layers' shares of the worst drop are about 10 to 12 mV on M9, 8 mV in the one-cut stacks, 3 mV on
M8 and 3 mV on the rails. The worst VDD point is a BUFx24 clock buffer at the end of a rail in the
channel between lane 1's received banks and lane 2's kept banks, and VSS has 1.2 mV to spare. The
stacks double (31,873 on the rails, 13,068 on the banks), and the pads take 1.3% of the M3 tracks,
1.8% of M5 and 2.4% of M7. The kit's deck, run on five windows of the grid alone, found only the stock
classes M8.S.6, M8.S.8 and V4, V5 and V7 AUX.2. On trial 13's floorplan the flow drew 2,752 VDD and
2,753 VSS M8 straps.

Results to global routing
-------------------------

======================================  ==================================  ==================================
Stage, slow corner                      Trial 12                            Trial 13
======================================  ==================================  ==================================
Synthesis                               115,184 cells                       117,309 cells, 17,414 flops
Placement, bins at 90% or more          1 (98%)                             4 (97, 95, 92%)
Placement, setup after repair           -102.0 ps, TNS -181.1 ps            -3.9 ps, TNS -7.6 ps
Clock tree, setup                       -2.7 ps                             -3.0 ps, hold met (24 buffers)
Clock pins over 60 ps at TT (estimate)  17, worst 70.8 ps                   13, worst 100.4 ps
``clk`` skew and insertion (estimate)   236.7 ps, 760.1 ps                  182.4 ps, 868.0 ps
Global route, setup                     -1.1 ps, TNS -1.9 ps                -159.7 ps, TNS -6.95 ns
Global route, overflow                  0                                   0
======================================  ==================================  ==================================

The register moved the placed worst path from -102.0 ps to -3.9 ps. The global-route figure has a new
cause. Lane 2's banks found no tap inside the advance window, and the tree stage reported::

    post_cts: banks of u_lane\[2\].u_lane tap wire17286, advance 161.6 ps
    post_cts: banks of u_lane\[2\].u_lane past the 130.0 ps ceiling

Their clock gates then receive the clock at about 218 ps, while lane 2's registers, behind the lane's
own gate, launch at about 658 ps. The 45 failing endpoints are the enables of lane 2's four bank
gates (-159.7 ps) and the banks' ``ce_in`` (-125.2 ps), and paths inside lane 2 that this tree skews.
The fallback of the tap search, which takes the tap nearest the window when none lies in it, let this
through, and it is the next fix. The detailed route was started before this report was read, since
the flow chained it to the global route.

The tap search walks the tree through buffers only and measures every group's advance from the mean
arrival of all registers on ``clk``. Lane 2's registers sit behind the lane's own gate and arrive well
after that mean (575.6 ps at SS against the gate's 205.6 ps at the tree stage). Its candidates were
the trunk buffers nearest its driver, and the free ones among them either fell below the 45 ps floor
or lay further past the ceiling. The sharing pass then gave it lane 0's tap. The search ranks a tap
past the ceiling above one under the floor, since hold at the bank inputs cannot be repaired, and it
only reports a group past the ceiling. The next tree stage needs three changes:

- each group's advance counted from its own lane's registers;
- delay cells between a late group's tap and its driver until it is back inside the window;
- an error from the stage for any group left outside it.

``scripts/bank_hold.tcl`` and the specification's clock tree paragraph must then count the advance the
same way. None of this has run yet.

Detailed route
--------------

The detailed route started on 12 threads when the global route ended. Its first pass left 89,879
violations, against trial 11's 61,533. These two figures do not match the counts at the end of
pass 0 in the route logs, 105,576 and 75,336, which trial 14's record gives, and this record does not
say where they were read. The new grid doubles the via stacks, and their pads on M3 to M7
are in the router's way, and the netlist holds 1,037 more flops. The route held 41.6 GB at this
record. Its first optimization pass took more than 27 minutes, and the route had not ended when this
record was written.
