# Constraints against the built tree, then timing repair

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement -max_displacement $::env(LEGALIZER_REACH)
check_placement -verbose
