Trial 19: the fitted wire parasitics in every stage, and test_mode repaired
===========================================================================

Trial 19 runs from synthesis at commit f5f2574, trial 18's RTL (commit c8ade89) with the flow of
main at 660e571 and two more changes:

- Every stage now reads the fitted layer values of ``flow/set_rc.tcl`` (design review row 34). The
  flow had named them in ``SET_RC_TCL``, which no script of the installed ORFS reads, and the
  platform sets that variable again after the design's configuration, so every stage of trials 12 to
  18 ran on the platform's ``setRC.tcl``. The scripts read ``LAYER_PARASITICS_FILE``. The project's
  detail placement hook sources the values again, since the stage's own script sources the
  platform's after its first hook. The cut resistance of V1 to V6 is the extraction's value per cut
  times 2.1, and the global route stage repairs setup with a 20 ps margin.
- ``test_mode`` is freed for the placement stage's design repair, as ``scan_en`` is (design review
  row 36).

The cause of both parasitics changes was found on trial 18's databases (OpenSTA at SS, a probe
whose scripts were not committed). The global route database reloaded with the platform's values
gives the stage's own figure (+0.006 ps), and sign-off's extraction on the routed database gives
sign-off's (-109.6 ps over 208 endpoints), so both ends of the gap are reproduced:

========================================================  ==========  ==========  ==============
Timing of trial 18's placement at SS, setup               WNS         TNS         Failing
                                                                                  endpoints
========================================================  ==========  ==========  ==============
Global route database, platform values (as the flow ran)  +0.006 ps   0           0
Global route database, ``flow/set_rc.tcl``                -55.9 ps    -7.19 ns    605
The same with the cut resistance times 2.1                -79.6 ps    -17.3 ns    not counted
Routed database with sign-off's SS extraction             -109.6 ps   -3.48 ns    208
========================================================  ==========  ==========  ==============

- Over the 20 worst routed endpoints, the gap between the estimate and the extraction falls from
  52.2 ps to 15.3 ps on average with the fitted values (worst path 113.6 ps to 53.7 ps); 157 of the
  208 routed failures fail on the estimate too, and 176 with the scaled cuts.
- The fitted values still match the extraction per layer (capacitance within 5%, M7 at +8%,
  resistance within 0.4%), and the extraction reads 1.02 to 1.50 times the platform's capacitance
  per micron on M2 to M7.
- The routed nets of 10 µm or more carry 2.0 to 2.2 times the cuts that the estimate counts, and the
  cuts carry 44% of their extracted resistance.
- The global route takes the same detours as the detailed route on nearly the same layers (routed
  length up to 2.0 times the half perimeter on the worst nets, and the global route's as long or
  longer), and it puts more wire on M2 than the detailed route (20.9% against 13.8%), so neither
  detours nor a push onto M2 and M3 explain the gap.
- Net capacitance scatters around the fitted layer values (extracted over estimated, 0.80 to 1.16
  from the 10th to the 90th percentile). The repair closes every path on the estimate, so the worst
  routed paths are those whose nets lie in the upper tail, through weak drivers (NAND2xp5, INVxp67)
  on 10 to 35 fF nets. No uniform scaling removes that spread, hence the margin.

Placement and tree stage
------------------------

The trial runs in ``build/flow-t19`` on 8 threads, at low priority beside trial 18r's repair stage;
synthesis to detailed placement took 35 min at 3.4 GB and the tree stage 65 min at 2.8 GB. With the
fitted values the placement stage's design repair found 5,698 slew and 933 capacitance violations
and inserted 18,005 buffers in 4,877 nets, against 4,923, 596 and 14,895 in 4,181 nets in trial 18.

=================================  ===============================  ===============================
Figure (SS setup, FF hold)         Trial 18 (platform values)       Trial 19 (fitted values)
=================================  ===============================  ===============================
After detailed placement           not comparable                   -153.7 ps, TNS -1.30 ns
Tree stage end, setup              -5.7 ps, TNS -59.2 ps            -34.2 ps, TNS -177.8 ps
Tree stage end, hold (SS, FF)      10.6 ps, -2.2 ps                 -10.4 ps, -12.2 ps
=================================  ===============================  ===============================

The tree stage's setup repair ended at -32.4 ps at the bank clock gate enables of lane 1 (RSZ-0062),
the paths from ``u_range``'s bounds that trial 18's routed database also fails by 25 to 31 ps. Its
hold repair ended at +10.0 ps before the stage's last legalization, and its timing report after it
reads -12.2 ps at FF on a scan hop inside ``u_seq`` with 66 ps of clock skew between the two
registers. The global route stage repairs both again.

Global route stage
------------------

The stage ran from 09:35 to 11:08 (5,578 s at 4.9 GB, 8 threads), beside trial 18r's route, finish
and sign-off timing checks and a clean-clone CI run, and ended with no overflow.

============================================  ==============================  ==============================
Figure                                        Trial 18 (platform values)      Trial 19 (fitted values)
============================================  ==============================  ==============================
First repair, start                           -112.8 ps, 767 endpoints        -114.1 ps, 650 endpoints
First repair, end                             met                             -34.4 ps (RSZ-0062)
Repair after the last legalization            met                             143 endpoints, to -1.8 ps
Stage end, setup at SS                        0.0 ps, TNS 0                   -2.9 ps, TNS -2.9 ps
Stage end, hold at SS and FF                  10.0 and 10.0 ps                11.2 and 6.7 ps
============================================  ==============================  ==============================

The setup repairs ran with the 20 ps margin. The endpoints that both repairs left are the enables of
lane 3's ``u_bank_recv_b`` clock gate, whose clock arrives with the bank advance. The hold repair
after the last legalization stopped above zero but under its 10 ps margin at FF (RSZ-0064). With the
fitted values the stage now reads the routed-like failures that trial 18's estimate missed (its
first repair starts where sign-off found trial 18b), and its end figure is -2.9 ps; the detailed
route, which needs the machine to itself for about three hours, has not been run.
