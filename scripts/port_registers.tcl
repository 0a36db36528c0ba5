# Stream port registers by their pins, and the m_axis_tready path

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]
source [file join $layout_scripts .. flow port_cells.tcl]

set misses 0
if {[catch load_layout message]} {
  puts "port registers: $message"
  exit 1
}

# Limits from the specification, section Budgets at the slow corner
set distance_limit [setting PORT_REGISTER_LIMIT 20]
set ready_budget [setting READY_BUDGET 472]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Distance from each pin to its registers' data pins
set map [port_register_map $block]
if {[dict size $map] == 0} {
  puts "OVER no stream port found"
  exit 1
}
set distances {}
set hold_total 0
foreach name [lsort -dictionary [dict keys $map]] {
  set entry [dict get $map $name]
  foreach problem [dict get $entry other] {
    puts "OVER $name reaches $problem"
    incr misses
  }
  set registers [dict get $entry registers]
  if {![llength $registers]} {
    puts "OVER $name has no port register"
    incr misses
    continue
  }
  set bterm [$block findBTerm $name]
  lassign [port_pin_xy $bterm] pin_x pin_y
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach register $registers {
    set data [lindex [port_signal_pins $register [expr {$input ? "INPUT" : "OUTPUT"}]] 0]
    if {$input} {
      set data [$register findITerm D]
    }
    lassign [$data getAvgXY] found x y
    if {!$found} {
      puts "OVER $name: no shape on [$register getName]/[[$data getMTerm] getName]"
      incr misses
      continue
    }
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    lappend distances $distance
    set holds 0
    foreach gate [dict get $entry gates] {
      incr holds [regexp {^hold[0-9]+$} [$gate getName]]
    }
    incr hold_total $holds
    puts [format "info %-22s %-44s %7.1f um, %d gates between, %d of them hold buffers" $name \
      [$register getName] $distance [llength [dict get $entry gates]] $holds]
    if {$distance > $distance_limit} {
      puts [format "OVER %s: %s stands %.1f um from the pin (at most %s um)" $name [$register getName] \
        $distance $distance_limit]
      incr misses
    }
  }
}
if {[llength $distances]} {
  puts [format "info %d port registers of %d ports, %.1f .. %.1f um from their pins, median %.1f um" \
    [llength $distances] [dict size $map] [tcl::mathfunc::min {*}$distances] \
    [tcl::mathfunc::max {*}$distances] [median $distances]]
}
puts "info $hold_total hold buffers between the stream pins and their registers"

# Stream slack at this corner: the pin-to-register and register-to-pin
# paths of each stream, and the part of its budget that m_axis_tready uses
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

foreach {label from to} {
  "ingress inputs to registers" {s_axis_tdata* s_axis_tvalid s_axis_tlast} {}
  "ingress register to s_axis_tready" {} {s_axis_tready}
  "egress registers to outputs" {} {m_axis_tdata* m_axis_tvalid m_axis_tlast}
  "m_axis_tready to registers" {m_axis_tready} {}
} {
  set args {}
  if {$from ne ""} {
    lappend args -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend args -to [get_ports $to]
  }
  set slack [worst_slack {*}$args]
  if {$slack eq ""} {
    puts "OVER $label: no timed path"
    incr misses
    continue
  }
  puts [format "info %-36s worst slack %7.1f ps" $label $slack]
}
judge "m_axis_tready budget used (ps)" [expr {$ready_budget - [worst_slack -from [get_ports m_axis_tready]]}] $ready_budget

puts "port registers: corner $layout_corner, $misses over"
exit [expr {$misses > 0}]
