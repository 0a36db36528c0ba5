# Instances and routed nets of a database, one a line
# Environment: DB (the database), OUT (instances: name, cell, x, y (um),
# orientation, kind), NETS (signal nets: name, shape count, shape checksum)

source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_route.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set kind physical
  }
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $kind] "\t"]
}
close $file
puts "instances: [llength [$block getInsts]] written to $::env(OUT)"

# The checksum is taken over the sorted shapes, so two databases agree on a
# net exactly when its wires lie on the same layers and coordinates.
set file [open $::env(NETS) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
    foreach shape [eco_wire_shapes $wire] {
      lassign $shape kind object
      lappend shapes [join [list [$object getName] {*}[lrange $shape 2 end]]]
    }
  }
  puts $file [join [list [$net getName] [llength $shapes] [zlib crc32 [join [lsort $shapes] "\n"]]] "\t"]
  incr count
}
close $file
puts "nets: $count written to $::env(NETS)"
