Trial 15: supply stacks on the signal tracks, tap copies and a second repair at global routing
==============================================================================================

Trial 15 runs the frozen RTL of commit c7a99a5 from synthesis with three changes that trial 14's
record asked for:

- The supply via stacks below M8 are redrawn as one-cut stacks on the signal tracks at the end of the
  supply grid stage (``flow/restack.tcl``, commits ea8cd93 and cb0af65).
- Each bank group's clock driver hangs on a copy of its tap buffer, placed beside the tap, so that the
  long wire to the driver no longer loads a trunk net of the ``clk`` tree. A delay padding pass per
  subtree follows the taps (``flow/scripts/bank_taps.tcl``, commit c76f1e3).
- The global-route stage repairs timing once more after its last legalization, and routes the nets
  that this changes again (``flow/global_route.tcl``, commit a7d22e2).

It ran in ``build/flow-t15`` on 8 threads to global routing and 12 in detailed routing. Synthesis and
the first three floorplan steps were copied from a run of the same RTL and scripts in
``build/flow-r15``, which started from synthesis at commit ec82c82; ``make flow-final
FLOW_VARIANT_NAME=t15`` at commit c76f1e3 repeats the whole trial.

The run in ``build/flow-r15`` is the flow of commit ec82c82 from synthesis and reproduces trial 14 to
the tree stage: 117,309 cells after synthesis, -3.9 ps after placement and the same taps and
advances, to the tenth of a picosecond. Its global-route stage was used to judge the second repair
before trial 15 reached that stage, and the tap copies were first judged on its placement.

Supply grid
-----------

The stage log of trial 15::

    restack: VDD 22849 stacks (16200 rail, 6649 pin), 22727 redrawn, 122 kept, 29254 one-cut stacks, largest move 276 nm on a rail, 564 nm on a pin
    restack: VSS 22559 stacks (16093 rail, 6466 pin), 22559 redrawn, 0 kept, 29025 one-cut stacks, largest move 264 nm on a rail, 552 nm on a pin

The 122 kept stacks stand on the supply pins of lane 2's ``recv_b`` bank at x = 368.608 µm, where the
M9 strap overlaps the pins by 96 nm and no track column puts the VIA45 pad inside the overlap. They
keep pdngen's shapes and are logged one by one. After the redraw every pad on M3 to M7 of the other
stacks lies on its track at minimum width, and ``check_power_grid`` finds both nets connected (both
measured on the same floorplan outside the flow). The stage stops with an error on a broken stack,
which was seen once with one V5 cut removed.

The first version of the script removed pdngen's shapes one at a time, and the stage took 7 min 56 s
in trial 15 (2 min without the redraw). Commit cb0af65 rebuilds each supply wire instead and takes
2 min 34 s at 4 threads. Its output was compared shape by shape with the first version's on trial 15's
floorplan: the same 325,190 VDD and 322,839 VSS shapes, with the same layers, rectangles, types and
directions, in the same order. The comparison, run with one shape moved by 48 nm, reports the moved
shape.

Tree stage
----------

On the reproduced placement of trial 14 (``build/flow-r15``), with the tree stage run on 4 threads:

==========================================  ============================  ============================
Figure                                      Taps on trunk nets            Tap copies and padding
==========================================  ============================  ============================
Setup after the stage, slow corner          -7.9 ps, TNS -11.9 ps         -0.8 ps, TNS -0.8 ps
Hold after the stage, fast corner           -3.6 ps                       +9.4 ps
``clk`` skew and insertion (estimate)       117.3 ps, 556.5 ps            89.3 ps, 530.1 ps
``ring_clk`` skew and insertion             36.8 ps, 274.3 ps             36.8 ps, 274.3 ps
Worst bank input hold at FF                 34.2 ps                       12.4 ps
==========================================  ============================  ============================

The padding pass added one delay cell. The latest registers sit behind one lane 2 leaf buffer that
arrives 106 ps after its parent, and the smallest delay cell gives about 44 ps at SS, so subtrees
within that of the latest register cannot be padded. Padding the tree without the tap copies, outside
the flow, brought the estimate to 62.7 ps with 34 cells, and a second pass did not improve it.

Trial 15's own tree stage, on its own placement:

==========================================  ============================
Figure                                      Trial 15
==========================================  ============================
Placement, setup and hold                   +0.2 ps at SS, -8.7 ps at FF
Tree stage, setup                           -4.6 ps, TNS -20.3 ps
Tree stage, hold at FF                      +8.7 ps (1,305 hold buffers, mostly on scan inputs)
``clk`` skew and insertion (estimate)       100.0 ps, 522.0 ps
``ring_clk`` skew and insertion             37.6 ps, 279.9 ps
Clock pins over 60 ps at TT (estimate)      81 of 17,170, worst 97.9 ps
``make bank-hold``                          pass, advance 65.5 ps or more, worst bank input hold 35.6 ps, no hold buffer
==========================================  ============================

The taps and advances at FF::

    post_cts: banks of u_lane\[0\].u_lane tap clk_pin_buffer (copy bank_clock_tap_0), 0 delay stages, advance 125.8 ps
    post_cts: banks of u_lane\[1\].u_lane tap clkbuf_0_clk_root (copy bank_clock_tap_1), 0 delay stages, advance 78.8 ps
    post_cts: banks of u_lane\[2\].u_lane tap wire17304 (copy bank_clock_tap_2), 1 delay stages, advance 95.7 ps
    post_cts: banks of u_lane\[3\].u_lane tap wire17304 (copy bank_clock_tap_3), 0 delay stages, advance 85.6 ps
    post_cts: banks of u_repack tap clkbuf_regs_0_clk (copy bank_clock_tap_4), 0 delay stages, advance 65.5 ps

Trial 14's tree had 13 clock pins over 60 ps by the same estimate, and trial 15's tree scripts on
trial 14's placement give the same 13, so the new scripts do not cause the 81. They come from the new
placement: the supply redraw changes the global placement (1,804 clock sinks land more than 5 µm from
where they were), and on it the tree builder forms five leaf clusters of 30 registers in two groups
far apart, up to 119 µm across against the 45 µm diameter that it is given. Each is driven by one
BUFx16f:

==================================  ==============  ==================  ==========
Leaf net                            Pins over 60    Sink span           Worst
==================================  ==============  ==================  ==========
``clknet_leaf_73_clk_root_regs``    30              56.5 x 11.1 µm      77.8 ps
``clknet_leaf_104_clk_root_regs``   30              119.3 x 8.4 µm      77.5 ps
``clknet_leaf_124_clk_root_regs``   12              88.5 x 17.8 µm      61.5 ps
``clknet_leaf_255_clk_root_regs``   5               101.4 x 19.4 µm     97.9 ps
``clknet_leaf_44_clk_root_regs``    4               47.4 x 4.3 µm       61.1 ps
==================================  ==============  ==================  ==========

No hold buffer sits on a clock net and no sink of these nets moved in the stage. The fix belongs in
the clustering, or in a split of long leaf nets after the tree. The check reads register and macro
clock pins only; the input pins of leaf buffers reach 196 ps at TT, which it does not report.

The stage's hold repair inserted 1,305 hold buffers where trial 14's inserted 2, most of them on scan
inputs, which the stage repairs with ``scan_en`` left free. Trial 15's tree scripts on trial 14's
placement inserted 2,679. The cause was not traced.

Global route
------------

On the reproduced placement the second repair took 142 s and brought the stage from trial 14's
-34.3 ps (TNS -59.1 ps) to +0.2 ps, with hold at SS from 8.0 ps to 10.0 ps; the legalization after it
moved no cell more than 0.9 µm. Hold at FF stays at -5.7 ps, on paths from ``dma_out_ready`` into the
repacker's ``out_data`` registers, which the repair leaves. Those registers are port registers, which the specification holds
within 30 ps of the mean clock arrival that the port budget counts from, and they capture 108.7 ps
after it: their subtree's buffer ``clkbuf_5_0_0_clk_root_regs`` drives 15 leaf buffers with 128.8 ps
of slew at TT, and the leaf stage takes 67.7 ps against about 24 ps elsewhere. The fix is in the tree.
The input's minimum delay of 0 ps is the one that the integration notes give. A separate timing of
the same database with the constraints read again, in a session of its own, gave +8.9 ps at FF and
-43.0 ps at SS on the same paths, with another reference register, so the port budget's reference
moves with the session; this was not traced further.

Trial 15's own stage (1 h 22 min on 8 threads) ended with no overflow, M2 and M3 used to 36% and 38%.
Its stock repair reached +0.05 ps, and the legalization after it (largest move 19.7 µm) left -5.5 ps,
TNS -14.0 ps. The second repair took 120 s, and the legalization after it moved no cell more than
1.0 µm:

=========================================  ==========================  ==========================
Global route, both corners                 Before the second repair    Stage end
=========================================  ==========================  ==========================
Setup at SS                                -5.5 ps, TNS -14.0 ps       0.0 ps, TNS 0.0 ps
Hold at SS                                 8.9 ps                      10.0 ps
Hold at FF                                 9.2 ps                      10.0 ps
=========================================  ==========================  ==========================

The stage's repairs inserted 45 buffers and 849 hold buffers. This is the first trial to reach the
detailed route with global-route setup met, no overflow and hold met at both corners.

Detailed route
--------------

Started at 21:54 on 12 threads from the global route, with peak memory kept by ``/usr/bin/time``.
Pass 0 took 54 minutes and held 40.6 GB at its peak. Violations after pass 0, by the route log:

=====================  ============  ============  ============
Class after pass 0     Trial 11      Trial 13      Trial 15
=====================  ============  ============  ============
All                    75,336        105,576       85,215
M6, all kinds                        10,384 (a)    1,402
=====================  ============  ============  ============

(a) M6 metal spacing alone; trial 11's pass 0 classes are not in its record.

Trial 15's pass 0 by layer and kind::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0   1195      0    767      0    114      0     82      0
    EOL                  0      0   5172      0   1796      0   1188      0    254      0     85      0     14
    Metal Spacing      296      0   2445      0   1502      0    540      0    213      0     70      0     14
    Recheck             27      0   8437      0   5333      0   1547      0    545      0    386      0     71
    Short                0      1   9354    426   2521    104   1339     66    389     16    202     15     43
    eolKeepOut           0      0  24429      0   6036      0   6146      0   1296      0    659      0     78

M6 metal spacing fell from 10,384 in trial 13 to 70, and M5, M6 and M7 together hold 4,319 of the
85,215. Most of what is left is on M2 (49,837) and M3 (17,188), end-of-line keep-out and
shorts at the cell pins, which the redraw does not touch and which the later passes cleared in trial
11. Pass 0 took 54 minutes against trial 11's 21.5.

Pass 1 had reached 40% of the block, at 59,541 violations, when the session's machine time ended
and the route with it. The route was started again from the same global route on the next day, on
12 threads (log of the first start kept as ``5_2_route.killed.log``). Its pass 0 repeated the first
start's exactly, at 85,215 violations in 52 minutes with the same classes.

=====  ===================  =======  ===================
Pass   Trial 15 violations  Minutes  Trial 11 violations
=====  ===================  =======  ===================
0      85,215               52.5     75,336
1      29,034               57.1     20,057
2      28,331               45.1     18,040
3      7,825                30.0     2,048
4      4,965                13.0     746
5      4,288                10.8     443
6      3,885                11.8     366
=====  ===================  =======  ===================

The route held 42.4 GB at its peak. After pass 6 it lost about a tenth of its violations a pass, at
about 12 minutes a pass, against the 64 passes that it may run, so it would not have ended before
the session's machine time. It was stopped after pass 6, 3 hours 53 minutes after its start, and
wrote no database. Trial 15 has no routed database, and no sign-off.

Where the route's violations lie
--------------------------------

The router's report after pass 5 (``5_route_drc.rpt-5.rpt``) places 3,016 of its 4,288 violations in
the 10 µm strip of lane 1's channel beside the pin edge of the lane's kept banks (x from 161 to
171 µm), 455 in the same strip of lane 0's channel beside its received banks, 406 in the middle of
lane 1's channel, 208 beside lane 1's received banks, 27 in lane 2's channel and 173 elsewhere.

The strips are the densest part of the placement: in 10 µm bins, lane 0's and lane 1's channels run at
50 to 65% of their area in cells, and the bins at the pin edges reach 85 to 88%. In the 10 by 30 µm
strip beside lane 1's upper kept bank the global-route database holds 537 buffers named ``wire``
and 261 named ``load_slew``, and the placement database already 510 and 257, from the repair after
global placement. Traced back through the buffers,
496 of them start at the lane's write data inverters, the ``kept_reg_data`` nets: each bit drives the
same write data pin on both stacked kept banks, 47 µm apart, from the INVxp67 that synthesis puts
after the register's inverted output. The banks allow 227 ps of slew at their inputs, 170 ps with the
repair's 25% margin, and an INVxp67 gives 185 to 221 ps there at SS. The repair buffers such a net
with two or three buffers rather than sizing its driver, and places the buffers next to the bank pins.
In a what-if on the global placement, the same nets see 90 to 104 ps from an INVx3 and 79 to 92 ps from
an INVx4 without any buffer. The received banks' ``recv_reg_data`` nets have the same form. Trial 16
sizes every driver of a bank input before the repair (``runs/trial16.rst``).
