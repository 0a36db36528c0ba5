# Tap cells

# The kit's tap cell also serves as end cap, so every row segment, including
# the short ones beside the macros, ends in a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "tapcell: $taps taps"

source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
