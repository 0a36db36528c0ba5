# Routing and closing steps shared by the ECOs on a routed database

# Cell, place and orientation of an instance, to compare before and after
proc eco_instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Signal nets whose pins changed: those on an instance that is new or
# differs from its state in before, and, unless unrouted is 0, those with
# pins but no wire
proc eco_touched_nets {before {unrouted 1}} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_instance_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {!$unrouted} {
    return $touched
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# Shapes of a routed wire: {via VIA X Y} for each via, {wire LAYER X1 Y1
# X2 Y2} for each segment, in database units
proc eco_wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$path_shape cget -layer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Global routes of signal nets, to give back to the nets that an ECO leaves
# alone after it has routed the block globally afresh
proc eco_save_guides {} {
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] [list $net $guides]
    }
  }
  return $saved
}

# The saved global routes go back on every net that still exists and is
# not in changed; returns the number of nets given back their guides.
proc eco_restore_guides {saved changed} {
  set block [ord::get_db_block]
  set restored 0
  foreach {name entry} $saved {
    lassign $entry net guides
    if {[dict exists $changed $name] || [$block findNet $name] ne $net} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsConnectedToTerm $to_term
      $new setIsJumper $jumper
    }
    incr restored
  }
  return $restored
}

# Detailed routing of every signal net from its global route, the antenna
# check, fill and supplies as the flow's fill step does them, and this
# variant's 5_route.odb and 5_route.sdc.
#
# Every signal net is routed again in detail. Three ways of routing only
# the nets that an ECO changed, with the other nets' wires kept, were tried
# and failed (recorded in runs 12 and 19): with the kept wires in place the
# router laid a second route over them; with guides on the changed nets
# only, its first passes still ripped up and rerouted every net in their
# windows, at the time of a whole route, and stopped on kept wires that end
# away from their pins' access points (DRT-1231); with the kept wires held
# as fixed special wiring, it cannot move them to clear a violation, needs
# a session of its own for each part of the die (DRT-0218 on a second
# route in one session), and left violations against held wires that no
# pass cleared. A net that the ECO left alone keeps its global route, so
# the router takes it along the layers and places of its signed-off wires.
proc eco_route {tag} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  puts "$tag: detailed routing took [expr {([clock seconds] - $start) / 60}] min,\
    [detailed_route_num_drvs] violations left"
  if {![design_is_routed]} {
    error "$tag: nets left unrouted"
  }

  # The kit has no diode cell, so antennas are only checked.
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  puts "$tag: wrote $::env(RESULTS_DIR)/5_route.odb"
}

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

# Detailed routing of the nets in route alone, every other wire held
proc route_held_nets {route tag drc_report} {
  set held [hold_wires $route]
  set start [clock seconds]
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  puts "$tag: routing took [expr {([clock seconds] - $start) / 60}] min,\
    [detailed_route_num_drvs] violations left by the router's count"
  release_wires $held
  if {![design_is_routed]} {
    error "$tag: nets left unrouted"
  }
}
