# Instances of a database, one a line: name, cell, x, y (um), orientation, kind
# Environment: DB (the database), OUT (the list to write)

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
