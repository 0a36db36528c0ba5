# Hold repair in three classes
#
# Nearly every hold buffer of run 06 (13,953 of 14,238 in run 08) sat on a
# scan hop, a flop's output wired straight to the next flop's SI pin. Before
# repair those hops missed the flow's 15 ps hold margin by 2.7 ps on average
# (9,579 endpoints, -25.9 ns in all, run 08's tree stage): it is the margin,
# not the hops, that asks for the buffers. A hop's data path only gains
# delay when it is routed, so it needs less margin than a functional path,
# whose clock and data both change between placement and extraction.
#
# That holds only where both flops hang on one clock leaf net, so that their
# clock paths part at the last buffer. A hop between two leaves sees the
# skew between them, which the routed clock wires change as they change a
# functional path's: run 10's one hold miss at sign-off (-2.0 ps at FF) was
# such a hop, from lane 7 to lane 5. Between two leaves of one parent buffer
# only the last stage differs. In run 23 those hops lost at most 6.1 ps of
# hold slack between global route and sign-off, less than the worst hop on
# one leaf, so they get SCAN_HOP_HOLD_MARGIN (config.mk gives the figures).
# Hops between other leaves, and the hop from each scan_in port, keep the
# functional margin.
#
# Every path gets HOLD_SLACK_MARGIN (the flow's own repair passes read it).
# A pass at FUNCTIONAL_HOLD_MARGIN then takes every hold check but those at
# SI pins of hops on one leaf or within one parent buffer, and a pass at
# SCAN_HOP_HOLD_MARGIN adds the hops within one parent buffer, as every
# other check already has more slack. The hops that a pass leaves out leave
# the hold check by a false path, which is taken back after it.

# The flop that launches the data at a scan input, through any buffers or
# hold cells that repair put on the hop; NULL where something else drives it.
proc hop_launch_flop {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set iterm [lindex $inputs 0]
  }
  return NULL
}

# Net above the driver of a clock leaf net, or NULL for a leaf driven from
# a port. Two leaves with the same one hang on one parent buffer.
proc clock_parent {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}
        || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      return [$iterm getNet]
    }
    lappend inputs [$iterm getNet]
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Class of the scan hop into an SI pin: one leaf, two leaves of one parent
# buffer, two other leaves, or from a port or other logic
proc scan_hop_class {si} {
  set launch [hop_launch_flop $si]
  if {$launch eq "NULL"} {
    return port
  }
  set from [[$launch findITerm CLK] getNet]
  set to [[[$si getInst] findITerm CLK] getNet]
  if {$from eq $to} {
    return leaf
  }
  set parent [clock_parent $from]
  if {$parent ne "NULL" && $parent eq [clock_parent $to]} {
    return parent
  }
  return across
}

# SI pins by hop class
proc scan_hops {} {
  set scan_data [get_pins -quiet */SI]
  if {![llength $scan_data]} {
    error "hold repair: no SI pins, so the flops were not swapped"
  }
  set hops {leaf {} parent {} across {} port {}}
  foreach pin $scan_data {
    dict lappend hops [scan_hop_class [sta::sta_to_db_pin $pin]] $pin
  }
  puts [format "hold repair: scan hops %d on one leaf, %d between leaves of one parent, %d between other leaves, %d from a port" \
    [llength [dict get $hops leaf]] [llength [dict get $hops parent]] \
    [llength [dict get $hops across]] [llength [dict get $hops port]]]
  if {![llength [dict get $hops leaf]]} {
    error "hold repair: no scan hop on a single clock leaf"
  }
  return $hops
}

proc repair_functional_hold {} {
  if {$::env(SCAN_HOP_HOLD_MARGIN) > $::env(FUNCTIONAL_HOLD_MARGIN)} {
    error "hold repair: SCAN_HOP_HOLD_MARGIN above FUNCTIONAL_HOLD_MARGIN would raise the functional paths too"
  }
  set hops [scan_hops]
  set leaf_hops [dict get $hops leaf]
  set parent_hops [dict get $hops parent]

  # Functional paths, hops between other leaves and from scan_in
  set_false_path -hold -to $leaf_hops
  if {[llength $parent_hops]} {
    set_false_path -hold -to $parent_hops
  }
  log_cmd repair_timing -hold -verbose \
    -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN)

  # Hops between two leaves of one parent buffer
  if {[llength $parent_hops]} {
    unset_path_exceptions -hold -to $parent_hops
    log_cmd repair_timing -hold -verbose \
      -hold_margin $::env(SCAN_HOP_HOLD_MARGIN) \
      -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  unset_path_exceptions -hold -to $leaf_hops
}
