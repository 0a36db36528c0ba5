# Macro row along the north core edge

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [format "%.3f" [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Window banks 0 to 3 are W0 to W3 and table banks T0 to T3, west to east.
set row {}
foreach master_name {fakeram7_256x256 fakeram_256x128} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {g_bank\W*([0-9]+)} [$inst getName] -> bank]} {
      error "macros: cannot read a bank number from [$inst getName]"
    }
    dict set banks $bank $inst
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    error "macros: expected $master_name banks 0 to 3, found [dict size $banks] ([dict keys $banks])"
  }
  foreach bank {0 1 2 3} {
    lappend row [dict get $banks $bank]
  }
}

# Channels, one for each facing pair: minimum width and the wires they carry
set channels {
  {15.0 800}
  {15.0 800}
  {10.0 410}
  {10.0 410}
}

# Every macro edge but the outer two is snapped up to the site grid, so
# room for one site each is kept back.
set macro_width 0
foreach inst $row {
  incr macro_width [[$inst getMaster] getWidth]
}
set core_width [$core dx]
set free [expr {$core_width - $macro_width - [llength $row] * $site_width}]
set needed 0
set wires 0
foreach channel $channels {
  lassign $channel minimum count
  incr needed [expr {round($minimum * $dbu)}]
  incr wires $count
}
if {$free < $needed} {
  error [format "macros: the macro row does not fit: the core is %s um wide, and the macros (%s um) and minimum channels (%s um) need %s um" \
    [microns $core_width] [microns $macro_width] [microns $needed] \
    [microns [expr {$macro_width + [llength $row] * $site_width + $needed}]]]
}

# Each channel gets its minimum and a share of the rest in proportion to
# its wires.
set spare [expr {$free - $needed}]
set widths {}
foreach channel $channels {
  lassign $channel minimum count
  lappend widths [expr {round($minimum * $dbu) + $spare * $count / $wires}]
}

# The macro bottom goes on the row grid at a point where its M4 pins fall on
# the M4 tracks, as high as the core allows.
set m4 [[$db getTech] findLayer M4]
set tracks [$block findTrackGrid $m4]
set track_y [$tracks getGridY]
set track_origin [lindex $track_y 0]
set track_pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
set pin_box [[[[lindex $row 0] getMaster] findMTerm "rd_out\[0\]"] getBBox]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set macro_height [[[lindex $row 0] getMaster] getHeight]
set rows [expr {([$core dy] - $macro_height) / $row_height}]
while {$rows >= 0} {
  set bottom [expr {[$core yMin] + $rows * $row_height}]
  if {($bottom + $pin_center - $track_origin) % $track_pitch == 0} break
  incr rows -1
}
if {$rows < 0} {
  error "macros: no row puts the macro pins on the M4 tracks"
}

# Pairs face each other: the west macro of a pair is mirrored, so both pin
# faces open into the channel between them, and the backs of neighbouring
# pairs abut.
set halo [expr {round(1.08 * $dbu)}]
set x [$core xMin]
set index 0
foreach inst $row {
  set width [[$inst getMaster] getWidth]
  if {$index == [llength $row] - 1} {
    set x [expr {[$core xMax] - $width}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  }
  if {$index % 2 == 0} {
    $inst setOrient MY
  } else {
    $inst setOrient R0
  }
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo

  set x [expr {$x + $width}]
  if {$index % 2 == 0} {
    set x [expr {$x + [lindex $widths [expr {$index / 2}]]}]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  incr index
}

set index 0
foreach {west east} $row {
  set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  set minimum [lindex $channels $index 0]
  if {$width < round($minimum * $dbu)} {
    error "macros: channel [expr {$index + 1}] is [microns $width] um wide, below its minimum of $minimum um"
  }
  incr index
}

# Channel blockages

# Logic in the channels would crowd the wires at the macro faces, so the
# global placer keeps out of them. The blockages are soft, so that the
# legalizer can still put repair and hold buffers there. A strip at the
# mouth stays open for the first register stage behind the read pins.
set mouth [expr {round(16.2 * $dbu)}]
foreach {west east} $row {
  set x1 [expr {[[$west getBBox] xMax] + $halo}]
  set x2 [expr {[[$east getBBox] xMin] - $halo}]
  set y1 [expr {$bottom + $mouth}]
  set y2 [$core yMax]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "macros: channel %s-%s %s um wide, soft blockage above y %s" \
    [[$west getMaster] getName] [[$east getMaster] getName] \
    [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] [microns $y1]]
}

foreach inst $row {
  set box [$inst getBBox]
  puts [format "macros: %-50s %-17s %-2s x %8s .. %8s  y %8s .. %8s" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
