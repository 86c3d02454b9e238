# Constraints again once the tree exists

# The tree step leaves port budgets on ideal clocks, so the constraints are
# read again and the timing repaired against the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
