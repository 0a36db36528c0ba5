# Setup and hold of a stage's database at both corners

source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc

# Parasitics from the placement, the global routes or the final extraction
if {[string match 6_* $stage]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(g_lane\[[0-9]+\]\.u_lane|u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return $name
}

# Worst and total negative slack from the failing endpoints of each corner
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
      $corner $label $worst $total [llength $paths]]
  }
}

# Failing endpoints by the units at either end
puts "failing setup endpoints at the slow corner, by start and end unit"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set groups {}
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict lappend groups $key [sta::time_sta_ui [$path slack]]
}
set rows {}
dict for {key slacks} $groups {
  lappend rows [list $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst
  puts [format "  %-64s %6d endpoints, worst %8.1f ps" $key $count $worst]
}

puts "worst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1

puts "worst hold paths at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 1
