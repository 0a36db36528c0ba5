# Kit update ECO on the signed-off database
#
# Environment: the flow's, plus KIT_ECO_START (results folder of the signed-off
# variant), KIT_DIR (banned cells and raised rules from eco/banned_cells.py and
# scripts/kit_capacitance.py), KIT_ECO_SETUP_MARGIN and KIT_ECO_HOLD_MARGIN (ps).

source $::env(SCRIPTS_DIR)/load.tcl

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
write_spef $kit_dir/start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $kit_dir/start.spef
}

puts "kit_eco: signed-off layout at the raised capacitance"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# 1. Banned cells
#
# An SLVT sequential cell is swapped for its LVT twin in place. A banned
# gate is split in two: the main gate keeps the instance's name and origin,
# and a helper gate beside it feeds the main gate's last input (net @). Each
# option keeps some inputs on the main gate, so they see one stage as before.
# We take the option that keeps the input with the least setup slack there.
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
set helper_index 0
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
  lassign $choice direct main_cell main_pins helper_cell helper_pins

  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  incr helper_index
  dict set nets @ [odb::dbNet_create $block "kit_eco_net_$helper_index"]
  set main [odb::dbInst_create $block [kit_master ${main_cell}_ASAP7_75t_$flavour] $name]
  set helper [odb::dbInst_create $block [kit_master ${helper_cell}_ASAP7_75t_$flavour] "kit_eco_$helper_index"]
  foreach new [list $main $helper] {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
  }
  kit_connect $main $main_pins $nets
  kit_connect $helper $helper_pins $nets
  incr split
}
global_connect
puts "kit_eco: $split gates split in two, $swapped cells swapped for their twins"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    error "kit_eco: [$inst getName] is still a banned [[$inst getMaster] getName]"
  }
}

# 2. Legalize only what is new or grew; the rest is locked. A cell no wider
# than before fits where it stood, as does the main gate of each split.
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $before $name] was x y
    if {[list $x $y] eq [$inst getLocation] && [[$inst getMaster] getWidth] <= [[kit_master $was] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize_new_cells $before

# 3. Repair at the raised capacitance, on the global route
#
# The extraction above no longer fits the nets that the split rewired, and
# timing from it missed 66 endpoints on the core reset's buffer tree by up
# to 37 ps at sign-off (run 13). So every signal net loses its wires, the
# whole block is routed globally, and repair works on that estimate.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_eco.rpt
estimate_parasitics -global_routing

puts "kit_eco: after the split, on the global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(KIT_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(KIT_ECO_HOLD_MARGIN) -verbose

global_route -start_incremental
legalize_new_cells $before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_eco_repair.rpt
estimate_parasitics -global_routing

puts "kit_eco: after repair, on the global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "kit_eco: $changed instances new, resized or moved"

# 4. Detailed routing of the whole block. Kept wires and fresh guides don't
# mix here: with the wires of the untouched nets kept, the incremental
# global route still gave guides for every net, and the detailed router
# laid a second route over the first (2.3 million violations in its first
# pass, run 12). So no signal wire is kept.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "kit_eco: nets left unrouted"
}

# The kit has no diode cell, so antennas are only checked.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "kit_eco: wrote $::env(RESULTS_DIR)/5_route.odb"
