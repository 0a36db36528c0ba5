# Power of a final database by group, on sign-off's workload

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power groups: $name is not set"
  }
  return $::env($name)
}

proc need {path} {
  if {![file exists $path]} {
    error "power groups: no $path"
  }
  return $path
}

# The power check's own inputs, read from its build folder: the extraction
# at TT, the port loads and the workload's activity of every pin. The
# workload also sets the period, since its clock toggles at the signed-off
# rate.
set run [setting POWER_RUN]
set corner [setting POWER_CORNER]
set database [need [setting POWER_DB]]
set spef [need $run/parasitics/TT.spef]
set ports [need $run/power/ports.sdc]
set activity [need $run/activity/activity.tcl]
set report [need $run/report.json]

# SRAM views: the power check's copies at TT. The kit has only typical
# views, so the SS session reads them too, and its SRAM leakage is an
# estimate.
set macro_views [glob -nocomplain $run/power/macro*.lib]
if {![llength $macro_views]} {
  error "power groups: no SRAM views in $run/power"
}

set kit [dict create TT TC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES]
if {![dict exists $kit $corner]} {
  error "power groups: corner $corner is not TT or SS"
}
suppress_message STA 1212
foreach library [concat $::env([dict get $kit $corner]) $macro_views] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# Activity of every pin that the workload saw
namespace eval ::so {}
source $activity
if {![array exists ::so::activity]} {
  error "power groups: $activity sets no activity"
}
set annotated 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  } elseif {[$pin is_pwr_gnd] == 0 && [get_property $pin direction] ne "internal"} {
    incr unannotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts [format "power groups: %d pins annotated, %d not" $annotated $unannotated]

# Instance classes

proc vt_class {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  return other
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]
}

set ::units {
  g_lane lanes
  u_table_store {table store}
  u_window_store {window store}
  u_time_base {time base}
  u_sequencer sequencer
  u_ingress ingress
  u_interpolator interpolator
  u_egress egress
  u_media_capture {media capture}
  u_core_reset {reset synchronizers}
  u_media_reset {reset synchronizers}
}

proc unit_of {name} {
  set head [lindex [split $name /] 0]
  foreach {prefix unit} $::units {
    if {[string match ${prefix}* $head]} {
      return $unit
    }
  }
  return ""
}

# A top-level cell that is no buffer, such as a kit-update split, counts
# with the unit of the first hierarchical cell that its output reaches.
proc unit_by_fanout {inst} {
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          set unit [unit_of [$other getName]]
          if {$unit ne ""} {
            return $unit
          }
          if {![dict exists $seen [$other getName]]} {
            dict set seen [$other getName] 1
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return "top level"
}

# Group and line of each cell with power. Clock tree cells are told apart
# by the names that the tree builder and the clock tree step give them.
proc classify {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list macros $master]
  }
  if {[string match ICG* $master]} {
    return [list {clock network} {clock gates}]
  }
  if {[is_register $master]} {
    return [list registers registers]
  }
  # Tree builder names carry the net that they drive, slashes and all.
  # Repair and hold buffers inside a kept module carry its path instead.
  set leaf [lindex [split $name /] end]
  switch -regexp -- $name {
    {^clkbuf_}                         { return [list {clock network} {tree buffers}] }
    {^(clksram|clkfar|clkport)_}       { return [list {clock network} {tree branches}] }
    {^clkgate_delay_}                  { return [list buffers {clock delay chains}] }
  }
  switch -regexp -- $leaf {
    {^delaybuf_}                       { return [list buffers {clock delay chains}] }
    {^clkload}                         { return [list buffers {clock dummy loads}] }
    {^hold[0-9]+$}                     { return [list buffers {hold buffers}] }
  }
  if {[regexp {^(BUF|INV)} $master] && ([string first / $name] < 0 || [regexp {^[a-z_]+[0-9]+$} $leaf])} {
    return [list buffers {repair and port buffers}]
  }
  if {[string first / $name] < 0} {
    return [list combinational [unit_by_fanout $inst]]
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    error "power groups: no group for $name ($master)"
  }
  return [list combinational $unit]
}

proc add {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0.0 0.0 0.0 0}
  }
  set sums($key) [lmap sum $sums($key) value [concat $values 1] {expr {$sum + $value}}]
}

# Power of every cell, in W: internal, switching, leakage

set ::scene [sta::cmd_scene]
set start [clock seconds]
set cells {}
set leakage_by_vt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {FILLER*} $master] || [string match {TAPCELL*} $master] || [string match {DECAP*} $master]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    error "power groups: [$inst getName] is not in the timing graph"
  }
  lassign [sta::instance_power $sta_inst $::scene] internal switching leakage
  lappend cells [list $inst $sta_inst $internal $switching $leakage]
  set class [expr {[[$inst getMaster] isBlock] ? "SRAM" : [vt_class $master]}]
  if {![dict exists $leakage_by_vt $class]} {
    dict set leakage_by_vt $class 0.0
  }
  dict set leakage_by_vt $class [expr {[dict get $leakage_by_vt $class] + $leakage}]
}
puts "power groups: [llength $cells] cells read in [expr {[clock seconds] - $start}] s"

# The clock pins' share of a register's or an SRAM's internal power is what
# the cell draws with every other pin held still. Every such pin is held
# first and the cells are read after, since each change of activity makes
# the next reading recompute the whole design.
set clocked {}
foreach cell $cells {
  lassign $cell inst sta_inst internal switching leakage
  lassign [classify $inst] group line
  if {$group ni {registers macros} || $corner ne "TT"} continue
  lappend clocked $sta_inst
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
set clock_part {}
foreach sta_inst $clocked {
  dict set clock_part $sta_inst [lindex [sta::instance_power $sta_inst $::scene] 0]
}

foreach cell $cells {
  lassign $cell inst sta_inst internal switching leakage
  lassign [classify $inst] group line
  if {[dict exists $clock_part $sta_inst]} {
    set clock_pin [dict get $clock_part $sta_inst]
    set what [expr {$group eq "registers" ? "register clock pins" : "SRAM clock pins"}]
    add sums "clock network\t$what" [list $clock_pin 0.0 0.0]
    set internal [expr {$internal - $clock_pin}]
  }
  add sums "$group\t$line" [list $internal $switching $leakage]
}

# Groups and leakage by Vt class, in W, for scripts/power_groups.py
set out [setting POWER_OUT]
file mkdir [file dirname $out]
set file [open $out w]
puts $file "group\tline\tinternal_w\tswitching_w\tleakage_w\tcells"
foreach key [lsort [array names sums]] {
  puts $file [join [concat [list $key] $sums($key)] \t]
}
dict for {class leakage} $leakage_by_vt {
  puts $file "leakage by Vt\t$class\t0.0\t0.0\t$leakage\t0"
}
close $file
puts "power groups: [llength $cells] cells at $corner written to $out"
