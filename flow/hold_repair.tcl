# Hold repair in two classes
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
# such a hop, from lane 7 to lane 5. Hops across leaves, and the hop from
# each scan_in port, are therefore repaired at the functional margin.
#
# Every path gets HOLD_SLACK_MARGIN (the flow's own repair passes read it);
# the functional paths, every hold check but those at SI pins of same-leaf
# hops, then get FUNCTIONAL_HOLD_MARGIN in a pass of their own. For that
# pass the same-leaf hops leave the hold check by a false path, which the
# pass takes back at once.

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

# SI pins whose hop starts at a flop on the same clock leaf net
proc same_leaf_scan_hops {} {
  set scan_data [get_pins -quiet */SI]
  if {![llength $scan_data]} {
    error "hold repair: no SI pins, so the flops were not swapped"
  }
  set same {}
  set across 0
  foreach pin $scan_data {
    set si [sta::sta_to_db_pin $pin]
    set capture [$si getInst]
    set launch [hop_launch_flop $si]
    if {$launch ne "NULL"
        && [[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
      lappend same $pin
    } else {
      incr across
    }
  }
  puts [format "hold repair: %d scan hops on one clock leaf, %d across leaves or from a port" \
    [llength $same] $across]
  if {![llength $same]} {
    error "hold repair: no scan hop on a single clock leaf"
  }
  return $same
}

proc repair_functional_hold {} {
  set hops [same_leaf_scan_hops]
  set_false_path -hold -to $hops
  log_cmd repair_timing -hold -verbose \
    -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN)
  unset_path_exceptions -hold -to $hops
}
