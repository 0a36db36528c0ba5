# ECO on the routed database: port buffers, slew and hold repair
#
# Reads the routed database of another flow variant (ECO_SOURCE, results
# folder) and writes this variant's 5_route.odb and 5_route.sdc, from which
# the flow's own finishing steps make the final database and GDS. Cells that
# the ECO neither adds nor resizes stay where they are. Only the nets whose
# pins changed or moved are routed again globally, and every signal net is
# routed again in detail from its global route.
#
# Environment: the flow's, plus ECO_SOURCE (results folder of the routed
# variant), ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent) and ECO_HOLD_MARGIN
# (ps).

source $::env(SCRIPTS_DIR)/load.tcl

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
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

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

# Hold, at the scan hops' margin of the flow
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# 3. Legalize only what is new or resized; everything else is locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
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

# 4. Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# 5. The other signal nets lose their wires too and keep their guides.
# A kept wire can end on its own pin's metal away from the pin's access
# points. A router pass whose window holds that end but not an access point
# then stops with DRT-1231 (no access point), even on a net the ECO left alone.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# Fill and supplies as the flow's fill step does them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"
