# Scan chain stitching by location

# The flow sources hooks inside a procedure, so what the procedures below
# share lives in the global namespace.
global scan_dbu scan_flops scan_sources scan_sync_owner scan_sync_stages scan_apex

set block [ord::get_db_block]
set scan_dbu [$block getDbUnitsPerMicron]
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "scan stitch: no scan_tie_low net, so the flops were not swapped"
}
$tie_net setDoNotTouch 0

proc location_of {object} {
  global scan_dbu
  set box [$object getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $scan_dbu}] \
    [expr {0.5 * ([$box yMin] + [$box yMax]) / $scan_dbu}]]
}

# Input port of a net, traced back through buffers and clock gates, with
# the number of inverters on the way
proc source_port {net} {
  global scan_sources
  set start [$net getName]
  set path {}
  set inversions 0
  while {![dict exists $scan_sources [$net getName]]} {
    lappend path [list [$net getName] $inversions]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set scan_sources [$net getName] [list [[lindex $bterms 0] getName] 0]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        dict set inputs [$mterm getName] $iterm
      }
    }
    if {[dict exists $inputs CLK]} {
      set next [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set next [lindex [dict values $inputs] 0]
    } else {
      error "scan stitch: cannot trace [$net getName] through [$inst getName] ($master)"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      error "scan stitch: input of [$inst getName] is not connected"
    }
  }
  lassign [dict get $scan_sources [$net getName]] port upstream
  foreach step $path {
    lassign $step name before
    dict set scan_sources $name [list $port [expr {$upstream + $inversions - $before}]]
  }
  return [dict get $scan_sources $start]
}

# Scan flops by clock domain
set scan_sources {}
set scan_flops {}
set domain_flops {clk {} clk_media {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: $name has no clock"
  }
  lassign [source_port $clock_net] port inversions
  if {![dict exists $domain_flops $port] || $inversions % 2} {
    error "scan stitch: $name is clocked from $port through $inversions inverters"
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL" || [source_port $enable_net] ne {scan_en 0}} {
    error "scan stitch: SE of $name does not follow scan_en"
  }
  dict set scan_flops $name [list $inst {*}[location_of $inst]]
  dict lappend domain_flops $port $name
}
dict for {port names} $domain_flops {
  puts "scan stitch: [llength $names] flops on $port"
}

# Synchronizer stages

# The stages of a synchronizer stay together and in order, so that each
# stage feeds only the next one, by D and SI alike. None of them may end a
# chain, where the scan_out port would become a second load.
set synchronizers {}
dict for {name flop} $scan_flops {
  if {[regexp {^(.+)/stage\\?\[([0-9]+)\\?\]} $name -> owner stage]} {
    dict set synchronizers $owner $stage $name
  }
}
set scan_sync_stages {}
set scan_sync_owner {}
dict for {owner stages} $synchronizers {
  if {![dict exists $stages 0]} {
    error "scan stitch: synchronizer $owner has no stage 0"
  }
  set names {}
  foreach stage [lsort -integer [dict keys $stages]] {
    lappend names [dict get $stages $stage]
    dict set scan_sync_owner [dict get $stages $stage] $owner
  }
  dict set scan_sync_stages $owner $names
  puts "scan stitch: synchronizer $owner, [llength $names] stages"
}

# Units to order, each a flop or a whole synchronizer, with the clock leaf
# of its first flop and the twig of that leaf. A twig is the set of leaves
# below one parent buffer, found by hold_repair.tcl's clock_parent, so that
# the stitching and the hold repair agree on it.
proc domain_units {names} {
  global scan_flops scan_sync_owner scan_sync_stages
  set units {}
  foreach name $names {
    lassign [dict get $scan_flops $name] inst x y
    set members [list $name]
    if {[dict exists $scan_sync_owner $name]} {
      set members [dict get $scan_sync_stages [dict get $scan_sync_owner $name]]
      if {[lindex $members 0] ne $name} {
        continue
      }
    }
    set leaf [[$inst findITerm CLK] getNet]
    set parent [clock_parent $leaf]
    set twig [expr {$parent eq "NULL" ? [$leaf getName] : [$parent getName]}]
    lappend units [list $members $x $y [$leaf getName] $twig]
  }
  return $units
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 0]]
  }
  return $size
}

# Each chain runs out and back within a wedge centred on the scan pins, so
# that both of its ends are near its ports. A wedge holds whole twigs, so a
# chain whose wedge has no twig near the pins starts and ends further out.
set apex_x 0.0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    set apex_x [expr {$apex_x + [lindex [location_of $bterm] 0]}]
    incr pin_count
  }
}
set scan_apex [list [expr {$apex_x / $pin_count}] \
  [expr {double([[$block getCoreArea] yMin]) / $scan_dbu}]]

proc angle_of {x y} {
  global scan_apex
  lassign $scan_apex apex_x apex_y
  return [expr {atan2($y - $apex_y, $x - $apex_x)}]
}

# Centre of the units in each group, by the field at `index` (3 leaf, 4 twig)
proc group_centres {units index} {
  set sums {}
  foreach unit $units {
    set key [lindex $unit $index]
    lassign {0 0.0 0.0} count sum_x sum_y
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count sum_x sum_y
    }
    dict set sums $key [list [incr count] [expr {$sum_x + [lindex $unit 1]}] \
      [expr {$sum_y + [lindex $unit 2]}]]
  }
  set centres {}
  dict for {key sum} $sums {
    lassign $sum count sum_x sum_y
    dict set centres $key [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

# Units by angle around the apex, twig by twig and leaf by leaf, so that a
# wedge cut from the list holds whole twigs but at its two edges
proc sort_by_twig {units} {
  set twigs [group_centres $units 4]
  set leaves [group_centres $units 3]
  set rows {}
  foreach unit $units {
    lassign $unit members x y leaf twig
    lappend rows [list [angle_of {*}[dict get $twigs $twig]] $twig \
      [angle_of {*}[dict get $leaves $leaf]] $leaf [angle_of $x $y] $unit]
  }
  foreach {index type} {4 -real 3 -ascii 2 -real 1 -ascii 0 -real} {
    set rows [lsort $type -index $index $rows]
  }
  return [lmap row $rows {lindex $row 5}]
}

# Ring and signed angle of a point in a sweep around the apex
proc sweep_key {x y ring_width outward} {
  global scan_apex
  lassign $scan_apex apex_x apex_y
  set ring [expr {int(hypot($x - $apex_x, $y - $apex_y) / $ring_width)}]
  set angle [angle_of $x $y]
  if {$ring % 2} {
    set angle [expr {-$angle}]
  }
  if {!$outward} {
    set ring [expr {-$ring}]
  }
  return [list $ring $angle]
}

# Groups of units taken nearest first from `here`, keeping their order of
# first appearance among equals
proc nearest_first {groups centres here} {
  set order {}
  while {[dict size $groups]} {
    set best {}
    set best_distance 0.0
    dict for {key members} $groups {
      set distance [distance $here [dict get $centres $key]]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend order $best
    set here [dict get $centres $best]
    dict unset groups $best
  }
  return $order
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Twigs in rings around the apex, swept one way and back by turns. Each
# clock leaf is entered once and the leaves of one twig follow each other,
# so that the hops between them see only the skew below one parent buffer.
# Leaves and the units within a leaf go nearest first.
proc serpentine {units ring_width outward here} {
  set twig_units {}
  foreach unit $units {
    dict lappend twig_units [lindex $unit 4] $unit
  }
  set rows {}
  dict for {twig members} $twig_units {
    lassign [dict get [group_centres $members 4] $twig] x y
    lappend rows [list {*}[sweep_key $x $y $ring_width $outward] $twig]
  }
  foreach {index type} {1 -real 0 -integer} {
    set rows [lsort $type -index $index $rows]
  }

  set order {}
  foreach row $rows {
    set members [dict get $twig_units [lindex $row 2]]
    set leaf_units {}
    foreach unit $members {
      dict lappend leaf_units [lindex $unit 3] $unit
    }
    set leaf_centres [group_centres $members 3]
    foreach leaf [nearest_first $leaf_units $leaf_centres $here] {
      set points {}
      set index 0
      foreach unit [dict get $leaf_units $leaf] {
        dict set points $index [lrange $unit 1 2]
        incr index
      }
      set leaf_list [dict get $leaf_units $leaf]
      foreach index [nearest_first $points $points $here] {
        set unit [lindex $leaf_list $index]
        lappend order $unit
        set here [lrange $unit 1 2]
      }
    }
  }
  return [list $order $here]
}

# Out along the first half of the wedge and back along the second, each
# half made of whole twigs
proc wedge_chain {units ring_width} {
  global scan_sync_owner scan_apex
  set half [expr {[unit_size $units] / 2.0}]
  set twig_sizes {}
  set twig_order {}
  foreach unit $units {
    set twig [lindex $unit 4]
    if {![dict exists $twig_sizes $twig]} {
      lappend twig_order $twig
    }
    dict incr twig_sizes $twig [llength [lindex $unit 0]]
  }
  set outward_twigs {}
  set size 0
  foreach twig $twig_order {
    set twig_size [dict get $twig_sizes $twig]
    if {$size + 0.5 * $twig_size > $half} {
      break
    }
    dict set outward_twigs $twig 1
    incr size $twig_size
  }
  set first {}
  set second {}
  foreach unit $units {
    if {[dict exists $outward_twigs [lindex $unit 4]]} {
      lappend first $unit
    } else {
      lappend second $unit
    }
  }
  lassign [serpentine $first $ring_width 1 $scan_apex] out_order here
  lassign [serpentine $second $ring_width 0 $here] back_order here
  set order [concat $out_order $back_order]

  # Nearest ordinary flop to the end goes last
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [dict exists $scan_sync_owner [lindex $order $index 0 0]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan stitch: a chain holds only synchronizer stages"
  }
  if {$index < $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set names {}
  foreach unit $order {
    lappend names {*}[lindex $unit 0]
  }
  return $names
}

# Chains 0 to 14 share the clk flops in wedges of equal count
set ring_width 1.5
set core_chains 15
set units [sort_by_twig [domain_units [dict get $domain_flops clk]]]
set total [unit_size $units]
set chains {}
set wedge {}
set size 0
foreach unit $units {
  lappend wedge $unit
  incr size [llength [lindex $unit 0]]
  set chain [llength $chains]
  if {$chain < $core_chains - 1 && $size >= ($chain + 1) * $total / double($core_chains)} {
    lappend chains [wedge_chain $wedge $ring_width]
    set wedge {}
  }
}
lappend chains [wedge_chain $wedge $ring_width]

# Chain 15 takes every clk_media flop
lappend chains [wedge_chain [sort_by_twig [domain_units [dict get $domain_flops clk_media]]] $ring_width]

# Wedges go from east to west, and so do their ports
set port_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set in_x [lindex [location_of [$block findBTerm "scan_in\[$chain\]"]] 0]
  set out_x [lindex [location_of [$block findBTerm "scan_out\[$chain\]"]] 0]
  lappend port_order [list $chain [expr {$in_x + $out_x}]]
}
set chain_ports {}
foreach item [lsort -real -decreasing -index 1 $port_order] {
  lappend chain_ports [lindex $item 0]
}
lappend chain_ports $core_chains

# Stitching

# A buffer from net `from` to net `to`, placed in the first row above the
# port's pin (the scan ports sit on the south edge)
proc port_buffer {port name from to} {
  global scan_dbu
  set block [ord::get_db_block]
  set port_xy [location_of $port]
  set core [$block getCoreArea]
  set buffer_x [expr {max([lindex $port_xy 0], [$core xMin] / $scan_dbu + 1.0)}]
  set buffer_x [expr {min($buffer_x, [$core xMax] / $scan_dbu - 1.0)}]
  set buffer_y [expr {[$core yMin] / $scan_dbu + 0.27}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation [expr {round($buffer_x * $scan_dbu)}] [expr {round($buffer_y * $scan_dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
}

set order_path $::env(RESULTS_DIR)/scan_chains.txt
set order_file [open $order_path w]
puts $order_file "# Scan chain order, written by flow/scan_stitch.tcl: chain, position from scan_in, instance"
set stitched 0
set total_wire 0.0
foreach names $chains chain $chain_ports {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  if {[llength [$in_net getITerms]]} {
    error "scan stitch: scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  # The first flop takes scan_in through a buffer of its own beside the pin,
  # as every other input does after the flow's port buffering.
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer $in_port "scan_in_buffer_$chain" $in_net $net
  set previous [location_of $in_port]
  set wire 0.0
  set position 0
  foreach name $names {
    set inst [lindex [dict get $scan_flops $name] 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set here [location_of $inst]
    set wire [expr {$wire + [distance $previous $here]}]
    set previous $here

    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $net
    }
    puts $order_file "$chain $position $name"
    incr position
  }

  # scan_out is tied low until now
  set out_net [$out_port getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $out_port disconnect
    odb::dbNet_destroy $out_net
  }
  # The last flop reaches the port through a buffer of its own beside the
  # pin, as every other output does after the flow's port buffering.
  set port_xy [location_of $out_port]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $out_port connect $port_net
  port_buffer $out_port "scan_out_buffer_$chain" $net $port_net
  set wire [expr {$wire + [distance $previous $port_xy]}]

  set last [lindex $names end]
  if {[dict exists $scan_sync_owner $last]} {
    error "scan stitch: chain $chain ends on synchronizer stage $last"
  }
  incr stitched [llength $names]
  set total_wire [expr {$total_wire + $wire}]
  puts [format "scan stitch: chain %2d on %-9s %5d flops %7.0f um" $chain \
    [expr {$chain < $core_chains ? "clk" : "clk_media"}] [llength $names] $wire]
}
close $order_file

# Tie cell of the temporary SI wiring
set tie_driver [$tie_net getFirstOutput]
set tie_loads [expr {[llength [$tie_net getITerms]] - 1}]
if {$tie_loads != 0} {
  error "scan stitch: $tie_loads pins left on scan_tie_low"
}
odb::dbInst_destroy [$tie_driver getInst]
odb::dbNet_destroy $tie_net

# Every scan flop must be in a chain
if {$stitched != [dict size $scan_flops]} {
  error "scan stitch: $stitched of [dict size $scan_flops] scan flops stitched"
}
puts [format "scan stitch: %d flops in %d chains, %.0f um of chain wire estimated" \
  $stitched [llength $chains] $total_wire]
puts "scan stitch: chain order in $order_path"
