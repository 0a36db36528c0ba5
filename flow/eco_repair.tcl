# ECO on the routed database: port buffers on scan_out and slew repair
#
# Reads the routed database of another flow variant (ECO_SOURCE, results
# folder) and writes this variant's 5_route.odb and 5_route.sdc, from which
# the flow's own finishing steps make the final database and GDS. Cells that
# the ECO neither adds nor resizes stay where they are. Only the nets whose
# pins changed or moved are routed again globally, and every signal net is
# routed again in detail from its global route.
#
# Environment: the flow's, plus ECO_SOURCE (results folder of the routed
# variant) and ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent).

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

# 1. scan_out ports: the stitching joined the last flop of each chain
# straight to its pin. A buffer beside the pin now drives it.
set added 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: [$bterm getName] has no driver"
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  $buffer setLocation $x [expr {[$core yMin] + round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  incr added
}
puts "eco: $added scan_out buffers added"

# 2. Slew and capacitance, with the margins that the flow now uses
puts "eco: before repair"
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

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
