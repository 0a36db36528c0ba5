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

# The router rips up and routes again the nets in the windows that it works,
# whether they have guides or not (run 19). For the route, every signal net
# that is not in route becomes a special net, whose wires the router takes
# as fixed, with its wires copied into special wiring and its guides gone.
proc hold_wires {route} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
    if {$wire eq "NULL"} continue

    set special [odb::dbSWire_create $net ROUTED]
    # A via's box is made from the via and its place, a segment's from its
    # layer and corners.
    foreach shape [eco_wire_shapes $wire] {
      odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
    }
    $wire detach
  }

  # With the access points that the routed database stores, the router
  # crashed on the pins of held nets (dbITerm::setAccessPoint, run 19), so
  # they go, as in a database read from DEF, and the router makes its own.
  set block [ord::get_db_block]
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $held
}

# The held nets get their own wires back and are ordinary nets again; the
# router marks their pins special, which they are not.
proc release_wires {held} {
  foreach {net wire} $held {
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    if {$wire ne "NULL"} {
      $net destroySWires
      $wire attach $net
    }
  }
}

foreach {name net} $nets {
  puts "route_repair: routing $name again"
  if {[llength [$net getGuides]] == 0} {
    error "route_repair: $name has no global route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held [hold_wires $nets]
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -droute_end_iter 20 -verbose 1
puts "route_repair: routing took [expr {([clock seconds] - $start) / 60}] min,\
  [detailed_route_num_drvs] violations left by the router's count"
release_wires $held
if {![design_is_routed]} {
  error "route_repair: nets left unrouted"
}
# Every other net gets its global route back, for a later ECO to keep.
eco_restore_guides $guides $nets
write_db $results/5_route.odb
puts "route_repair: wrote $results/5_route.odb"
