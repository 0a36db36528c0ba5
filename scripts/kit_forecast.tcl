# Setup and hold of a routed database, extracted with the given rules, at one corner

source $::env(SCRIPTS_DIR)/load.tcl

# With several corners loaded, a generated clock's latency and the views'
# clock-to-output mix them, so each corner gets a session of its own.
if {[llength $::env(CORNERS)] != 1} {
  error "kit_forecast: CORNERS must name one corner, not '$::env(CORNERS)'"
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set database $::env(FORECAST_DB)
set rules $::env(FORECAST_RULES)
set spef $::env(FORECAST_SPEF)
foreach file [list $database $rules $::env(DESIGN_SDC)] {
  if {![file isfile $file]} {
    error "kit_forecast: no $file"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $database

# Extraction

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
log_cmd read_spef $spef

# Constraints of the mode against the built tree

# The results folder's SDC is the flow mode, written with scan_en free and
# the port budgets tied to the register picked then, whatever SIGNOFF_MODE
# says. The mode is therefore read from the design's own SDC, against this
# extraction and corner, as sign-off reads it.
set ::clock_tree_built 1
log_cmd source $::env(DESIGN_SDC)
report_parasitic_annotation

# Worst and total negative slack

set label "$::env(SIGNOFF_MODE) $::env(CORNERS)"
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "kit_forecast: %s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints  (%s)" \
    $label $check $worst $total $failing $rules]
}

# Worst paths

puts "worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1

puts "worst hold paths"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1
