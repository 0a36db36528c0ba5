# Clock gates where the tree can balance them, SRAM clocks off the tree

set block [ord::get_db_block]

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_centre {inst x y} {
  set box [$inst getBBox]
  set x [expr {round($x - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($y - ([$box yMax] - [$box yMin]) / 2.0)}]
  $inst setLocation $x $y
}

# SRAM clock gates

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. Each SRAM's clock gate drives only the macro's clock
# pin, so we take the gate's clock pin off the tree here and hang it on the
# register tree once that is built (clock_tree.tcl). The gate goes by the
# macro's clock pin at the top of its channel, so that its output wire is
# short and the branch to it is the one the SRAM pair had without gates.
#
# The wrapper's ICGx1 takes about 130 ps more than a buffer to drive the
# macro's 25 fF clock pin at the slow corner, and no net of the register
# tree was then early enough for a pair. The gate is sized up here, since
# the resizer leaves clock gates alone.
set sram_gate_master ICGx4_ASAP7_75t_L
if {[[ord::get_db] findMaster $sram_gate_master] eq "NULL"} {
  error "pre cts: no $sram_gate_master in the libraries"
}
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "pre cts: [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "pre cts: the clock of [$inst getName] comes from no clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  set pin [$gate findITerm CLK]
  dict set ::sram_clock_nets [$gate getName] [[$pin getNet] getName]
  $pin disconnect

  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {!$found} {
    error "pre cts: no shape on [$inst getName]/clk"
  }
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set width [expr {[[$gate getBBox] xMax] - [[$gate getBBox] xMin]}]
  move_centre $gate [expr {$x + $side * $width}] [expr {$y - 1.5 * [$block getDbUnitsPerMicron]}]
}
puts "pre cts: [dict size $::sram_clock_nets] SRAM clock gates taken off [lsort -unique [dict values $::sram_clock_nets]]"

# Register clock gates at the centroid of their registers

# The placer puts a gate between its enable logic and its registers, up to
# 100 um from some of them. At the centroid its leaf wires are short and
# alike, and the tree builder reaches it with a trunk of the same length as
# the register clusters around it. Detailed placement in the stage
# legalizes the move.
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[dict exists $::sram_clock_nets [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [instance_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  lassign [instance_centre $inst] old_x old_y
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  move_centre $inst $x $y
  set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / [$block getDbUnitsPerMicron]}]
  incr moved
}
puts [format "pre cts: %d clock gates moved to the centroid of their registers, %.1f um on average" \
  $moved [expr {$moved ? $distance / $moved : 0.0}]]
