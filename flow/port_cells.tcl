# Port registers of the streams, found from the ports

proc port_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Registers that capture an input port at their data pin, and the gates
# between them and the port. Anything else on the way (a macro, a clock
# gate, a register's scan or clock pin, a cone deeper than eight gates)
# lands in the list "other".
proc port_capture_cells {bterm} {
  set registers {}
  set gates {}
  set other {}
  set seen {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          lappend other "[$inst getName]/$pin"
        } elseif {[port_is_register $inst]} {
          if {$pin eq "D"} {
            lappend registers $inst
          } else {
            lappend other "[$inst getName]/$pin"
          }
        } else {
          lappend gates $inst
          foreach output [port_signal_pins $inst OUTPUT] {
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  foreach net $nets {
    lappend other "net [$net getName] beyond eight gates"
  }
  return [dict create registers $registers gates $gates other $other]
}

# The register that drives an output port, through single-input gates
proc port_driver_cells {bterm} {
  set gates {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [dict create registers {} gates $gates other "no driver on [$net getName]"]
    }
    set inst [$driver getInst]
    if {[port_is_register $inst]} {
      return [dict create registers [list $inst] gates $gates other {}]
    }
    set inputs [port_signal_pins $inst INPUT]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return [dict create registers {} gates $gates other "[$inst getName] drives it from [llength $inputs] inputs"]
    }
    lappend gates $inst
    set net [[lindex $inputs 0] getNet]
  }
  return [dict create registers {} gates $gates other "more than eight gates"]
}

# Stream ports with their registers: s_axis_tdata, s_axis_tvalid and
# s_axis_tlast by the registers that capture them, s_axis_tready and the
# m_axis outputs by the registers that drive them. m_axis_tready is used in
# the same cycle and has no port register.
proc port_register_map {block} {
  set map {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s|m)_axis_} $name] || $name eq "m_axis_tready"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      dict set map $name [port_capture_cells $bterm]
    } else {
      dict set map $name [port_driver_cells $bterm]
    }
  }
  return $map
}

# Pin centre in dbu
proc port_pin_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
