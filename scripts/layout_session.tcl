# One corner and one mode of a layout database, for the own checks

set layout_scripts [file dirname [file normalize [info script]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A check that can't load its database fails.
proc load_layout {} {
  global layout_corner layout_mode layout_db

  set layout_db [setting LAYOUT_DB [setting RESULTS_DIR .]/6_final.odb]
  set layout_corner [setting LAYOUT_CORNER slow]
  set layout_mode [setting LAYOUT_MODE func]
  if {![file exists $layout_db]} {
    error "no database at $layout_db"
  }

  # Liberty of one corner, as sign-off reads them
  set kit [dict create slow WC typical TC fast BC]
  if {![dict exists $kit $layout_corner]} {
    error "unknown corner $layout_corner, expected one of [dict keys $kit]"
  }
  set libraries [concat $::env([dict get $kit $layout_corner]_NLDM_LIB_FILES) [setting ADDITIONAL_LIBS ""]]
  foreach library $libraries {
    read_liberty $library
  }
  read_db $layout_db
  source [setting LAYER_PARASITICS_FILE $::env(PLATFORM_DIR)/setRC.tcl]

  # Parasitics: a given SPEF, else extracted when routed, else estimated
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # The final report writes its extraction beside the final database.
  set spef [setting LAYOUT_SPEF ""]
  if {$spef eq "" && $routed && [file exists [file rootname $layout_db].spef]} {
    set spef [file rootname $layout_db].spef
  }
  if {$spef ne ""} {
    read_spef $spef
    set source "SPEF $spef"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set source "extracted"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
  } else {
    estimate_parasitics -placement
    set source "placement estimate"
  }

  # Constraints of the mode, against the built tree
  set ::SIGNOFF_MODE $layout_mode
  set ::clock_tree_built 1
  read_sdc [setting DESIGN_SDC $::layout_scripts/../flow/dsd2pcm.sdc]
  set_propagated_clock [all_clocks]

  puts "layout: $layout_db"
  puts "layout: corner $layout_corner, mode $layout_mode, parasitics from $source"
}

# Report a figure against its limit and count the misses
proc judge {name value limit {sense max}} {
  set over [expr {$sense eq "max" ? $value > $limit : $value < $limit}]
  puts [format "%-4s %-40s %10.2f  (%s %s)" [expr {$over ? "OVER" : "ok"}] $name $value \
    [expr {$sense eq "max" ? "at most" : "at least"}] $limit]
  if {$over} {
    incr ::misses
  }
}
