# PORT BUDGETS BEHIND THE TREE
# The SDC that a stage loads was written by the stage before, and in it an output's budget no longer
# counts from the reference pin's arrival (scan_out[21] read -504 ps after the tree, +125 ps with the
# level's own SDC). The level's SDC is read again before global routing repairs and before the final report.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
