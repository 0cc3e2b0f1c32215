# Usage: openroad -no_init -exit scripts/check_lef_pins.tcl
# Environment: CHECK_LEF (abstract), CHECK_NETLIST (the netlist view), FSE_PLATFORM_DIR.
# Exit status 0 when every item passes, 1 on any miss, 2 when an input can't be read.

set margin 2.16                         ;# die edge to core edge
set corner_column 20.0                  ;# southwest pins west of B4
set header_gap 4.0                      ;# axil_* ends at the south row top, hdr_* starts 4 um above
set covered_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# Pin groups in the order they are matched: name pattern, edge, layer.
set pin_groups {
  axil_rst_n south M5
  axil_*     west  M4
  hdr_*      west  M4
  flow_*     east  M4
  clk        south M5
  rst_n      south M5
  scan_*     south M5
}

set passed 0
set failed 0

proc result { ok item detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "pass  %-28s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-28s %s" $item $detail]
  }
}

proc first { names } {
  if { [llength $names] == 0 } {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr { [llength $names] > 5 ? ", ..." : "" }])"
}

proc netlist_ports { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if { ![regexp {\mmodule\s+sopris_fse\M} $text] } {
    error "no module sopris_fse in $path"
  }
  set ports {}
  foreach {line direction range high low name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;} $text] {
    if { $range eq "" } {
      dict set ports $name $direction
      continue
    }
    for { set bit [expr { min($low, $high) }] } { $bit <= max($low, $high) } { incr bit } {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  if { [dict size $ports] == 0 } {
    error "no port declarations in $path"
  }
  return $ports
}

proc pin_group { name } {
  foreach { pattern edge layer } $::pin_groups {
    if { [string match $pattern $name] } {
      return [list $pattern $edge $layer]
    }
  }
  return {}
}

proc touches { box edge width height } {
  switch $edge {
    west  { return [expr { [$box xMin] == 0 }] }
    east  { return [expr { [$box xMax] == $width }] }
    south { return [expr { [$box yMin] == 0 }] }
    north { return [expr { [$box yMax] == $height }] }
  }
}

# Union of boxes against the outline, on a grid made of the box edges.
proc covers { boxes width height } {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    if { $x0 < 0 || $x1 > $width } {
      continue
    }
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      if { $y0 < 0 || $y1 > $height } {
        continue
      }
      set hit 0
      foreach box $boxes {
        if { [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1 } {
          set hit 1
          break
        }
      }
      if { !$hit } {
        return [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return {}
}

proc check_abstract { master ports } {
  global margin corner_column header_gap covered_layers supply_layers
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "macro %s, %.3f x %.3f um" [$master getName] [expr { $width / double($dbu) }] \
    [expr { $height / double($dbu) }]]
  result [string equal [$master getType] BLOCK] "class" [$master getType]

  # PINS AGAINST THE NETLIST
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      dict set supply_pins [$mterm getName] $mterm
    } else {
      dict set signal_pins [$mterm getName] $mterm
    }
  }
  set missing {}
  set wrong_direction {}
  dict for { name direction } $ports {
    if { ![dict exists $signal_pins $name] } {
      lappend missing $name
    } elseif { [string tolower [[dict get $signal_pins $name] getIoType]] ne $direction } {
      lappend wrong_direction "$name [[dict get $signal_pins $name] getIoType]"
    }
  }
  set extra {}
  foreach name [dict keys $signal_pins] {
    if { ![dict exists $ports $name] } {
      lappend extra $name
    }
  }
  result [expr { [llength $missing] == 0 && [llength $extra] == 0 }] "pins against ports" \
    "[dict size $signal_pins] pins, [dict size $ports] ports, [llength $missing] missing[first $missing],\
 [llength $extra] extra[first $extra]"
  result [expr { [llength $wrong_direction] == 0 }] "pin directions" \
    "[llength $wrong_direction] differ[first $wrong_direction]"

  # EDGE AND LAYER BY GROUP
  array set misplaced {}
  array set counted {}
  set bits {}
  set axil_top -1
  set header_bottom $height
  dict for { name mterm } $signal_pins {
    set group [pin_group $name]
    if { $group eq "" } {
      result 0 "pin $name" "belongs to no pin group"
      continue
    }
    lassign $group pattern edge layer
    incr counted($pattern)
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    set ok [expr { [llength $boxes] > 0 }]
    foreach box $boxes {
      if { [[$box getTechLayer] getName] ne $layer || ![touches $box $edge $width $height] } {
        set ok 0
      }
    }
    if { $ok && $edge eq "south" } {
      set ok [expr { [[lindex $boxes 0] xMax] <= round(($margin + $corner_column) * $dbu) }]
    }
    if { $ok && $edge ne "south" } {
      set ok [expr { [[lindex $boxes 0] yMin] >= round($margin * $dbu) }]
    }
    if { !$ok } {
      incr misplaced($pattern)
      if { $misplaced($pattern) <= 3 } {
        set box [lindex $boxes 0]
        if { $box eq "" } {
          puts "      $name has no shape"
        } else {
          puts [format "      %s on %s at (%.3f %.3f) (%.3f %.3f)" $name [[$box getTechLayer] getName] \
            [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
            [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
        }
      }
      continue
    }
    set box [lindex $boxes 0]
    if { $pattern eq "axil_*" } {
      set axil_top [expr { max($axil_top, [$box yMax]) }]
    } elseif { $pattern eq "hdr_*" } {
      set header_bottom [expr { min($header_bottom, [$box yMin]) }]
    }
    if { [regexp {^(.+)\[(\d+)\]$} $name -> bus bit] } {
      set along [expr { $edge eq "south" ? [$box xMin] : [$box yMin] }]
      dict lappend bits $bus [list $bit $along]
    }
  }
  foreach { pattern edge layer } $::pin_groups {
    set count [expr { [info exists counted($pattern)] ? $counted($pattern) : 0 }]
    set bad [expr { [info exists misplaced($pattern)] ? $misplaced($pattern) : 0 }]
    result [expr { $count > 0 && $bad == 0 }] "pins $pattern" "$bad of $count off the $edge edge on $layer"
  }
  set gap [expr { ($header_bottom - $axil_top) / double($dbu) }]
  result [expr { $axil_top >= 0 && $gap >= $header_gap }] "west edge order" \
    [format "hdr_* starts %.3f um above the last axil_* pin, at least %.1f" $gap $header_gap]

  # Buses run in bit order along their edge.
  set unordered {}
  dict for { bus entries } $bits {
    set previous ""
    foreach entry [lsort -integer -index 0 $entries] {
      set along [lindex $entry 1]
      if { $previous ne "" && $along <= $previous } {
        lappend unordered "$bus\[[lindex $entry 0]\]"
      }
      set previous $along
    }
  }
  result [expr { [llength $unordered] == 0 }] "bus bit order" \
    "[dict size $bits] buses, [llength $unordered] bits out of order[first $unordered]"

  # ROUTING OBSTRUCTIONS
  array set layer_boxes {}
  foreach box [$master getObstructions] {
    lappend layer_boxes([[$box getTechLayer] getName]) $box
  }
  foreach layer $covered_layers {
    if { ![info exists layer_boxes($layer)] } {
      result 0 "obstruction $layer" "none"
      continue
    }
    set hole [covers $layer_boxes($layer) $width $height]
    if { $hole eq "" } {
      result 1 "obstruction $layer" "covers the outline"
    } else {
      lassign $hole x0 y0 x1 y1
      result 0 "obstruction $layer" [format "open from (%.3f, %.3f) to (%.3f, %.3f)" \
        [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
        [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
    }
  }

  # SUPPLY PINS
  foreach { supply use } {VDD POWER VSS GROUND} {
    if { ![dict exists $supply_pins $supply] } {
      result 0 "supply $supply" "no pin"
      continue
    }
    set mterm [dict get $supply_pins $supply]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    result [expr { [$mterm getSigType] eq $use && $layers eq $supply_layers }] "supply $supply" \
      "[$mterm getSigType] on [join $layers {, }], expected $use on [join $supply_layers { and }]"
  }
  set others [lsearch -all -inline -not -regexp [dict keys $supply_pins] {^(VDD|VSS)$}]
  result [expr { [llength $others] == 0 }] "other supply pins" "[llength $others][first $others]"
}

if { [catch {
  set tech_lef [glob -nocomplain $::env(FSE_PLATFORM_DIR)/lef/asap7_tech_*.lef]
  if { [llength $tech_lef] != 1 } {
    error "expected one technology LEF in $::env(FSE_PLATFORM_DIR)/lef, found [llength $tech_lef]"
  }
  foreach path [list $::env(CHECK_LEF) $::env(CHECK_NETLIST)] {
    if { ![file readable $path] } {
      error "can't read $path"
    }
  }
  read_lef [lindex $tech_lef 0]
  read_lef $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster sopris_fse]
  if { $master eq "NULL" } {
    error "no macro sopris_fse in $::env(CHECK_LEF)"
  }
  set ports [netlist_ports $::env(CHECK_NETLIST)]
} message] } {
  puts "FAIL  check could not run: $message"
  exit 2
}

puts "abstract $::env(CHECK_LEF)"
puts "netlist $::env(CHECK_NETLIST)"
if { [catch { check_abstract $master $ports } message] } {
  puts "FAIL  check could not run: $message"
  exit 2
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 ? 1 : 0 }]
