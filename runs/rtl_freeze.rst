RTL freeze
==========

The RTL is frozen at commit 504682c: ``rtl/`` and the bank model in ``rtl/models/``. From this commit
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit
message and in the run record that shows it.

At the frozen commit, ``signoff run signoff/ixia_rse.toml --only design,bench,coverage,mutants`` gave:

============  ==========================================================
Check         Result
============  ==========================================================
design        14 of 14 items
bench         12 of 12 runs, 3.67 pairs per cycle (3.40 over the run)
coverage      98.27% of lines (1,248 of 1,270), 98.04% of branches
mutants       28 of 30 caught, 20 of 20 in control logic
============  ==========================================================

The last two changes before the freeze came from layout runs. Trial 5 ended in the repacker's held
beat, which took a lane bank's read data through the lane select and realignment in one cycle, so the
selected word is now registered first (commit 7f02011). Trial 6 missed the clock-gating check at the
lane gates by 83 ps, because the lane enable was a wide OR of combinational terms reaching back into
the steering compare logic, while the lane gate takes its clock about 260 ps ahead of the registers.
The enable now comes from a flop on ``clk`` loaded one cycle ahead (commit bb97234), and the
``gate_open`` assertion checks in every cycle that it covers the lane's activity.

Not yet run on the frozen RTL: the clock tree, routing and every check of the routed database. The
layout of trial 6 is of commit 7f02011.
