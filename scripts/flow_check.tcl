# Floorplan and scan targets of the placed dsd2pcm database

set misses 0

proc judge {ok item detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
  if {!$ok} {
    incr ::misses
  }
}

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not set"
  }
  return $::env($name)
}

proc check_design {} {
  global dbu

  if {[info exists ::env(FLOW_CHECK_DB)]} {
    set path $::env(FLOW_CHECK_DB)
  } else {
    set path [setting RESULTS_DIR]/3_place.odb
  }
  if {![file exists $path]} {
    error "no database at $path"
  }
  read_db $path
  puts "flow check: $path"

  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Outline

  set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$property eq "NULL"} {
    error "the database does not record the synthesized cell area"
  }
  set cell_area [$property getValue]
  set macro_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set placed_area [expr {$placed_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set target [setting OUTLINE_UTILIZATION]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge [expr {abs($utilization - $target) <= 1.5}] utilization \
    [format "%.1f%% of the core from the synthesized area, target %s%% +/- 1.5" $utilization $target]
  puts [format "info  %-22s %.1f%% with the placed cells, taps and buffers" "" \
    [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

  set aspect [expr {double([$core dx]) / [$core dy]}]
  set wanted [setting OUTLINE_ASPECT]
  judge [expr {abs($aspect - $wanted) <= 0.005}] aspect \
    [format "core %s x %s um, %.4f wide to high, target %s" [um [$core dx]] [um [$core dy]] $aspect $wanted]

  # Macro row

  set row {}
  foreach {label master_name} {W fakeram7_256x256 T fakeram_256x128} {
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      if {[regexp {g_bank\W*([0-9]+)} [$inst getName] -> bank]} {
        dict set banks $bank $inst
      }
    }
    set found [lsort -integer [dict keys $banks]]
    judge [expr {$found eq {0 1 2 3}}] "$master_name banks" "found [llength $found] ($found)"
    foreach bank $found {
      lappend row [list ${label}${bank} [dict get $banks $bank]]
    }
  }
  if {[llength $row] != 8} {
    error "cannot check the macro row without its eight macros"
  }

  set by_x [lsort -integer -index 1 [lmap entry $row {
    list [lindex $entry 0] [[[lindex $entry 1] getBBox] xMin]
  }]]
  set order [lmap entry $by_x {lindex $entry 0}]
  judge [expr {$order eq {W0 W1 W2 W3 T0 T1 T2 T3}}] "macro order" "west to east: $order"

  set orients [lmap entry $row {[lindex $entry 1] getOrient}]
  judge [expr {$orients eq {MY R0 MY R0 MY R0 MY R0}}] "macro orientation" $orients

  set fixed 1
  foreach entry $row {
    if {[[lindex $entry 1] getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set fixed 0
    }
  }
  judge $fixed "macro status" [lmap entry $row {[lindex $entry 1] getPlacementStatus}]

  set gaps {}
  set on_grid 1
  set m4 [$tech findLayer M4]
  set track_y [[$block findTrackGrid $m4] getGridY]
  set track_origin [lindex $track_y 0]
  set track_pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
  foreach entry $row {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    lappend gaps [expr {[$core yMax] - [$box yMax]}]
    set pin [[[$inst getMaster] findMTerm "rd_out\[0\]"] getBBox]
    set pin_center [expr {[$box yMin] + ([$pin yMin] + [$pin yMax]) / 2}]
    if {([$box xMin] - [$core xMin]) % $site_width != 0
        || ([$box yMin] - [$core yMin]) % $row_height != 0
        || ($pin_center - $track_origin) % $track_pitch != 0} {
      set on_grid 0
    }
  }
  set worst_gap [tcl::mathfunc::max {*}$gaps]
  judge [expr {[tcl::mathfunc::min {*}$gaps] >= 0 && $worst_gap < $row_height}] "north edge" \
    "macro tops [um $worst_gap] um or less below the core's north edge"
  judge $on_grid "macro grid" "on the site and row grid, M4 pins on M4 tracks"

  set macros [lmap entry $row {lindex $entry 1}]
  set first [[lindex $macros 0] getBBox]
  set last [[lindex $macros end] getBBox]
  judge [expr {[$first xMin] >= [$core xMin] && [$last xMax] <= [$core xMax]}] "row fits" \
    "macros from x [um [$first xMin]] to [um [$last xMax]], core [um [$core xMin]] to [um [$core xMax]]"

  set abut 1
  foreach {left right} [lrange $macros 1 end-1] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {$gap < 0 || $gap >= $site_width} {
      set abut 0
    }
  }
  judge $abut "pair backs" "neighbouring pairs abut within one site"

  # Channels

  set minimums {15.0 15.0 10.0 10.0}
  set widths {}
  set wide 1
  set index 0
  foreach {west east} $macros {
    set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    lappend widths [um $width]
    if {$width < round([lindex $minimums $index] * $dbu)} {
      set wide 0
    }
    incr index
  }
  judge $wide "channel widths" "$widths um, minimums $minimums"

  # Keep-outs

  set halos 1
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $dbu} {
      set halos 0
    }
  }
  judge $halos "macro halos" "every macro has a halo of 1 um or more"

  set clear 1
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row_object [$block getRows] {
      set row_box [$row_object getBBox]
      if {[$row_box xMin] < [$box xMax] + $dbu && [$row_box xMax] > [$box xMin] - $dbu
          && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] - $dbu} {
        set clear 0
      }
    }
  }
  judge $clear "row keep-out" "no row within 1 um of a macro"

  set blocked 0
  set mouths_open 1
  foreach {west east} $macros {
    set x1 [[$west getBBox] xMax]
    set x2 [[$east getBBox] xMin]
    set bottom [[$west getBBox] yMin]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMax] >= [$core yMax] - $row_height
          && ([$blockage isSoft] || [$blockage getMaxDensity] < 100)} {
        set covered 1
        if {[$box yMin] < $bottom + 10 * $dbu} {
          set mouths_open 0
        }
      }
    }
    incr blocked $covered
  }
  judge [expr {$blocked == 4}] "channel blockages" "$blocked of 4 channels have a soft or partial blockage"
  judge $mouths_open "channel mouths" "the lowest 10 um of every channel is open"

  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting TAP_CELL_NAME]} {
      incr taps
    }
  }
  judge [expr {$taps > 0}] taps "$taps tap cells"

  # Pins

  set macro_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
  set sides {
    s_axis_      west  "west edge below the macros"
    m_axis_      east  "east edge below the macros"
    clk          centre "south edge within 10 um of its centre"
    rst_n        centre "south edge within 10 um of its centre"
    clk_media    media "south edge, west half"
    rst_media_n  media "south edge, west half"
    media_       media "south edge, west half"
    scan_        scan  "south edge, east half"
  }
  set results {}
  set counts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {prefix side text} $sides {
      if {$name eq $prefix || ([string match *_ $prefix] && [string match ${prefix}* $name])} {
        set rule $side
        set label $prefix
        break
      }
    }
    if {$rule eq ""} {
      dict lappend results unassigned $name
      continue
    }
    set ok 0
    set pins [$bterm getBPins]
    if {[llength $pins] == 1 && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
      set south [expr {[$box yMin] == [$die yMin]}]
      switch $rule {
        west   { set ok [expr {[$box xMin] == [$die xMin] && $y < $macro_bottom}] }
        east   { set ok [expr {[$box xMax] == [$die xMax] && $y < $macro_bottom}] }
        centre { set ok [expr {$south && abs($x - $centre) <= 10 * $dbu}] }
        media  { set ok [expr {$south && $x < $centre}] }
        scan   { set ok [expr {$south && $x > $centre}] }
      }
      if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
        set ok 0
      }
    }
    if {!$ok} {
      dict lappend results $label $name
    }
    dict incr counts $label
  }
  foreach {prefix side text} $sides {
    set wrong [expr {[dict exists $results $prefix] ? [dict get $results $prefix] : {}}]
    set count [expr {[dict exists $counts $prefix] ? [dict get $counts $prefix] : 0}]
    judge [expr {$count > 0 && ![llength $wrong]}] "pins $prefix" \
      "[expr {$count - [llength $wrong]}] of $count on the $text[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
  }
  if {[dict exists $results unassigned]} {
    judge 0 "pins" "no interface for [dict get $results unassigned]"
  }

  # Routing layers

  set bottom_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
  set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
  judge [expr {[$bottom_layer getRoutingLevel] >= 1 && [$top_layer getName] eq "M7"}] "routing layers" \
    "signals on [$bottom_layer getName] to [$top_layer getName], allowed M1 to M7"

  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  judge [expr {$high_wires == 0}] "M8 and M9" "$high_wires signal shapes above [$top_layer getName]"

  # Scan

  set plain {}
  set scan 0
  set unconnected 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
      if {![string match spare_* [$inst getName]]} {
        dict incr plain $name
      }
    } elseif {[string match SDF* $name]} {
      incr scan
      set enable [[$inst findITerm SE] getNet]
      set data [[$inst findITerm SI] getNet]
      if {$enable eq "NULL" || $data eq "NULL" || [$enable getName] eq "scan_tie_low"} {
        incr unconnected
      }
    }
  }
  judge [expr {$scan > 0 && ![dict size $plain]}] "scan flops" \
    "$scan scan flops[expr {[dict size $plain] ? ", plain flops left: $plain" : ""}]"
  judge [expr {$unconnected == 0}] "scan pins" "$unconnected scan flops without scan enable or scan input"

  set property [odb::dbIntProperty_find $block synthesized_clock_gates]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
  }
  set synthesized [expr {$property eq "NULL" ? -1 : [$property getValue]}]
  judge [expr {$synthesized > 0 && $gates == $synthesized}] "clock gates" \
    "$gates placed, $synthesized after synthesis"

  # Spare cells

  set band_top [$core yMax]
  foreach inst $macros {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - [[$inst getHalo] yMin])}]
  }
  set pitch [expr {round([setting SPARE_PITCH] * $dbu)}]
  set channel_count 0
  foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set gap [expr {[[$east getBBox] xMin] - [[$east getHalo] xMin] - [[$west getBBox] xMax] - [[$west getHalo] xMax]}]
    incr channel_count [expr {$gap >= 5 * $dbu}]
  }
  set expected [expr {int(ceil(double([$core dx]) / $pitch) * ceil(double($band_top - [$core yMin]) / $pitch)) + 2 * $channel_count}]
  set mix {}
  foreach entry [setting SPARE_MIX] {
    lassign [split $entry :] name count
    dict set mix $name $count
  }

  set groups {}
  set cells 0
  set spares 0
  set loose 0
  set banned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] eq [setting TAP_CELL_NAME]} continue
    incr cells
    if {![regexp {^spare_([bc][0-9]+_[0-9]+)_} [$inst getName] -> group]} continue
    incr spares
    dict lappend groups $group $inst
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      incr loose
    }
    set name [$master getName]
    set inputs 0
    foreach iterm [$inst getITerms] {
      incr inputs [$iterm isInputSignal]
    }
    if {([string match *_SL $name] && [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name])
        || ([regexp {^(AOI|OAI|A2O1A1I|O2A1O1I)} $name] && $inputs >= 4)} {
      incr banned
    }
  }
  judge [expr {[dict size $groups] == $expected}] "spare groups" \
    "[dict size $groups] groups, $expected from the grid of [setting SPARE_PITCH] um and two in each of $channel_count channels"

  set wrong_mix {}
  set untied 0
  set boxes {}
  dict for {group members} $groups {
    set found {}
    set tie_net ""
    foreach inst $members {
      dict incr found [[$inst getMaster] getName]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} {
      lappend wrong_mix $group
    }
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
          incr untied
        } elseif {[$iterm isOutputSignal] && ![string match TIELO* [[$inst getMaster] getName]] && $net ne "NULL"} {
          incr untied
        }
      }
    }
    set x1 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  judge [expr {[dict size $groups] && ![llength $wrong_mix]}] "spare mix" \
    "[expr {[dict size $groups] - [llength $wrong_mix]}] of [dict size $groups] groups hold $mix[expr {[llength $wrong_mix] ? ", wrong: [lrange $wrong_mix 0 4]" : ""}]"
  judge [expr {$spares && $untied == 0 && $loose == 0}] "spare ties" \
    "$untied spare pins not tied to their group's TIELO or outputs not open, $loose spares not FIRM and dont-touch"
  judge [expr {$banned == 0}] "spare kit update" "$banned spares that the kit update bans"

  set share [expr {$cells ? 100.0 * $spares / $cells : 100.0}]
  judge [expr {$share <= 1.5}] "spare share" [format "%d spares, %.2f%% of %d standard cells other than taps, at most 1.5%%" $spares $share $cells]

  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]
        || [$master getName] eq [setting TAP_CELL_NAME] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach group_box $boxes {
      lassign $group_box x1 y1 x2 y2
      set dx [expr {max($x1 - $x, 0, $x - $x2)}]
      set dy [expr {max($y1 - $y, 0, $y - $y2)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  set worst [expr {$worst / $dbu}]
  judge [expr {[llength $boxes] && $worst <= 25.0}] "spare reach" \
    [format "every standard cell within %.1f um of a group (%s), at most 25 um" $worst $worst_name]

  # Supplies

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
      }
    }
  }
  judge [expr {$floating == 0}] "supply pins" "$floating cell or macro supply pins off a supply net"
  foreach net_name {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net_name} message]}]
    judge $connected "grid $net_name" [expr {$connected ? "in one piece down to every rail" : $message}]
  }

  # Legal placement, macros included

  set legal [expr {![catch {check_placement -verbose} message]}]
  judge $legal "legal placement" [expr {$legal ? "check_placement is clean" : $message}]
}

# A check that stops on an error fails.
if {[catch check_design message]} {
  puts "flow check: $message"
  exit 1
}
puts "flow check: $misses misses"
exit [expr {$misses > 0}]
