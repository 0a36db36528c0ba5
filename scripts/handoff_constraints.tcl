# Constraints of one mode, written against a routed database at one corner

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

load_layout
write_sdc -no_timestamp $::env(HANDOFF_SDC)
