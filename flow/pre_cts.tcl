# SRAM clock pins ahead of the tree

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. We take the SRAMs off the clock here and hang them on
# the register tree once it is built (clock_tree.tcl).
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre cts: [$inst getName] has no clock"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "pre cts: [dict size $::sram_clock_nets] SRAM clock pins taken off [lsort -unique [dict values $::sram_clock_nets]]"
