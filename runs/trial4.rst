Trial 4: placement without timing-driven buffering
==================================================

RTL commit d7c2790 was synthesized and placed through detailed placement with the flow at commit
e195680. Since trial 3, the scan flops are swapped in after the floorplan and the 16 chains stitched
after global placement by the scan hooks, and global placement is no longer timing-driven.

Synthesis gave 110,221 cells (11,937 um2, 14,992 flops, 27.3% SLVT) and a 401.1 x 250.6 um box with
the notch from (202.7, 127.4), 75,370 um2 on the L at 53.0%. Global placement took 4 minutes and
``repair_design`` 69 seconds, so the stall of trial 3 lay in the timing-driven placer, not in
``repair_design`` itself. After detailed placement::

    cells 119882 (13997.0 um2), tap and filler 9120
    threshold L 27830 (23.2%)  R 63679 (53.1%)  SL 28373 (23.7%)
    register SDFHx1_ASAP7_75t_L 14719
    register DFFHQNx1_ASAP7_75t_L 12

Placed timing
-------------

The report after global placement shows the raw netlist, with the resets and enables unbuffered::

    corner slow: setup wns -1596.4 ps, tns -9169578.4 ps, hold wns 18.1 ps

After ``repair_design`` and detailed placement, with no setup repair::

    corner slow: setup wns -509.5 ps, tns -879710.6 ps, hold wns 17.4 ps
    corner fast: setup wns 214.0 ps, tns 0.0 ps, hold wns -7.8 ps

The worst paths run from the adder's ``out_valid`` in lane 2 through the word packer into the lane's
kept word register (``u_lane[2].u_lane/kept_reg_data[194]``, -509 ps) and into lane 0's kept count.
Two causes show in the path, one of the flow and one of the RTL:

* Synthesis used the hold delay cell HB1xp67 as a buffer (three of them on the worst path, 117, 56
  and 62 ps), because the cell list keeps it and nothing bars it in synthesis.
* The new RTL sends the packed word straight from the adder output into the child lanes' write
  registers, so the adder's valid, the packer's select and the 256-bit write mux share one cycle.

Trial 1 reached -63.7 ps with timing-driven placement and a sizing pass, so these figures are not a
like-for-like comparison: this run had neither.

Next
----

Bar HB* in synthesis (they stay allowed for hold repair), and run setup repair after detailed
placement (ORFS's ``3_6_place_repair_timing``) before judging the placed timing against -55 ps. The
timing-driven placer's stall needs its own run to find which of the three changes of trial 3 causes
it. None of this was run.

Checks
------

On the database after detailed placement, ``check_placed.tcl`` passed in both modes (no unconstrained
endpoint in func, no name that matches nothing, banks legal, every supply pin on its net, both grids
connected) and the floorplan check passed every rule, the 16 scan chains included once the rule
followed the scan outputs through their port buffers::

    ok   utilization            55.7% of 75370 um2 (cells 13997, macros 28010)
    ok   notch empty            0 instances, 0 rows, 0 supply shapes
    ok   scan chains            16 of 16 scan outputs driven by a register

The early sign-off run failed the sdc check once the chains were stitched::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

The functional constraints had given the scan ports zero delays, which the specification's limits
do not allow for ports without a functional budget. A false path to ``scan_out`` and no delay on
``scan_in`` then failed constrained (16 inputs and 16 outputs without a delay) and exceptions (the
false path matched no path). With zero delays and a bound of one core period on every path through a
scan port, the early run on the same database passed::

    PASS  constrained  19 of 19 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  sdc          21 of 21 items passed, 141 s
    SIGNOFF PARTIAL ixia_rse (not signed off): 5 passed

Whether the sign-off crossing check accepts the scan ports as bounded inputs was not run.
