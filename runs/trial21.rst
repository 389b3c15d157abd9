Trial 21: the frozen RTL from synthesis
=======================================

Trial 21 runs commit a7d1e91, the RTL frozen in ``runs/rtl_freeze.rst``, with the flow of trial 20.
Its only change from trial 20 is the lanes' clock enable, which takes the RX FIFO head's valid in
place of the steering's pop (design review row 37). It runs in its own worktree on 8 threads.

=====================================  ==============================  ==============================
Figure (SS setup, FF hold)             Trial 20 (RTL of a8fb597)       Trial 21 (RTL of a7d1e91)
=====================================  ==============================  ==============================
Cells after synthesis                  116,679 (13,027.1 µm²)          116,679 (13,027.1 µm²)
After detailed placement, setup        -236.0 ps, TNS -2.99 ns         -118.1 ps, TNS -1.66 ns
After detailed placement, hold         -8.2 ps                         -7.8 ps
Tree stage end, setup                  -20.0 ps, TNS -60.4 ps          -27.1 ps, TNS -88.8 ps
Tree stage end, hold (SS, FF)          10.5 ps, 8.9 ps                 8.9 ps, 7.1 ps
=====================================  ==============================  ==============================

Synthesis to detailed placement took 36 min and the tree stage 55 min, beside trial 20's global route
stage, a clean-clone CI run and the RTL's assertion runs. With the pop out of the enable, the placed
worst path moved from lane 2's ``wake`` (trial 20, -236.0 ps) to lane 0's receive bank clock gate
enable (-118.1 ps). The tree stage ended on the bank clock gate enables of lanes 2 and 0 (-27.1 ps
to -2.8 ps), the group that trial 19's global route stage also ended on, whose gates take their clock
with the bank advance, and on lane 2's ``wake`` (-9.4 ps) through another term of the enable. That
path runs from lane 3's ``final_done`` into the sequencer's segment end and abort level
(``aborting_next``) and across the die into every lane's ``wake_next``.

Buffer chains
-------------

The tree stage's report of that ``wake`` path shows 20 BUFx2 wire buffers in series on the 83 µm
(Manhattan) net from the enable's NOR5xp2 at (244.1, 113.1) to the ``wake`` register at (305.7,
92.6), about 4 µm apart, each with 1.0 to 1.6 fF of load and 17 to 20 ps of delay, 360 ps in all::

    u_lane[2].u_lane/_17948_/Y (NOR5xp2_ASAP7_75t_SL)      52.3  1229.6
    u_lane[2].u_lane/wire4768/Y (BUFx2_ASAP7_75t_SL)       28.5  1258.0
    ...                                                   (18 more BUFx2, 17.3 to 18.7 ps each)
    u_lane[2].u_lane/wire4749/Y (BUFx2_ASAP7_75t_SL)       18.2  1605.6

Trial 20's placed report shows the same pattern on the same net (14 BUFx2). In trial 21's tree
stage database (``openroad`` on ``4_cts.odb``, a script outside the repository) 15,212 instances are
wire buffers from design repair, 4,493 of them BUFx2, and 8,671 of them drive exactly one other wire
buffer, so chains of this kind are common. The placement stage's design repair inserted 17,736 buffers
in 5,112 nets for 6,094 slew violations.

Walking each chain from its first wire buffer (same database and kind of script) gives 5,524 chains:
1,686 of one buffer, 1,966 of two, 923 of three, 355 of four and 594 of five or more (69 of ten or
more). The chains of five or more hang almost all on weak drivers: OAI211xp5 (322), NAND2xp5 (102),
OAI221xp5 (75), NOR4xp25 (24) and O2A1O1Ixp5 (25). So the repair spaces repeaters closely on nets
whose driver is weak, where sizing the driver, as the placement hook already does for the bank
inputs, would serve. Whether the repair spaces the repeaters by the original driver's strength has
not been checked in its source.

A probe on trial 21's global placement (``3_3_place_gp.odb``, the placement hook and the fitted values,
then ``repair_design -cap_margin 25 -slew_margin 25``, a script outside the repository) compared the
repair as it is with the repair after sizing up every driver whose output slew was over 150 ps at SS
(7,829 drivers, within family and threshold voltage). No timing repair followed in either.

==============================  ==============  ==============================
Probe figure (SS)               Repair only     Weak drivers sized first
==============================  ==============  ==============================
Slew violations found           6,094           2,964
Buffers inserted                16,622          11,840
Wire buffers in the database    14,154          9,577
Chains of five or more          541             435
Worst setup slack, TNS          -570.1 ps,      -531.5 ps, -490.9 ns
                                -663.1 ns
==============================  ==============  ==============================

Sizing removes about a third of the buffers but leaves most long chains, and its area was not
measured, so it is a lead and not yet a flow change.

The cause lies in how the repair splits a wire. In the resizer's public source
(``RepairDesign::repairNetWire``, read in a recent version of OpenROAD; the installed build's source
is not on this machine) the length of each wire segment between repeaters comes from a quadratic in
the Elmore slew whose driver term is the resistance of the net's original driver, and after each
repeater is placed the loop goes on backing up the wire with that same resistance. A weak driver
(OAI211xp5 has no larger size) therefore spaces every repeater on its net as if the weak driver
drove that segment, a few micrometres apart, although each segment is in fact driven by the
repeater before it. Sizing cannot reach drivers that are already the largest of their family, which
is why the probe left most chains. The remedy that follows from this is one strong buffer placed
beside such a driver before the repair, so that the net that the repair sees has a strong driver;
trial 22 (``runs/trial22.rst``) puts it into the placement hook.

Global route stage
------------------

The global route stage ran from 00:33 to 01:50 with no overflow. Its first repair (20 ps margin)
started at -96.6 ps over 2,539 endpoints and ended at -32.6 ps on lane 0's receive bank clock gate
enable, the group that trial 19's stage also ended on. After the hold repair and legalization the
stage read -33.9 ps (TNS -192.2 ps), and its second repair brought the stage end to:

=====================================  ==============================  ==============================
Global route stage end (SS setup)      Trial 20                        Trial 21
=====================================  ==============================  ==============================
Setup at SS                            -36.5 ps, TNS -54.6 ps          +3.6 ps, TNS 0
Hold at SS and FF                      10.2 ps, -15.7 ps               10.3 ps, 9.5 ps
Overflow                               none                            none
=====================================  ==============================  ==============================

Trial 21's databases were lost with the machine that held them, before the detailed route had run.
No sign-off check ran on them.

Second start
------------

Trial 21 ran again from synthesis on a new machine, at commit 8dde2ee, whose design and flow inputs
are those of commit a7d1e91, in its own worktree on 8 threads. It repeated the first start exactly as
far as it went: 116,679 cells after synthesis, 6,094 slew violations and 17,736 buffers in the
placement repair, and -118.1 ps (TNS -1.66 ns) at SS and -7.8 ps of hold at FF after detailed
placement. The resize stage's database holds 604 chains of five or more wire buffers (``make
wire-chains``; the first start counted 594 on its tree stage database with an earlier script outside
the repository). It was stopped in its tree stage, since trial 22's placement on the same global placement was far better.
