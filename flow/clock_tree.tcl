# Clock tree touch-ups: LVT cells, gated groups, far registers, ingress port registers and the SRAM clocks

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]
set block [ord::get_db_block]

# Clock cells LVT

# The tree builder's long-wire repair takes its buffers from every flavour,
# so a buffer it adds can be SLVT. Each clock buffer gets its LVT twin, which
# has the same footprint.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF.*_ASAP7_75t_)(R|SL)$} $master -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}L]
    if {$twin eq "NULL"} {
      error "clock tree: no LVT twin for $master"
    }
    $inst swapMaster $twin
    puts "clock tree: [$inst getName] $master swapped for ${stem}L"
  }
}

# Late groups behind the tree builder's own delay buffers

# The tree builder puts delay buffers of its own ahead of some clock gates
# to meet its estimate of their latency, and overshoots for a few small
# time-base groups: two rate groups came in 52 ps after the mean behind two
# such buffers (run 25). A delay buffer of the tree builder whose registers
# all come in more than 15 ps after the mean of all registers is bypassed,
# until none is left.

set all {}
foreach iterm [registers_below [[[ord::get_db_block] findBTerm clk] getNet] 1] {
  lappend all [arrival $iterm max]
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set bypassed 1
while {$bypassed} {
  set bypassed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set registers [registers_below $output 1]
    if {![llength $registers]} continue
    set earliest [tcl::mathfunc::min {*}[lmap iterm $registers {arrival $iterm max}]]
    if {$earliest - $mean < 15.0} continue
    set input [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    puts [format "clock tree: %s bypassed, its %d registers came in %.1f ps or more after the mean" \
      [$inst getName] [llength $registers] [expr {$earliest - $mean}]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set bypassed 1
    break
  }
}

# Gated groups

# The tree builder balances the clock gates among themselves only roughly:
# even with each gate at the centroid of its registers, some groups come in
# 10 to 26 ps before the mean at the slow corner. Each gate whose registers
# arrive more than 10 ps before the mean of all registers gets a chain of
# buffers ahead of its clock pin, one stage for every 20 ps or so, and the
# chain is then trimmed by a stage if that brings the group closer to the
# mean.


set gates {}
set all {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $registers]} {
    lappend gates [list $inst $registers]
    lappend all {*}$registers
  }
}
lappend all {*}[registers_below [[$block findBTerm clk] getNet]]
set mean [mean_arrival $all]

set chains {}
foreach gate $gates {
  lassign $gate inst registers
  set early [expr {$mean - [mean_arrival $registers]}]
  if {$early > 10.0} {
    set stages [expr {max(1, round($early / 20.0))}]
    set name clkgate_delay_[llength $chains]
    lappend chains [list $inst $registers $name [delay_chain $name [$inst findITerm CLK] $stages] $early]
  }
}
if {[llength $chains]} {
  estimate_parasitics -placement
  set trimmed 0
  set index 0
  foreach chain $chains {
    lassign $chain inst registers name insts early
    set late [expr {[mean_arrival $registers] - $mean}]
    set stage [expr {($late + $early) / [llength $insts]}]
    if {$late > $stage / 2.0 && [llength $insts] > 1} {
      undo_chain [$inst findITerm CLK] $insts
      lset chains $index 3 [delay_chain $name [$inst findITerm CLK] [expr {[llength $insts] - 1}]]
      incr trimmed
    }
    incr index
  }
  if {$trimmed} {
    estimate_parasitics -placement
  }
  foreach chain $chains {
    lassign $chain inst registers name insts early
    puts [format "clock tree: %d stages ahead of %s, its %d registers %+.1f ps against the mean (%+.1f ps before)" \
      [llength $insts] [$inst getName] [llength $registers] [expr {[mean_arrival $registers] - $mean}] [expr {-$early}]]
  }
}

# Far registers on leaf nets

# The tree builder can hang a few registers of a gated group on a leaf net
# 100 um or more from its buffer (a lane's window offset registers sit by
# the window store, the rest of the lane by the tables), and their clock
# slew then reaches 160 ps. Each such group gets a branch of its own, a
# buffer every 50 um from a buffered net higher up the same subtree (a
# clock gate is too weak to drive the branch). We try the branch on each
# of those nets, with none, one or two extra buffers at its far end, and
# keep the one that brings the group in closest to the other registers of
# the leaf. The nets alone are a stage of the tree apart, which left some
# groups more than 30 ps off.
proc ancestors {net} {
  set nets {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc branch_stages {feed location} {
  return [expr {max(1, int(ceil([distance [source_location $feed] $location] / 50.0)))}]
}

# A branch from a net to a location, a buffer every 50 um, and extra
# buffers at the far end where the branch must come in later
proc build_branch {name feed location loads {extra 0}} {
  set start [source_location $feed]
  set stages [branch_stages $feed $location]
  set previous $feed
  set insts {}
  for {set stage 1} {$stage <= $stages + $extra} {incr stage} {
    set point {}
    foreach from $start to $location {
      lappend point [expr {$from + ($to - $from) * min($stage, $stages) / double($stages)}]
    }
    set buffer [add_buffer ${name}_$stage $::clock_buffer $point]
    [$buffer findITerm A] connect $previous
    set previous [connect_net ${name}_net_$stage [list [$buffer findITerm Y]]]
    lappend insts $buffer
  }
  foreach iterm $loads {
    $iterm connect $previous
  }
  return $insts
}

proc remove_branch {insts} {
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}

# The feed of each group at a level of its subtree and the extra stages
# that bring the group's mean arrival closest to its target. Every group
# tries each level with none, one or two extra buffers, all groups at once.
proc branch_feed {group level} {
  set feeds [dict get $group feeds]
  return [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
}

proc best_branches {groups} {
  set depth 0
  foreach group $groups {
    set depth [expr {max($depth, [llength [dict get $group feeds]])}]
  }
  set best {}
  for {set level 0} {$level < $depth} {incr level} {
    foreach extra {0 1 2} {
      set branches {}
      foreach group $groups {
        lappend branches [build_branch [dict get $group name] [branch_feed $group $level] [dict get $group location] \
          [dict get $group loads] $extra]
      }
      estimate_parasitics -placement
      set index 0
      foreach group $groups branch $branches {
        set miss [expr {[mean_arrival [dict get $group loads]] - [dict get $group target]}]
        if {![dict exists $best $index] || abs($miss) < abs([lindex [dict get $best $index] 1])} {
          dict set best $index [list $level $miss $extra]
        }
        remove_branch $branch
        incr index
      }
    }
  }
  return $best
}

set reach 40.0
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set origin [pin_location $driver]

  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]]} continue
    if {[distance [pin_location $iterm] $origin] > $reach} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {![llength $far]} continue

  # With no register near the leaf buffer, the group keeps the latency of
  # the rest of its subtree.
  if {[llength $near]} {
    set target [mean_arrival $near]
  } else {
    set others {}
    foreach iterm [registers_below [lindex [ancestors $net] end]] {
      if {$iterm ni $far} {
        lappend others $iterm
      }
    }
    if {![llength $others]} continue
    set target [mean_arrival $others]
  }

  # Far pins in groups, each pin within 15 um of another of its group
  set clusters {}
  foreach iterm $far {
    set location [pin_location $iterm]
    set kept {}
    set merged [list $iterm]
    foreach cluster $clusters {
      set close 0
      foreach other $cluster {
        if {[distance [pin_location $other] $location] < 15.0} {
          set close 1
          break
        }
      }
      if {$close} {
        lappend merged {*}$cluster
      } else {
        lappend kept $cluster
      }
    }
    set clusters [linsert $kept end $merged]
  }

  foreach cluster $clusters {
    set name clkfar_[llength $groups]
    lappend groups [dict create name $name net $net loads $cluster location [centroid $cluster] \
      target $target feeds [ancestors $net] before [mean_arrival $cluster]]
  }
}


foreach group $groups {
  foreach iterm [dict get $group loads] {
    $iterm disconnect
  }
}

# A group that no branch brings closer to its leaf goes back to the leaf.
set best [best_branches $groups]
set index 0
foreach group $groups {
  lassign [dict get $best $index] level miss extra
  set before [expr {[dict get $group before] - [dict get $group target]}]
  if {abs($miss) >= abs($before)} {
    foreach iterm [dict get $group loads] {
      $iterm connect [dict get $group net]
    }
    puts [format "clock tree: %d far pins of %s stay on their leaf, %+.1f ps against it (a branch gave %+.1f ps)" \
      [llength [dict get $group loads]] [[dict get $group net] getName] $before $miss]
    incr index
    continue
  }
  set feed [branch_feed $group $level]
  build_branch [dict get $group name] $feed [dict get $group location] [dict get $group loads] $extra
  puts [format "clock tree: %d far pins of %s on a branch from %s, %+.1f ps against their leaf (%+.1f ps before)" \
    [llength [dict get $group loads]] [[dict get $group net] getName] [$feed getName] $miss $before]
  incr index
}
if {[llength $groups]} {
  estimate_parasitics -placement
}

# Ingress port registers

# Placed by their pins at the west edge, the ingress port registers hang on
# the tree's far leaves and come in about 16 ps after the mean at both
# corners (run 16). Their inputs count from the mean, so a late capture
# clock asks for hold delay on a path that has only a buffer and a gate,
# whose delay grows 2.6 times from the fast to the slow corner, and the
# stage's repair then stopped at -2.3 ps of hold to keep its setup margin.
# Each group of up to 24 of them gets a branch of its own from a net higher
# up its subtree, chosen as for the far registers above, that brings it in
# about 25 ps before the mean at the slow corner. That trades roughly 0.95
# ps of setup for 1.6 ps of hold-buffer room on each path, and keeps them
# well inside sign-off's port skew limit of 5% of the period.
source [file join [file dirname [file normalize [info script]]] port_cells.tcl]

set port_clocks {}
dict for {name entry} [port_register_map $block] {
  if {![string match s_axis_* $name]} continue
  foreach register [dict get $entry registers] {
    lappend port_clocks [$register findITerm CLK]
  }
}
set port_clocks [lsort -command {apply {{a b} {
  expr {[lindex [pin_location $a] 1] < [lindex [pin_location $b] 1] ? -1 : 1}
}}} [lsort -unique $port_clocks]]
if {![llength $port_clocks]} {
  error "clock tree: no ingress port register"
}

estimate_parasitics -placement
set all {}
foreach net [concat [list [[$block findBTerm clk] getNet]] [lmap gate $gates {[[lindex $gate 0] findITerm GCLK] getNet}]] {
  lappend all {*}[registers_below $net]
}
set mean [mean_arrival $all]
set port_target [expr {$mean - 25.0}]

# The clock report counts the port registers in the skew at the registers,
# so they come in no earlier than the latest register less that limit, with
# 30 ps kept. In run 32 the earliest group's mean came in 58.5 ps before
# the latest register here, 6.6 ps before its target, and the earliest port
# register 65.3 ps before it on the routed first closure and 72.9 ps in the
# kit-update ECO, whose raised capacitance took the latest register 11.9 ps
# later and the port registers only 4.3 ps.
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_SS)] ? $::env(CLOCK_SKEW_LIMIT_SS) : 70.0}]
set skew_margin 30.0
set latest [tcl::mathfunc::max {*}[lmap iterm $all {arrival $iterm max}]]
if {$port_target < $latest - $skew_limit + $skew_margin} {
  puts [format "clock tree: ingress port registers aimed at %.1f ps instead of %.1f ps, the latest register is at %.1f ps" \
    [expr {$latest - $skew_limit + $skew_margin}] $port_target $latest]
  set port_target [expr {$latest - $skew_limit + $skew_margin}]
}

set port_groups {}
set count [expr {int(ceil([llength $port_clocks] / 24.0))}]
set size [expr {int(ceil([llength $port_clocks] / double($count)))}]
for {set start 0} {$start < [llength $port_clocks]} {incr start $size} {
  set loads [lrange $port_clocks $start [expr {$start + $size - 1}]]
  lappend port_groups [dict create name clkport_[llength $port_groups] loads $loads location [centroid $loads] \
    target $port_target feeds [ancestors [[lindex $loads 0] getNet]] before [mean_arrival $loads]]
}
set port_leaves {}
foreach group $port_groups {
  foreach iterm [dict get $group loads] {
    dict set port_leaves [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
}

set best [best_branches $port_groups]
set index 0
foreach group $port_groups {
  lassign [dict get $best $index] level miss extra
  build_branch [dict get $group name] [branch_feed $group $level] [dict get $group location] [dict get $group loads] $extra
  incr index
}

# A leaf that served only port registers loses its buffer.
dict for {name net} $port_leaves {
  if {[llength [$net getITerms]] == 1} {
    set buffer [[$net getFirstOutput] getInst]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts "clock tree: $name served only ingress port registers and is removed"
  }
}
estimate_parasitics -placement
foreach group $port_groups {
  puts [format "clock tree: %d ingress port registers on %s, %+.1f ps against the mean at the slow corner (%+.1f ps before)" \
    [llength [dict get $group loads]] [dict get $group name] [expr {[mean_arrival [dict get $group loads]] - $mean}] \
    [expr {[dict get $group before] - $mean}]]
}

# Early leaves

# Before the SRAM clocks are hung, every leaf with a register earlier than
# the latest register less the clock report's skew limit, with the margin
# kept for the port registers above, gets stages ahead of it (procedure
# raise_early_leaves). On run 32's clock tree database with the placement
# estimate, 173 leaves took a stage at this margin.
set registers [registers_below [[$block findBTerm clk] getNet] 1]
set latest [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm max}]]
raise_early_leaves [expr {$latest - $skew_limit + $skew_margin}] $latest clkearly {} {estimate_parasitics -placement} chain

# SRAM clocks

# The clock gates of each facing pair sit at the top of its channel, by the
# two clock pins. They hang on the free-running register tree by a branch
# that brings the pair in just ahead of the earliest register that takes its read
# data: a late SRAM clock eats into stage R, an early one only into the
# address paths. A pair is in time when its later clock pin comes in by the
# due time at both corners, the rule that the clock report holds on the
# routed database with no margin. The candidates are ranked at the slow
# corner.
proc read_captures {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
if {[llength $srams] != 8} {
  error "clock tree: expected 8 SRAMs, found [llength $srams]"
}

# Free-running nets are the candidates.
set candidates {}
foreach net [free_tree clk] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend candidates [list $net [pin_location $driver] [arrival $driver max] [arrival $driver min]]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]

# A pair is due by the earliest arrival of the registers that take its
# read data, less a margin of 20 ps, at both corners. The margin covers the
# placement estimate's error on a pair's arrival against its registers:
# on runs 33 and 34 the routed pair came in up to 15.6 ps (SS) and 11.9 ps
# (FF) later against its earliest capturing register than the estimate
# had it here (W2, W3). An early SRAM clock costs setup on the register
# paths into the macros and hold on their read data, which on run 34's
# routed layout had at least 258 ps at SS and 139 ps at FF, and adds hold
# on the paths into the macros, where W2 had -0.4 ps at FF.
set ::sram_margin 20.0
proc pair_target {pair} {
  set slow {}
  set fast {}
  foreach sram $pair {
    foreach register [read_captures $sram] {
      set clock [$register findITerm CLK]
      lappend slow [arrival $clock max]
      lappend fast [arrival $clock min]
    }
  }
  if {![llength $slow]} {
    error "clock tree: no register takes the read data of [[lindex $pair 0] getName]"
  }
  return [list [expr {[tcl::mathfunc::min {*}$slow] - $::sram_margin}] \
    [expr {[tcl::mathfunc::min {*}$fast] - $::sram_margin}] [llength $slow]]
}

set channels {}
foreach {west east} $srams {
  lassign [pair_target [list $west $east]] due_slow due_fast captures
  set target [list $due_slow $due_fast]

  # The branch ends on the two SRAM clock gates that pre_cts.tcl took off
  # the tree and put by the clock pins, and arrival is judged at the macros'
  # own clock pins. The gates load the wire up the channel far less than
  # the macro pins did, so the buffer at the top of the channel is left out:
  # with it and the gate's own stage, no net of the register tree brought
  # the table pairs in time at the fast corner.
  set pins [list [$west findITerm clk] [$east findITerm clk]]
  set gates {}
  foreach pin $pins {
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![dict exists $::sram_clock_nets [$gate getName]]} {
      error "clock tree: [[$pin getInst] getName] has no clock gate taken off the tree"
    }
    lappend gates [$gate findITerm CLK]
  }
  set x [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2}]
  set mouth [expr {[microns [[$west getBBox] yMin]] - 1.0}]
  set name clksram_[llength $channels]
  lappend channels [dict create name $name input $gates mouth [list $x $mouth] \
    pins $pins target $target branch {} srams [list $west $east]]
  puts [format "clock tree: %s and %s due by %.1f ps (slow) and %.1f ps (fast), %d registers take their data" \
    [$west getName] [$east getName] {*}$target $captures]
}

# The branch up to a pair's top buffer starts on a candidate net, with a
# buffer every 50 um to the channel mouth. A first branch of three stages
# gives the delay of a stage and of the rest up to the clock pins at each
# corner, and from these each candidate's arrival is predicted. The pair then
# takes the latest candidate predicted in time with 20 ps to spare, and an
# earlier one as long as it comes in late. Buffers are last added at the
# mouth, one at a time, while the pair stays in time.
proc hang {index candidate {extra 0}} {
  global sram_channels
  set channel [lindex $sram_channels $index]
  remove_branch [dict get $channel branch]
  set branch [build_branch [dict get $channel name] [lindex $candidate 0] [dict get $channel mouth] \
    [dict get $channel input] $extra]
  lset sram_channels $index [dict replace $channel branch $branch source $candidate extra $extra]
}

proc latest_pin {channel} {
  set latest ""
  foreach pin [dict get $channel pins] {
    if {$latest eq "" || [arrival $pin max] > [arrival $latest max]} {
      set latest $pin
    }
  }
  return $latest
}

proc in_time {channel} {
  set pin [latest_pin $channel]
  set target [dict get $channel target]
  set slow [arrival $pin max]
  set fast [arrival $pin min]
  set ok [expr {$slow <= [lindex $target 0] && $fast <= [lindex $target 1]}]
  puts [format "clock tree: %s from %s with %d buffers, %.1f ps (slow) %.1f ps (fast), %s" \
    [dict get $channel name] [[lindex [dict get $channel source] 0] getName] \
    [llength [dict get $channel branch]] $slow $fast [expr {$ok ? "in time" : "late"}]]
  return $ok
}

global sram_channels
set sram_channels $channels
set index 0
foreach channel $channels {
  set best ""
  foreach candidate $candidates {
    set gap [expr {abs([distance [lindex $candidate 1] [dict get $channel mouth]] - 125.0)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  hang $index $best
  incr index
}
estimate_parasitics -placement

set rankings {}
foreach channel $sram_channels {
  set branch [dict get $channel branch]
  set source [dict get $channel source]
  set pin [latest_pin $channel]
  set last [[lindex $branch end] findITerm A]
  set model {}
  foreach side {max min} corner {2 3} {
    set stage [expr {([arrival $last $side] - [lindex $source $corner]) / max([llength $branch] - 1, 1)}]
    set fixed [expr {[arrival $pin $side] - [arrival $last $side]}]
    lappend model $stage $fixed
  }
  lassign $model stage_slow fixed_slow stage_fast fixed_fast
  puts [format "clock tree: %s from %s, %.1f ps (slow) %.1f ps (fast) a stage, %.1f ps (slow) %.1f ps (fast) from the mouth" \
    [dict get $channel name] [[lindex $source 0] getName] $stage_slow $stage_fast $fixed_slow $fixed_fast]
  lassign [dict get $channel target] due_slow due_fast
  set ranked {}
  foreach candidate $candidates {
    set stages [expr {[branch_stages [lindex $candidate 0] [dict get $channel mouth]] - 1}]
    set slow [expr {[lindex $candidate 2] + $stages * $stage_slow + $fixed_slow}]
    set fast [expr {[lindex $candidate 3] + $stages * $stage_fast + $fixed_fast}]
    lappend ranked [list $slow $fast $candidate]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # The list starts at the latest candidate predicted in time with 20 ps
  # to spare at SS and 10 ps at FF, or at the earliest of all when none is.
  set first 0
  while {$first < [llength $ranked] - 1 && ([lindex $ranked $first 0] > $due_slow - 20.0 ||
      [lindex $ranked $first 1] > $due_fast - 10.0)} {
    incr first
  }
  lappend rankings [lrange $ranked $first end]
}

# When no net of the register tree brings a pair in time, a few leaves of
# the registers that take its data come early, on a short branch of their
# lane's tree (run 31: one lane leaf at 312 ps at the slow corner, against
# 329 ps and more for the rest, where no net reached the table pair's mouth
# before 322 ps). Each leaf buffer that feeds such a register within 10 ps
# of the earliest candidate's arrival, as predicted or as last hung, at
# either corner then gets one stage ahead of it, up to three times for each
# pair. The pair's due time is taken again, and the pair starts again from
# the latest candidate predicted in time.
set ::delayed_pairs {}
proc delay_early_leaves {index ranked} {
  global sram_channels
  set channel [lindex $sram_channels $index]
  if {[dict exists $::delayed_pairs $index] && [dict get $::delayed_pairs $index] >= 3} {
    error "clock tree: no register tree net brings [dict get $channel name] in time"
  }
  dict incr ::delayed_pairs $index
  lassign [lindex $ranked end] earliest_slow earliest_fast
  set pin [latest_pin $channel]
  set bound_slow [expr {max($earliest_slow, [arrival $pin max]) + $::sram_margin + 10.0}]
  set bound_fast [expr {max($earliest_fast, [arrival $pin min]) + $::sram_margin + 10.0}]
  set leaves {}
  foreach sram [dict get $channel srams] {
    foreach register [read_captures $sram] {
      set clock [$register findITerm CLK]
      if {[arrival $clock max] < $bound_slow || [arrival $clock min] < $bound_fast} {
        dict set leaves [[$clock getNet] getName] [$clock getNet]
      }
    }
  }
  set registers [registers_below [[[ord::get_db_block] findBTerm clk] getNet] 1]
  set latest_slow [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm max}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm min}]]
  set chains {}
  foreach {name net} $leaves {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      dict unset leaves $name
      continue
    }
    set pin [[$output getInst] findITerm A]
    dict set chains $name [list $pin [delay_chain clkleaf_delay_$::leaf_delays $pin 1]]
    incr ::leaf_delays
  }
  estimate_parasitics -placement

  # A delayed leaf must not become the clock's latest, which the clock
  # report's insertion and skew limits would take.
  set undone 0
  dict for {name chain} $chains {
    set net [dict get $leaves $name]
    foreach iterm [registers_below $net] {
      if {[arrival $iterm max] > $latest_slow || [arrival $iterm min] > $latest_fast} {
        undo_chain {*}$chain
        dict unset leaves $name
        incr undone
        break
      }
    }
  }
  if {$undone} {
    puts "clock tree: $undone delayed leaves undone, they came in after the latest register"
    estimate_parasitics -placement
  }
  set channels {}
  foreach other $sram_channels {
    lassign [pair_target [dict get $other srams]] due_slow due_fast
    lappend channels [dict replace $other target [list $due_slow $due_fast]]
  }
  set sram_channels $channels
  lassign [dict get [lindex $sram_channels $index] target] due_slow due_fast
  puts [format "clock tree: %d leaves a stage later for %s, now due by %.1f ps (slow) and %.1f ps (fast)" \
    [dict size $leaves] [dict get $channel name] $due_slow $due_fast]
  set position 0
  while {$position < [llength $ranked] - 1 && ([lindex $ranked $position 0] > $due_slow - 20.0 ||
      [lindex $ranked $position 1] > $due_fast - 10.0)} {
    incr position
  }
  return $position
}
set ::leaf_delays 0

# A pair that comes in late skips to the first candidate predicted earlier
# by what it missed.
set positions [lrepeat [llength $sram_channels] 0]
set index 0
foreach ranked $rankings {
  hang $index [lindex $ranked 0 2]
  incr index
}
while {1} {
  estimate_parasitics -placement
  set late 0
  set index 0
  foreach channel $sram_channels ranked $rankings position $positions {
    if {![in_time $channel]} {
      incr late
      set pin [latest_pin $channel]
      lassign [dict get $channel target] due_slow due_fast
      lassign [lindex $ranked $position] predicted_slow predicted_fast
      set bound_slow [expr {$predicted_slow - max([arrival $pin max] - $due_slow, 0.0) - 2.0}]
      set bound_fast [expr {$predicted_fast - max([arrival $pin min] - $due_fast, 0.0) - 1.0}]
      incr position
      while {$position < [llength $ranked] && ([lindex $ranked $position 0] > $bound_slow ||
          [lindex $ranked $position 1] > $bound_fast)} {
        incr position
      }
      if {$position >= [llength $ranked]} {
        set position [delay_early_leaves $index $ranked]
      }
      lset positions $index $position
      hang $index [lindex $ranked $position 2]
    }
    incr index
  }
  if {!$late} break
}

set growing [lrepeat [llength $sram_channels] 1]
while {[lsearch $growing 1] >= 0} {
  set index 0
  foreach channel $sram_channels more $growing {
    if {$more} {
      hang $index [dict get $channel source] [expr {[dict get $channel extra] + 1}]
    }
    incr index
  }
  estimate_parasitics -placement
  set index 0
  foreach channel $sram_channels more $growing {
    if {$more && ![in_time $channel]} {
      hang $index [dict get $channel source] [expr {[dict get $channel extra] - 1}]
      lset growing $index 0
    }
    incr index
  }
}
estimate_parasitics -placement

foreach channel $sram_channels {
  foreach pin [dict get $channel pins] {
    set feed [[[lindex [dict get $channel branch] 0] findITerm A] getNet]
    puts [format "clock tree: %s clock from %s over %d buffers, arrival %.1f ps (slow) %.1f ps (fast)" \
      [[$pin getInst] getName] [$feed getName] [llength [dict get $channel branch]] \
      [arrival $pin max] [arrival $pin min]]
  }
}
