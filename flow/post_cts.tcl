# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built. Before
# this, every port register saw its input arrive a whole insertion delay early and hold repair
# buffered them all, so the SDC is read again here and timing is repaired against it.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
