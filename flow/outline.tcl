# Core and die outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}

# The floorplan check reads these back from the placed database.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbIntProperty_create $block synthesized_clock_gates $gates

# A frozen outline in CORE_AREA and DIE_AREA is kept as it is.
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
  set width [expr {$core_x2 - $core_x1}]
  set height [expr {$core_y2 - $core_y1}]
} else {
  # The core height is a whole number of 8-row steps (2.16 um). A macro whose
  # bottom sits on such a step has its M4 pins on the M4 tracks (0.048 um
  # pitch), and 1.5 times the height is a whole number of sites.
  set step 2.16
  set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
  set aspect $::env(OUTLINE_ASPECT)
  set target [expr {($cell_area + $macro_area) / $utilization}]
  set height [expr {$step * round(sqrt($target / $aspect) / $step)}]
  set width [expr {$aspect * $height}]

  # The margin is a whole step too, so the core corner is on every grid.
  set margin $step
  set core_x1 $margin
  set core_y1 $margin
  set core_x2 [expr {$margin + $width}]
  set core_y2 [expr {$margin + $height}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x1 $core_y1 $core_x2 $core_y2]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]]
}

puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $width $height [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts "outline: CORE_AREA $::env(CORE_AREA)"
puts "outline: DIE_AREA $::env(DIE_AREA)"
