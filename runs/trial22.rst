Trial 22: weak drivers of long nets buffered before the placement repair
========================================================================

Trial 22 runs commit a7d1e91's RTL with the flow of commit b10945e, whose only change from trial 21
is in the placement stage's design repair hook (``flow/resize.tcl``): before ``repair_design``, each
driver whose net reaches more than 150 ps of slew at SS on a net of 20 µm or more is sized up within
its family and threshold voltage, and one still over at its largest size keeps its size and gets a
``BUFx4f`` of its threshold voltage beside it, which takes over the net's loads. The cause that this
answers is in ``runs/trial21.rst`` (Buffer chains): the repair spaces the repeaters of a wire by the
resistance of the net's original driver.

Trial 22 starts from the global placement of trial 21's second start (``3_3_place_gp.odb``, copied
with the stages before it into ``build/flow-t22``), so that the two trials differ only from the
resize stage on. It runs in its own worktree on 7 threads.

Placement
---------

The hook found 9,495 nets over the limit, took 23,200 sizing steps and buffered 4,052 drivers; the
whole resize stage took 10 min 37 s against trial 21's 3 min 20 s, most of it in the hook's net
walks. The figures below come from the stages' logs, their timing reports (``3_5_placed_timing.rpt``)
and ``make wire-chains`` on each stage's database:

=====================================  ==============================  ==============================
Figure (SS setup, FF hold)             Trial 21 (second start)         Trial 22
=====================================  ==============================  ==============================
Repair: slew violations found          6,094                           759
Repair: buffers inserted               17,736 in 5,112 nets            3,533 in 756 nets (and 4,052
                                                                       in the hook)
Instances after the resize stage       143,016                         132,865
Resize stage end, setup                -441.0 ps, TNS -515.65 ns       -303.4 ps, TNS -153.28 ns
Wire buffers (detailed placement)      15,223                          1,511
Chains of five or more wire buffers    604                             16
After detailed placement, setup        -118.1 ps, TNS -1.66 ns         -5.7 ps, TNS -15.6 ps
After detailed placement, hold         -7.8 ps                         -8.1 ps
Standard cell area (detailed           44,709 µm²                      43,740 µm²
placement)
Setup repair in the stage              4,201 endpoints, 1,277 resized  2,693 endpoints, 347 resized
=====================================  ==============================  ==============================

Of the 16 chains of five or more that remain, seven hang on cells (NAND2x1 three, O2A1O1Ixp5 two,
scan flops two) and nine on input ports, which the hook leaves to the port buffering.

Tree stage
----------

The tree stage took 33 min 20 s at 2.9 GB, beside a clean-clone CI run. Its repair (``repair_timing``
in the stage's hook, 12 min 1 s) started at -249.2 ps over 2,497 endpoints, led by the bank clock gate
enables (lane 1's receive bank first), the group that trial 21's stage also ended on. The stage ended
at:

=====================================  ==============================  ==============================
Tree stage end                         Trial 21 (first start)          Trial 22
=====================================  ==============================  ==============================
Setup at SS                            -27.1 ps, TNS -88.8 ps          -15.7 ps, TNS -73.3 ps
Hold at SS and FF                      8.9 ps, 7.1 ps                  9.6 ps, -0.6 ps
=====================================  ==============================  ==============================

The hold repair inserted 64 hold buffers and stopped short of its 10 ps margin
(``RSZ-0064``) at -0.38 ps on the scan input of ``u_steer/last_index[127]``, a shift path.

The tree stage's worst setup paths at SS end at the DMA input's ``head_beat`` registers: from lane
2's ``holds_result`` through the steering and the partitioner's ready terms into the DMA input's
beat select, launched at 608.2 ps of clock delay and captured at 530.2 ps (``4_cts_timing.rpt``).
Each such path passes a hold delay cell (``HB4xp67``, 139 ps at SS) in front of its register's data
pin. The hold path that the cell serves is the DMA input's own ``pin_data`` to ``head_beat`` step
(``report_checks -through`` the cell at FF on ``4_cts.odb`` with placement parasitics, a script
outside the repository): ``pin_data[84]`` takes its clock at 407.0 ps and ``head_beat[84]`` at
563.7 ps, so the hold delay pays for 156.7 ps of skew between two registers of one unit, and the
setup path that shares the register's input pays for it too. This is the ``clk`` skew that the
project's own target of 40 ps measures.

Global route stage
------------------

The global route stage ran from 04:25 to 05:11 (45 min 30 s, 4.8 GB at its peak) on 7 threads, alone
on the machine but for a clean-clone CI run. Its first start went through the flow's file targets,
which found the worktree's sources newer than the copied results and began synthesis again; it was
stopped in global placement, the copied results of the stages before global placement were put back
from trial 21, and the stage then ran from the tree stage's database (``STEP=do-5_1_grt``). Global
routing ended with no overflow and 1,896,279 µm of wire. The first repair (20 ps margin) started at
-71.1 ps over 2,571 endpoints, held at -27.9 ps on the DMA input's ``head_beat`` registers for much
of its run and ended at -17.0 ps on lane 1's receive bank clock gate enable. Its hold part then
inserted 607 hold buffers for 1,146 endpoints (the whole repair took 23 min 49 s), and after
legalization the second repair ended the stage at:

=====================================  ==============================  ==============================
Global route stage end                 Trial 21 (first start)          Trial 22
=====================================  ==============================  ==============================
First repair start                     -96.6 ps, 2,539 endpoints       -71.1 ps, 2,571 endpoints
First repair end                       -32.6 ps                        -17.0 ps
Setup at SS                            +3.6 ps, TNS 0                  +3.1 ps, TNS 0
Hold at SS and FF                      10.3 ps, 9.5 ps                 11.4 ps, 10.0 ps
Overflow                               none                            none
=====================================  ==============================  ==============================

The figures come from the stage's log and its timing reports (``5_1_grt_legalized_timing.rpt``,
``5_1_grt_timing.rpt``). The detailed route started at 05:11 on 12 threads with a snapshot after
each pass (``ROUTE_SNAPSHOTS=1``, ``flow/detail_route.tcl``).

The route was lost with the machine after its second pass (pass 0: 59,981 violations in 33 min 30 s
at 39.1 GB; pass 1: 10,165), before any snapshot could be kept beyond the machine.

Second start
------------

Trial 22 ran again from synthesis on a new machine, at commit b6b7332 (the design and flow inputs of
commit b10945e), in its own worktree (``build/flow-t22``), through ``make flow-gp`` on 8 threads and
``make flow-place`` on 7, then the tree and global route stages through ``make flow-step`` on 7
threads and the detailed route on 14 (``/var/cache`` script outside the repository that chains these
targets).

Synthesis (116,679 cells) and the placement hook (9,495 nets over the limit, 23,200 sizing steps,
4,052 drivers given a ``BUFx4f``) repeated the first start, but the placement repair did not: it
inserted 3,654 buffers in 756 nets, against 3,533 in the same nets. The cause is in the first start's
invocation, not in the tools. The first start ran its resize stage through ``make flow-step``, which
passed the platform's list of barred cells without the hold delay cells, while ``make flow-place``
bars them up to placement; its repair therefore took 84 ``HB*`` cells as wire buffers. A rerun of the
resize stage on this start's global placement through ``make flow-step`` (in ``build/flow-t22hb``)
inserted 3,533 buffers and left 84 ``HB*`` cells in ``3_4_place_resized.odb``, against none through
``make flow-place``. Commit d8be361 makes ``flow-step`` bar them for the steps up to placement, so the
two targets now agree. The first start's figures above are therefore those of a placement repair with
the hold delay cells free, and this start's are the flow's own:

=====================================  ==============================  ==============================
Figure (SS setup, FF hold)             First start                     Second start
=====================================  ==============================  ==============================
Repair: buffers inserted               3,533 in 756 nets (84 ``HB*``)  3,654 in 756 nets (no ``HB*``)
After detailed placement, setup        -5.7 ps, TNS -15.6 ps           -6.9 ps, TNS -32.1 ps
After detailed placement, hold         -8.1 ps                         -8.2 ps
Setup repair in the stage              2,693 endpoints                 2,730 endpoints
Wire buffers (detailed placement)      1,511                           1,698
Chains of five or more wire buffers    16                              18
Tree stage, repair start               -249.2 ps, 2,497 endpoints      -231.3 ps, 2,318 endpoints
Tree stage end, setup at SS            -15.7 ps, TNS -73.3 ps          -6.5 ps, TNS -395.9 ps
Tree stage end, hold at SS and FF      9.6 ps, -0.6 ps                 10.5 ps, 6.2 ps
Tree stage, hold buffers               64                              2,452
=====================================  ==============================  ==============================

The tree stage took 25 min 2 s at 2.8 GB. Its repair ended on lane 1's receive bank clock gate
enable, the group that led it from the start. Its hold repair started at -79.4 ps (TNS -40.0 ns) on
the DMA input's port register ``pin_data[3]`` and inserted 2,452 hold buffers, 1.0% of the area.
``make clock-skew`` on the tree stage's database
(placement parasitics, SS) reads a ``clk`` register skew of 112.4 ps and an insertion of 596.6 ps
(``ring_clk`` 62.2 ps and 295.7 ps), against the project's targets of 40 ps and 350 ps.

The global route stage took 55 min 55 s at 4.8 GB. Global routing ended with no overflow and
1,902,901 µm of wire. The first repair (20 ps margin) started at -117.2 ps over 2,499 endpoints, led by
lane 0's kept write data, and ended at +4.6 ps with 10 endpoints inside the margin, at lane 0's receive
bank clock gate enable. The hold part found 1,233 endpoints under its margin and inserted 11 hold
buffers; it stopped short of the margin (``RSZ-0064``) at 3.0 ps on the DMA input's ``loading``
register, the port register whose setup and hold meet (``runs/trial20.rst``). After legalization the
second repair ended the stage at:

=====================================  ==============================  ==============================
Global route stage end                 First start                     Second start
=====================================  ==============================  ==============================
First repair start                     -71.1 ps, 2,571 endpoints       -117.2 ps, 2,499 endpoints
First repair end                       -17.0 ps                        +4.6 ps
Hold buffers in the stage              607                             12
Setup at SS                            +3.1 ps, TNS 0                  +20.2 ps, TNS 0
Hold at SS and FF                      11.4 ps, 10.0 ps                11.1 ps, 2.6 ps
Overflow                               none                            none
=====================================  ==============================  ==============================

The figures come from the stage's log (``5_1_grt.log``). The detailed route started at 09:04 on 14
threads with a snapshot after each pass.

Detailed route (second start)
-----------------------------

The detailed route ran from 09:04 to 11:05 (2 h 0 min 31 s, 42.3 GB at its peak, 41.3 GB in the
router) on 14 threads, alone on the machine, with a snapshot after each pass in
``route_snapshots/``. The violations after each pass went 61,367, 11,232, 8,589, 236, 39, 12, 8, 8,
then 1 after pass 8 and in each of the router's later passes up to its last (pass 63; the router
skips passes whose workers hold no marker). The route has 1,673,202 µm of wire and 1,697,632 vias.
The first start's first two passes had counted 59,981 and 10,165 on its own placement.

The marker that stays (``5_route_drc.rpt``) is one M1 spacing violation of 17 by 1 nm at
(189.091, 231.866) µm in lane 3's adder, between net ``_0943_`` and net ``_0961_``. It lies on the
edge between two abutting cells of one row: ``_3208_`` (``MAJIxp5``), whose output drives ``_0943_``,
and ``_3226_`` (``NAND5xp2``), which takes ``_0943_`` on its ``D`` pin and drives ``_0961_``. No pass
moved it, so it comes from the two cells' pins meeting, not from the wires between them. Fill, the
final report and the GDS followed (13 min), and the routed database went to sign-off with the marker
(below).

Marker ECO
~~~~~~~~~~

The marker move stage (then ``make flow-eco-move``, now part of ``make flow-eco-edit``) was first run
on a copy of the route results (``build/flow-t22e``). It moved ``_3226_`` one site (0.054 µm) to the
right, took the wires off its six nets, and routed them globally with no overflow. Its detailed
route was stopped by hand at 10% of its first pass, because that pass's workers cover the whole die
(26.4 GB in the router after 3 min 34 s) and the whole sign-off run beside it left the machine 1.9 GB.

Sign-off (second start)
-----------------------

The whole ``signoff --record`` run on the routed database (``build/signoff-t22``, ``-D
results=build/flow-t22/results/asap7/ixia_rse/base``, 10 cores) ran from 11:22 to 12:35 at commit
dba2b70 and read SIGNOFF FAIL: 23 checks passed, ``goals`` was open on its pending row, and
``routing``, ``slack``, ``clocks``, ``electrical`` and ``rebuilt`` failed. Its figures are in
``runs/signoff.csv``.

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
slack                                  setup at SS -43.9 ps at 1 of 39,388 endpoints; hold
                                       -25.2 ps (SS), -12.7 ps (TT) at 1 endpoint and -5.3 ps
                                       (FF) at 13, 4 scan and 9 data inputs, in both modes; setup at
                                       TT +182.1 ps and at FF +260.1 ps
electrical                             10 slew pins over 320 ps at SS (worst 370.2 ps), 9 at
                                       TT (worst 340.5 ps), 10 at FF (worst 356.7 ps); no
                                       capacitance pin over, so its pending row was stale
clocks                                 every item passes (clock pin slew at TT worst 46.4 ps,
                                       port register skew 30.4 ps on ``clk`` and 45.5 ps on
                                       ``ring_clk``); the check failed on its stale pending row
routing                                1 marker, the M1 spacing marker of the detailed route
rebuilt                                no ``build/views`` yet: the views were built after the
                                       run started (below)
drc, lvs, ir, power                    pass; IR drop 1.65% (VDD) and 1.72% (VSS), 129.1 mW
bench, coverage, mutants, gatesim      pass; 3.67 pairs per cycle over the step phases, 99.47%
                                       and 99.06%, 28 of 30 and 20 of 20
goals                                  die area 105,522 µm² passes; 3.40 pairs per cycle over
                                       the whole run misses 3.5 (pending row)
=====================================  =====================================================

The setup path runs from lane 3's step range register ``rank_shift[15]`` through a hold delay cell
(``hold12109``, ``HB4xp67``, 128 ps at SS) on its output, shared logic outside the lanes and a
``NAND2x1`` in lane 2 whose output net reaches 287 ps of slew, into lane 2's ``kept_reg_data[224]``
(``timing/func/SS/setup.rpt``). The TT and FF slew misses are at the inputs of lane 2's lane clock
leaf buffers ``clkbuf_leaf_37`` and ``clkbuf_leaf_38``; the SS worst is at lane 1's ``res_data[183]``
scan input behind the hold buffer ``hold14183``.

The project's routed checks on the same database: ``make cell-audit`` passes (130,130 cells, no
off-list instance, SLVT 25.37%, 5,521 hold buffers at 3.40% of the cell area); ``make bank-hold``
passes (4,752 bank inputs, worst hold 33.4 ps, clock advance 65.7 ps or more, no hold buffer on a
bank input); ``make ready-timing`` passes (+35.5 ps over 790 endpoints); ``make scan-shift-final``
passes (16 chains, 17,300 flops); ``make reset4-final`` passes; ``make clock-skew`` misses the
project's targets (``clk`` 163.0 ps of skew and 668.2 ps of insertion, ``ring_clk`` 67.3 ps and
313.9 ps, against 40 ps and 350 ps). ``make views`` then built the views from the routed database,
``views-check`` and its bad cases passed, and ``make views-commit`` committed them with the pin order.

A test on the platform's ``gcd`` outside the repository routed it with and without the snapshot hook
(``ROUTE_SNAPSHOTS=1``, 2 threads): the two routed databases wrote byte-identical DEF.

ECO on the routed database
--------------------------

The whole run's misses were read path by path on its database and parasitics, and each got an edit
in ``eco/trial22.tcl``, which ``make flow-eco-edit`` (``flow/eco_edit.tcl``) applies to the unfilled
route database with the marker move, before the global and detailed route of the nets it touches.

- Setup: the hold cell ``hold12109`` (``HB4xp67``, 128 ps at SS) drove both the scan hop to
  ``next_base[9]`` and lane 3's range compare ``_0825_``, whose paths to registers hold by 78 ps or
  more at FF. The compare takes ``rank_shift[15]``'s output again.
- Hold: every input that held by less than 5 ps at any corner, 45 of them, 10 scan inputs and 35
  data inputs with 144 ps or more of setup slack at SS, gets an ``HB1xp67_ASAP7_75t_R`` beside it.
  The FF misses were not all scan hops, as the records had said: 4 of the 13 were scan inputs and 9
  were data inputs in lanes 0 and 2.
- Slew at ``res_data[183]``'s scan input: ``hold14183`` drove a 72 µm wire (15.1 fF). A
  ``BUFx4f_ASAP7_75t_R`` beside it drives the wire.
- Slew at lane 2's leaf buffers: ``clkbuf_3_7_0`` drives 12 leaf buffers and a pad cell 65 µm
  away, which got the clock 96 to 111 ps after its output at SS, with up to 357 ps of slew at FF. A
  ``BUFx16f_ASAP7_75t_L`` at the centre of those loads drives them.

First round (``build/flow-t22x``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edits and the move took 48 cells and left 102 nets to route. The global route found no
overflow. The detailed route took 52 min 32 s on 14 threads with a peak of 46.3 GB resident, close
to the machine's 47 GB, and went 259, 93, 94, 5, 5 and 0 violations in six passes. Fill, report and
GDS took 11 min.

``signoff run --only slack,electrical,clocks,routing`` on the result (``build/signoff-t22x-q``):

=======================  ======================================  ===================================
Item                     Before (whole run)                      First round
=======================  ======================================  ===================================
setup, SS                -43.9 ps at 1 endpoint                  +0.6 ps
hold, SS / TT / FF       -25.2 / -12.7 / -5.3 ps                 -3.3 / -17.4 / -41.2 ps (1 / 12 /
                                                                 33 endpoints)
slew                     10 / 9 / 10 pins over                   none over
routing                  1 M1 spacing marker                     none
clocks                   pass                                    pass
=======================  ======================================  ===================================

Every new hold miss is in lane 2. The leaf buffer took much more than its own delay off the 12
leaves: they now reach the clock 42 to 60 ps earlier at SS and 57 to 76 ps earlier at FF
(arrivals read on both databases with their parasitics), because the long wire had been carrying
every leaf's input. Paths launched from those leaves' registers lost that much hold. The worst is
the scan hop from ``recv_reg_data[193]`` to ``recv_reg_data[97]`` at -41.2 ps at FF.

Second round (``build/flow-t22y``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf buffer stays, since it fixes the slew and leaves the 12 leaves balanced with the rest of
lane 2. Instead, the 45 lane 2 inputs that held by less than 5 ps at any corner in the first round
get delay cells for the slack they had: two ``HB4xp67_ASAP7_75t_R`` in series below -20 ps (12
scan inputs), one below -5 ps (8 data inputs), and one ``HB1xp67_ASAP7_75t_R`` below 5 ps (25
inputs). Each has 215 ps or more of setup slack at SS. The delays come from the first round's
cells: ``HB1xp67`` 13 to 21 ps at FF and 27 to 49 ps at SS, ``HB4xp67`` 33 to 42 ps and 67 to 93 ps.
The stage ran again from the route stage's database with the whole script.

The edits and the move took 105 cells (102 hold delay cells) and left 204 nets to route; the largest
placement move was 1.6 µm. The global route found no overflow. The detailed route took 40 min 35 s
on 14 threads, peak 46.6 GB resident, and went 314, 93, 94, 5, 4, 3, 3 and 0 violations in eight
passes.

``signoff run --only slack,electrical`` on the result (``build/signoff-t22y-q``) passed every timing
item and failed only on the pending rows of the misses that the ECO had cleared:

==============  ================  ================  ================
Mode, corner    Setup             Hold              Slew
==============  ================  ================  ================
func, SS        +0.6 ps           +7.1 ps           none over
func, TT        +183.2 ps         +4.2 ps           none over
func, FF        +261.4 ps         +5.0 ps           none over
shift, SS       +478.6 ps         +7.1 ps           none over
shift, TT       +627.4 ps         +4.2 ps           none over
shift, FF       +711.1 ps         +4.2 ps           none over
==============  ================  ================  ================

Those rows were removed, and ``make views`` built the views from this database (``views-check`` and
its bad cases pass), which ``make views-commit`` committed with the pin order.

Sign-off after the ECO
~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff --record`` run on the second round's database (``build/signoff-t22y``, ``-D
results=build/flow-t22y/results/asap7/ixia_rse/base``, 10 cores, at commit 81cc714 with the views of
that database in the working tree) ran from 16:17 to 17:05 and read SIGNOFF OPEN: 28 checks passed,
``goals`` was open on its pending row (3.40 pairs per cycle over the whole workload run against 3.5),
and ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` did not apply. Its figures are in
``runs/signoff.csv``.

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
slack                                  setup +0.6 ps at SS, hold +7.1 ps at SS, +4.2 ps at TT
                                       and FF, both modes
electrical                             no slew, capacitance or fanout miss
clocks                                 clock pin slew 46.4 ps at TT, port register skew 29.5 ps
                                       on ``clk`` and 45.5 ps on ``ring_clk``
routing, lvs, drc                      pass; DRC on 214 of 1,066 windows
ir, power                              1.65% (VDD) and 1.72% (VSS); 129.1 mW, 79.4 mW in the
                                       banks
rebuilt                                the committed views equal the ones built from the
                                       database
=====================================  =====================================================

The project's routed checks on the same database: ``make cell-audit`` passes (130,234 cells, SLVT
25.35%, 5,623 hold buffers at 3.44% of the cell area, once the audit counted the ECO's ``eco_hold_``
cells, which its name pattern had left out at 5,521); ``make bank-hold`` passes (worst bank input
hold 33.2 ps, clock advance 67.4 ps or more, no hold buffer on a bank input); ``make ready-timing``
passes (+40.3 ps over 790 endpoints); ``make scan-shift-final`` passes (16 chains, 17,300 flops);
``make reset4-final`` passes; ``make clock-skew`` misses the project's targets (``clk`` 165.3 ps of
skew and 670.3 ps of insertion, ``ring_clk`` 67.3 ps and 313.2 ps).

Not run: a rebuild of the whole flow from a clean checkout. ``make flow-final`` now runs each stage at
this trial's thread counts and then the ECO, whose script stops on an instance name that the database
does not hold, but whether a rebuild reproduces this database has not been shown.
