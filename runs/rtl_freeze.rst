RTL freeze
==========

The RTL is frozen at commit 0ebcb78: ``rtl/`` and the bank model in ``rtl/models/``. From this commit
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit
message and in the run record that shows it.

``make ci`` from a clean clone of commit 4b7dee7, whose RTL equals the frozen commit's, gave:

============================  ========================================================
Check                         Result
============================  ========================================================
design                        14 of 14 items
bench                         12 of 12 runs, 3.67 pairs per cycle (3.40 over the run)
coverage                      98.28% of lines, 98.07% of branches
mutants                       28 of 30 caught, 20 of 20 in control logic
============================  ========================================================

On the synthesized netlist of trial 8, the four-state reset simulation (``make reset4-netlist``)
passes, and the scan shift simulation passes through all 16 chains (16,103 flops) of its placed
netlist.

The last three changes before the freeze came from layout runs. Trial 5 ended in the repacker's held
beat, which took a lane bank's read data through the lane select and realignment in one cycle, so the
selected word is now registered first (commit 7f02011). Trial 6 missed the clock-gating check at the
lane gates by 83 ps, because the lane enable was a wide OR of combinational terms reaching back into
the steering compare logic, while the lane gate takes its clock ahead of the registers. The enable now
comes from a flop on ``clk`` loaded one cycle ahead (commit cdfb14d), and the ``gate_open`` assertion
checks in every cycle that it covers the lane's activity. With that change, synthesis folded the reset
of the repacker's lane index into the index's own selection logic, which the four-state simulation
cannot resolve, so that reset is now applied in a kept AND gate at the flops (commit 0ebcb78).

The layout of the frozen RTL is trial 8 (``runs/trial8.rst``).
