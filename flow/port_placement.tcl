# Stream port registers by their pins
#
# The specification keeps the port registers within 20 um of their pins,
# which the placer alone does not do: in the first closure they stood up to
# 127 um away, and the s_axis_tlast path bound setup. Before global
# placement we put each port register, and the gates between it and its pin
# other than buffers, on the row next to its pin, in a few columns by the
# core edge, and lock them so that the placer builds the rest around them.
# The hook after global placement frees them again for repair and
# legalization, which move them by a few sites at most. Buffers are left to
# the placer, since the stage removes the synthesized ones and buffers the
# ports itself after this hook.

source [file join [file dirname [file normalize [info script]]] port_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set row_ys {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_ys $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_ys]]

proc port_row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "port placement: no row at $y"
}

# Columns in from each side edge, in um from the core edge
set columns {2.0 6.5 11.0}

set ::port_locked {}
set taken {}
set placed 0
set map [port_register_map $block]
set ports [lsort -command {apply {{a b} {
  expr {[lindex [port_pin_xy [[ord::get_db_block] findBTerm $a]] 1] - [lindex [port_pin_xy [[ord::get_db_block] findBTerm $b]] 1]}
}}} [dict keys $map]]

foreach name $ports {
  set entry [dict get $map $name]
  if {[llength [dict get $entry other]] || [llength [dict get $entry registers]] != 1} {
    error "port placement: $name has registers [llength [dict get $entry registers]], other [dict get $entry other]"
  }
  set register [lindex [dict get $entry registers] 0]
  set bterm [$block findBTerm $name]
  lassign [port_pin_xy $bterm] pin_x pin_y
  set west [expr {abs($pin_x - [$core xMin]) < abs($pin_x - [$core xMax])}]
  set side [expr {$west ? "west" : "east"}]

  # Nearest free row in the next column of this side
  set column [expr {[dict exists $taken $side count] ? [dict get $taken $side count] % [llength $columns] : 0}]
  dict set taken $side count [expr {$column + 1}]
  set offset [expr {round([lindex $columns $column] * $dbu)}]
  set candidates [lsort -command [list apply {{pin a b} {expr {abs($a - $pin) - abs($b - $pin)}}} $pin_y] $row_ys]
  set row_y ""
  foreach y $candidates {
    if {![dict exists $taken $side $column $y]} {
      set row_y $y
      break
    }
  }
  if {$row_y eq ""} {
    error "port placement: no free row for $name"
  }
  dict set taken $side $column $row_y 1

  # Register at the column, its gates on the pin side of it
  set gates {}
  foreach gate [dict get $entry gates] {
    if {![string match BUF* [[$gate getMaster] getName]] && $gate ni $::port_locked} {
      lappend gates $gate
    }
  }
  set width [[$register getMaster] getWidth]
  foreach gate $gates {
    incr width [expr {[[$gate getMaster] getWidth] + $site_width}]
  }
  if {$west} {
    set x [expr {[$core xMin] + $offset}]
    set sequence [concat [lreverse $gates] [list $register]]
  } else {
    set x [expr {[$core xMax] - $offset - $width}]
    set sequence [concat [list $register] $gates]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  foreach inst $sequence {
    $inst setOrient [port_row_orient $block $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    lappend ::port_locked $inst
    incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  incr placed
}
puts "port placement: $placed port registers and [expr {[llength $::port_locked] - $placed}] gates locked by their pins"
