# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, which is no layer of the
# stack. The tree is routed on the middle layers, so we take M5's figures.
set_wire_rc -clock -layer M5
