# Setup margin on the routed database, by threshold voltage only
#
# Repair on the global routes aims SETUP_SLACK_MARGIN above zero slack, and
# the power recovery then gives back every picosecond above it. Extraction
# of the detailed routes takes more than the margin allows on a few paths:
# in run 26, sign-off at SS found +42.9 ps in the first closure and +18.7 ps
# in the kit-update ECO, where the specification's margins ask for at least
# +47.8 and +20.7 ps.
#
# Here the routed layout is extracted, and every combinational cell whose
# worst setup slack at the slow corner is under ROUTED_SETUP_TARGET goes to
# its SLVT twin. The twins share their footprint and pins, so no wire and
# no placement changes. A swap is undone if it takes the cell's hold slack
# below ROUTED_HOLD_FLOOR, or lower still where it was already below it.
# Rounds repeat on the new timing until no path is under the target or no
# cell is left to swap.
#
# Extraction drops the router's patches from the database it reads, and the
# kit-update ECO of run 27 then failed sign-off's routing check with
# thousands of spacing and area violations. So the extraction and the choice
# of cells run in an OpenROAD session of their own (setup_margin_run.tcl) on
# a copy of the database, and the final step only swaps the cells that it
# names, on the database whose wires it writes.

set ::setup_margin_dir [file dirname [file normalize [info script]]]

proc setup_margin_usable {master} {
  set name [$master getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {![dict exists $::setup_margin_banned $name]}]
}

# The kit update's banned cells, in its ECO
set ::setup_margin_banned {}
if {[info exists ::env(KIT_DIR)] && [file isfile $::env(KIT_DIR)/banned.txt]} {
  set file [open $::env(KIT_DIR)/banned.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set ::setup_margin_banned [lindex [split $line "\t"] 0] 1
  }
  close $file
}

# Worst slack over a cell's output pins; side is max or min
proc setup_margin_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The SLVT twin of a combinational cell that may change, or NULL
proc setup_margin_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return NULL
  }
  if {![regexp {_ASAP7_75t_(L|R)$} $name]
      || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|DECAP|FILL|TAP)} $name]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
  if {$twin eq "NULL" || ![setup_margin_usable $twin]
      || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

proc setup_margin_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc setup_margin_worst {} {
  return [format "worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Extracts the routed layout with the rules in RCX_RULES, then swaps in
# rounds, and writes the swaps kept to the file swaps, one cell and its
# new master a line.
proc setup_margin_restore {spef swaps_file} {
  set target $::env(ROUTED_SETUP_TARGET)
  set floor $::env(ROUTED_HOLD_FLOOR)
  set block [ord::get_db_block]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  setup_margin_read_spef $spef
  puts "setup margin: extracted, [setup_margin_worst], target $target ps"

  set tried {}
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set swaps {}
    foreach inst [$block getInsts] {
      if {[dict exists $tried [$inst getName]]} continue
      set twin [setup_margin_twin $inst]
      if {$twin eq "NULL"} continue
      if {[setup_margin_slack $inst max] < $target} {
        lappend swaps [list $inst [$inst getMaster] $twin [setup_margin_slack $inst min]]
        dict set tried [$inst getName] 1
      }
    }
    if {![llength $swaps]} {
      puts "setup margin: round $round, no cell left to swap"
      break
    }
    foreach swap $swaps {
      lassign $swap inst old new
      $inst swapMaster $new
    }
    # A swap drops the parasitics of the cell's nets; the wires are as
    # extracted, so the extraction is read again.
    setup_margin_read_spef $spef
    set undone 0
    foreach swap $swaps {
      lassign $swap inst old new hold
      set after [setup_margin_slack $inst min]
      if {$after < $floor && $after < $hold} {
        $inst swapMaster $old
        incr undone
      }
    }
    if {$undone} {
      setup_margin_read_spef $spef
    }
    set kept [expr {[llength $swaps] - $undone}]
    incr total $kept
    puts "setup margin: round $round, $kept cells to SLVT, $undone undone for hold, [setup_margin_worst]"
    if {[worst_slack -max] >= $target} break
  }
  puts "setup margin: $total cells to SLVT in all"
  report_check_types -max_slew -max_capacitance -violators
  set file [open $swaps_file w]
  foreach name [lsort [dict keys $tried]] {
    set inst [$block findInst $name]
    if {[string match *_SL [[$inst getMaster] getName]]} {
      puts $file "$name\t[[$inst getMaster] getName]"
    }
  }
  close $file
}

# In the final step: the database goes to a file, a second session chooses
# the cells, and they are swapped here.
proc setup_margin_apply {} {
  set results $::env(RESULTS_DIR)
  set copy $results/6_setup_margin.odb
  set swaps_file $results/6_setup_margin.txt
  set log $::env(LOG_DIR)/6_setup_margin.log
  file delete -force $copy $swaps_file
  write_db $copy
  set script [file join $::setup_margin_dir setup_margin_run.tcl]
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $script >& $log} message]} {
    error "setup margin: the session on $copy failed ($message), see $log"
  }
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match "setup margin:*" $line]} {
      puts $line
    }
  }
  close $file
  if {![file isfile $swaps_file]} {
    error "setup margin: no $swaps_file"
  }
  set file [open $swaps_file]
  set block [ord::get_db_block]
  set count 0
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"
        || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "setup margin: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $file
  file delete -force $copy
  puts "setup margin: $count cells swapped in the final database"
}
