# Clock insertion delay and skew at the registers, by gated group, and the intended early branches

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]
source [file join $layout_scripts .. flow port_cells.tcl]

set misses 0
if {[catch load_layout message]} {
  puts "clock report: $message"
  exit 1
}

# Limits in ps at this corner
set insertion_limit [setting CLOCK_INSERTION_LIMIT 450]
set skew_limit [setting CLOCK_SKEW_LIMIT 100]

# The SRAM rule holds with no margin: each SRAM clock pin must come in by
# the earliest clock arrival of the registers that take its read data. The
# tree step aims each pair earlier than that by the margin that the clock
# tree hook sets and gives its reason for, so this limit takes no setting.
set sram_late_limit 0.0

set block [ord::get_db_block]

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

# Registers that take an SRAM's read data, through logic only
proc read_captures {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[is_register $master]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Clock tree cells of a clock port, and the group of every register: the
# clock gate that it hangs behind, or the port itself
proc walk_tree {port} {
  set counts [dict create buffers 0 inverters 0 loads 0 gates 0]
  set group {}
  set leaves {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list [list $root $port]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net owner
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[is_register $master]} {
        dict set group [$inst getName] $owner
        incr registers
        continue
      }
      set output {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {[string match ICG* [$master getName]]} {
        dict incr counts gates
        if {$output ne ""} {
          lappend queue [list $output [$inst getName]]
        }
      } elseif {$output eq "" || [llength [$output getITerms]] < 2} {
        dict incr counts loads
      } else {
        dict incr counts [expr {[string match INV* [$master getName]] ? "inverters" : "buffers"}]
        lappend queue [list $output $owner]
      }
    }
    if {$registers} {
      lappend leaves $registers
    }
  }
  return [list $counts $group $leaves]
}

# Ingress port registers, which come in early on purpose
set ingress {}
dict for {name entry} [port_register_map $block] {
  if {![string match s_axis_* $name]} continue
  foreach register [dict get $entry registers] {
    dict set ingress [$register getName] 1
  }
}

# Registers of each clock. Clock gates and SRAMs are no registers here.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set others {}
  set early {}
  set slews {}
  set by_group {}
  lassign [walk_tree $name] counts group leaves
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    set arrival [late_arrival $pin]
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max_rise]
    if {[dict exists $ingress [$inst getName]]} {
      lappend early $arrival
      continue
    }
    lappend others $arrival
    if {![dict exists $group [$inst getName]]} {
      puts "OVER [$inst getName] is not reached from the port $name"
      incr misses
      continue
    }
    set owner [dict get $group [$inst getName]]
    dict lappend by_group $owner $arrival
  }
  if {![llength $arrivals]} {
    puts "clock report: clock $name reaches no register"
    exit 1
  }
  lassign [summary $arrivals] earliest mean latest
  puts [format "info %-44s %6d registers, arrival %6.1f .. %6.1f ps, mean %6.1f ps, slew up to %5.1f ps" \
    "clock $name" [llength $arrivals] $earliest $latest $mean [tcl::mathfunc::max {*}$slews]]
  set sizes [lsort -integer $leaves]
  puts [format "info %-44s %d buffers, %d inverters, %d dummy loads, %d clock gates, %d leaf nets of %d to %d registers (median %d)" \
    "clock $name tree" [dict get $counts buffers] [dict get $counts inverters] [dict get $counts loads] \
    [dict get $counts gates] [llength $sizes] [lindex $sizes 0] [lindex $sizes end] \
    [lindex $sizes [expr {[llength $sizes] / 2}]]]

  # Groups by clock gate, against the mean of all registers
  foreach owner [lsort -dictionary [dict keys $by_group]] {
    lassign [summary [dict get $by_group $owner]] low average high
    puts [format "info group %-38s %6d registers, arrival %6.1f .. %6.1f ps, mean %+6.1f ps against the clock" \
      $owner [llength [dict get $by_group $owner]] $low $high [expr {$average - $mean}]]
  }

  # The ingress port registers hang on branches of their own, ahead of the
  # mean, because their input delay counts from the mean clock arrival and
  # their paths hold only an input buffer and a gate, with no room for hold
  # delay. The skew limit counts them; the figure without them is given too.
  if {[llength $early]} {
    lassign [summary $early] low average high
    puts [format "info early %-38s %6d registers, arrival %6.1f .. %6.1f ps, mean %+6.1f ps against the clock" \
      "ingress port registers" [llength $early] $low $high [expr {$average - $mean}]]
    puts "info early ingress port registers: reason, their input delay counts from the mean clock arrival and their paths leave no room for hold delay"
    lassign [summary $others] low average high
    puts [format "info %-44s %6d registers, arrival %6.1f .. %6.1f ps, skew %5.1f ps" \
      "clock $name without them" [llength $others] $low $high [expr {$high - $low}]]
  }

  judge "$name insertion delay (ps)" $latest $insertion_limit
  judge "$name skew at the registers (ps)" [expr {$latest - $earliest}] $skew_limit
}

# An SRAM clock may be early against the registers that take its read data,
# never late, since a late one eats into stage R.
puts "info early SRAM clock pins: reason, a late SRAM clock eats into stage R, an early one only into the address paths"
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set name [$inst getName]
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    puts "OVER $name has no clock"
    incr misses
    continue
  }
  set captures {}
  foreach register [read_captures $inst] {
    lappend captures [late_arrival [get_pins "[$register getName]/CLK"]]
  }
  if {![llength $captures]} {
    puts "OVER no register takes the read data of $name"
    incr misses
    continue
  }
  set pin [get_pins "$name/clk"]
  set arrival [late_arrival $pin]
  lassign [summary $captures] earliest mean latest
  puts [format "info early %-38s arrival %6.1f ps, slew %5.1f ps, %d registers take its data at %6.1f .. %6.1f ps" \
    $name $arrival [get_property $pin slew_max_rise] [llength $captures] $earliest $latest]
  judge "$name after its first register (ps)" [expr {$arrival - $earliest}] $sram_late_limit
}
if {$srams != 8} {
  puts "OVER found $srams SRAMs, expected 8"
  incr misses
}

puts "clock report: corner $layout_corner, $misses over"
exit [expr {$misses > 0}]
