# Share of SLVT cells in a layout database

set path [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
if {![file exists $path]} {
  puts "vt share: no database at $path"
  exit 1
}
read_db $path

# Cells with a function, by threshold flavour. Taps, fill and decap are
# physical only and are left out.
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "vt share: no threshold flavour in [$master getName]"
    exit 1
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  puts "vt share: no standard cell in $path"
  exit 1
}
puts "vt share: $path"
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "info %-5s %7d cells %6.2f%%   %9.1f um2 %6.2f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set over [expr {$share > $limit}]
puts [format "%-4s SLVT share %.2f%% of %d cells (at most %s%%)" [expr {$over ? "OVER" : "ok"}] $share $total $limit]
exit $over
