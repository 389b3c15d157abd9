Closure attempts on the open misses
===================================

This record starts from trial 11's routed database and its whole sign-off run, which ended SIGNOFF OPEN
with routing, lvs, drc, slack, electrical, clocks and ir failing, and these seven checks then stood in the
pending list beside the project's own register skew and insertion target. For each miss this record
gives trial 11's figure and its recorded cause, and then each attempt at it that a run record
describes with a result. Every figure is quoted from the record of the run named beside it, and no
tool was run for this record.

No trial from 12 to 15 has a routed database. Trial 13's detailed route was stopped in its fourth
pass, trial 14's was lost with its machine in its fifth pass, and trial 15's was stopped after its
pass 6, at 3,885 violations, since at about a tenth fewer a pass it would not have ended in its
session. Every result from trials 12 to 15 is therefore an estimate from an earlier
stage, and none of them is signed off.

Trial 16 (``runs/trial16.rst``) carries every fix below that the records name up to trial 15, and
its detailed route ended with no violation after pass 12. A partial run of sign-off's layout and
timing checks came first, and a whole run followed in the next session (``build/signoff-t16``,
recorded in ``runs/signoff.csv``); their figures agree wherever both ran. The attempts below that
trial 16 carries now have these sign-off results:

=============  ===========================================  ======================================
Miss           Trial 11 (whole run)                         Trial 16 (whole run)
=============  ===========================================  ======================================
routing        36 markers, 3 shorts                         passes
lvs            2 shorts                                     passes
drc            M4.S.2 and M6.S.1, 2 markers each            passes
slack          setup -171.7 ps, TNS -31.55 ns; hold         setup -88.0 ps, TNS -10.37 ns; hold
               -27.7 ps at SS                               -3.1 ps at FF (func), -18.5 ps at SS
                                                            on ``rst_n`` (shift)
electrical     1,607 slew pins at SS, worst 492 ps          70 slew pins at SS, worst 682.8 ps
clocks         82 clock pins over 60 ps; port skew          32 clock pins over 60 ps, worst
               56.6 ps against 55.6 ps                      77.0 ps; port skew passes
ir             VDD 16.00%, VSS 10.77%                       VDD 2.62%, VSS 3.61%
goals          die 105,634 µm², passes                      die 106,390 µm² against 106,000 µm²
clock skew     ``clk`` 151.9 ps, 575.2 ps                   ``clk`` 127.2 ps, 539.4 ps
(own target)
=============  ===========================================  ======================================

From trial 16's whole run, trial 17 carries three more fixes, each at a cause that the run's
reports show (``runs/rtl_freeze.rst``, ``runs/trial17.rst``): the lanes' kept word select without
the steering's all-lane readiness and a kept flop for each reset pipe stage (setup, 292 of the 360
endpoints), the outline's width from the L's own area (die area), and the reset ports' shift-mode
hold in the hold repairs (hold in shift). Trial 17 has not been routed.

Trial 18 (``runs/trial18.rst``) carries the RTL change for the last group of trial 16's setup
endpoints, the steering register to the lanes' word counts, which trial 17b's global route repair
started at -140.6 ps: the steering's index compares run on the RX FIFO head and are registered, and
the word counts keep their successors in registers. It also carries two tree fixes for trial 16's
clock slew misses: repeaters between each bank clock tap and its driver, and leaf buffers placed back
among their registers. Trial 18c dropped the enable of the new check registers, did not gain, and
was reverted. Trial 18's detailed route ended with no violation after pass 12, and trial 18b is that
database with the grid's M8 bridges (design review row 33). Its whole sign-off run
(``build/signoff-t18b``, recorded in ``runs/signoff.csv``) gives:

=============  ===========================================  ======================================
Miss           Trial 16 (whole run)                         Trial 18b (whole run)
=============  ===========================================  ======================================
routing        passes                                       passes
lvs, drc       pass                                         pass
slack          setup -88.0 ps, TNS -10.37 ns; hold          setup -109.6 ps, TNS -3.48 ns, 208
               -3.1 ps at FF (func), -18.5 ps at SS         endpoints; hold -0.6 ps at SS and
               on ``rst_n`` (shift)                         -10.1 ps at FF on scan paths
electrical     70 slew pins at SS, worst 682.8 ps           88 slew pins at SS, worst 610.0 ps;
                                                            3 capacitance pins, worst 28.0 fF
clocks         32 clock pins over 60 ps, worst              1 clock pin over 60 ps, 238.3 ps;
               77.0 ps; port skew passes                    port skew passes
ir             VDD 2.62%, VSS 3.61%                         VDD 1.55%, VSS 1.95%: passes
goals          die 106,390 µm² against 106,000 µm²          die 105,830 µm², passes
clock skew     ``clk`` 127.2 ps, 539.4 ps                   ``clk`` 124.1 ps, 553.4 ps
(own target)
=============  ===========================================  ======================================

The sections below keep the attempts as the run records give them, up to trial 15.

Routing
-------

Trial 11's route ended with 36 markers, 3 shorts and no open, of which 8 are M4 spacing at the first
read pin of each stacked upper bank where it abuts the lower bank, 12 are M6 spacing between signal
wires and the pads of the supply via stacks, 14 lie around (91, 75) µm in lane 0's channel and 2 are
shorts to VSS.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Lower lane channels widened to 44 µm and lane 3's to 36 µm, with routability-driven placement
     - 6201877
     - trial 11
     - Sign-off on the routed database
     - 36 markers, 3 shorts and no open, against trial 8's 2,220 markers and 497 shorts (trial 11).
       This is the figure that stands.
   * - Stacked banks ten tracks apart and the detailed route run to convergence
     - cdbe4d8
     - trial 13, trial 14
     - Violations after each detailed route pass
     - Trial 13 left 40,534 violations after pass 2 against trial 11's 18,040 and was stopped in its
       fourth pass, as trial 14 records. Trial 14 reached 12,000 after pass 3 against trial 11's 2,048
       and was lost with its machine. No routed database, not signed off.
   * - Supply via stacks below M8 redrawn as one-cut stacks on the signal tracks
     - ea8cd93, cb0af65
     - trial 14, trial 15
     - M6 track count on trial 11's placement, then the detailed route's first passes
     - 23.7% of the M6 tracks along a 5.4 µm wire unusable against 85.1% (trial 14). 85,215 violations
       after pass 0 against trial 13's 105,576 and trial 11's 75,336, with M6 metal spacing at 70
       against 10,384 in trial 13, then 7,825 after pass 3 and 3,885 after pass 6, where the route
       was stopped (trial 15). No routed database, not signed off.
   * - Bank input drivers sized before the repair, so that the banks' write data nets need no
       buffers beside the pin edges
     - 29e917b
     - trial 16
     - Repair buffer count and cell density beside the pin edges after placement
     - 10,014 repair buffers against 16,196, and the edge bins at 46 to 74% against 68 to 88%
       (trial 16). Routing not yet run.

Four attempts have a result, and only trial 11's comes from sign-off. After trial 15's pass 5,
3,016 of its 4,288 violations lay in the 10 µm strip beside lane 1's kept bank pins, where the
repair's buffers on the banks' write data nets stood (trial 15), and trial 16 removes most of them. Trials 13 and 14 also carried
the supply grid of commit c1430be, which doubled the via stacks, so their routes say nothing about
the stacked bank spacing alone. Trial 14 judged two other grids for the route and set both aside.
Stacks on every second rail raised the VSS drop to 4.28%, and pdngen left a grid with M9 straps at
10.8 µm unconnected.

LVS
---

Trial 11's GDS trace found 2 shorts at the routing markers, which the pending list gives as "VSS to
res_data[847] and a lane 1 bank net, and two nets in lane 0's channel".

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Lower lane channels widened to 44 µm and lane 3's to 36 µm, with routability-driven placement
     - 6201877
     - trial 11
     - Sign-off on the routed database
     - 2 shorts against trial 8's 212 (trial 11). This is the figure that stands.

One attempt has a result. No attempt has been aimed at the shorts alone, because they sit at routing
markers, and the routing attempts of trials 13 to 15 have produced no GDS to trace.

DRC
---

Trial 11's deck found two rules beyond a stock block's in 222 of 1,107 windows, M4.S.2 and M6.S.1 with
2 markers each, all at routing markers, and trial 11 finds the route's M4 and M6 spacing markers at the
stacked banks' first read pins and at the supply via stack pads.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Lower lane channels widened to 44 µm and lane 3's to 36 µm, on trial 10's flow with its 0.1 µm
       cut pitch on the supply via stacks
     - 6201877
     - trial 11
     - Sign-off on the routed database
     - 2 rules with 4 markers, against trial 8's 12 rules, 380 of them V6 spacing in the via stacks
       (trial 11). This is the figure that stands.
   * - Supply via stacks below M8 redrawn as one-cut stacks on the signal tracks
     - ea8cd93, cb0af65
     - trial 14, trial 15
     - The kit's deck on a cell-row window and a bank window of the grid alone, then the detailed
       route's first pass
     - No new rule class, the 296 V4 AUX.2 markers of a row window gone and the V5 AUX.2 markers over a
       bank doubled from 351 to 702 (trial 14). M6 metal spacing at 70 after pass 0 against 10,384 in
       trial 13 (trial 15). Not yet signed off.

Two attempts have a result. The stacked bank spacing aimed at the M4.S.2 markers has been in every
flow since trial 12, but no route that carries it has ended, so it has no result.

Slack
-----

Trial 11's sign-off measured setup at -171.7 ps at SS over 975 endpoints (TNS -31.55 ns) and hold at
-27.7 ps at SS, -19.0 ps at FF and -15.1 ps at TT on a routed database that had no repair, and the
records trace the setup to the one-cycle path from a lane's ``read_set`` to the repacker's
``word_in`` and to an extraction with 1.16 times the platform's wire capacitance (trial 12), and the
SS hold to lane 3's bank read data, whose bank clock is 95.5 ps early (trial 11).

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Repair on the routed database with extracted parasitics
     - not given
     - trial 11
     - The repair's own estimate on trial 11's routed database
     - Setup -37.0 ps (TNS -270.2 ps) and hold met with the 10 ps margin, as the repair estimates it.
       The incremental detailed route was killed at 49 GB in its first pass, so no repaired database
       exists (trial 11). Not signed off.
   * - Timing-driven global placement
     - cdbe4d8, off again in 0dd2865
     - trial 12
     - The first repair of the placement
     - None of the first thousand nets repaired in 14 minutes, so the run was stopped and the option
       turned off (trial 12).
   * - Wire parasitics fitted to the extraction, 25% repair margins and repair of every failing
       endpoint
     - cdbe4d8
     - trial 12
     - Global route estimate
     - -1.1 ps (TNS -1.9 ps) against trial 11's -24.5 ps, with placement at -102.0 ps on the
       ``word_in`` path (trial 12). Not routed.
   * - Lane result register ahead of the die crossing to the repacker
     - c7a99a5
     - trial 13
     - Placement and global route estimates
     - -3.9 ps (TNS -7.6 ps) after placement against trial 12's -102.0 ps, then -159.7 ps (TNS
       -6.95 ns) at global routing from lane 2's bank gates, tapped 161.6 ps early (trial 13). Not
       signed off.
   * - Bank clock advance counted from each lane's own registers
     - 90da1f6
     - trial 14
     - Global route estimate
     - -34.3 ps (TNS -59.1 ps, 10 endpoints), hold 8.0 ps at SS and -5.7 ps at FF (trial 14). The
       routed database was lost with its machine, not signed off.
   * - Bank group drivers on copies of their tap buffers, with delay padding per subtree
     - c76f1e3
     - trial 15
     - Tree stage on trial 14's reproduced placement
     - Setup from -7.9 ps to -0.8 ps and FF hold from -3.6 ps to +9.4 ps, and -4.6 ps (TNS -20.3 ps)
       on trial 15's own placement (trial 15). Judged at the tree stage only, not yet signed off.
   * - Second timing repair after the global route stage's last legalization
     - a7d22e2
     - trial 15
     - Global route estimate
     - -34.3 ps to +0.2 ps on trial 14's reproduced placement, with FF hold left at -5.7 ps, and
       -5.5 ps to 0.0 ps (TNS 0) with hold at 10.0 ps at SS and FF on trial 15's own (trial 15).
       Judged at global routing only, not yet signed off.
   * - Every fix above that the flow carries, routed
     - 29e917b
     - trial 16
     - ``signoff`` whole run
     - Setup -88.0 ps (TNS -10.37 ns, 360 endpoints), hold -3.1 ps at FF and -18.5 ps at SS in
       shift on ``rst_n`` (trial 16). 292 of the 360 endpoints trace to two RTL causes, changed for
       trial 17.
   * - Repair on the routed database in two processes
     - 7e5873d
     - trial 16 (copy ``build/flow-t16e``)
     - The repair's own estimate on trial 16's routed database
     - The repair read the same slack as sign-off (-88.0 ps, TNS -10.37 ns; hold -3.1 ps at FF) and
       estimated setup +0.2 ps after 537 resizes (371 of them threshold swaps) and hold +10.0 ps
       after 360 hold buffers, in 21 min at 5.3 GB. The route process was killed by the kernel in its
       detailed route's first pass at 45.8 GB, so no repaired database exists (trial 16). Not signed
       off.
   * - The steering's index compares on the RX FIFO head, registered with the beat, and the word
       counts' successors in registers
     - c8ade89
     - trial 18
     - Placement and tree stage
     - No ``recv_count``, ``kept_count`` or ``err_overflow`` endpoint misses after placement, against
       trial 17's five at -49.7 ps; -27.6 ps (TNS -51.4 ps, 7 endpoints) at the new check registers,
       whose pop enable synthesis merged into the compares, and -5.7 ps (TNS -59.2 ps) after the tree
       stage, with FF hold at -2.2 ps; the global route stage ends with no overflow, setup 0.0 ps
       (TNS 0) and hold 10.0 ps at SS and FF, after its first repair started at -112.8 ps over 767
       endpoints against trial 17b's -140.6 ps over 1,369 (trial 18). Routed as trial 18b, sign-off
       reads -109.6 ps over 208 endpoints (TNS -3.48 ns), none at the word counts or the check
       registers; the worst 39 run from one lane's packer along the kept path into lane 0's kept
       register, through a NAND2xp5 that drives 21.8 fF with 364 ps of slew (trial 18).
   * - Bank clock advance trimmed to within 20 ps of its target with the smallest delay cells
     - d838005
     - trial 18e
     - Tree stage on trial 18c's placement
     - Advances 73.6 to 84.3 ps at FF against 90.1 to 104.8 ps; the stage's first repair starts at
       -255.3 ps against -304.8 ps at the bank gate enables and ends at the same -5.6 ps, with bank
       hold passing (trial 18). Not globally routed.
   * - Repair on the routed database with the extraction in a process of its own
     - c9b4219
     - trial 18r (copy of trial 18b)
     - ``signoff`` slack, electrical and clocks on the repaired database, which has 8 shorts at one
       leaf buffer
     - The route of the 3,627 repaired nets ran to the end (2 h 21 min, 44.0 GB). Setup -865.6 ps
       over 1,496 endpoints (TNS -203.6 ns), worse than trial 18b: the repair put hold delay cells on
       routed nets as wire buffers, judging the nets it made without parasitics (trial 18).
   * - Fitted wire parasitics read by every stage, cut resistance scaled to the routed cut count and
       a 20 ps setup margin under global route parasitics (design review row 34)
     - f5f2574
     - trial 19
     - The same placement reloaded with each set of values, then placement, tree stage and global
       route estimates
     - On trial 18's global route database -55.9 ps, and -79.6 ps with the scaled cuts, where the
       flow read 0.0 ps and sign-off -109.6 ps. Trial 19: -153.7 ps after placement, -34.2 ps
       (TNS -177.8 ps) after the tree stage, and the global route stage's first repair starting at
       -114.1 ps over 650 endpoints, the stage ending at -2.9 ps (TNS -2.9 ps) with no overflow
       (trial 19). Not yet routed.
   * - Weak drivers of long nets sized, or given a ``BUFx4f``, before the placement repair, so that
       the repair no longer spaces its repeaters for a weak driver
     - b10945e
     - trial 22
     - Stage estimates on trial 21's global placement, against trial 21's second start
     - After detailed placement -5.7 ps (TNS -15.6 ps) against -118.1 ps (TNS -1.66 ns); after the
       tree stage -15.7 ps (TNS -73.3 ps) against trial 21's -27.1 ps (TNS -88.8 ps), hold -0.6 ps
       at FF on one scan input against 7.1 ps (trial 22, first start, whose placement repair had
       the hold delay cells free). The second start, from synthesis with the flow's own targets:
       -6.9 ps (TNS -32.1 ps) after detailed placement, -6.5 ps (TNS -395.9 ps) after the tree
       stage, and +20.2 ps (TNS 0) at the end of the global route stage, hold 2.6 ps at FF, no
       overflow; routed and signed off at -43.9 ps on one endpoint (TNS -43.9 ps), against trial
       18b's -109.6 ps at 208, with hold misses of -25.2 ps at SS on one scan input and -5.3 ps at
       FF on 13 inputs, 4 of them scan inputs, and no repair after routing (trial 22).
   * - ECO on trial 22's routed database: the range compare taken off the hold cell of the one
       failing path, hold delay cells at every input under 5 ps, a buffer on a long scan wire and
       one at the centre of lane 2's slow leaf cluster, then the route of the touched nets
     - ebc2a98, 81cc714
     - trial 22 ECO
     - Sign-off's timing checks on each round, then a whole run
     - First round: setup +0.6 ps, slew and the M1 marker cleared, but the leaf buffer took 57 to
       76 ps off 12 leaves at FF and hold fell to -41.2 ps at 33 lane 2 inputs. Second round, with
       delay cells at those inputs: setup +0.6 ps, hold +4.2 ps, no slew pin over, routing clean
       (trial 22).

Fifteen attempts have a result. The best routed figure is trial 22's after its ECO, from sign-off
(+0.6 ps). Up to trial 18
every stage's estimate ran on the platform's wire parasitics, so every estimate in this section before
trial 19 is optimistic against the extraction.

Electrical
----------

Trial 11's sign-off found slew over 320 ps at 1,607 pins at SS (worst 492 ps) and capacitance over the
limit at 20 to 23 pins, which trial 12 traced to repairs run with no margin, since a routed net's
extracted slew is 1.31 times its placement estimate at the 90th percentile, and to ``INVxp67`` drivers
of 75 to 105 µm ``pack_data`` nets that extract at twice their estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Repair on the routed database with extracted parasitics
     - not given
     - trial 11
     - The repair's own count on trial 11's routed database
     - 491 slew and 2 capacitance violations found, 221 cells resized and 558 buffers added, and the
       incremental detailed route killed at 49 GB (trial 11). The repair counts nets where sign-off
       counts pins, 480 nets for the 1,607 pins (trial 12). No repaired database, not signed off.
   * - 25% slew and capacitance margins in every repair, routed
     - cdbe4d8
     - trial 16
     - ``signoff`` whole run
     - 70 slew pins over at SS (worst 682.8 ps), 8 at TT, 5 at FF, no capacitance pin over (trial 16)
   * - Repair on the routed database in two processes
     - 7e5873d
     - trial 16 (copy ``build/flow-t16e``)
     - The repair's own count on trial 16's routed database
     - 971 slew and 23 capacitance violations found with the 25% margins, 329 cells resized and 945
       buffers added in 693 nets; the route process was killed at 45.8 GB (trial 16). No repaired
       database, not signed off.

   * - Repair on the routed database with the extraction in a process of its own, and ``test_mode``
       buffered at its port and repaired outside its case analysis
     - c9b4219
     - trial 18r (copy of trial 18b)
     - ``signoff`` electrical on the repaired database
     - 434 slew pins over at SS (worst 1.344 ns) and 62 capacitance pins (worst 62.4 fF), against
       trial 18b's 88 and 3, at the repair's hold delay cells used as wire buffers; ``test_mode``'s
       loads at 548 ps against 610 ps (trial 18)
   * - ``test_mode`` freed for the placement stage's design repair (design review row 36)
     - cc84841
     - trial 19
     - Not yet routed
     - No result yet
   * - Weak drivers of long nets sized, or given a ``BUFx4f``, before the placement repair
     - b10945e
     - trial 22
     - The placement repair's own count on trial 21's global placement
     - 759 slew violations found and 3,654 buffers inserted, against 6,094 and 17,736 (trial 22,
       second start; the first start's 3,533 included 84 hold delay cells, which the flow bars up to
       placement). Routed and signed off: 10 slew pins over at SS (worst 370.2 ps), 9 at TT, 10 at FF,
       no capacitance pin over, against trial 18b's 88, 17, 13 and 3 (trial 22)

Five attempts have a result. With the 25% margins of commit cdbe4d8, trial 16's routed database has
70 pins over at SS, against trial 11's 1,607, and trial 18r's repair stage made trial 18b's 88 into
434. Trial 22, with the placement hook, routed with 10 pins over at SS and no capacitance pin over.

Clocks
------

Trial 11's sign-off found clock slew over 60 ps at 82 of 16,115 clock pins at TT (worst 152.1 ps) and
port register skew of 56.6 ps against 55.6 ps at 3 of 1,598 registers, and trial 12 traced the slew to
leaf clusters that reach a few far registers and to four-drive bank gates up to 51 µm from their
bank's clock pin, while no record gives a cause for the port skew on trial 11.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Leaf clusters of at most 20 registers and 40 µm, with four- or eight-drive bank gates
     - not given
     - trial 11, trial 12
     - Tree stage estimate on trial 11's placement
     - 2 pins over 60 ps with setup at -52.3 ps (TNS -516.3 ps), stopped (trial 11). 5 and 0 pins
       over 60 ps, with ``clk`` skew grown to 423.6 ps and 381.2 ps and hold repair unfinished
       (trial 12). Not taken into the flow.
   * - Eight-drive bank gates beside their banks' clock pins and a 45 µm cluster diameter
     - cdbe4d8
     - trial 12, trial 13, trial 15
     - Tree stage estimate
     - 23 pins over 60 ps on trial 11's placement and 17 (worst 70.8 ps) on trial 12's own (trial 12).
       13 (worst 100.4 ps) in trial 13. 81 of 17,170 (worst 97.9 ps) in trial 15, from five leaf
       clusters up to 119 µm across on its new placement. Judged at the tree stage only, not yet
       signed off.
   * - Leaf nets wider than the cluster diameter split at their widest gap
     - d86d6bc
     - trial 15, trial 16
     - Tree stage estimate
     - 81 pins over 60 ps to none (worst 97.9 to 46.4 ps) on trial 15's tree in memory (trial 16).
       Routed in trial 16: 32 of 17,152 pins over at TT (worst 77.0 ps) by sign-off, on two
       partitioner leaves whose buffers stand 14 to 29 µm from their registers and on two lanes'
       bank clock nets; port register skew passes (trial 16).
   * - Tree wires buffered at least every 80 µm
     - 083611f
     - trial 17b
     - Tree stage estimate on trial 17's placement
     - ``clk`` skew 113.6 to 81.6 ps and insertion 568.6 to 539.0 ps; the DMA pin registers, the
       latest of ``clk`` behind a 150 µm stage in trial 17, no longer are, and FF hold goes from
       -24.7 ps to -0.3 ps (trial 17). Leaf buffer distances unchanged. Not yet routed.
   * - Repeaters every 80 µm between each bank clock tap's copy and its driver
     - 20caf0b
     - trial 18
     - Driver input slew at SS and clock pins over 60 ps at TT, placement estimate, tree stage
     - Bank clock driver input slew 31.6 to 69.0 ps, against 248 to 361 ps at four of five drivers in
       trial 17b; bank hold passes with an advance of 62.6 ps or more (trial 18). Routed with the
       next row as trial 18b: 1 of 17,308 clock pins over 60 ps by sign-off, against trial 16's 32
       of 17,152, and bank hold passes with an advance of 75.2 ps or more (trial 18).
   * - Leaf buffers more than 8 µm from their registers placed among them before legalization
     - 8db2295
     - trial 18
     - Tree stage estimate
     - 13 leaf buffers moved 8.4 to 29.0 µm. One clock pin over 60 ps at TT (75.1 ps), a lane 0
       register that the tree builder hung on a level-3 net 75 µm from its driver, which neither fix
       touches; ``clk`` skew 68.8 ps and insertion 524.4 ps (trial 18). Routed as trial 18b: that
       register is the one pin over, at 238.3 ps (trial 18).
   * - Registers on inner tree nets fed through buffers of their own, applied by the repair stage
       on trial 18b's routed database
     - 15ff061, c9b4219
     - trial 18r
     - ``signoff`` clocks on the repaired database
     - One register buffered (lane 0's ``recv_reg_data[15]``, 74.0 µm from its driver); no clock
       pin over 60 ps at TT, worst 44.3 ps, and port register skew passes (trial 18)

Seven attempts at the clock pin slew and skew have a result, and three come from sign-off (trials
16, 18b and 18r). No attempt at the port register skew alone is recorded. Trial 15 found a related case at global routing on trial 14's
reproduced placement, where the repacker's ``out_data`` port registers capture 108.7 ps after the mean
clock arrival because one subtree buffer drives 15 leaf buffers with 128.8 ps of slew at TT.

IR drop
-------

Trial 11's sign-off measured a static drop of 16.00% on VDD (112 mV) and 10.77% on VSS against 3%,
worst at lane 3's upper kept bank, because the grid's M8 straps were cut at most crossings and the
current between M9 straps had no path but the cell rails. Trial 11's record puts the cuts at the other
net's via stacks. Trial 13 traced them to the rails' own stacks of pdngen's first pass, which its
second pass takes as obstructions.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - M8 straps narrowed to 0.2 µm
     - not given
     - trial 11
     - M8 strap length on a floorplan-only run
     - 4,565 µm of M8 strap kept against 3,481 µm, judged not to mend the grid alone (trial 11). No
       drop figure.
   * - M9 straps every 2.7 µm and an M8 strap on every rail and bank supply pin, drawn after pdngen
       and cut to each M9 strap of its net, with no halo on the banks' grid
     - c1430be
     - trial 13
     - Drop analysis on trial 11's database with sign-off's method
     - VDD 2.49% and VSS 2.83%, after candidates at 10.75% and 9.04%, 8.56% and 8.83%, and 4.03% and
       3.20% (trial 13). Routed in trial 16 (below).
   * - Supply via stacks below M8 redrawn as one-cut stacks on the signal tracks
     - ea8cd93, cb0af65
     - trial 14
     - Drop analysis on trial 11's placement with sign-off's method
     - VDD 2.47% and VSS 2.83%, against 2.49% and 2.83% for the stacks of commit c1430be (trial 14)
   * - The two grids above, routed
     - 29e917b
     - trial 16
     - ``signoff`` whole run
     - VDD 2.62%, which passes, and VSS 3.61% (25.3 mV) against 3%, worst at lane 2's clock buffers
       (trial 16)

   * - M8 bridges between the rows' straps and the banks' straps at each bank edge (design review row
       33)
     - fa9c138
     - trial 18b
     - ``flow/scripts/grid_drop.tcl`` on trial 18's tree-stage database, with and without the
       bridges; then sign-off on trial 18's routed database with them (``make flow-bridges``)
     - Worst drop 5.70% to 2.56% on VSS and 5.58% to 2.34% on VDD (typical corner, default activity,
       167 mW); the worst cell in the gap between lane 1 and lane 2 goes from 39.6 to 13.3 mV (VSS)
       and 39.1 to 14.1 mV (VDD), and in lane 3's row region beside the notch from 39.9 to 17.9 mV and
       33.6 to 16.4 mV; the kit's deck on the die's M8, V8 and M9 finds only the classes M8.S.6 and
       M8.S.8, before and after (trial 18). Sign-off's ir check on trial 18's routed database: VDD
       2.83% and VSS 3.23% without the bridges, 1.55% and 1.95% with them (trial 18b), and its drc
       check passes with them

Five attempts have a result: three from the drop analysis on trial 11's placement, and two from
sign-off, trial 16's and the bridges' on trial 18b, which passes and is the figure that stands.
Trial 16's VSS miss lies at lane 2's clock buffers in the gap between lane 1's received banks and
lane 2's kept banks, and trial 18's without the bridges at a leaf clock buffer in lane 3's row region
beside the notch, the two row regions that the bridges join to the banks' mesh beside them.

Register skew and insertion
---------------------------

On trial 11's routed database the ``clk`` register skew is 151.9 ps and the insertion 575.2 ps at SS
against 40 ps and 350 ps, and trial 14 traced nearly all of the skew to the tree above the leaves,
with the bank group drivers hung on trunk nets, and found an insertion floor of about 392 ps with the
trunk on M5.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Attempt
     - Commit
     - Run
     - Judged on
     - Result
   * - Eight-drive bank gates beside their banks' clock pins and a 45 µm cluster diameter
     - cdbe4d8
     - trial 12
     - Tree stage estimate with the platform's clock wire
     - 236.7 ps and 760.1 ps against trial 11's 295.9 ps and 806.4 ps at the same stage (trial 12).
       Not routed.
   * - Other tree builder settings (``-distance_between_buffers 80``, ``-sink_clustering_levels 2``,
       ``-obstruction_aware``)
     - not given
     - trial 14
     - Tree rebuilt in memory, M5 wire estimate
     - A few ps from the first, and the same tree from the other two (trial 14).
   * - Clock net repair with a 60 µm wire limit after the tree
     - not given
     - trial 14
     - Tree rebuilt in memory, M5 wire estimate
     - Skew worse, from 117.3 ps to 131.1 ps (trial 14).
   * - Bank group drivers taken off the trunk nets, then hung on copies of their tap buffers
     - c76f1e3
     - trial 14, trial 15
     - Tree rebuilt in memory, then the tree stage, M5 wire estimate
     - 86.2 ps and 471.9 ps with the taps removed in memory (trial 14). 117.3 ps to 89.3 ps at
       530.1 ps on trial 14's reproduced placement, and 100.0 ps and 522.0 ps on trial 15's own
       (trial 15). Judged at the tree stage only, not yet signed off.
   * - Delay padding per subtree
     - c76f1e3
     - trial 14, trial 15
     - Tree rebuilt in memory, then the tree stage, M5 wire estimate
     - 86.2 ps to 38.8 ps at 529.1 ps with 654 delay cells, in memory only (trial 14). One delay cell
       added in the flow, and 62.7 ps with 34 cells without the tap copies outside the flow (trial
       15). Judged at the tree stage only, not yet signed off.

Five attempts have a result, all from the tree stage's wire model and none on a routed database. On
trial 11's routed database the M5 estimate read 113.7 ps of skew against the extraction's 151.9 ps,
so it reads skew about 38 ps low (trial 14). ``ring_clk`` meets both targets, at 33.8 ps and
264.7 ps in trial 11.

Not yet attempted
-----------------

The records name these fixes as next, and no trial has carried them:

- A clock trunk on M7, the third of the tree changes that trial 14 names, which trial 14 gives as the
  only way to the 350 ps insertion (about 334 ps against about 392 ps on M5).
- A buffered bank trunk from the pin buffer, the faster bank path that the specification's clock tree
  section gives as needed to keep lane 0's bank advance above 45 ps in a 350 ps tree.
- A change in the tree for the repacker's ``out_data`` port registers, whose subtree buffer drives 15
  leaf buffers (trial 15).
- The repair stage with its two fixes of trial 18r (only the register rule of the tree stage, and
  every moved cell legalized), which would give a repaired database without the 8 shorts.
