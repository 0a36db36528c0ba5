# Session of the setup margin step (setup_margin.tcl): extracts a copy of
# the final database and writes the cells to swap for the final step.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_setup_margin.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] setup_margin.tcl]
setup_margin_restore $::env(RESULTS_DIR)/6_setup_margin.spef $::env(RESULTS_DIR)/6_setup_margin.txt
