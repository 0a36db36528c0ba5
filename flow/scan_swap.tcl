# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan swap: the scan_en port drives no net"
}

# Every SI is tied low until the chains are stitched ahead of the clock tree.
# The tie net is marked dont_touch, once connected, so that repair leaves it.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie_cell]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# Plain flops and their scan twins, by master name
set twins {
  {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} SDFH
  {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} SDFL
}

set swapped 0
set missing {}
set twinless {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_master ""
  foreach {pattern family} $twins {
    if {[regexp $pattern $master_name -> drive suffix]} {
      set scan_master [$db findMaster ${family}${drive}_${suffix}]
      if {$scan_master eq "NULL"} {
        lappend missing $master_name
      }
      break
    }
  }
  if {$scan_master eq "" || $scan_master eq "NULL"} {
    if {[regexp {^DFF} $master_name]} {
      dict incr twinless $master_name
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

$tie_net setDoNotTouch 1

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}

puts "scan swap: $swapped flops swapped, $gates clock gates"
dict for {master count} $twinless {
  puts "scan swap: $count $master left, no scan twin in the kit"
}
if {[llength $missing]} {
  error "scan swap: no scan master for [lsort -unique $missing]"
}
if {$swapped == 0} {
  error "scan swap: no flop found to swap"
}
