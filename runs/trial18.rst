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
to be followed by fill, the final report and the GDS. Its pin access took 7 min 31 s. Pass 0 ended
after 42 min 41 s with 72,704 violations and pass 1 after 56 min 1 s with 17,329, at 41.3 GB at the
peak so far (trial 16: 74,129 and 18,965 violations, 49 and 57 min, 41.2 GB at its peak). The later
passes had not ended at this record's commit; at trial 16's pace the route ends about three hours
after its start.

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
