# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which only exists once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
