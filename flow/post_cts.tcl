# constraints again on the built tree
# The port budgets count from the mean clock arrival, which exists only now, so the SDC is read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(IXIA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
