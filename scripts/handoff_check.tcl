# Hand-off views of one variant against its routed database

set out $::env(HANDOFF_OUT)
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "handoff check: $text"
}

proc contents {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Every view present

set views {dsd2pcm.gds dsd2pcm.lef dsd2pcm.v}
foreach corner $::env(HANDOFF_CORNERS) {
  lappend views dsd2pcm_$corner.lib dsd2pcm_$corner.spef
}
foreach mode $::env(HANDOFF_MODES) {
  lappend views dsd2pcm_$mode.sdc
}
lappend views {*}$::env(HANDOFF_EXTRA)
foreach view $views {
  if {![file isfile $out/$view] || [file size $out/$view] == 0} {
    miss "$view is missing or empty"
  }
}
if {[llength $misses]} {
  exit 1
}

# Abstract pins, supply and blockages

read_lef -library $out/dsd2pcm.lef
set master [[ord::get_db] findMaster dsd2pcm]
if {$master eq "NULL"} {
  miss "dsd2pcm.lef has no macro dsd2pcm"
  exit 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "dsd2pcm.lef has no pin $name"
  } elseif {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    miss "dsd2pcm.lef pin $name is [$mterm getSigType] [$mterm getIoType]"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  miss "dsd2pcm.lef has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# The supply pins are the M9 straps, and M1 to M9 are blocked.
foreach supply {VDD VSS} {
  set layers {}
  set mterm [$master findMTerm $supply]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {"M9" ni $layers} {
    miss "dsd2pcm.lef supply pin $supply has no shape on M9"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    miss "dsd2pcm.lef has no obstruction on $layer"
  }
}

# Timing model pins

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# A bus declares all its bits, so each pin's own group is looked for.
foreach corner $::env(HANDOFF_CORNERS) {
  read_liberty $out/dsd2pcm_$corner.lib
  set model [contents $out/dsd2pcm_$corner.lib]
  set absent {}
  foreach port $ports {
    if {[string first "pin(\"$port\")" $model] < 0} {
      lappend absent $port
    }
  }
  if {[llength $absent]} {
    miss "dsd2pcm_$corner.lib has no pin group for [join $absent {, }]"
  }
  if {![string match "*estimate*" [string range $model 0 400]]} {
    miss "dsd2pcm_$corner.lib header does not mark the SRAM timing as an estimate"
  }
}

# Netlist, parasitics and constraints

set netlist [contents $out/dsd2pcm.v]
if {![regexp {module dsd2pcm ?\(} $netlist]} {
  miss "dsd2pcm.v has no module dsd2pcm"
}
if {[regexp {(FILLER|DECAP|TAPCELL)\w*_ASAP7} $netlist cell]} {
  miss "dsd2pcm.v still holds $cell"
}
foreach corner $::env(HANDOFF_CORNERS) {
  set file [open $out/dsd2pcm_$corner.spef]
  set header [read $file 2000]
  close $file
  if {![string match {*DESIGN "dsd2pcm"*} $header]} {
    miss "dsd2pcm_$corner.spef has no dsd2pcm header"
  }
}
foreach mode $::env(HANDOFF_MODES) {
  set constraints [contents $out/dsd2pcm_$mode.sdc]
  foreach clock {clk clk_media} {
    if {![regexp "create_clock -name $clock " $constraints]} {
      miss "dsd2pcm_$mode.sdc has no clock $clock"
    }
  }
  if {![regexp {set_case_analysis \d \[get_ports \{scan_en\}\]} $constraints]} {
    miss "dsd2pcm_$mode.sdc does not hold scan_en"
  }
}

if {[llength $misses]} {
  exit 1
}
puts "handoff check: [llength $views] views of [file tail $out] complete"
