# Leakage and area recovery on the global routes

# SLVT cells go to their LVT twins, then cells go one size down, wherever
# every path through the cell keeps the flow's setup repair margin. Clock
# cells, registers and clock gates stay as they are. A change is kept only
# if the cell's worst setup slack, and its driver's, stay at or above the
# margin, and, for a smaller cell, its output slew stays inside the slew
# repair margin.

set block [ord::get_db_block]
set ::margin $::env(SETUP_SLACK_MARGIN)
set ::slew_limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

# The flow's own bars on cell use
set ::banned $::env(DONT_USE_CELLS)
proc usable {master} {
  foreach pattern $::banned {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Masters by function stem and flavour, smallest first
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive suffix flavour]} continue
    if {![usable $master]} continue
    dict lappend sizes "$stem$suffix $flavour" [list $drive $master]
  }
}
dict for {key list} $sizes {
  dict set sizes $key [lmap entry [lsort -integer -index 0 $list] {lindex $entry 1}]
}

proc worst_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells that drive a cell's inputs, whose delay its input pins load
proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [concat [list $iterm] [[$iterm getNet] getITerms]] {
      set sta_pin [sta::find_pin [$pin getName]]
      set slew [get_property $sta_pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# A change stands if the cell and the cells driving it keep the margin and,
# for a smaller cell, its output slew stays inside the slew repair margin.
proc holds {inst check_slew} {
  if {[worst_slack $inst] < $::margin} {
    return 0
  }
  foreach driver [drivers $inst] {
    if {[worst_slack $driver] < $::margin} {
      return 0
    }
  }
  return [expr {!$check_slew || [output_slew $inst] <= $::slew_limit}]
}

# Changes are made in rounds: every candidate whose slack clears the margin
# by the round's guard band changes at once, the timing is updated, and the
# changes that broke the margin are undone until none does. One change at a
# time with a timing update each took about 70 ms a cell. A guard band of
# 25 ps at least leaves room for the small change that a cell's new input
# capacitance makes on its neighbours' paths: rounds at 10 and 0 ps kept
# 102 cells and undid 3,917 on the last release's database (run 24), and
# left the worst path 0.2 ps inside the margin.
proc change_in_rounds {what changes check_slew} {
  set kept 0
  foreach guard {60.0 25.0} {
    set round {}
    foreach change $changes {
      lassign $change inst master
      if {[$inst getMaster] ne $master && [worst_slack $inst] >= $::margin + $guard} {
        lappend round [list $inst [$inst getMaster] $master]
      }
    }
    foreach change $round {
      lassign $change inst old new
      $inst swapMaster $new
    }
    set undone 0
    while {[llength $round]} {
      # A swap drops the parasitics of the cell's nets, so the wires count
      # only once they are estimated again.
      estimate_parasitics -global_routing
      set broken {}
      set good {}
      foreach change $round {
        if {[holds [lindex $change 0] $check_slew]} {
          lappend good $change
        } else {
          lappend broken $change
        }
      }
      if {![llength $broken]} break
      foreach change $broken {
        lassign $change inst old
        $inst swapMaster $old
      }
      incr undone [llength $broken]
      set round $good
    }
    estimate_parasitics -global_routing
    incr kept [llength $round]
    puts [format "power recovery: %s, guard %.0f ps: %d kept, %d undone" $what $guard [llength $round] $undone]
  }
  return $kept
}

proc slvt_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "%d of %d cells SLVT (%.2f%%), %.1f um2" $slvt $cells [expr {100.0 * $slvt / $cells}] $area]
}
puts "power recovery: before, [slvt_share]"

# Candidates, most slack first
estimate_parasitics -global_routing
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive suffix flavour]} continue
  if {![dict exists $sizes "$stem$suffix $flavour"]} continue
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|DECAP|FILL|TAP)} [$master getName]]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} continue
  set slack [worst_slack $inst]
  if {$slack >= $::margin} {
    lappend candidates [list $slack $inst $stem$suffix $drive $flavour]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts [format "power recovery: %d cells with %.0f ps of setup slack or more" [llength $candidates] $::margin]

# SLVT to LVT
set changes {}
foreach candidate $candidates {
  lassign $candidate slack inst stem drive flavour
  if {$flavour ne "SL"} continue
  set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin ne "NULL" && [usable $twin]} {
    lappend changes [list $inst $twin]
  }
}
set swapped [change_in_rounds "SLVT to LVT" $changes 0]
puts "power recovery: $swapped of [llength $changes] SLVT cells swapped for their LVT twins"

# One size down, in the cell's present flavour, in place, so the smaller
# cell must be no wider. XOR2x1 and XNOR2x1 are one site wider than their
# x2 twins, the only such pairs in the kit; swapped in place they overlapped
# their neighbours, and the router left 43 M1 spacing violations at them
# (run 26).
set changes {}
foreach candidate $candidates {
  lassign $candidate slack inst stem
  set master [$inst getMaster]
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  set list [dict get $sizes "$stem $flavour"]
  set index [lsearch $list $master]
  if {$index <= 0} continue
  set target [lindex $list [expr {$index - 1}]]
  if {[$target getWidth] <= [$master getWidth]} {
    lappend changes [list $inst $target]
  }
}
set smaller [change_in_rounds "one size down" $changes 1]
puts "power recovery: $smaller of [llength $changes] cells one size down"
puts "power recovery: after, [slvt_share]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
