# Spare cell groups over the logic band

# A later functional change is made in the metal layers alone, from these
# cells. Each group stands at the centre of one cell of a grid over the
# logic band, its cells in adjacent rows. Every spare input is tied to the
# group's TIELO and every output is left open. Spares and tie nets are FIRM
# and dont-touch, so placement, repair, the tree builder and the ECOs keep
# them as placed.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic band: the core below the macros' halos
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set bottom [expr {$bottom - [$halo yMin]}]
    }
    set band_top [expr {min($band_top, $bottom)}]
  }
}
set band [list [$core xMin] [$core yMin] [$core xMax] $band_top]
lassign $band band_x1 band_y1 band_x2 band_y2

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {int(ceil(double($band_x2 - $band_x1) / $pitch))}]
set grid_rows [expr {int(ceil(double($band_y2 - $band_y1) / $pitch))}]
set step_x [expr {double($band_x2 - $band_x1) / $columns}]
set step_y [expr {double($band_y2 - $band_y1) / $grid_rows}]
puts [format "spare cells: band %.2f x %.2f um, %d x %d groups, %.2f x %.2f um apart" \
  [expr {double($band_x2 - $band_x1) / $dbu}] [expr {double($band_y2 - $band_y1) / $dbu}] \
  $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

set centres {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [format "b%d_%d" $column $row_index] \
      [expr {$band_x1 + ($column + 0.5) * $step_x}] [expr {$band_y1 + ($row_index + 0.5) * $step_y}]
  }
}

# Two groups in each macro channel, at a quarter and three quarters of its
# height, for the cells at the macros' pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set channels 0
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set x1 [expr {[[[lindex $west 1] getBBox] xMax] + [[[lindex $west 1] getHalo] xMax]}]
  set x2 [expr {[[[lindex $east 1] getBBox] xMin] - [[[lindex $east 1] getHalo] xMin]}]
  if {$x2 - $x1 < 5 * $dbu} continue
  foreach part {0.25 0.75} index {0 1} {
    lappend centres "c${channels}_$index" [expr {($x1 + $x2) / 2.0}] \
      [expr {$band_y2 + $part * ([$core yMax] - $band_y2)}]
  }
  incr channels
}
puts "spare cells: $channels macro channels"

# The supplies are joined here, since global_connect passes over a cell
# once it is dont-touch.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Cells of one group, tie cell first
set group_cells {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells $master
  }
}
set tie_master [lindex $group_cells 0]
if {![string match TIELO* [$tie_master getName]]} {
  error "spare cells: SPARE_MIX must start with the TIELO cell"
}

# Rows by height, and what already stands in them (taps, macros)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
  } else {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  foreach y $row_ys {
    if {$y >= $y1 && $y < $y2} {
      dict lappend taken $y [list $x1 $x2]
    }
  }
}

proc free_at {y x1 x2} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span s1 s2
    if {$x1 < $s2 && $x2 > $s1} {
      return 0
    }
  }
  return 1
}

# Place a group's cells from the centre outwards, a few per row, on the
# rows nearest the centre, and skip sites already taken.
set row_length [expr {round($::env(SPARE_ROW_LENGTH) * $dbu)}]
set spares 0
set fixed {}
foreach {group centre_x centre_y} $centres {
  set by_distance {}
  foreach y $row_ys {
    lappend by_distance [list [expr {abs($y - $centre_y)}] $y]
  }
  set nearest [lmap pair [lsort -real -index 0 $by_distance] {lindex $pair 1}]
  set cells $group_cells
  set tie_net ""
  set placed {}
  foreach y $nearest {
    if {![llength $cells]} break
    set row ""
    foreach segment [dict get $rows $y] {
      set box [$segment getBBox]
      if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
        set row $segment
      }
    }
    if {$row eq ""} continue
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + round(($centre_x - $row_length / 2.0 - $origin_x) / $site_width) * $site_width}]
    set x [expr {max($x, [$box xMin])}]
    set end [expr {min($x + $row_length, [$box xMax])}]
    while {[llength $cells] && $x < $end} {
      set master [lindex $cells 0]
      set width [$master getWidth]
      if {$x + $width > [$box xMax] || ![free_at $y $x [expr {$x + $width}]]} {
        set x [expr {$x + $site_width}]
        continue
      }
      set short [regsub {_ASAP7_75t_.*$} [$master getName] ""]
      set inst [odb::dbInst_create $block $master [format "spare_%s_%s_%d" $group $short [llength $cells]]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr spares

      if {$tie_net eq ""} {
        set tie_net [odb::dbNet_create $block "spare_${group}_tie_low"]
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      set cells [lrange $cells 1 end]
      set x [expr {$x + $width}]
    }
  }
  if {[llength $cells]} {
    error "spare cells: no room for group $group"
  }
  lappend fixed {*}$placed $tie_net
}
global_connect
foreach object $fixed {
  $object setDoNotTouch 1
}
puts "spare cells: [expr {[llength $centres] / 3}] groups, $spares cells"
