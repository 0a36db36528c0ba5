# Procedures of the clock tree steps: the tree step at the clock tree stage
# and the early leaves on the global routes. The flow sources hooks inside
# a procedure, so the procedures read the unit and the clock buffer from
# the global namespace.
set ::clock_tree_dbu [[ord::get_db_block] getDbUnitsPerMicron]
# The flow hands CTS_BUF_LIST to the clock tree stage only; later stages
# take the buffer that flow/config.mk names there.
set ::clock_buffer [expr {[info exists ::env(CTS_BUF_LIST)] ? [lindex $::env(CTS_BUF_LIST) 0] : "BUFx16f_ASAP7_75t_L"}]

proc microns {value} {
  return [expr {double($value) / $::clock_tree_dbu}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Where a net is driven from, by a cell or a port
proc source_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_location $driver]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc arrival {iterm side} {
  return [get_property [get_pins [$iterm getName]] arrival_${side}_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm max]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Nets of the free-running tree of a clock port, from the root down to the
# first clock gate
proc free_tree {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $nets
}

# The mean location of some pins
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  return [list $x $y]
}

proc add_buffer {name master location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $::clock_tree_dbu)}] [expr {round($y * $::clock_tree_dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc connect_net {name iterms} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $net
}

proc registers_below {net {through_gates 0}} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
        set next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc delay_chain {name pin stages {master ""}} {
  set feed [$pin getNet]
  set location [pin_location $pin]
  $pin disconnect
  set insts {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [add_buffer ${name}_$stage [expr {$master eq "" ? $::clock_buffer : $master}] $location]
    [$buffer findITerm A] connect $feed
    if {$stage < $stages} {
      set feed [connect_net ${name}_net_$stage [list [$buffer findITerm Y]]]
    } else {
      connect_net ${name}_net_$stage [list [$buffer findITerm Y] $pin]
    }
    lappend insts $buffer
  }
  return $insts
}

proc undo_chain {pin insts} {
  set feed [[[lindex $insts 0] findITerm A] getNet]
  $pin disconnect
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $pin connect $feed
}

# The registers a net drives itself, and whether the net is a leaf of a
# buffer with nothing else on it
proc direct_registers {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
}

proc plain_leaf {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[llength [direct_registers $net]] == [llength [$net getITerms]] - 1}]
}

proc register_span {iterms} {
  set arrivals [lmap iterm $iterms {arrival $iterm max}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# One stage ahead of a leaf: a buffer ahead of a plain leaf's buffer, or a
# buffer of their own for the early registers of any other net. Returns the
# leaf net and what undoes the stage.
proc early_stage {net floor name mode} {
  if {$mode eq "chain" && [plain_leaf $net]} {
    set pin [[[$net getFirstOutput] getInst] findITerm A]
    return [list $net [list chain $pin [delay_chain $name $pin 1 BUFx4f_ASAP7_75t_L]]]
  }
  set loads [lmap iterm [direct_registers $net] {
    if {[arrival $iterm max] >= $floor} continue
    set iterm
  }]
  set buffer [add_buffer ${name}_1 $::clock_buffer [centroid $loads]]
  [$buffer findITerm A] connect $net
  foreach iterm $loads {
    $iterm disconnect
  }
  set leaf [connect_net ${name}_net_1 [concat [list [$buffer findITerm Y]] $loads]]
  return [list $leaf [list split $net $buffer $loads]]
}

proc undo_early_stage {undo} {
  if {[lindex $undo 0] eq "chain"} {
    undo_chain [lindex $undo 1] [lindex $undo 2]
    return
  }
  lassign $undo kind net buffer loads
  set leaf [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
}

# Early leaves

# The clock report holds the skew at the registers at SS within its limit
# and counts every register, while the gated groups are balanced by their
# mean, so a short leaf of a group can still come in far ahead of every
# other register (run 32: a leaf of five registers of lane 0, 18 ps ahead
# of all the rest, skew 84.3 ps against 70). Each net with a register
# earlier than the floor gets a stage ahead of it, up to three stages. A
# leaf driven by a buffer gets the stage ahead of its buffer. Where the net
# also feeds buffers of the tree, or has no buffer driver, its early
# registers go onto a buffer of their own by their centroid instead, which
# is then a leaf like the others. The stage ahead of a leaf buffer drives
# that buffer's input alone, so it is a BUFx4f rather than the tree's
# BUFx16f. A stage that brings a register in after the latest register
# comes off again, and a leaf still early is listed; the clock report then
# judges it. The ingress port registers' branches (clkport_*) are left as
# aimed. The caller gives the mode (chain: a plain leaf gets its stage
# ahead of its buffer; split: every net's early registers get a buffer of
# their own), a script run before each round of changes and one that
# brings the parasitics up to date after it.
proc raise_early_leaves {floor latest prefix begin update mode} {
  set registers [registers_below [[[ord::get_db_block] findBTerm clk] getNet] 1]
  set early_leaves {}
  foreach iterm $registers {
    set net [$iterm getNet]
    if {[string match clkport_* [$net getName]] || [arrival $iterm max] >= $floor} continue
    dict set early_leaves [$net getName] $net
  }

  # Each entry: the leaf net now, its registers, their span before, and
  # the stages with what undoes each
  set early {}
  dict for {name net} $early_leaves {
    set loads [lmap iterm [direct_registers $net] {
      if {[arrival $iterm max] >= $floor && ($mode ne "chain" || ![plain_leaf $net])} continue
      set iterm
    }]
    dict set early $name [dict create net $net loads $loads before [register_span $loads] stages {}]
  }
  set pending [dict keys $early]
  set count 0
  for {set round 1} {$round <= 3 && [llength $pending]} {incr round} {
    uplevel #0 $begin
    foreach name $pending {
      lassign [early_stage [dict get $early $name net] $floor ${prefix}_$count $mode] leaf undo
      incr count
      dict set early $name net $leaf
      dict set early $name stages [concat [dict get $early $name stages] [list [list $undo $leaf]]]
    }
    uplevel #0 $update
    set next {}
    set undone 0
    foreach name $pending {
      lassign [register_span [dict get $early $name loads]] low high
      if {$high > $latest} {
        lassign [lindex [dict get $early $name stages] end] undo
        if {!$undone} {
          uplevel #0 $begin
        }
        undo_early_stage $undo
        set stages [lrange [dict get $early $name stages] 0 end-1]
        dict set early $name stages $stages
        if {[llength $stages]} {
          dict set early $name net [lindex $stages end 1]
        } elseif {[lindex $undo 0] eq "split"} {
          dict set early $name net [lindex $undo 1]
        }
        incr undone
      } elseif {$low < $floor} {
        lappend next $name
      }
    }
    if {$undone} {
      uplevel #0 $update
    }
    set pending $next
  }
  set still 0
  dict for {name entry} $early {
    lassign [dict get $entry before] before_low before_high size
    lassign [register_span [dict get $entry loads]] low high
    if {$low < $floor} {
      incr still
    }
    puts [format "clock tree: %d stages ahead of %d early registers of %s, %.1f .. %.1f ps (%.1f .. %.1f ps before), %s" \
      [llength [dict get $entry stages]] $size $name $low $high $before_low $before_high \
      [expr {$low < $floor ? [format "still before %.1f ps" $floor] : "in range"}]]
  }
  puts [format "clock tree: %d early leaves against a floor of %.1f ps (latest register %.1f ps), %d still early" \
    [dict size $early] $floor $latest $still]
}
