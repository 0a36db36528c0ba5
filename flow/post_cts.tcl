# Tree touch-ups, constraints against the built tree, then timing repair

source [file join [file dirname [info script]] clock_tree.tcl]

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)

estimate_parasitics -placement
repair_timing_helper

# One pass of hold repair puts one buffer on each failing endpoint, and
# about 3,000 scan hops need a second.
repair_timing_helper -hold

detailed_placement -max_displacement $::env(LEGALIZER_REACH)
check_placement -verbose
