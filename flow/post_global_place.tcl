# Port registers free again for repair and legalization

foreach inst $::port_locked {
  $inst setPlacementStatus PLACED
}
puts "post global place: [llength $::port_locked] port cells unlocked"
