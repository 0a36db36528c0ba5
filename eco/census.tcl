# Instances that the kit update would change in a database.
# Environment: DB (the database), BANNED (from eco/banned_cells.py), LIMIT_PCT (optional, default 8).

read_db $::env(DB)
set block [ord::get_db_block]

set banned {}
set file [open $::env(BANNED)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set banned [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 1]
  }
}
close $file

set cells 0
set hits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Macros, taps and the filler and decap cells of the final database are
  # not logic, and the kit update leaves them as they are.
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[dict exists $banned [$master getName]]} {
    dict incr hits [$master getName]
  }
}

set total 0
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $hits] {
  puts [format "census: %-28s %6d  %s" $name $count [dict get $banned $name]]
  incr total $count
}
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 8.0}]
set share [expr {100.0 * $total / $cells}]
puts [format "census: %d of %d standard-cell instances banned (%.2f%%), limit %.1f%%" $total $cells $share $limit]
exit [expr {$share > $limit}]
