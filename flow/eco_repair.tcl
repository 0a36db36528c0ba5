# ECO on the routed database: port buffers, slew and hold repair
#
# Reads the routed database of another flow variant (ECO_SOURCE, results
# folder) and writes this variant's 5_route.odb and 5_route.sdc, from which
# the flow's own finishing steps make the final database and GDS. Cells that
# the ECO neither adds nor resizes stay where they are. Only the nets whose
# pins changed or moved are routed again globally, and every signal net is
# routed again in detail from its global route (see eco_route.tcl).
#
# Environment: the flow's, plus ECO_SOURCE (results folder of the routed
# variant), ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent). Hold is repaired
# with the flow's margins by class (flow/hold_repair.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
source [file join [file dirname [file normalize [info script]]] hold_repair.tcl]

set source_dir $::env(ECO_SOURCE)
foreach name {5_route.odb 5_route.sdc 6_final.spef} {
  if {![file exists $source_dir/$name]} {
    error "eco: no $name in $source_dir"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/5_route.odb
read_sdc $source_dir/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The flow's extraction of the routed database, at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# What each instance was before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_instance_state $inst]
}

# The incremental global route gave every net a new global route in run
# 12, so the signed-off ones are kept for the nets that the ECO leaves alone.
set signed_off_guides [eco_save_guides]
remove_fillers
global_route -start_incremental

# 1. Ports: a signal port whose net meets anything but one buffer gets a
# buffer of its own beside its pin.
set added 0
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + round(0.27 * $dbu)), [$core yMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "port_buffer_$name"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "port_net_$name"]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  puts "eco: buffer beside [$bterm getName]"
  incr added
}
puts "eco: $added port buffers added"

# 2. Slew and capacitance, with the margins that the flow now uses
puts "eco: before repair"
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# Hold as the flow repairs it: every path at HOLD_SLACK_MARGIN, the scan
# hops between leaves of one parent buffer at SCAN_HOP_HOLD_MARGIN, every
# other path but the hops on one clock leaf at FUNCTIONAL_HOLD_MARGIN, then
# a second buffer where a hop needs one
repair_timing_helper -hold
repair_functional_hold
repair_timing_helper -hold

# 3. Legalize only what is new or resized; everything else is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# 4. Nets whose pins changed or moved lose their wires and are routed again
# globally; every other net gets its signed-off global route back, so that
# the router lays it on the layers of its signed-off wires. Then every
# signal net is routed again in detail from its global route.
set touched [eco_touched_nets $before]
puts "eco: [dict size $touched] nets to route again globally"
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: [eco_restore_guides $signed_off_guides $touched] nets given back their signed-off global routes"

eco_route eco
