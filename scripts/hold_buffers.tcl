# Hold buffers of a database by the pin they finally feed
#
# Follows each hold buffer that timing repair inserted (instances named
# hold<N>, under a module's path or not) through any further hold buffers
# to the pins its chain drives, and counts the buffers by that end: a scan
# flop's SI pin, on a hop whose two flops share a clock leaf net, hang on
# two leaves of one parent buffer, or on two other leaves (timed in the
# shift mode only), a flop's data or enable pin, an SRAM pin, an output
# port, or other logic (the functional and capture modes). Pure database
# traversal; no timing.
#
# Environment: HOLD_DB, the database to read.

read_db $::env(HOLD_DB)
source [file join [file dirname [info script]] .. flow hold_repair.tcl]
set block [ord::get_db_block]

# Repair names a buffer after the module of the net that it splits, so
# inside a kept module the name carries the module's path.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# The class of the pins at the end of a hold buffer's chain
proc chain_end {inst} {
  set classes {}
  set depth 0
  set frontier [list $inst]
  while {[llength $frontier] && $depth < 64} {
    set next {}
    foreach buffer $frontier {
      set out NULL
      foreach pin [$buffer getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getSigType] eq "SIGNAL"} {
          set out [$pin getNet]
        }
      }
      if {$out eq "NULL"} {
        dict set classes unconnected 1
        continue
      }
      foreach bterm [$out getBTerms] {
        dict set classes port 1
      }
      foreach load [$out getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set cell [$load getInst]
        if {[is_hold_buffer $cell]} {
          lappend next $cell
          continue
        }
        set pin [[$load getMTerm] getName]
        if {[[$cell getMaster] isBlock]} {
          dict set classes sram 1
        } elseif {$pin eq "SI"} {
          set hop [dict create leaf "scan hop, one leaf" parent "scan hop, one parent" \
            across "scan hop, two leaves" port "scan_in port"]
          dict set classes [dict get $hop [scan_hop_class $load]] 1
        } elseif {[$cell findITerm CLK] ne "NULL"} {
          dict set classes "flop $pin" 1
        } else {
          dict set classes "other logic" 1
        }
      }
    }
    set frontier $next
    incr depth
  }
  return [lsort [dict keys $classes]]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  dict incr counts [join [chain_end $inst] " + "]
}
if {$total == 0} {
  error "hold buffers: no instance named hold<N> in $::env(HOLD_DB)"
}
puts [format "hold buffers: %d in %s" $total [file tail $::env(HOLD_DB)]]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-40s %6d" $class $count]
}
