# Hold passes on the global routes

# The stage's own repair makes one pass of hold repair at the scan hops'
# margin; the functional paths get theirs here, then hops that need a second
# buffer get it.
source [file join [file dirname [info script]] hold_repair.tcl]

global_route -start_incremental
repair_functional_hold
repair_timing_helper -hold
detailed_placement -max_displacement $::env(LEGALIZER_REACH)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

estimate_parasitics -global_routing

# SLVT to LVT and smaller cells where setup keeps its margin
source [file join [file dirname [info script]] power_recovery.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
