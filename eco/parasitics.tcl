# Wire parasitics of the kit update, for every step of the ECO

source $::env(KIT_DIR)/setRC.tcl

# Clock wires as the flow estimates them, on M5
set_wire_rc -clock -layer M5
