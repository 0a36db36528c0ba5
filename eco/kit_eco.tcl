# Kit update ECO on the signed-off database
#
# Environment: the flow's, plus KIT_ECO_START (results folder of the signed-off
# variant), KIT_DIR (banned cells and raised rules from eco/banned_cells.py and
# scripts/kit_capacitance.py) and KIT_ECO_SETUP_MARGIN (ps).

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/hold_repair.tcl
source $flow_dir/eco_route.tcl

set start_dir $::env(KIT_ECO_START)
set kit_dir $::env(KIT_DIR)
foreach file [list $start_dir/6_final.odb $start_dir/6_final.sdc $kit_dir/banned.txt $kit_dir/rcx_patterns.rules] {
  if {![file isfile $file]} {
    error "kit_eco: no $file"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set file [open $kit_dir/banned.txt]
set banned {}
foreach line [split [string trim [read $file]] "\n"] {
  lappend banned [lindex [split $line "\t"] 0]
}
close $file
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# Raised extraction of the signed-off layout, at both corners
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set start_spef $::env(RESULTS_DIR)/kit_eco_start.spef
write_spef $start_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start_spef
}

puts "kit_eco: signed-off layout at the raised capacitance"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_instance_state $inst]
}

remove_fillers

# 1. Banned cells
#
# An SLVT sequential cell is swapped for its LVT twin in place. A banned
# gate is split in two: the main gate keeps the instance's name and origin,
# and a second gate beside it drives the main gate's input named by @ in the
# table below (B of AOI21 and OAI21, A of NOR3 and NOR2). Each option keeps
# some inputs on the main gate, so they see one stage as before. We take
# the option that keeps the input with the least setup slack there.
set options {
  AOI211 {
    {{A1 A2} AOI21x1 {A1 A1 A2 A2 B @ Y Y} OR2x2 {A B B C Y @}}
    {{B C} NOR3x1 {A @ B B C C Y Y} AND2x2 {A A1 B A2 Y @}}
  }
  AOI22 {
    {{A1 A2} AOI21x1 {A1 A1 A2 A2 B @ Y Y} AND2x2 {A B1 B B2 Y @}}
    {{B1 B2} AOI21x1 {A1 B1 A2 B2 B @ Y Y} AND2x2 {A A1 B A2 Y @}}
  }
  OAI22 {
    {{A1 A2} OAI21x1 {A1 A1 A2 A2 B @ Y Y} OR2x2 {A B1 B B2 Y @}}
    {{B1 B2} OAI21x1 {A1 B1 A2 B2 B @ Y Y} OR2x2 {A A1 B A2 Y @}}
  }
  AOI221 {
    {{A1 A2} AOI21x1 {A1 A1 A2 A2 B @ Y Y} AO21x1 {A1 B1 A2 B2 B C Y @}}
    {{B1 B2} AOI21x1 {A1 B1 A2 B2 B @ Y Y} AO21x1 {A1 A1 A2 A2 B C Y @}}
    {{C} NOR2x1 {A @ B C Y Y} AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y @}}
  }
}
set twins {_SL _L}

proc kit_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "kit_eco: no cell $name in the kit"
  }
  return $master
}

proc kit_connect {inst pins nets} {
  foreach {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "kit_eco: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [dict get $nets $key]
  }
}

set swapped 0
set split 0
set second_index 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned} continue
  set name [$inst getName]

  if {![regexp {^([A-Z]+[0-9]*)(x[0-9p]+)_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> function drive flavour]} {
    error "kit_eco: cannot read the cell name $master_name"
  }

  set twin [string map $twins $master_name]
  if {![dict exists $options $function] && $twin ne $master_name && $twin ni $banned} {
    $inst swapMaster [kit_master $twin]
    puts "kit_eco: $name $master_name -> $twin"
    incr swapped
    continue
  }
  if {![dict exists $options $function]} {
    error "kit_eco: no replacement for $master_name ($name)"
  }

  # Input nets and slack
  set nets {}
  set worst_pin ""
  set worst_slack 1e30
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_name [$mterm getName]
    dict set nets $pin_name [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set slack [get_property [sta::find_pin "$name/$pin_name"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $pin_name
      }
    }
  }
  set choice [lindex [dict get $options $function] 0]
  foreach option [dict get $options $function] {
    if {$worst_pin in [lindex $option 0]} {
      set choice $option
    }
  }
  lassign $choice direct main_cell main_pins second_cell second_pins

  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  incr second_index
  dict set nets @ [odb::dbNet_create $block "kit_eco_net_$second_index"]
  set main [odb::dbInst_create $block [kit_master ${main_cell}_ASAP7_75t_$flavour] $name]
  set second [odb::dbInst_create $block [kit_master ${second_cell}_ASAP7_75t_$flavour] "kit_eco_$second_index"]
  foreach new [list $main $second] {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
  }
  kit_connect $main $main_pins $nets
  kit_connect $second $second_pins $nets
  incr split
}
global_connect
puts "kit_eco: $split gates split in two, $swapped cells swapped for their twins"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    error "kit_eco: [$inst getName] is still a banned [[$inst getMaster] getName]"
  }
}

# 2. Legalize only what is new. Every cell of the start database keeps its
# place, as sign-off's frozen placement check asks. A cell that repair made
# wider keeps its origin where the sites to its right are free; otherwise it
# takes the SLVT twin of its start cell, which has the start cell's
# footprint, or the start cell itself where the twin is barred. A cell
# whose start cell is banned (the main gate of a split) and that does not
# fit is left to the legalizer, and counted. In run 26
# the legalizer moved two such cells, a BUFx3 made BUFx4f and an INVx1 made
# INVx2, and the frozen check failed.
proc kit_fit_grown_cells {before} {
  set block [ord::get_db_block]
  set fixed {}
  set spans {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} continue
    if {![dict exists $before $name] && $status ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      # A cell of the start database by its start width: one that grew
      # into its neighbour is the one that does not fit.
      set width [expr {[$box xMax] - [$box xMin]}]
      if {[dict exists $before $name]} {
        set width [[kit_master [lindex [dict get $before $name] 0]] getWidth]
      }
      dict lappend spans [$box yMin] [list [$box xMin] [expr {[$box xMin] + $width}] $name]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set kept 0
  set changed 0
  set unfit {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set was [kit_master [lindex [dict get $before $name] 0]]
    set master [$inst getMaster]
    if {[$master getWidth] <= [$was getWidth]} continue
    lassign [$inst getLocation] x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set fits 0
    foreach row [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
      if {[lindex $row 0] <= $x && $x_end <= [lindex $row 1]} {
        set fits 1
      }
    }
    foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
      lassign $span x0 x1 other
      if {$other ne $name && $x0 < $x_end && $x < $x1} {
        set fits 0
      }
    }
    foreach box $fixed {
      lassign $box x0 y0 x1 y1
      if {$x0 < $x_end && $x < $x1 && $y0 < $y_end && $y < $y1} {
        set fits 0
      }
    }
    if {$fits} {
      incr kept
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_(L|R|SL)$} [$was getName] _SL]]
    if {$twin eq "NULL" || [$twin getName] in $::banned || [$twin getWidth] != [$was getWidth]} {
      set twin $was
    }
    if {[$twin getName] in $::banned} {
      puts "kit_eco: $name [$master getName] does not fit in place and its start cell is banned; the legalizer places it"
      dict set unfit $name 1
      continue
    }
    puts "kit_eco: $name [$master getName] does not fit in place, [$twin getName] instead"
    $inst swapMaster $twin
    incr changed
  }
  puts "kit_eco: $kept wider cells fit in place, $changed went back to their start footprint,\
    [dict size $unfit] left to the legalizer"
  return $unfit
}

proc legalize_new_cells {before} {
  set unfit [kit_fit_grown_cells $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"
        || [dict exists $unfit $name]} continue
    lassign [dict get $before $name] was x y orient
    if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts "kit_eco: $name left its start place, and goes back"
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize_new_cells $before

# 3. Repair at the raised capacitance
#
# A net that the ECO leaves alone is timed on the raised extraction of its
# signed-off wires. Only the nets that the split rewired or whose pins the
# legalization moved, and those that repair changes, are timed on a new
# global route.
set touched [eco_touched_nets $before]

# The global router leaves out a net that has wires, and the resizer then
# finds no global route for it once repair changes it (RSZ-0074). So every
# signal wire goes before the global route. The signed-off global routes
# are kept, to go back on the nets that the ECO leaves alone.
set signed_off_guides [eco_save_guides]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_eco.rpt
estimate_parasitics -global_routing

# The extraction less the touched nets, which it numbers by database id.
# Reading it replaces the estimates, so the touched nets are left without
# parasitics. The resizer estimates such a net on the global route when it
# first looks at it, and repair_design looks at every driver.
set ids {}
foreach {name net} $touched {
  dict set ids "*[$net getId]" 1
}
set kept_spef $::env(RESULTS_DIR)/kit_eco_kept.spef
set input [open $start_spef]
set output [open $kept_spef w]
set skip 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set skip [dict exists $ids [lindex $line 1]]
  }
  if {!$skip} {
    puts $output $line
  } elseif {$line eq "*END"} {
    set skip 0
  }
}
close $input
close $output

# A coupling capacitance between a kept net and a pin that the split
# removed names a pin that no longer exists, and is left out.
suppress_message STA 1652
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $kept_spef
}
unsuppress_message STA 1652

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

puts "kit_eco: after slew repair, [dict size $touched] nets on the global route, the rest extracted"
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup, then hold as the flow repairs it: every path at HOLD_SLACK_MARGIN,
# the scan hops between leaves of one parent buffer at SCAN_HOP_HOLD_MARGIN,
# every other path but the hops on one clock leaf at FUNCTIONAL_HOLD_MARGIN,
# then a second buffer where a hop needs one. The flow's procedures keep
# SETUP_SLACK_MARGIN while they repair hold, so it is set to the ECO's own
# setup margin, which is lower than the flow's 45 ps.
set ::env(SETUP_SLACK_MARGIN) $::env(KIT_ECO_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
repair_functional_hold
repair_timing_helper -hold

puts "kit_eco: after repair, nets that repair changed on the global route, the rest as before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
legalize_new_cells $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_eco_repair.rpt

estimate_parasitics -global_routing
puts "kit_eco: after legalization, every net on the global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_instance_state $inst]} {
    incr changed
  }
}
puts "kit_eco: $changed instances new, resized or moved"

# 4. Detailed routing, fill and the routed database
#
# A net that the ECO left alone gets its signed-off global route back, so
# the router lays it on the layers of its signed-off wires, whose raised
# extraction repair timed it on. In run 14 the whole block took a new
# global route. A net that the ECO did not change there, the SDFHx1 output
# u_window_store/_0203_ (87 um, 210.6 ps of slew in the signed-off layout),
# moved its 59 um run from M3 to M5, where extraction gave it 21.4 fF
# against 16.8 fF by the layers' estimate that repair used: 309.8 ps at
# sign-off, inside the 20% margin that repair keeps below the 320 ps limit.
set touched [eco_touched_nets $before 0]
puts "kit_eco: [dict size $touched] nets changed,\
  [eco_restore_guides $signed_off_guides $touched] nets given back their signed-off global routes"
eco_route kit_eco
