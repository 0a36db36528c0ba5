# Tree touch-ups, constraints against the built tree, then timing repair

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# Scan chains, stitched once the clock leaves are known
source $::env(SCAN_STITCH_TCL)

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)

estimate_parasitics -placement

# Setup, and hold at the scan hops' margin on every path
repair_timing_helper

# Hold at the functional margin on every path but the scan hops
repair_functional_hold

# One pass of hold repair puts one buffer on each failing endpoint; a hop
# that needs two gets its second here.
repair_timing_helper -hold

detailed_placement -max_displacement $::env(LEGALIZER_REACH)
check_placement -verbose
