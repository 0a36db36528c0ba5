# Abstract, netlist and parasitics of a routed database for chip integration

source $::env(SCRIPTS_DIR)/load.tcl

set database $::env(LAYOUT_DB)
set rules $::env(HANDOFF_RULES)
set out $::env(HANDOFF_OUT)
foreach file [list $database $rules] {
  if {![file isfile $file]} {
    error "handoff: no $file"
  }
}

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
log_cmd read_db $database

# Abstract

# Every layer that holds a shape is blocked over the whole block, the
# routing layers M1 to M7 and the supply mesh on M8 and M9 alike.
log_cmd write_abstract_lef -bloat_occupied_layers $out/dsd2pcm.lef

# Netlist

# Fillers, decaps and taps are physical only, so they are left out as in
# the flow's own final netlist.
log_cmd write_verilog -remove_cells [find_physical_only_masters] $out/dsd2pcm.v

# Parasitics

# The kit has one rules model for every corner, so the three corners get
# copies of one extraction. M8 and M9 get the extraction rules' resistance,
# as in the final step. The final step's hook itself is not sourced here:
# it also runs the setup step, which rewrites that step's files beside the
# database and swaps cells in this session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $rules
log_cmd write_spef $out/dsd2pcm_slow.spef
file copy -force $out/dsd2pcm_slow.spef $out/dsd2pcm_typical.spef
file copy -force $out/dsd2pcm_slow.spef $out/dsd2pcm_fast.spef
