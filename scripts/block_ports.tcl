# Port groups of the model comparisons, by direction and name. The first entry that matches a
# port names its group.
set port_groups {
  hdr_in     input  hdr_*      {}
  flow_ready input  flow_ready {}
  axil_in    input  axil_*     {axil_rst_n}
  rst_n      input  rst_n      {}
  axil_rst_n input  axil_rst_n {}
  scan_in    input  scan_*     {}
  hdr_ready  output hdr_ready  {}
  flow_out   output flow_*     {}
  axil_out   output axil_*     {axil_phase}
  axil_phase output axil_phase {}
  scan_out   output scan_*     {}
}

proc port_group { name direction } {
  foreach { group group_direction pattern excluded } $::port_groups {
    if { $direction eq $group_direction && [string match $pattern $name] && $name ni $excluded } {
      return $group
    }
  }
  error "port $name ($direction) is in no port group"
}

# The netlist view's ports as {name direction msb lsb}, with msb and lsb empty for a single bit.
proc netlist_ports { path } {
  set handle [open $path r]
  set ports {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;} $line -> direction msb lsb name] } {
      lappend ports [list $name $direction $msb $lsb]
    } elseif { [llength $ports] > 0 && [string trim $line] ne "" } {
      break
    }
  }
  close $handle
  if { [llength $ports] == 0 } {
    error "no port declarations in $path"
  }
  return $ports
}

# One {bit direction} for every bit of the ports above, the bus bits as name[index].
proc port_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if { $msb eq "" } {
      lappend bits [list $name $direction]
      continue
    }
    set step [expr { $msb >= $lsb ? 1 : -1 }]
    for { set index $lsb } { $index != $msb + $step } { incr index $step } {
      lappend bits [list "$name\[$index\]" $direction]
    }
  }
  return $bits
}

# A clock gate whose enable or test enable is held at 1 passes no rising edge in OpenSTA, so every
# flop behind it would lose its clock. A port held at 1 therefore gets its value on the loads past
# its buffers and inverters instead, and the clock gates among them are left free. Free, a gate
# passes the clock as it does with the enable at 1.
proc hold_past_buffers { net value } {
  set pins [$net connected_pin_iterator]
  set loads {}
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_leaf] && [$pin is_load] } {
      lappend loads $pin
    }
  }
  $pins finish
  foreach pin $loads {
    set cell [$pin instance]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      hold_past_buffers [$output net] [expr { [get_property $cell is_inverter] ? 1 - $value : $value }]
    } elseif { ![get_property $cell is_clock_gate] } {
      set_case_analysis $value $pin
    }
  }
}
