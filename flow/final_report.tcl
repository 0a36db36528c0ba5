# Resistance of the top layers

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# on them (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Setup margin by threshold voltage on the routed layout. A metal-only ECO
# may change no cell, so it sets SETUP_MARGIN_SWAPS to 0.
source [file join [file dirname [file normalize [info script]]] setup_margin.tcl]
if {$::env(SETUP_MARGIN_SWAPS)} {
  setup_margin_apply
}
