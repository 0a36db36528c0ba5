# Hold repair in two classes
#
# Nearly every hold buffer of run 06 (13,953 of 14,238 in run 08) sat on a
# scan hop, a flop's output wired straight to the next flop's SI pin. Before
# repair those hops missed the flow's 15 ps hold margin by 2.7 ps on average
# (9,579 endpoints, -25.9 ns in all, run 08's tree stage): it is the margin,
# not the hops, that asks for the buffers. A hop's data path only gains
# delay when it is routed, so it needs less margin than a functional path,
# whose clock and data both change between placement and extraction.
#
# Every path gets HOLD_SLACK_MARGIN (the flow's own repair passes read it);
# the functional paths, every hold check but those at SI pins, then get
# FUNCTIONAL_HOLD_MARGIN in a pass of their own. For that pass the scan hops
# leave the hold check by a false path, which the pass takes back at once.

proc repair_functional_hold {} {
  set scan_data [get_pins -quiet */SI]
  if {![llength $scan_data]} {
    error "hold repair: no SI pins, so the flops were not swapped"
  }
  set_false_path -hold -to $scan_data
  log_cmd repair_timing -hold -verbose \
    -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN)
  unset_path_exceptions -hold -to $scan_data
}
