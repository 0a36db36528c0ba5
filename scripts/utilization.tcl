# Core utilization of a layout database

set path [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 70.0}]
if {![file exists $path]} {
  puts "utilization: no database at $path"
  exit 1
}
read_db $path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {width height} {
  return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# Fill and decap only take what the cells leave, so they don't count.
set cells 0.0
set taps 0.0
set macros 0.0
set halos 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set width [expr {[$box getDX] + [$halo xMin] + [$halo xMax]}]
      set height [expr {[$box getDY] + [$halo yMin] + [$halo yMax]}]
      set halos [expr {$halos + [area $width $height] - $size}]
    }
  } elseif {[regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $size}]
  } else {
    set cells [expr {$cells + $size}]
  }
}
set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
if {$core_area <= 0 || $cells == 0} {
  puts "utilization: no core or no cells in $path"
  exit 1
}

puts "utilization: $path"
puts [format "info core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cells $taps $macros]
set free [expr {$core_area - $macros - $halos}]
puts [format "info cells and taps over the core outside macros and halos: %.1f%%" [expr {100.0 * ($cells + $taps) / $free}]]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
set over [expr {$utilization > $limit}]
puts [format "%-4s core utilization %.1f%% (at most %s%%)" [expr {$over ? "OVER" : "ok"}] $utilization $limit]
exit $over
