# dsd2pcm constraints (ps, fF)

# The flow reads this file with no mode set. It then times the functional
# clocks with scan_en left free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "dsd2pcm.sdc: unknown mode $mode"
}

# Core clock

if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]

# Media clock

if {$mode eq "shift"} {
  set media_period 10000
} else {
  set media_period 44289
}
create_clock -name clk_media -period $media_period [get_ports clk_media]

# Both clocks

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan mode

# Sign-off holds scan_en at 0 for capture and at 1 for shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Sign-off holds scan_en at 1 while the chains shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set media_clock [at_mean_arrival clk_media]

proc port_budget {clock input_max output_max ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $input_max $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $output_max $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Scan chain 15 runs on clk_media, chains 0 to 14 on clk.
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set media_scan {scan_in[15] scan_out[15]}

if {$mode eq "shift"} {
  set tester [expr {0.5 * $clk_period}]
  port_budget $core_clock $tester $tester {s_axis_* m_axis_* rst_n scan_en}
  port_budget $core_clock $tester $tester $core_scan
  set tester [expr {0.5 * $media_period}]
  port_budget $media_clock $tester $tester {media_* rst_media_n}
  port_budget $media_clock $tester $tester $media_scan
} else {
  # Ingress stream
  port_budget $core_clock 590 590 {s_axis_*}

  # Egress stream
  port_budget $core_clock 410 410 {m_axis_*}

  # Media time
  set half [expr {0.5 * $media_period}]
  port_budget $media_clock $half $half {media_*}

  # Resets
  port_budget $core_clock 0 0 {rst_n}
  port_budget $media_clock 0 0 {rst_media_n}

  # Scan pins
  set half [expr {0.5 * $clk_period}]
  port_budget $core_clock $half $half {scan_en}
  port_budget $core_clock $half $half $core_scan
  set half [expr {0.5 * $media_period}]
  port_budget $media_clock $half $half $media_scan
}

# Media to core crossing

# The instant flag and media-alive level enter clk through three-stage
# synchronizers, and the held time is read only after the flag is seen, so
# the crossing needs no hold check and is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk_media] -to [get_clocks clk]
# Hold across the asynchronous media to core crossing is not meaningful.
set_false_path -hold -from [get_clocks clk_media] -to [get_clocks clk]

# Reset inputs

# rst_n is asserted asynchronously and feeds only its reset synchronizer,
# so its bound is one core period and it has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]

# rst_media_n likewise feeds only the media reset synchronizer.
set_max_delay $media_period -ignore_clock_latency -from [get_ports rst_media_n]
# No hold check on the asynchronous media reset.
set_false_path -hold -from [get_ports rst_media_n]

# Repair limits and scan enable in the flow

if {$mode eq "flow"} {
  # Repair splits every net of more than 32 loads. The worst slews of run 06,
  # 406 ps against 320, were on nets of 102 and 86 loads over about 40 um,
  # which one large driver could span when placed but not once routed.
  set_max_fanout 32 [current_design]

  # scan_en changes only between shift and capture, and sign-off holds it by
  # case analysis in both modes, so the flow bounds it to half a shift cycle
  # instead of a core cycle. One bound covers both clock domains.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
  # No hold check on the quasi-static scan enable.
  set_false_path -hold -from [get_ports scan_en]

  # Chain hops from flop to flop only shift at 10 ns, so their setup gets
  # the same bound, while their hold is checked as usual. At the functional
  # period the longer hops block hold repair on the chains. The scan pins
  # exist once the flops are swapped, and the tree step reads this file
  # again. The chain inputs keep their port budgets.
  set scan_data [get_pins -quiet */SI]
  if {[llength $scan_data]} {
    set_max_delay 5000 -from [all_registers] -to $scan_data
  }
}
