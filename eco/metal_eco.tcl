# Revision 1 in the metal layers, on the kit-update ECO's final database
#
# Environment: the flow's, plus METAL_ECO_START (results folder of the
# kit-update ECO) and KIT_DIR (banned cells and raised rules).

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/eco_route.tcl

set start_dir $::env(METAL_ECO_START)
foreach file [list $start_dir/6_final.odb $start_dir/6_final.sdc] {
  if {![file isfile $file]} {
    error "metal_eco: no $file"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $start_dir/6_final.odb
read_sdc $start_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# Netlist walking

# The output pin on a net, or of an instance
proc output_iterm {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cell_function {master} {
  return [regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} [$master getName] ""]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# The net ahead of a chain of buffers
proc before_buffers {net} {
  while 1 {
    set driver [output_iterm $net]
    if {$driver eq "" || [cell_function [[$driver getInst] getMaster]] ne "BUF"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Source register of a pin through buffers and inverters, with the number
# of inversions from the register's output, or "" for any other source
proc pin_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set function [cell_function [$inst getMaster]]
    if {$function eq "BUF" || $function eq "INV"} {
      incr inversions [expr {$function eq "INV"}]
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[is_register $inst]} {
      return [list $inst $inversions]
    }
    return ""
  }
  return ""
}

# Gates that drive a net, back to registers, ties and ports, each with the
# pins by which it is reached: a dict of instance name to instance
proc driving_cone {net depth} {
  set cone {}
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [output_iterm $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[is_register $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Registers by their RTL names, without the escapes and the cell suffix
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name]} {
    error "metal_eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([bc][0-9]+_[0-9]+)_} [$inst getName] -> group]} {
    dict set spares [$inst getName] [list $inst $group]
  }
}
set tie_low_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_tie_low [$net getName]]} {
    lappend tie_low_nets $net
  }
}
puts "metal_eco: [dict size $spares] spare cells in [llength $tie_low_nets] groups"

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a function to a point
proc take_spare {function x y {cell *}} {
  set best ""
  set best_distance 0
  dict for {name entry} $::spares {
    lassign $entry inst group
    if {[cell_function [$inst getMaster]] ne $function || [dict exists $::used $name]} continue
    if {![string match $cell [[$inst getMaster] getName]]} continue
    if {![spare_is_free $inst]} continue
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free spare $function"
  }
  dict set ::used [$best getName] $function
  puts [format "metal_eco: spare %s for %s, %.1f um away" [$best getName] $function \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $best
}

# A constant from the nearest group: the TIELO's net, or a new net on the
# nearest free TIEHI
proc constant_net {value x y} {
  if {$value} {
    set best ""
    set best_distance 0
    dict for {name entry} $::spares {
      set tie [lindex $entry 0]
      if {[cell_function [$tie getMaster]] ne "TIEHI"} continue
      lassign [location $tie] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
    set net [[$best findITerm H] getNet]
    if {$net eq "NULL"} {
      dict set ::used [$best getName] TIEHI
      set net [odb::dbNet_create [ord::get_db_block] "metal_[$best getName]"]
      metal_connect [$best findITerm H] $net
    }
    return $net
  }
  set best ""
  set best_distance 0
  foreach net $::tie_low_nets {
    lassign [location [[output_iterm $net] getInst]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Every connection that changes is logged, and the nets on both sides are
# routed again.
set changed_nets {}
set changes {}
proc metal_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach side [list $old $net] {
    if {$side ne "NULL"} {
      $side setDoNotTouch 0
      dict set ::changed_nets [$side getName] $side
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  lappend ::changes [list [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A spare in place of a gate: the same inputs, with from_pin on a new net,
# and a new output net
proc copy_gate {gate} {
  lassign [location $gate] x y
  set spare [take_spare [cell_function [$gate getMaster]] $x $y]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$spare findITerm [[$iterm getMTerm] getName]]
      metal_connect $input [$iterm getNet]
      dict lappend ::copy_inputs [[$iterm getNet] getName] $input
    }
  }
  set output [odb::dbNet_create [ord::get_db_block] "metal_[$spare getName]"]
  metal_connect [output_iterm $spare] $output
  return $spare
}

set copy_inputs {}

# The global router follows every connection made from here on, and routes
# the nets that change when the edits end.
set guides [eco_save_guides]
set used {}
global_route -start_incremental

# 1. The FIFO write word
#
# Each bit of the word is one net into the D pins of the 16 entry flops.
# Revision 0 takes slot bits 23:0 from sample bits 23:0 and slot bits 31:24
# from sample bit 23; revision 1 takes slot bits 31:8 from sample bits 23:0
# and puts 0 in slot bits 7:0.
set cones {}
set roots {}
for {set bit 0} {$bit < 64} {incr bit} {
  set root ""
  for {set entry 0} {$entry < 16} {incr entry} {
    set flop [find_register "u_egress/g_entry\[$entry\].word\[$bit\]"]
    set net [before_buffers [[$flop findITerm D] getNet]]
    if {$root eq ""} {
      set root $net
    } elseif {$net ne $root} {
      error "metal_eco: FIFO bit $bit has more than one write net"
    }
  }
  dict set roots $bit $root
  dict set cones $bit [driving_cone $root 6]
}

# Which bits' cones each gate serves
set users {}
dict for {bit cone} $cones {
  foreach name [dict keys $cone] {
    dict lappend users $name $bit
  }
}

# A gate serves a bit alone when no other bit's cone holds it and every
# load of its output is in that bit's cone or is the write net's.
proc serves_alone {gate bit} {
  if {[llength [dict get $::users [$gate getName]]] > 1} {
    return 0
  }
  set net [[output_iterm $gate] getNet]
  if {$net eq [dict get $::roots $bit]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists [dict get $::cones $bit] [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# The next gate of a bit's cone after a gate, through buffers, with the
# input pin that reads it
proc next_in_cone {gate bit} {
  set net [[output_iterm $gate] getNet]
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists [dict get $::cones $bit] [$inst getName]]} continue
      if {[cell_function [$inst getMaster]] eq "BUF"} {
        set buffer $inst
      } else {
        return [list $inst [[$iterm getMTerm] getName]]
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set net [[output_iterm $buffer] getNet]
  }
}

proc sample_register {bit slot_bit} {
  if {$bit < 32} {
    return [find_register "u_egress/even_sample\[$slot_bit\]"]
  }
  return [find_register "u_interpolator/sample\[$slot_bit\]"]
}

for {set bit 0} {$bit < 64} {incr bit} {
  set slot_bit [expr {$bit % 32}]
  set old_source [expr {min($slot_bit, 23)}]
  set new_source [expr {$slot_bit - 8}]
  if {$old_source == $new_source} continue

  # the pin of the cone that reads the old sample bit, buffers and
  # inverters taken as wires
  set old_register [sample_register $bit $old_source]
  set found {}
  dict for {name gate} [dict get $cones $bit] {
    if {[cell_function [$gate getMaster]] in {BUF INV}} continue
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set source [pin_source $iterm]
      if {$source ne "" && [lindex $source 0] eq $old_register} {
        lappend found [list $gate $iterm [lindex $source 1]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: FIFO bit $bit reads sample bit $old_source at\
      [lmap entry $found {[[lindex $entry 1] getInst] getName}]"
  }
  lassign [lindex $found 0] gate pin inversions

  # A gate that other bits' cones share is copied onto a spare, and so is
  # every gate after it on the way to the write net, up to the first that
  # serves this bit alone. Buffers between them are left out of the copy.
  set path [list [list $gate ""]]
  while {![serves_alone [lindex $path end 0] $bit]} {
    set next [next_in_cone [lindex $path end 0] $bit]
    if {$next eq ""} {
      error "metal_eco: FIFO bit $bit, no way from [[lindex $path end 0] getName] to its write net"
    }
    lappend path $next
  }
  set copy ""
  foreach step $path {
    lassign $step inst input
    if {$copy ne ""} {
      metal_connect [$inst findITerm $input] [[output_iterm $copy] getNet]
    }
    if {$step eq [lindex $path end]} break
    set copy [copy_gate $inst]
    if {$step eq [lindex $path 0]} {
      set pin [$copy findITerm [[$pin getMTerm] getName]]
    }
  }
  set copies [expr {[llength $path] - 1}]

  # the new source: the register eight bits down in the same polarity, or
  # the constant that a 0 sample bit gives. The register's output is QN.
  lassign [location [$pin getInst]] x y
  if {$new_source < 0} {
    set net [constant_net [expr {($inversions + 1) % 2}] $x $y]
  } else {
    set register [sample_register $bit $new_source]
    set net [[$register findITerm QN] getNet]
    if {$inversions % 2} {
      set inverter ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_function [[$iterm getInst] getMaster]] eq "INV"} {
          set inverter [$iterm getInst]
        }
      }
      if {$inverter eq ""} {
        set inverter [take_spare INV $x $y]
        metal_connect [$inverter findITerm A] $net
        metal_connect [$inverter findITerm Y] [odb::dbNet_create $block "metal_[$inverter getName]"]
      }
      set net [[$inverter findITerm Y] getNet]
    }
  }
  puts "metal_eco: FIFO bit $bit from [expr {$new_source < 0 ? "constant" : "sample bit $new_source"}]\
    at [[$pin getInst] getName]/[[$pin getMTerm] getName], $copies gates copied"
  metal_connect $pin $net
}

# The copies' other inputs join nets that already drive their own loads,
# such as the inverted header_push on an INVx1 with 18 loads. Where a net
# gains several copies, they hang on a spare BUFx4f by their centroid
# instead, to keep the net's slew: with the eight NAND2 copies on that
# INVx1 directly, 65 um away at worst, the global routes gave 723 ps of
# slew (run 30's development copy).
dict for {name pins} $copy_inputs {
  set net [$block findNet $name]
  set pins [lmap pin $pins {expr {[$pin getNet] eq $net ? $pin : [continue]}}]
  if {[llength $pins] < 2} continue
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [location [$pin getInst]] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  set buffer [take_spare BUF $x $y BUFx4f*]
  metal_connect [$buffer findITerm A] $net
  set output [odb::dbNet_create $block "metal_[$buffer getName]"]
  metal_connect [$buffer findITerm Y] $output
  foreach pin $pins {
    metal_connect $pin $output
  }
  puts "metal_eco: [$buffer getName] drives the [llength $pins] copies' pins from $name"
}

# 2. The revision field
#
# Header bits 51:48 are constant 0 in revision 0, and a tie cell feeds the
# header side of each write bit. Revision 1 puts 1 in bit 48.
foreach bit {48} {
  set found {}
  dict for {name gate} [dict get $cones $bit] {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set driver [output_iterm $net]
      if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]
          && ![string match spare_* [[$driver getInst] getName]]} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: header bit $bit reads a tie cell at [llength $found] pins"
  }
  set pin [lindex $found 0]
  lassign [location [$pin getInst]] x y
  puts "metal_eco: header bit $bit from 1 at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  metal_connect $pin [constant_net 1 $x $y]
}

set file [open $::env(RESULTS_DIR)/metal_eco_changes.tsv w]
puts $file "instance\tpin\tnet_before\tnet_after"
foreach change $changes {
  puts $file [join $change "\t"]
}
close $file
puts "metal_eco: [llength $changes] pins reconnected, [dict size $used] spares used,\
  [dict size $changed_nets] nets to route"

# 3. Global routes of the changed nets
#
# The changed nets lose their wires and get new global routes. Every other
# net keeps its wires, held as fixed wiring while the router works.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt

# 4. Hold and slew of the changed nets on their global routes
#
# A load of a changed net whose hold slack falls under HOLD_SLACK_MARGIN
# gets the nearest free spare buffer in front of it, and one that a spare
# drives with a slew over the Liberty limit less SLEW_MARGIN gets a spare
# buffer halfway from its driver. The new nets get their global routes, up
# to three rounds. A net with its own driver gains one load at most, and
# its slew is left to sign-off, since the global routes read such nets far
# slower than sign-off's extraction (the inverted header_push, 308 ps on the
# global routes, with one load more than in release 1.2's signed-off ECO).
set_propagated_clock [all_clocks]
proc changed_loads {} {
  set loads {}
  dict for {name net} $::changed_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set slew_target [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set short {}
  set slow {}
  set worst_hold 1e30
  set worst_setup 1e30
  set worst_slew 0.0
  set rows {}
  foreach iterm [changed_loads] {
    set driver [output_iterm [$iterm getNet]]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set pin [sta_pin $iterm]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $hold]} {
      set worst_hold [expr {min($worst_hold, $hold)}]
      if {$hold < $hold_margin} {
        lappend short $iterm
      }
    }
    if {[string is double -strict $setup]} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {[string is double -strict $slew]} {
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $slew_target && $driver ne "" && [string match spare_* [[$driver getInst] getName]]} {
        lappend slow $iterm
      }
    }
    lappend rows [list $setup $hold $slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  }
  foreach row [lrange [lsort -real -index 0 [lmap row $rows {expr {[string is double -strict [lindex $row 0]] ? $row : [continue]}}]] 0 4] {
    puts [format "metal_eco:   setup %.1f hold %s slew %s at %s on %s" {*}$row]
  }
  puts [format "metal_eco: changed loads on the global routes, worst setup %.1f ps, hold %.1f ps, slew %.1f ps,\
    %d under the hold margin, %d over the slew target" $worst_setup $worst_hold $worst_slew [llength $short] [llength $slow]]
  if {![llength $short] && ![llength $slow]} break
  if {$round == 3} {
    error "metal_eco: hold or slew missed after two rounds of spare buffers"
  }
  global_route -start_incremental
  foreach iterm [concat $short $slow] reason [concat [lrepeat [llength $short] hold] [lrepeat [llength $slow] slew]] {
    lassign [location [$iterm getInst]] x y
    set net [$iterm getNet]
    if {$reason eq "slew"} {
      lassign [location [[output_iterm $net] getInst]] driver_x driver_y
      set buffer [take_spare BUF [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] BUFx4f*]
    } else {
      set buffer [take_spare BUF $x $y BUFx2*]
    }
    metal_connect [$buffer findITerm A] $net
    set output [odb::dbNet_create $block "metal_[$buffer getName]"]
    metal_connect [$buffer findITerm Y] $output
    metal_connect $iterm $output
    puts "metal_eco: [$buffer getName] ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for $reason"
  }
  global_route -end_incremental
}

dict for {name net} $changed_nets {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
    error "metal_eco: $name has no global route"
  }
}

# 5. Detailed routing of the changed nets alone

route_held_nets $changed_nets metal_eco $::env(REPORTS_DIR)/5_route_drc.rpt
eco_restore_guides $guides $changed_nets

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "metal_eco: wrote $::env(RESULTS_DIR)/5_route.odb"
