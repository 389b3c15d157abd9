Trial 18: RX checks on the FIFO head, count successors, and the bank clock feed
===============================================================================

Trial 18 runs from synthesis the changes that trial 17b's global route and tree stage called for
(``runs/trial17.rst``):

- The steering unit's index compares run on the RX FIFO head and are registered with the popped beat
  (commits 6349f76 and c8ade89, design review row 31). Trial 17b's global route repair started at
  -140.6 ps over 1,369 endpoints, worst at the lanes' ``recv_count`` and ``err_overflow``. On trial
  17b's tree-stage database (OpenSTA at SS with placement parasitics, a probe whose script was not
  committed) the path ran from ``u_steer/steer_data[224]`` through a 32-bit compare, the pair and data
  checks and the write decision (580 ps), then across the die to lane 3 and through its word count
  (350 ps more). The RX latency stays four edges.
- Each lane's word counts keep their successors in registers (commit 6349f76, design review row 32),
  so the steering's write decision only selects between two registers. The same probe measured 265 ps
  from lane 3's input to ``kept_count[5]``, through seven gates into which synthesis had folded the
  increment.
- The bank clock drivers are fed from their tap copies through repeaters every 80 µm (commit
  20caf0b). Four of trial 17b's five drivers took input slews of 248 to 361 ps (SS, placement
  estimate) over up to 168 µm of unbuffered wire; trial 16's lane 0 driver at 252.8 ps was one of the
  two causes of its routed clock slew misses.
- Leaf buffers more than 8 µm from the centroid of their registers are placed among them before
  legalization (commit 8db2295). The tree builder had moved them out of the banks' halos to the banks'
  edges, up to 26.7 µm from compact clusters (15 of them in trial 17b's tree); two such leaves carried
  trial 16's routed clock slew misses.

The first synthesis of commit 6349f76 compared the head against both each lane's last index and the
steering beat's top index, 32 compares in all. It gave 119,109 cells (13,267.7 µm²), and the outline
at 53% came to 409.428 x 259.2 µm (106,124 µm²), past the die area ceiling. That start was stopped at
its floorplan. Commit c8ade89 compares the head once for each pair and lane, against the index that
the lane's last stored index takes at the current edge. The trial runs at commit c8ade89 in
``build/flow-t18``, on 8 threads.

RTL checks at commit c8ade89
----------------------------

``signoff run signoff/ixia_rse.toml --only lock,design,bench,coverage,mutants`` passes: design 14 of
14, bench 16 of 16 items at 3.67 pairs per cycle (3.40 over the run), lines 98.32% (1,284 of 1,306)
and branches 98.10% (618 of 630), mutants 29 of 30 (2 others proved equivalent) and 20 of 20 in control
logic, with the same TX survivor as before. The assertion test (``tests/rtla_assertions/run.sh``)
fires all six of its assertions on their breaks and none on the design. The bench's 12 runs with
assertions on (a Verilator build with ``--assert`` outside the repository's scripts) fail none, and
the five-lane runs (``tests/rtla_lanes5/run.sh``) pass 9 of 9 at 4.49 pairs per cycle. The four-state
reset simulation of the RTL (``make reset4-slang``) passes and rejects its bad case.

Synthesis, floorplan and placement
----------------------------------

==========================================  ======================  ======================
Figure                                      Trial 17                Trial 18
==========================================  ======================  ======================
Cells after synthesis                       117,779 (13,081.9 µm²)  117,898 (13,152.2 µm²)
Flops                                       17,418                  17,570
Die (L at 53.0%)                            407.646 x 259.2 µm,     408.294 x 259.2 µm,
                                            105,662 µm²             105,830 µm²
Slew and capacitance violations found by    4,724 and 553           4,923 and 596
the repair
Buffers inserted by the repair              14,704 in 4,020 nets    14,895 in 4,181 nets
Setup after placement, SS                   -49.7 ps, TNS -99.9 ps  -27.6 ps, TNS -51.4 ps
Hold after placement, FF                    -9.6 ps                 -9.5 ps
==========================================  ======================  ======================

No ``recv_count``, ``kept_count`` or ``err_overflow`` endpoint misses setup after placement. The seven
that do are four of the steering's new ``in_lane`` registers (worst -27.6 ps at ``in_lane[15]``), a
DMA spare beat register and a bank gate enable. The ``in_lane`` paths start at a lane's ``recv_set``:
synthesis merged the registers' enable, the FIFO pop, which is an AND over every lane's free flag, into
the compares' last four gates. That enable is not needed (trial 18c below). Placement took 41 min 50 s
at 3.4 GB.

Tree stage
----------

The tree stage took 39 min 33 s at 2.9 GB, beside the placement of trial 18c.

==========================================  ============================  ============================
Figure                                      Trial 17b                     Trial 18
==========================================  ============================  ============================
Tree stage, setup at SS                     -4.8 ps, TNS -28.4 ps         -5.7 ps, TNS -59.2 ps
Tree stage, hold at SS and FF               4.0 ps and -0.3 ps            10.6 ps and -2.2 ps
Registers of ``clk`` after padding, SS      457.8 to 538.3 ps             462.1 to 521.0 ps
Clock pins over 60 ps at TT (estimate)      none, worst 54.8 ps           1, 75.1 ps
``clk`` skew and insertion (estimate)       81.6 ps, 539.0 ps             68.8 ps, 524.4 ps
``ring_clk`` skew and insertion             16.3 ps, 268.8 ps             15.1 ps, 267.5 ps
``make bank-hold``                          pass, advance 77.8 ps, worst  pass, advance 62.6 ps, worst
                                            input hold 37.9 ps            input hold 38.8 ps
Bank clock driver input slew, SS            248 to 361 ps at four of      31.6 to 69.0 ps
(estimate)                                  five drivers
Leaf buffers moved to their registers       none                          13, 8.4 to 29.0 µm
==========================================  ============================  ============================

The figures come from the stage's timing report and from ``make clock-slew``, ``make clock-skew``
and ``make bank-hold`` on the stage's database; the driver slews from a probe at SS with placement
parasitics. The worst setup endpoints are a lane 1 bank gate enable (-5.7 ps), the repacker's
``out_data`` and one ``last_less`` register of the steering. The hold repair inserted 34 hold buffers
and ended at -0.3 ps at FF on ``u_dma_in/loading``, as in trial 17b, short of its 10 ps margin.

The one clock pin over 60 ps is lane 0's ``recv_reg_data[15]`` register, which the tree builder hung
directly on a level-3 net (``clkbuf_3_7__f`` of lane 0's clock at (124.9, 104.8) µm) with ten leaf
buffers, 75 µm from the driver. The leaf moves and the driver repeaters do not touch that net.

Global route
------------

The global route stage ran from 20:02 to 21:17 (4,506 s, 4.8 GB at its peak) on 8 threads, beside
trial 18c's placement and tree stage and a continuous integration run.

==========================================  ============================  ============================
Figure                                      Trial 17b                     Trial 18
==========================================  ============================  ============================
Overflow after the global route             none                          none (wirelength
                                                                          1,930,889 µm)
First repair under global route             -140.6 ps, 1,369 endpoints,   -112.8 ps, 767 endpoints,
parasitics, start                           worst ``recv_count[12]``      worst ``kept_count_next[5]``
After legalization of the repair            not reached                   -15.6 ps, TNS -28.1 ps
                                                                          (5 endpoints)
Stage end, setup at SS                      not reached                   0.0 ps, TNS 0.0 ps
Stage end, hold at SS and FF                not reached                   10.0 ps and 10.0 ps
==========================================  ============================  ============================

The figures come from the stage's log and its timing reports (``5_1_grt_legalized_timing.rpt`` and
``5_1_grt_timing.rpt``). The first repair went through the steering's check registers (-62.4 ps at
``in_lane[4]`` after 370 iterations) and the lanes' bank gate enables (-74.2 ps at lane 3's for
some iterations) and ended at +0.2 ps with no failing endpoint; the stage's second repair, after the
last legalization, ended at 0.0 ps. The five worst endpoints at the end are ``in_lane[15]``,
``last_less[12]`` and three bank gate enables, all within 0.31 ps. With no overflow and setup met at
global routing, the detailed route started at 21:17 on 12 threads, alone on the machine after trial
18e's tree stage.

Detailed route
--------------

The detailed route runs the flow's stage (``make flow-step STEP="do-5_2_route ..."`` on 12 threads),
followed by fill, the final report and the GDS. Its first start, at 21:17, reached pass 2 and ended
with its session. It was started again at 23:41 from the same global route database, alone on the
machine but for short analysis runs, and repeated the first start's counts exactly (pass 0 72,704,
pass 1 17,329). It ended with no violation after pass 12, 3 h 9 min 31 s in the router (3 h 23 min
for the stage with fill), at 41.9 GB at the router's peak and 42.9 GB for the stage:

==========  ======================  ======================
Pass        Trial 16 violations     Trial 18 violations
==========  ======================  ======================
0           74,129                  72,704
1           18,965                  17,329
2           16,240                  15,213
3           1,259                   1,076
4           310                     187
5           140                     42
6 to 11     90 to 11                23 to 5
12          0                       0
==========  ======================  ======================

The routed database has 1,689,496 µm of wire and 1,837,788 vias.

Trial 18c: check registers without the pop enable
-------------------------------------------------

Trial 18c runs commit 529c906, in which the steering's check registers load in every cycle, from
synthesis in ``build/flow-t18c``, beside trial 18's tree stage and global route. Every use of the
registers is qualified by ``steer_valid``, the pop of the cycle before, so no result taken without a
pop is used; the RTL checks of that commit are in ``runs/rtl_freeze.rst``.

==========================================  ============================  ============================
Figure                                      Trial 18                      Trial 18c
==========================================  ============================  ============================
Cells after synthesis                       117,898 (13,152.2 µm²)        117,349 (13,140.5 µm²)
Die (L at 53.0%)                            105,830 µm²                   408.186 x 259.2 µm,
                                                                          105,802 µm²
Buffers inserted by the placement repair    14,895 in 4,181 nets          15,959 in 4,395 nets
Setup after placement, SS                   -27.6 ps, TNS -51.4 ps        -36.1 ps, TNS -77.1 ps
Hold after placement, FF                    -9.5 ps                       -9.9 ps
Tree stage, setup at SS                     -5.7 ps, TNS -59.2 ps         -5.6 ps, TNS -35.4 ps
Tree stage, hold at SS and FF               10.6 ps and -2.2 ps           6.4 ps and 6.6 ps
Hold buffers of the tree stage              34                            2,968
Clock pins over 60 ps at TT (estimate)      1, 75.1 ps                    2, 107.0 ps
``clk`` skew and insertion (estimate)       68.8 ps, 524.4 ps             77.1 ps, 547.6 ps
``make bank-hold``                          pass, advance 62.6 ps         pass, advance 90.3 ps
Bank advances chosen (FF, tree stage)       72.3 to 122.7 ps              90.1 to 104.8 ps
==========================================  ============================  ============================

Without the enable the steering's check registers still end the worst placed paths, now through
their data: ``ordered[3]`` at -36.1 ps and ``in_lane[15]`` at -20.1 ps, from the FIFO head's
selection across entries spread over 150 µm of the RX pin edge into the compares. The tree stage's
repair takes them to -5.6 ps. The two clock pins over 60 ps are lane 3's ``kept_reg_data[156]`` and
``[0]``, hung by the tree builder on a level-3 net 117 µm and 45 µm from its driver, the same kind of
case as trial 18's one pin (commit 15ff061 below). Trial 18c gained nothing on trial 18, whose global
route ends with setup met, so its RTL change was reverted (commit 7aed15b).

Trial 18e and the tree fixes after trial 18c
--------------------------------------------

Trial 18's global route repair stood at -74.2 ps at lane 3's bank gate enables for some of its
iterations. Those enables end the lanes' merge logic and take the gate's 99 ps setup at SS, and they
lose whatever the banks' clock advance gains past its target. With the repeaters the tap search moves
in steps and ended at 72.3 to 122.7 ps at FF in trial 18 and 90.1 to 104.8 ps in trial 18c, against
the 65 ps target. Commit d838005 trims a group more than 20 ps past the target with HB1xp67 cells
between its repeaters and its driver while the advance stays at the target or above. Replayed on
trial 18's tree (FF, placement parasitics, outside the flow), the five groups went from 92.4 to
146.0 ps to 76.8 to 84.6 ps with 1 to 6 cells. Trial 18e ran the tree stage with it on trial 18c's
placement (commit d838005, ``build/flow-t18e``, 33 min at 2.9 GB, beside trial 18's global route and
then its detailed route):

==========================================  ============================  ============================
Figure                                      Trial 18c                     Trial 18e
==========================================  ============================  ============================
Bank advances chosen (FF, tree stage)       90.1 to 104.8 ps              73.6 to 84.3 ps, 1 or 2 trim
                                                                          cells a group
First setup repair of the stage, start      -304.8 ps, worst a lane 3     -255.3 ps, worst a lane 3
                                            bank gate enable              bank gate enable
Tree stage, setup at SS                     -5.6 ps, TNS -35.4 ps         -5.6 ps, TNS -32.1 ps
Tree stage, hold at SS and FF               6.4 ps and 6.6 ps             10.1 ps and 6.6 ps
Hold buffers of the tree stage              2,968                         2,696
``make bank-hold``                          pass, advance 90.3 ps, worst  pass, advance 74.0 ps, worst
                                            input hold 38.8 ps            input hold 38.9 ps
Clock pins over 60 ps at TT (estimate)      2, 107.0 ps                   2, 107.0 ps
``clk`` skew and insertion (estimate)       77.1 ps, 547.6 ps             77.1 ps, 547.6 ps
==========================================  ============================  ============================

The trim takes 50 ps off the worst bank gate enable at the start of the stage's repair, and the stage
ends at the same setup, with the bank inputs' hold unchanged. Whether it closes the enables under the
global route's parasitics, where trial 18's repair stood at -74.2 ps on them for a while, has not
been run.

Commit 15ff061 gives a register that the tree builder hung on an inner net, farther than half the
cluster diameter from the net's driver, buffers of its own: one beside it and others at most 80 µm
apart on the way. Replayed on trial 18c's tree it buffered 3 registers, and the worst register clock
pin slew went from 121.4 ps (2 over 60 ps) to 43.7 ps (none over) at TT with placement parasitics.
No trial has run it yet.

Trial 18b: M8 bridges at the bank edges
---------------------------------------

Trial 16's VSS drop (3.61% against 3%, sign-off's ir check) is worst at lane 2's clock buffers,
at (255.5, 49.1) µm in the 20 µm row region between lane 1's received banks and lane 2's kept banks.
Its voltage file puts the drop at the rail stack nearest that point at about 20 mV already, so most
of it lies above the rails, and binned at 12.5 µm every cell of that region reads 15 to 25 mV against
5 to 9 mV in the 44 µm lane channels. On trial 16's floorplan the rows' M8 straps there start at
240.246 µm and the banks' end at 238.138 µm, and no M9 strap crosses straps of both meshes, on
either side of the region: it reaches the feed points over the banks beside it only through its four
M9 straps of each net, up to the rows above the banks at y = 96 µm. Lane 3's row region beside the
notch is fed the same way.

Commit fa9c138 draws each strap end that faces the other mesh on to the nearest M9 strap of its net
that crosses a strap of the other mesh (``flow/bridges.tcl``), in the grid stage and, for a database
routed before it, in ``make flow-bridges``. The project's drop analysis (``flow/scripts/grid_drop.tcl``,
``make grid-drop``: typical corner, default input activity, 4 mW a bank, the 32 feed points a rail of
``signoff/ixia_rse.feeds.toml``, layer resistance from the platform's values) compared the grid
with and without the bridges on trial 18's tree-stage database:

==========================================  ============================  ============================
Figure                                      Without bridges               With bridges
==========================================  ============================  ============================
Extensions drawn (VDD, VSS)                 none                          532 and 773
Worst drop, VSS                             5.70% (39.9 mV)               2.56% (17.9 mV)
Worst drop, VDD                             5.58% (39.1 mV)               2.34% (16.4 mV)
Worst cell between lane 1 and lane 2        39.6 mV VSS, 39.1 mV VDD      13.3 mV VSS, 14.1 mV VDD
Worst cell in lane 3's row region           39.9 mV VSS, 33.6 mV VDD      17.9 mV VSS, 16.4 mV VDD
==========================================  ============================  ============================

The analysis counts 167 mW, against sign-off's 126.6 mW workload power on trial 16, since the clock
tree and every input toggle at its default activity, so its percentages are for comparing the two
grids and not sign-off figures. A first version of the bridges that kept 120 nm from every shape of
the other net drew no VSS bridge at lane 3's bank edge, where the rows' straps of the two nets lie
80 nm apart, and left VSS at 5.67%; one that let bridges merge with their own net's shapes at any
offset reached 1.89% and 1.75% but could leave edges shorter than the kit's 40 nm minimum. The
kit's deck (``asap7.lydrc``) run on the M8, V8 and M9 shapes of the whole die, written out from the
tree-stage database with and without the bridges, finds the classes M8.S.6 and M8.S.8 in both
(3,552 and 715 markers without, 3,802 and 662 with) and no other class; these two classes were
already found on the grid alone in trial 13.

The bridges are M8 and V8 shapes only, and signals route on M2 to M7, so trial 18's routed database
takes them without a new route: trial 18b is trial 18's route database with ``make flow-bridges``
(``build/flow-t18b``), whose fill, final report and GDS are then run again.

``make flow-bridges FLOW_VARIANT_NAME=t18b`` read trial 18's route database, drew 532 VDD and 773
VSS extensions, the same counts as on the tree-stage database, found no signal wire on M8, V8 or
M9, and ran fill, the final report and the GDS again. Its first start stopped at once, because the
script read signal wires with a method that OpenDB's Tcl interface lacks (``dbWire getShapes``),
which an unrouted database never reached; commit b9369d5 reads them with the wire decoder.

Sign-off of trial 18b
---------------------

``make views FLOW_VARIANT_NAME=t18b`` built the views from trial 18b's database (the views check
passes and rejects each of its bad cases) and ``make views-commit`` committed them. The whole
sign-off ran on it from 03:50 (``signoff run signoff/ixia_rse.toml -j 12 -D
results=build/flow-t18b/results/asap7/ixia_rse/base --out build/signoff-t18b --record``, RTL of commit
c8ade89), with sign-off's ir check alone on trial 18's database without the bridges beside it
(``--only ir -j 2``, ``build/signoff-t18-ir``).

==================  ===========================================  ==========================================
Check               Trial 18b (whole run)                        Trial 16 (whole run)
==================  ===========================================  ==========================================
slack               setup -109.6 ps, 208 of 39,380 endpoints,    setup -88.0 ps, 360 endpoints, TNS
                    TNS -3.48 ns; hold -0.6 ps at SS (1 scan     -10.37 ns; hold -3.1 ps at FF (func),
                    path), -10.1 ps at FF (6 scan paths);        -18.5 ps at SS on ``rst_n`` (shift)
                    shift-mode ``rst_n`` hold passes
electrical          slew over 320 ps at 88 pins at SS (worst     slew over 320 ps at 70 pins at SS (worst
                    610.0 ps), 17 at TT, 13 at FF; capacitance   682.8 ps), 8 at TT, 5 at FF; no
                    over at 3 pins (worst 28.0 fF)               capacitance pin over
clocks              1 of 17,308 clock pins over 60 ps at TT      32 of 17,152 over (worst 77.0 ps)
                    (238.3 ps); port register skew passes
ir                  VDD 1.55%, VSS 1.95%: passes                 VDD 2.62%, VSS 3.61%
                    (trial 18 without bridges: VDD 2.83%,
                    VSS 3.23%)
crossings           fails: the entry for the core's reset        passes
                    state names ``lane_rst[0]``, and the
                    netlist now names it ``rst``
drc, lvs            pass                                         pass
routing             passes: no marker, open or short              passes
goals               die 105,830 µm²: passes                      die 106,390 µm²: fails
power               129.9 mW (79.4 mW in the banks)              126.6 mW (79.4 mW in the banks)
bench, coverage,    pass: 3.67 pairs per cycle, 98.32% and       pass
mutants             98.10%, 29 of 30 and 20 of 20
==================  ===========================================  ==========================================

- **IR drop.** The bridges take the worst VSS drop from 3.23% to 1.95% and VDD from 2.83% to 1.55%
  on the same placement and route, by sign-off's ir check, and the deck run of sign-off's drc check
  passes with them. Trial 18's worst VSS point without the bridges is a leaf clock buffer in lane 3's
  row region beside the notch, at (195.0, 238.1) µm, one of the two regions that the bridges join.
- **Setup.** The global route stage read 0.0 ps, and the routed database reads -109.6 ps. The worst
  39 endpoints run from lane 2's packer ``word_valid`` through the kept path across the die into
  lane 0's ``kept_reg_data`` (the lane to steering to lane path that the unmerged branch with a
  registered kept readiness addresses), where a NAND2xp5 in lane 0 drives 21.8 fF with 364 ps of slew
  and 167 ps of delay. The next groups are the repacker's ``token_d`` to ``word_in`` (4 endpoints,
  -79.6 ps), the RX count to the steering's ``last_less`` (7, -73.9 ps) and the lanes' range
  ``rank_shift`` to ``kept_count_next`` (9, -53.7 ps). The 84 endpoints from the lanes'
  ``recv_set`` into the RX FIFO entries miss by little. The routed database has had no repair after
  routing.
- **Hold.** Scan paths only: one in the DMA input's ``spare_beat`` (-0.6 ps at SS and TT) and six
  from lane 0's packer into lane 2's ``pack_step`` scan inputs (-10.1 ps at FF). The shift-mode
  ``rst_n`` miss of trial 16 is gone (commit 6f5e38e).
- **Clock pin slew.** The one pin over is lane 0's ``recv_reg_data[15]``, the register that the tree
  builder hung on a level-3 net (75.1 ps by the tree stage's estimate, 238.3 ps routed), which commit
  15ff061 gives a buffer of its own and which trial 18 does not carry. The leaf moves and bank
  repeaters took the other 31 of trial 16's pins under 60 ps.
- **Slew and capacitance.** The worst pins are gates on ``test_mode`` (610 ps at SS): the port is
  under case analysis in both modes, so the flow's port buffering skips it and its repair, which
  times the constant net as idle, leaves it alone. The rest lie in the lanes (45 pins) and the
  steering (11), and the three capacitance pins in lane 0's packer, on a database with no repair
  after routing.
- **Crossings.** The configuration's entry for the core's reset state still named the register that
  synthesis had merged before commit 1ed21c7 kept the reset pipe flops apart; the entry now names
  ``rst`` (``signoff/ixia_rse.toml``). This is the first whole run on an RTL after that commit. With
  the entry corrected, ``signoff run ... --only crossings`` on trial 18b passes 8 of 8 items
  (``build/signoff-t18b-crossings``).
- **Verdict.** SIGNOFF FAIL: 24 checks pass; ``crossings`` fails on the entry above and ``ir`` only
  on its pending row, which no longer covers a failure and is removed; ``slack``, ``clocks`` and
  ``electrical`` are open with their rows in ``signoff/pending``. The run recorded its figures in
  ``runs/signoff.csv``.

The routed checks on trial 18b (``make cell-audit``, ``clock-skew``, ``bank-hold``, ``ready-timing``
with the final SPEF, ``scan-shift-final`` and ``reset4-final``):

- Cell audit: passes; no off-list instance, SLVT share 26.02%, 5,132 hold buffers at 3.07% of cell
  area, 138,703 standard cells (17,039.0 µm²) and 18 banks, every one of 143,775 signal nets routed.
- Register skew and insertion at SS: ``clk`` 124.1 ps and 553.4 ps against 40 ps and 350 ps (a miss,
  trial 16: 127.2 ps and 539.4 ps); ``ring_clk`` 13.5 ps and 253.6 ps, which meet both.
- Bank input hold at FF: passes, clock advance at least 75.2 ps against the 45 ps needed, all 4,752
  bank inputs meet hold, worst 48.7 ps, with no hold buffer on a bank input.
- Paths from ``dma_out_ready`` at SS: pass, +7.9 ps over 790 endpoints.
- Scan shift through every chain of the routed netlist: pass, 16 chains, 17,296 flops. Four-state
  reset of the routed netlist: pass, no control output unknown in the 200 ``clk`` cycles after reset.

Trial 18g: the advance trim and the inner-net register buffers on trial 18's placement
----------------------------------------------------------------------------------------

Trial 18g ran the tree stage and the global route from trial 18's placement with commits d838005
(bank advance trim) and 15ff061 (buffers for registers on inner tree nets), the only flow changes
between them (``build/flow-t18g``, 8 threads, at low priority beside trial 18b's views and sign-off;
33 min at 2.9 GB and 68 min at 4.8 GB). It was not routed.

==========================================  ============================  ============================
Figure                                      Trial 18                      Trial 18g
==========================================  ============================  ============================
Registers on inner nets given buffers       none                          1
Bank trim cells (lanes 0 to 3)              none                          4, 1, 1, 1
Tree stage, setup at SS                     -5.7 ps, TNS -59.2 ps         -5.2 ps, TNS -48.0 ps
Tree stage, hold at SS and FF               10.6 ps and -2.2 ps           10.9 ps and 1.2 ps
First repair under global route             -112.8 ps, 767 endpoints      -23.9 ps, TNS -1.20 ns
parasitics, start
Global route stage end, overflow            none                          none
Global route stage end, setup and hold      0.0 ps; 10.0 and 10.0 ps      +0.1 ps; 10.1 and 10.0 ps
==========================================  ============================  ============================

The figures come from the stages' logs and timing reports. The global route's first repair starts
89 ps better than trial 18's, and both stages end met, so the gain would show after routing, where
trial 18b reads -109.6 ps; that has not been run.


Trial 18r: the repair stage on trial 18b's routed database
----------------------------------------------------------

Trial 18r ran ``make flow-eco`` on a copy of trial 18b's folder (``build/flow-t18r``), whose bridged
route database is also the filled route database that the stage reads (commit 282c043 makes
``make flow-bridges`` leave it so). The stage is the repair stage of trial 16 with three additions at
causes that trial 18b's sign-off showed: the tree stage's rule for registers on inner tree nets
(commit 15ff061), a buffer at the ``test_mode`` port with the design repair run outside its case
analysis, and a detailed route stepped through the router's own schedule without the rows that rip
up every net.

The first start (commit 282c043) extracted, repaired and wrote its database in one process. Its route
counted 1,757,181 violations at 10% of the first pass, at 41 GB, and was stopped at 45 GB. DRT's
checker (``check_drc``) on a 40 x 40 µm square of lane 1 and the repacker finds 61 markers on the
routed database and 68,542 on the repaired one, and as many on the routed database after
``extract_parasitics`` alone: the extractor re-encodes the wires it reads, and a database written
after it is no longer the route that was checked. This is also the likely cause of trial 11's and
trial 16's route processes running out of memory in their first pass. Since commit c9b4219 the
extraction runs in a process of its own that writes only the SPEF (design review row 35).

The second start (commit c9b4219) ran each process on 12 threads, with trial 19's tree stage beside
it, paused before its global route while the route ran:

====================  =========  ==========  ======================================================
Process               Time       Peak        Result
====================  =========  ==========  ======================================================
Extraction            2 min 25   1.3 GB      ``5_4_eco_before.spef``
Repair                10 min 11  5.1 GB      reads setup -109.6 ps (TNS -3.48 ns) at SS and hold
                                             -0.6 ps at SS and -29.3 ps at FF (scan_en free), as
                                             sign-off's SS figures
Global route          6 min 05   2.6 GB      3,627 nets without wires, overflow 2
Detailed route        2 h 20 38  44.0 GB     21,072 violations after pass 0, 1,632 after pass 1,
                                             1,029 after pass 2, 29 after pass 3, 8 after 59 passes
====================  =========  ==========  ======================================================

The repair:

- One register on an inner tree net, lane 0's ``recv_reg_data[15]``, 74.0 µm from its driver, fed
  through a buffer of its own, and ``test_mode``'s 3 loads moved behind a buffer at the port.
- Design repair: 820 slew and 24 capacitance violations with the 25% margins, 296 cells resized and
  781 buffers in 597 nets.
- Setup: 217 endpoints, 184 cells resized (57 up, 127 threshold swaps), 24 pin swaps and 2 clones,
  ending at +0.3 ps as the repair estimates it. The nets that the repair changes have no parasitics
  in that estimate (EST-0027), so it is optimistic on them.
- Hold: 783 endpoints, ending at -10.7 ps at FF on the repacker's ``out_data`` registers (RSZ-0064).
- 1,788 cells new, resized or moved and 3,627 nets to route again.

The first start also applied the tree stage's leaf moves again, and moved a leaf buffer
(``clkbuf_leaf_47_clk_root_regs``) that the tree stage's last legalization had left 8.1 µm from its
registers. The lock before the stage's legalization compared the master only, so that buffer stayed
where it was moved, off the site grid and over the edge of the repacker's bank 0, and all 8
violations left after pass 59 are shorts between its two nets and the bank at (25.3 to 26.5,
137.5) µm. The router's report after pass 10 already holds only these, where the report after
pass 5 had one more elsewhere. The stage now applies only the
register rule (commit c3d8110) and legalizes every cell whose master or place changed (commit
a55ca78); neither has run yet.

The route process wrote the failed database. Fill and supplies were placed on it by a script that was
not committed (the stage now does this itself before it stops, commit c3d8110), and the finish stage
ran on it; its supply check stopped on the moved buffer's VDD pin (PSM-0069) after it had written the
final database, so no GDS was made. Sign-off's timing checks alone ran on that database
(``signoff run signoff/ixia_rse.toml --only slack,electrical,clocks -j 8 -D
results=build/flow-t18r/results/asap7/ixia_rse/base --out build/signoff-t18r-timing``, at commit
5a3e451, beside trial 19's global route stage):

======================================  ===================================  ==================================
Item                                    Trial 18b (whole run)                Trial 18r (timing checks)
======================================  ===================================  ==================================
Setup at SS                             -109.6 ps, 208 endpoints,            -865.6 ps, 1,496 endpoints,
                                        TNS -3.48 ns                         TNS -203.6 ns
Setup at TT                             passes                               -210.1 ps, 29 endpoints
Hold at FF                              -10.1 ps, scan paths                 -6.0 ps, 15 endpoints, lane 0's
                                                                             packer
Slew pins over at SS, TT and FF         88, 17 and 13 (worst 610.0 ps)       434, 180 and 108 (worst 1.344 ns)
Capacitance pins over at SS             3 (worst 28.0 fF)                    62 (worst 62.4 fF)
Clock pins over 60 ps at TT             1 of 17,308 (238.3 ps)               none (worst 44.3 ps)
======================================  ===================================  ==================================

The clock figure is the register rule's: lane 0's ``recv_reg_data[15]``, at 238.3 ps in trial 18b,
now hangs on its own buffer, and the clocks check passes every item except its pending row, which no
longer covers a failure on this database. Port register skew passes as before.

The repair made every other figure worse. The worst setup path, from lane 0's ``rank_shift[15]`` to its
``kept_reg_data[1]``, now passes through two of the repair's wire buffers, both HB1xp67 hold delay
cells, driving 34.0 and 38.3 fF with 806 and 901 ps of slew, and the worst capacitance pins are the
outputs of such cells in the repacker. The routed database holds 655 wire buffers and 88 slew
buffers of the HB family against 62 and 2 in trial 18b. The repair chose them for nets whose wire it
did not see: the nets that it creates or splits have no parasitics once the routed extraction is
read (EST-0027), so the smallest buffer looks sufficient, and the hold delay cells, which the flow
bars only up to placement, are the smallest. The stage now bars them from its design and setup
repairs (commit 9274f60, not yet run). ``test_mode``'s loads still read 548 ps at SS: the buffer at
the port drives them over the same long wire, which the repair did not see either. The nets that the
repair makes need estimated parasitics before the stage runs again. The installed ``repair_timing``
sets the parasitics source to detailed routing on a routed database and estimates the nets it
changes with the incremental global router, which the repair process never started, and
``repair_design`` sets no source at all; the repair log warns once that it fell back to wire load
models (EST-0027). A global route in the repair process, with the repairs between ``global_route
-start_incremental`` and ``-end_incremental`` as in the global route stage, would give those nets
the fitted estimate. One start of that on a copy of trial 18b's folder (``build/flow-t18s``, with
the same extraction) did not get through the repair: the global route printed nothing, a buffer
inserted at the ``test_mode`` port stopped the process (signal 8 in the detailed placer's legal
position search), and without that buffer the design repair stopped on RSZ-0074, a repaired net
whose global route reached 1 of its 10 pins. That script was not committed.
