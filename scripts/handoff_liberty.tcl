# Timing model of a routed database at one corner and mode

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# write_timing_model adds the clock port's driving cell to every arc of the
# model, so the SDC's driving cell is kept off the clock ports here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports [get_ports {clk clk_media}]
  set ports {}
  foreach port [lindex $args end] {
    if {$port ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

load_layout
set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name dsd2pcm_$layout_corner $liberty

# The SRAM views are typical only, which the header says.
set file [open $liberty]
set model [read $file]
close $file
set file [open $liberty w]
puts $file "/* dsd2pcm at the $layout_corner corner, $layout_mode mode, from $layout_db"
puts $file "   with the parasitics of [file tail $::env(LAYOUT_SPEF)]. The SRAM macros have"
puts $file "   typical-only Liberty views, so timing through them is an estimate. */"
puts -nonewline $file $model
close $file
