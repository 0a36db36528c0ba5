# Clock insertion delay and skew at the registers and at the SRAM clock pins

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set misses 0
if {[catch load_layout message]} {
  puts "clock report: $message"
  exit 1
}

# Limits in ps at this corner
set insertion_limit [setting CLOCK_INSERTION_LIMIT 450]
set skew_limit [setting CLOCK_SKEW_LIMIT 100]
set sram_late_limit [setting SRAM_LATE_LIMIT 0]

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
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
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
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

# Registers of each clock. Clock gates and SRAMs are no registers here.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    lappend arrivals [late_arrival $pin]
    lappend slews [get_property $pin slew_max_rise]
  }
  if {![llength $arrivals]} {
    puts "clock report: clock $name reaches no register"
    exit 1
  }
  lassign [summary $arrivals] earliest mean latest
  puts [format "info %-44s %6d registers, arrival %6.1f .. %6.1f ps, mean %6.1f ps, slew up to %5.1f ps" \
    "clock $name" [llength $arrivals] $earliest $latest $mean [tcl::mathfunc::max {*}$slews]]
  judge "$name insertion delay (ps)" $latest $insertion_limit
  judge "$name skew at the registers (ps)" [expr {$latest - $earliest}] $skew_limit
}

# An SRAM clock may be early against the registers that take its read data,
# never late.
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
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
  puts [format "info %-44s arrival %6.1f ps, slew %5.1f ps, %d registers take its data at %6.1f .. %6.1f ps" \
    $name $arrival [get_property $pin slew_max_rise] [llength $captures] $earliest $latest]
  judge "$name after its first register (ps)" [expr {$arrival - $earliest}] $sram_late_limit
}
if {$srams != 8} {
  puts "OVER found $srams SRAMs, expected 8"
  incr misses
}

puts "clock report: corner $layout_corner, $misses over"
exit [expr {$misses > 0}]
