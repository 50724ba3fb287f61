# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that every port delay counts
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(RMAC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
