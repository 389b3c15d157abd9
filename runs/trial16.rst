Trial 16: bank input drivers sized before repair, and wide leaf clusters split
===============================================================================

Trial 16 takes trial 15's synthesis, floorplan and global placement, which its flow leaves unchanged,
and adds two fixes that trial 15's databases called for:

- Every driver of a bank input is sized up within its own family and threshold voltage before the
  repair after global placement, until each bank pin on its net sees at most 120 ps at SS
  (``flow/resize.tcl``, commit 29e917b). In trial 15 the repair buffered the write data nets of the
  stacked banks instead, and its buffers crowded the strips where the detailed route kept its
  violations (``runs/trial15.rst``, where the route's violations lie).
- The tree stage splits each leaf net that spans more than the 45 µm cluster diameter at the widest
  gap between its sinks, and hangs the far group on a copy of the leaf buffer
  (``flow/scripts/leaf_split.tcl``, commit d86d6bc). On trial 15's tree this took the clock pins over
  60 ps at TT, by the M5 estimate, from 81 to none (worst 97.9 to 46.4 ps), and left the ``clk``
  skew and insertion at 100.0 ps and 522.0 ps.

The trial runs at commit 29e917b in ``build/flow-t16``, from trial 15's ``3_3_place_gp`` database, on
8 threads to global routing and 12 in detailed routing. ``make flow-final FLOW_VARIANT_NAME=t16`` at
that commit repeats it from synthesis.

Placement
---------

The sizing pass sized 2,422 bank input drivers, and 368 of them are still over 120 ps at their
largest size. ``flow/scripts/bank_input_trace.tcl`` runs the sizing again in memory on the same global placement
and reports each unmet net; it repeats the stage's counts, 2,422 and 368:

- 313 are write data nets of the kept and received banks (173 and 140), already at the largest
  inverter, INVx13, spanning 111 to 141 µm (half perimeter) to their two stacked banks, at 120 to
  173 ps: the driver stands in the channel, away from the bank pin edge.
- 55 are bank address nets driven by OAI21x1 or AOI21x1, the largest size of their families, each to
  one bank pin 44 to 65 µm away, at 152 to 199 ps (48 in the lanes, 7 in the repacker).
- 37 of the 368 are over 170 ps, the banks' 227 ps less the repair's 25% margin, and only those are
  left for repair to buffer.

========================================  ======================  ======================
Figure                                    Trial 15                Trial 16
========================================  ======================  ======================
Slew violations found by the repair       5,942                   3,783
Buffers inserted by the repair            16,196 in 5,194 nets    10,014 in 3,097 nets
Setup after placement, SS                 +0.2 ps                 -2.9 ps, TNS -2.9 ps
Hold after placement, FF                  -8.7 ps                 -9.7 ps
========================================  ======================  ======================

Share of each 10 µm bin in cells after detailed placement, at the pin edges where trial 15's route
kept most of its violations:

========================================  ======================  ======================
Bin (lower left corner, µm)               Trial 15                Trial 16
========================================  ======================  ======================
Lane 0, received banks' edge (80, 70)     86%                     65%
Lane 0, received banks' edge (80, 80)     76%                     62%
Lane 1, kept banks' edge (160, 70)        68% (a)                 46% (a)
Lane 1, received banks' edge (190, 70)    85%                     64%
Lane 1, received banks' edge (190, 80)    88%                     74%
========================================  ======================  ======================

(a) The bin holds 1 µm of the bank, so its share of free area is about a tenth higher.

Tree stage
----------

The stage split 13 leaf nets, five of them in lane 2's tree, where trial 15's tree on its own
placement would have split 15. It took 34 minutes on 8 threads.

==========================================  ============================  ============================
Figure                                      Trial 15                      Trial 16
==========================================  ============================  ============================
Tree stage, setup at SS                     -4.6 ps, TNS -20.3 ps         -8.2 ps, TNS -17.5 ps
Tree stage, hold at SS and FF               met, 8.7 ps at FF             11.2 ps and 7.5 ps
Hold buffers inserted by the stage          1,305                         2,167
Clock pins over 60 ps at TT (estimate)      81 of 17,170, worst 97.9 ps   none, worst 49.6 ps
``clk`` skew and insertion (estimate)       100.0 ps, 522.0 ps            74.8 ps, 505.8 ps
``ring_clk`` skew and insertion             37.6 ps, 279.9 ps             38.1 ps, 280.2 ps
``make bank-hold``                          pass, advance 65.5 ps or      pass, advance 64.9 ps or
                                            more, worst input hold        more, worst input hold
                                            35.6 ps                       35.8 ps, no hold buffer
==========================================  ============================  ============================

The figures come from ``scripts/clock_slew.tcl``, ``scripts/clock_skew.tcl`` and
``scripts/bank_hold.tcl`` on the stage's database, with placement parasitics and the M5 clock wire.
The taps and advances at FF::

    post_cts: banks of u_lane\[0\].u_lane tap clk_pin_buffer (copy bank_clock_tap_0), 0 delay stages, advance 101.3 ps
    post_cts: banks of u_lane\[1\].u_lane tap clkbuf_0_clk_root (copy bank_clock_tap_1), 0 delay stages, advance 79.3 ps
    post_cts: banks of u_lane\[2\].u_lane tap wire11123 (copy bank_clock_tap_2), 1 delay stages, advance 96.2 ps
    post_cts: banks of u_lane\[3\].u_lane tap wire11123 (copy bank_clock_tap_3), 0 delay stages, advance 78.3 ps
    post_cts: banks of u_repack tap clkbuf_regs_0_clk (copy bank_clock_tap_4), 0 delay stages, advance 64.8 ps

The repacker's group is 0.2 ps short of the 65 ps that the tap search aims at, and inside the 45 ps
that the banks need. The stage's repair read -35.7 ps on lane 3's ``recv_b`` address input from its pass 300 to its pass
320, and the stage ended at -8.2 ps.

Global routing
--------------

The first start of the stage, at 04:59, ended with its machine's session. The stage ran again from
the tree stage's database and took 1 h 12 min on 8 threads, at 4.9 GB at its peak.

==========================================  ============================  ============================
Figure                                      Trial 15                      Trial 16
==========================================  ============================  ============================
Routed nets                                 142,545                       135,633
Wire length                                 1,897,764 µm                  1,859,907 µm
Overflow                                    none                          none
Usage M2 / M3 / M4                          36.1% / 38.2% / 34.6%         35.0% / 36.9% / 34.3%
Repair of slew and capacitance              1,262 buffers in 627 nets     1,202 buffers in 608 nets
Setup before the stage's timing repair      -124.5 ps, 513 endpoints      -123.5 ps, 1,265 endpoints
Setup and hold at the stage's end, SS       0.0 ps, TNS 0; hold 10.0 ps   +0.1 ps, TNS 0; hold 10.0 ps
Hold at the stage's end, FF                 10.0 ps                       9.7 ps
==========================================  ============================  ============================

The worst setup endpoints before the repair were bank clock gate enables and the lanes'
``kept_reg_data`` registers, as in trial 15. Four hold endpoints were left under the 10 ps repair margin
at the second repair, the worst at 9.7 ps at FF, all above zero.

Detailed route
--------------

The detailed route ran from the saved global route on 12 threads at 06:58
(``make flow-step STEP=do-5_2_route FLOW_VARIANT_NAME=t16 FLOW_THREADS=12``), alone on the machine,
and ended with **no violation** after its pass 12, in 3 h 14 min at 42.2 GB at its peak. The antenna
check of the stage found no net or pin violation. Fill, the final report and the GDS merge followed in
5 minutes. Minutes are those of each pass from the router's log.

=====  =====================  =======  =====================  =====================
Pass   Trial 16 violations    Minutes  Trial 15 violations    Trial 11 violations
=====  =====================  =======  =====================  =====================
0      74,129                 48.9     85,215                 75,336
1      18,965                 56.9     29,034                 20,057
2      16,240                 35.7     28,331                 18,040
3      1,259                  19.1     7,825                  2,048
4      310                    4.5      4,965                  746
5      140                    2.7      4,288                  443
6      90                     2.1      3,885 (stopped)        366
7      36                     4.3                             242
8      24                     1.6                             207
9      24                     1.8                             169
10     11                     0.9                             85
11     11                     0.4                             75
12     0                      1.3                             50
13                                                            36
14                                                            36 (end)
=====  =====================  =======  =====================  =====================

From pass 3 on, trial 16 stands below trial 11 at every pass, where trial 15 stood four to eleven
times above it. Trial 16's first three passes took 1.8 to 2.4 times as long as trial 11's, as trial
15's did; both carry the grid of trial 13 (M8 straps on every rail, M9 straps every 2.7 µm) and trial
11 does not, but the cause of the longer passes was not measured.

The routed database is ``build/flow-t16/results/asap7/ixia_rse/base/6_final.odb`` (the run's folder,
not committed). Its instances: 132,750 standard cells (without fill and taps), 17,152 of them
registers, 16,796 timing repair buffers and 18 banks (the final report's counts).

Sign-off of the routed database
-------------------------------

The layout and timing checks of sign-off ran on the routed database at 10:25, as a partial run:
``signoff run signoff/ixia_rse.toml --only
placement,macros,grid,routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,ir,power -j 10
-D results=build/flow-t16/results/asap7/ixia_rse/base --out build/signoff-t16-layout``. Its verdict
is SIGNOFF PARTIAL by its nature; the function, logic, timing-constraint and project checks were not
run on this database, and no whole run of trial 16 exists yet. The routing check had not ended when
this record was written, 73 minutes into the run. The checks that had ended:

===========  =========================================  ===========================================
Check        Trial 16                                   Trial 11 (whole run)
===========  =========================================  ===========================================
lvs          pass: every item passes, and the only      2 shorts
             failure is the stale pending row
placement    pass                                       pass
grid         pass                                       pass
macros       pass                                       pass
parasitics   pass                                       pass
power        pass                                       pass
slack        setup -88.0 ps at SS, 360 of 39,068        setup -171.7 ps, 975 of 36,994 endpoints,
             endpoints, TNS -10.37 ns; hold -3.1 ps at  TNS -31.55 ns; hold -27.7 ps at SS,
             FF (12 endpoints) in func; in shift,       -19.0 ps at FF, -15.1 ps at TT
             ``rst_n`` into the core reset's first
             register -18.5 ps at SS, -14.4 ps at TT,
             -12.9 ps at FF (13 endpoints)
electrical   slew over 320 ps at 70 pins at SS (worst   slew over 320 ps at 1,607 pins at SS
             682.8 ps), 8 at TT, 5 at FF; no            (worst 492 ps), capacitance over at 20 to
             capacitance item fails                     23 pins
clocks       clock slew over 60 ps at 32 of 17,152      82 of 16,115 pins over, worst 152.1 ps;
             pins at TT, worst 77.0 ps (the             port register skew 56.6 ps against
             partitioner's ``dfar_data``); port         55.6 ps
             register skew passes
drc          pass: no rule beyond a stock block's in    M4.S.2 and M6.S.1, 2 markers each, in 222
             219 of 1,092 windows; the only failure is  of 1,107 windows
             the stale pending row
ir           VDD 2.62% (pass), VSS 3.61% (25.3 mV,      VDD 16.00%, VSS 10.77%
             at lane 2's clock buffers) against 3%
===========  =========================================  ===========================================

The worst setup path runs from lane 2's ``holds_result[0]`` through the steering unit to lane 0's
``kept_reg_data[118]``: 1.02 ns from lane 2's clock pin to the data pin, across the die, with eight wire
buffers on it. Its cause was not traced further in this session. The worst hold path at FF is a scan
path inside lane 2 (``recv_reg_data[128]`` to the scan input of ``recv_reg_data[196]``). The shift-mode
hold miss is the reset input's path with its port budget.

The project's own checks on the routed database (``make cell-audit``, and ``make clock-skew`` and
``make bank-hold`` with the final SPEF):

- Cell audit: passes; no off-list instance, SLVT share 25.34%, 4,371 hold buffers at 2.69% of cell
  area, 132,750 standard cells and 18 banks, every signal net routed.
- Register skew and insertion at SS: ``clk`` 127.2 ps and 539.4 ps (trial 11: 151.9 ps and 575.2 ps),
  against 40 ps and 350 ps; ``ring_clk`` 35.5 ps and 275.6 ps, which meet both.
- Bank input hold at FF (``make bank-hold``): passes; clock advance at least 78.3 ps against the
  45 ps needed, all 4,752 bank inputs meet hold, worst 25.4 ps (lane 2's ``kept_b`` write data), with
  no hold buffer on a bank input.
- Paths from ``dma_out_ready`` at SS (``make ready-timing``): pass, +10.4 ps over 790 endpoints
  (trial 11: +7.7 ps).

- Scan shift through every chain of the routed netlist (``make scan-shift-final``): pass, 16 chains,
  17,140 flops.
- Four-state reset of the routed netlist (``make reset4-final``): pass, no control output unknown in
  the 200 ``clk`` cycles after reset.

The other routed checks ran in a later session (``make -k routed-checks FLOW_VARIANT_NAME=t16
DFT_WORK=build/dft-t16``, then ``make flow-checks FLOW_VARIANT_NAME=t16`` again after the first
run's early sign-off was stopped by hand). Every one passes and rejects its bad case, except
``clock-skew``, the miss above: the constraint and floorplan checks of the detailed placement with
the early sign-off, scan shift on the placed and the routed netlist, the scan checks' bad cases (a
broken chain, a flop without a scan version), four-state reset of the synthesized and the routed
netlist with its bad case, the cell audit's three bad cases, the skew check's bad case, bank hold
and ready timing with their bad cases. The README's picture was drawn from this database (``make
layout-image``).

The views and the pin order were built from this database (``make views FLOW_VARIANT_NAME=t16``; the
views check passes and rejects each of its bad cases) and committed.

Whole sign-off run
------------------

The whole sign-off ran on the routed database in a later session:
``signoff run signoff/ixia_rse.toml -j 8 -D results=build/flow-t16/results/asap7/ixia_rse/base --out
build/signoff-t16 --record``, at commit 7e5873d. It took 1 h 38 min and wrote its figures to
``runs/signoff.csv``. A first start of the same run was stopped after 12 minutes, because the RTL in
the working tree had been edited while it read it; the run above began after the edit was undone.

Its verdict was SIGNOFF FAIL: 23 checks passed, ``routing`` and ``goals`` failed, and ``ir``,
``slack``, ``clocks`` and ``electrical`` were open (their rows in ``signoff/pending``).

- ``routing`` passes every item: no marker, open, short or wire outside the die. It failed only
  because its pending row no longer covered a failure, and the row is removed.
- ``goals`` fails on ``die_area_um2``: 106,390 µm² (410.454 x 259.2 µm) against the 106,000 µm²
  ceiling. Trial 11's die was 105,634 µm². The outline takes the core's area from the netlist at 53%,
  but it took the width from the box's area while the notch's height is rounded to the 4.32 µm grid,
  which left the L at 52.7%, and the result register (commit c7a99a5) added 297 µm² of cells. The
  miss is in ``signoff/pending``, and trial 17's outline takes the width from the L's own area.
- ``slack``, ``electrical``, ``clocks`` and ``ir`` repeat the partial run's figures exactly.
- ``bench`` 3.67 pairs per cycle (3.40 over the run), ``coverage`` 98.29% of lines and 98.08% of
  branches, ``mutants`` 29 of 30 (96.7%) and every control mutant, ``gatesim``, ``equiv``, ``lvs``,
  ``drc``, ``power`` (126.6 mW, 79.4 mW of it in the banks), ``corners`` and the constraint checks
  pass.

Repair on the routed database
-----------------------------

The routed-database stage ran on a copy of the run's folder, ``build/flow-t16e``, at commit 7e5873d,
with the two processes of ``make flow-eco`` started by hand so that the route process waited for the
whole sign-off run to end. The repair process read the routed database with its extraction in each
corner and took 21 min 39 s at 5.3 GB at its peak::

    eco:   corner slow: setup wns -88.0 ps, tns -10372.0 ps, hold wns 5.9 ps
    eco:   corner fast: setup wns 252.4 ps, tns 0.0 ps, hold wns -3.1 ps
    repair_design     971 slew and 23 capacitance violations found, 329 cells resized,
                      945 buffers in 693 nets
    repair_timing     setup: 338 endpoints, 537 cells resized (166 up, 371 threshold swaps),
                      3 buffers, 64 pin swaps, 1 clone; +0.2 ps as the repair estimates it
    repair_timing     hold: 370 endpoints, 360 hold buffers, +10.0 ps
    eco: 2075 cells new, resized or moved, 4461 nets to route again

Its slack before the repair equals sign-off's in both corners. The route process then routed the
4,461 nets globally with all other wires as blockages (final overflow 4, on M4 and M6), and its
detailed route was killed by the kernel's memory guard in the first pass, 10% through it, after
33 min 56 s at 45.8 GB at its peak. Trial 17's detailed placement (1.2 GB) had been running beside
it and was stopped at 40 GB, a few minutes before the kill; the route process alone needed more than
the 47 GB of this machine less the system's share. The route stage of the same database peaked at
42.2 GB on 12 threads, so the incremental route needs more memory than the full route, and the
cause was not found. No repaired database exists, and the repair's figures above are its own
estimates, not sign-off's.

Clock pins over the slew limit
------------------------------

The 32 clock pins over 60 ps at TT lie on four nets. A probe read the routed database with the
sign-off run's TT extraction (``build/signoff-t16/parasitics/TT.spef``) in OpenSTA and listed each
net over the limit, its driver and the spread of its loads (the probe's scripts were not
committed):

==================================  ======  =========  ======================================
Net                                 Loads   Over, TT   Driver and loads
==================================  ======  =========  ======================================
``clknet_leaf_72_clk_root_regs``    30      19, worst  BUFx16f at (93, 132); its loads, the
                                            77.0 ps    partitioner's ``dfar_data`` and
                                                       ``u_seq`` registers, span (84, 146) to
                                                       (98, 158), 14 to 26 µm above it
``clknet_leaf_71_clk_root_regs``    30      13, worst  BUFx16f at (116, 159); its loads span
                                            61.3 ps    (87, 157) to (98, 161), 18 to 29 µm to
                                                       its left
``bank_clock_0`` (lane 0's banks)   4       4, worst   BUFx12f at (72, 72), driving the four
                                            65.4 ps    bank gates 37 x 47 µm apart; its input
                                                       has 252.8 ps of slew
``bank_clock_1`` (lane 1's banks)   4       4, worst   BUFx12f at (182, 72), the same spread
                                            63.4 ps
==================================  ======  =========  ======================================

- The two leaf buffers stand 14 to 29 µm away from compact clusters of 30 registers, so each net
  carries a long stem, whose wire the router laid mostly on M2 and M3 (the layers of the net's path
  segments), while the tree stage estimated clock wires at M5's resistance. The driver's own slew is
  15 ps.
- Lane 0's bank clock driver hangs on the copy of its tap, the clock pin buffer, which the tree
  stage places beside the tap at (251, 2), 250 µm away by Manhattan distance. That wire has no
  buffer, carries 32.6 fF, and gives the driver's input 252.8 ps of slew at TT. The tap was chosen
  for its advance (101.3 ps), and the stage does not bound the distance.

Neither cause is fixed in trial 17's flow.
