# Timing repair behind the built clock tree

# Port budgets count from the mean arrival of the tree, so the constraints are read again
# now that the tree exists, and only then are setup and hold repaired.
set ::clock_tree_built 1
read_sdc $::env(HRC_SDC)
estimate_parasitics -placement

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
