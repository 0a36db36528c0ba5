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

# Early leaves on the global routes

# The tree step judges the skew at the registers on the placement estimate,
# which reads the clock's spread narrower than the global routes and the
# routed database do: in run 33 the step brought every leaf to
# within 40 ps of the latest register, and the global routes gave 70.5 ps
# of skew at SS, the routed first closure 74.1 ps. The global routes track
# the routed figure within 4 ps (runs 32 and 33), so every leaf with a
# register earlier than the latest register less the clock report's skew
# limit at SS plus 15 ps gets stages ahead of it here, as in the tree step
# (procedure raise_early_leaves): 4 ps for the routed database, up to 8 ps
# for the kit-update ECO's raised capacitance (run 32: the latest register
# 11.9 ps later, the port registers 4.3 ps) and 3 ps to spare. Each early
# net's early registers get a buffer of their own by their centroid: a
# stage ahead of a leaf buffer at its input pin unloads the wire up to it,
# and on run 33's global routes three lane 0 leaves came in up to 23 ps
# earlier with three such stages. Each round is routed again in full (22 s
# on run 33's database) before its parasitics are read. The pass comes
# after the hold passes and the power recovery, since the resizer's hold
# repair stopped on an inconsistent parasitics state (EST-0104) after it,
# with the new nets routed in full or by the incremental global route; so
# the hold that these stages cost on the paths into the delayed registers
# is not repaired on the global routes, and the closure check and the
# closure ECO stage judge and repair it on the routed database.
source [file join [file dirname [info script]] clock_procs.tcl]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_SS)] ? $::env(CLOCK_SKEW_LIMIT_SS) : 70.0}]
set registers [registers_below [[[ord::get_db_block] findBTerm clk] getNet] 1]
set latest [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm max}]]
raise_early_leaves [expr {$latest - $skew_limit + 15.0}] $latest clkgrt \
  {} {global_route -congestion_iterations 30; estimate_parasitics -global_routing} split
detailed_placement -max_displacement $::env(LEGALIZER_REACH)
global_route -congestion_iterations 30
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
