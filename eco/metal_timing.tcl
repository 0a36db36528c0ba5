# Slack and slew at the pins that the metal-only ECO reconnected
# Environment: the flow's, plus METAL_TIMING_DB (a final database, with its
# .sdc and .spef beside it), METAL_TIMING_PINS (the ECO's list of changed
# connections) and METAL_TIMING_OUT (the table written).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem [file rootname $::env(METAL_TIMING_DB)]
foreach file [list $::env(METAL_TIMING_DB) $stem.sdc $stem.spef $::env(METAL_TIMING_PINS)] {
  if {![file isfile $file]} {
    error "metal_timing: no $file"
  }
}
read_db $::env(METAL_TIMING_DB)
read_sdc $stem.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stem.spef
}

set file [open $::env(METAL_TIMING_PINS)]
set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file

proc format_value {value} {
  if {[string is double -strict $value]} {
    return [format "%.1f" $value]
  }
  return $value
}

# Only pins of cells that both databases hold, the spares included
set out [open $::env(METAL_TIMING_OUT) w]
puts $out "pin\tsetup_slow_ps\thold_fast_ps\tslew_slow_ps"
set block [ord::get_db_block]
foreach line $lines {
  lassign [split $line "\t"] instance pin_name
  if {[$block findInst $instance] eq "NULL"} {
    error "metal_timing: no instance $instance"
  }
  set pin [get_pins -quiet "$instance/$pin_name"]
  if {$pin eq ""} {
    error "metal_timing: no pin $instance/$pin_name"
  }
  set setup [get_property -object_type pin $pin slack_max]
  set hold [get_property -object_type pin $pin slack_min]
  set slew [get_property -object_type pin $pin slew_max]
  puts $out [join [list $instance/$pin_name [format_value $setup] [format_value $hold] [format_value $slew]] "\t"]
}
close $out

puts "metal_timing: [llength $lines] pins written to $::env(METAL_TIMING_OUT)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
