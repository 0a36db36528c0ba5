# Pin regions by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ports_with_prefix {block prefixes} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string match ${prefix}* $name]} {
        lappend names $name
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port starts with $prefixes"
  }
  return $names
}

set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}

set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set below_macros [expr {double($macro_bottom) / $dbu - 2.0}]
set centre [expr {($core_x1 + $core_x2) / 2}]

# Streams on the side edges, below the macro row
set_io_pin_constraint -pin_names [ports_with_prefix $block s_axis_] \
  -region [format "left:%.2f-%.2f" $core_y1 $below_macros]
set_io_pin_constraint -pin_names [ports_with_prefix $block m_axis_] \
  -region [format "right:%.2f-%.2f" $core_y1 $below_macros]

# Core clock and reset at the centre of the south edge
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [format "bottom:%.2f-%.2f" [expr {$centre - 5}] [expr {$centre + 5}]]

# Media clock, reset and time in the west half, scan in the east half
set_io_pin_constraint -pin_names [ports_with_prefix $block {clk_media rst_media_n media_}] \
  -region [format "bottom:%.2f-%.2f" $core_x1 [expr {$centre - 10}]]
set_io_pin_constraint -pin_names [ports_with_prefix $block scan_] \
  -region [format "bottom:%.2f-%.2f" [expr {$centre + 10}] $core_x2]
