Floorplan check on a bad floorplan
==================================

``scripts/floorplan_check.tcl`` holds a placed database and ``flow/config.mk`` to the floorplan
targets. ``make floorplan-check-bad`` runs it on ``tests/cases/floorplan_bad.def``, a hand-written
floorplan with two banks, one of them mirrored about the x axis and facing the die edge, the other in
the notch, the RX data pin on the bottom edge and the DMA input pin below the output pin. The target
passes only when the check fails. It failed on 14 rules (15 since the scan chain rule counts), among them::

    FAIL macro orientation      u_lane_0/u_bank_kept_a/u_macro MX
    FAIL macro pin edge         u_lane_0/u_bank_kept_a/u_macro faces the die edge
    FAIL notch empty            1 instances, 0 rows, 0 supply shapes
    FAIL pins rx                1 on notch_bottom, wrong: {rx_data[0]}
    FAIL dma in above out       input from 19.988, output to 200.012
    floorplan check: FAIL (14 rules)
    floorplan-check-bad: the check rejected the bad floorplan, as it must

On the placed database of trial 1 the same check failed once more, on a real fault: 12 cells stood in
the notch after global placement.
