# Router violations that sign-off's routing check found in an ECO's final
# database, cleared by routing their nets again with every other wire held
#
# The detailed route of the kit-update ECO in run 20 ended with no violation
# by the router's own count, yet sign-off's routing check of the final
# database found one: an M3 corner spacing between two nets that it routed,
# g_lane[2].u_lane/net9683 and net9686 (run 21). The router's check of the
# database as written is no guide here: on an eighth of the signed-off first
# closure, which passes sign-off, it reports 88 violations. So the nets come
# from sign-off's report (flow/routing_nets.py, file ROUTE_REPAIR_NETS).
# They lose their wires in RESULTS_DIR/5_route.odb and are routed again from
# their global routes while every other net's wires are held, and the
# database is written back for the flow's finishing steps and a new check.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set block [ord::get_db_block]

set nets {}
set file [open $::env(ROUTE_REPAIR_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    error "route_repair: no signal net $name"
  }
  dict set nets $name $net
}
close $file
if {[dict size $nets] == 0} {
  error "route_repair: no net in $::env(ROUTE_REPAIR_NETS)"
}

# Holding a net takes its global route, which goes back afterwards, for a
# later ECO to keep.
set guides [eco_save_guides]

foreach {name net} $nets {
  puts "route_repair: routing $name again"
  if {[llength [$net getGuides]] == 0} {
    error "route_repair: $name has no global route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_held_nets $nets route_repair $::env(REPORTS_DIR)/5_route_repair_drc.rpt
# Every other net gets its global route back, for a later ECO to keep.
eco_restore_guides $guides $nets
write_db $results/5_route.odb
puts "route_repair: wrote $results/5_route.odb"
