# Usage: openroad -no_init -exit scripts/check_lef_pins.tcl
# Environment: CHECK_LEF (abstract), CHECK_NETLIST (the netlist view), FSE_PLATFORM_DIR (technology LEF
# and make_tracks.tcl).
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

# Track patterns of make_tracks.tcl: layer -> list of {axis offset pitch}, axis x for vertical tracks.
proc read_tracks { path } {
  set handle [open $path r]
  set lines [split [read $handle] \n]
  close $handle
  set tracks {}
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { ![regexp {^make_tracks\s+(\S+)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)\s+-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)$} \
        $line -> layer x_offset x_pitch y_offset y_pitch] } {
      error "unparsed line in $path: $line"
    }
    dict lappend tracks $layer [list x $x_offset $x_pitch] [list y $y_offset $y_pitch]
  }
  if { [dict size $tracks] == 0 } {
    error "no make_tracks line in $path"
  }
  return $tracks
}

# Routing rules of each layer in the technology LEF, comments stripped.
proc read_layer_rules { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  regsub -all -line {#.*$} $text {} text
  set rules {}
  set name ""
  foreach line [split $text \n] {
    if { $name eq "" } {
      if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
        set body ""
      }
      continue
    }
    if { [regexp {^\s*END\s+(\S+)\s*$} $line -> end] && $end eq $name } {
      dict set rules $name [layer_fields $body]
      set name ""
      continue
    }
    append body $line \n
  }
  return $rules
}

proc layer_fields { body } {
  set fields {}
  foreach { key pattern } {
    direction {^\s*DIRECTION\s+(\w+)\s*;}
    width     {^\s*WIDTH\s+([\d.]+)\s*;}
    min_width {^\s*MINWIDTH\s+([\d.]+)\s*;}
    spacing   {^\s*SPACING\s+([\d.]+)\s*;}
    area      {^\s*AREA\s+([\d.]+)\s*;}
  } {
    if { [regexp -line $pattern $body -> value] } {
      dict set fields $key $value
    }
  }
  if { [regexp -line {^\s*MINSIZE\s+([\d.]+)\s+([\d.]+)\s*;} $body -> first second] } {
    dict set fields min_size [list $first $second]
  }
  if { [regexp {WIDTHTABLE\s+([\d.\s]+);} $body -> widths] } {
    dict set fields width_table $widths
  }

  # Spacing by width at the longest parallel run, which is what a neighbouring track sees.
  if { [regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+((?:WIDTH[\d.\s]+)+);} $body -> rows] } {
    set table {}
    foreach row [regexp -all -inline {WIDTH[\d.\s]+} $rows] {
      lappend table [list [lindex $row 1] [lindex $row end]]
    }
    dict set fields spacing_table $table
  }
  return $fields
}

# Spacing in dbu for a wire of width dbu.
proc layer_spacing { fields width dbu } {
  set spacing [expr { [dict exists $fields spacing] ? round([dict get $fields spacing] * $dbu) : 0 }]
  if { [dict exists $fields spacing_table] } {
    foreach row [dict get $fields spacing_table] {
      if { $width >= round([lindex $row 0] * $dbu) } {
        set spacing [expr { max($spacing, round([lindex $row 1] * $dbu)) }]
      }
    }
  }
  return $spacing
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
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

  # LAYER RULES AND TRACKS OF THE PIN LAYERS
  # A pin must sit on a track of its layer's preferred direction, so the top's router can reach it
  # along that track. Tracks are counted from the block's origin.
  set pin_layers {}
  foreach { pattern edge layer } $::pin_groups {
    lappend pin_layers $layer
  }
  dict for { name mterm } $signal_pins {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set tech [ord::get_db_tech]
  array set layer_rule {}
  set origin_step [dict create x 0 y 0]
  set mirror_ok [dict create x 1 y 1]
  foreach layer $pin_layers {
    if { ![dict exists $::layer_rules $layer] } {
      result 0 "tracks $layer" "no layer $layer in the technology LEF"
      continue
    }
    set fields [dict get $::layer_rules $layer]
    set missing_fields {}
    foreach key {direction width area} {
      if { ![dict exists $fields $key] } {
        lappend missing_fields $key
      }
    }
    if { ![dict exists $fields spacing] && ![dict exists $fields spacing_table] } {
      lappend missing_fields spacing
    }
    if { [llength $missing_fields] > 0 } {
      result 0 "tracks $layer" "no [join $missing_fields {, }] in the technology LEF"
      continue
    }

    # The parsed rules must agree with the database's reading of the same file.
    set db_layer [$tech findLayer $layer]
    set direction [dict get $fields direction]
    set wire_width [expr { round([dict get $fields width] * $dbu) }]
    set area [expr { [dict get $fields area] * $dbu * $dbu }]
    if { $db_layer eq "NULL" || [$db_layer getDirection] ne $direction || [$db_layer getWidth] != $wire_width
         || abs([$db_layer getArea] - [dict get $fields area]) > 1e-9 } {
      result 0 "tracks $layer" "rules read from the technology LEF differ from the database"
      continue
    }

    set axis [expr { $direction eq "HORIZONTAL" ? "y" : "x" }]
    set patterns {}
    if { [dict exists $::tracks $layer] } {
      foreach pattern [dict get $::tracks $layer] {
        lassign $pattern pattern_axis offset pitch
        if { $pattern_axis eq $axis } {
          lappend patterns [list [expr { round($offset * $dbu) }] [expr { round($pitch * $dbu) }]]
        }
      }
    }
    if { [llength $patterns] == 0 } {
      result 0 "tracks $layer" "make_tracks.tcl gives no $axis tracks for $layer"
      continue
    }

    set min_width $wire_width
    if { [dict exists $fields min_width] } {
      set min_width [expr { max($min_width, round([dict get $fields min_width] * $dbu)) }]
    }
    set min_length [expr { max($wire_width, int(ceil($area / $min_width - 1e-6))) }]
    set length_source "area over width"
    if { [dict exists $fields min_size] } {
      lassign [lsort -real [dict get $fields min_size]] short long
      set min_width [expr { max($min_width, round($short * $dbu)) }]
      if { round($long * $dbu) > $min_length } {
        set min_length [expr { round($long * $dbu) }]
        set length_source "MINSIZE"
      }
    }
    set widths [list $wire_width]
    if { [dict exists $fields width_table] } {
      foreach value [dict get $fields width_table] {
        lappend widths [expr { round($value * $dbu) }]
      }
    }
    set widths [lsort -integer -unique $widths]
    set spacing [layer_spacing $fields $wire_width $dbu]

    # A track pattern must carry a minimum-width wire at minimum spacing to its neighbour.
    set crowded {}
    foreach pattern $patterns {
      lassign $pattern offset pitch
      if { $pitch < $wire_width + $spacing } {
        lappend crowded "[um $pitch] um"
      }
      set step [dict get $origin_step $axis]
      dict set origin_step $axis [expr { $step == 0 ? $pitch : $step * $pitch / [gcd $step $pitch] }]
      set extent [expr { $axis eq "x" ? $width : $height }]
      if { ($extent - 2 * $offset) % $pitch != 0 } {
        dict set mirror_ok $axis 0
      }
    }
    set layer_rule($layer) [list $axis $patterns $wire_width $widths $min_width $min_length $area]
    set track_text {}
    foreach pattern $patterns {
      lappend track_text "$axis [um [lindex $pattern 0]] + k * [um [lindex $pattern 1]]"
    }
    result [expr { [llength $crowded] == 0 }] "tracks $layer" [format \
      "%s, tracks %s, width %s, spacing %s, min area %s um2, min length %s (%s)%s" \
      [string tolower $direction] [join $track_text {, }] [um $wire_width] [um $spacing] \
      [dict get $fields area] [um $min_length] $length_source \
      [expr { [llength $crowded] > 0 ? ", pitch [join $crowded {, }] under width plus spacing" : "" }]]
  }

  # With the same make_tracks.tcl counted from the top's origin, the top's tracks meet the pins when
  # the block's origin sits on a common multiple of the pin layers' pitches. A mirror keeps them
  # aligned only when the die extent minus twice the track offset is a whole number of pitches.
  set orientations R0
  if { [dict get $mirror_ok x] } {
    lappend orientations MY
  }
  if { [dict get $mirror_ok y] } {
    lappend orientations MX
  }
  if { [dict get $mirror_ok x] && [dict get $mirror_ok y] } {
    lappend orientations R180
  }
  set step_text {}
  foreach axis {x y} {
    set step [dict get $origin_step $axis]
    lappend step_text [expr { $step == 0 ? "any $axis" : "$axis a multiple of [um $step] um" }]
  }
  result [expr { [array size layer_rule] == [llength $pin_layers] }] "origin grid" \
    "the top places the origin at [join $step_text { and }], orientation [join $orientations {, }]"

  # PINS ON ROUTING TRACKS
  set failures [dict create track {} width {} length {} area {} entry {}]
  set shown [dict create track 0 width 0 length 0 area 0 entry 0]
  dict for { name mterm } $signal_pins {
    set miss [dict create track 0 width 0 length 0 area 0 entry 1]
    set notes {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if { ![info exists layer_rule($layer)] } {
          foreach item {track width length area} {
            dict set miss $item 1
          }
          continue
        }
        lassign $layer_rule($layer) axis patterns wire_width widths min_width min_length area
        if { $axis eq "y" } {
          set twice_centre [expr { [$box yMin] + [$box yMax] }]
          set across [expr { [$box yMax] - [$box yMin] }]
          set along [expr { [$box xMax] - [$box xMin] }]
          set enters [expr { [$box xMin] == 0 || [$box xMax] == $width }]
        } else {
          set twice_centre [expr { [$box xMin] + [$box xMax] }]
          set across [expr { [$box xMax] - [$box xMin] }]
          set along [expr { [$box yMax] - [$box yMin] }]
          set enters [expr { [$box yMin] == 0 || [$box yMax] == $height }]
        }
        set on_track 0
        set carried 0
        foreach pattern $patterns {
          lassign $pattern offset pitch
          if { $twice_centre >= 2 * $offset && ($twice_centre - 2 * $offset) % (2 * $pitch) == 0 } {
            set on_track 1
          }
          if { $across == $wire_width || ($across > $wire_width && $across in $widths
               && $pitch - ($across + $wire_width) / 2.0 >= [layer_spacing [dict get $::layer_rules $layer] $across $dbu]) } {
            set carried 1
          }
        }
        if { !$on_track } {
          dict set miss track 1
          lappend notes track [format "%s on %s, centre %s %s, off the %s tracks" $name $layer $axis \
            [um [expr { $twice_centre / 2.0 }]] $layer]
        }
        if { !$carried || $across < $min_width } {
          dict set miss width 1
          lappend notes width "$name on $layer, width [um $across] um"
        }
        if { $along < $min_length } {
          dict set miss length 1
          lappend notes length "$name on $layer, length [um $along] um, under [um $min_length]"
        }
        if { $across * double($along) < $area - 1e-6 } {
          dict set miss area 1
          lappend notes area [format "%s on %s, area %.5f um2" $name $layer \
            [expr { $across * double($along) / ($dbu * $dbu) }]]
        }
        if { $enters && $along >= $across } {
          dict set miss entry 0
        }
      }
    }
    if { $shapes == 0 } {
      foreach item {track width length area} {
        dict set miss $item 1
      }
      lappend notes entry "$name has no shape"
    } elseif { [dict get $miss entry] } {
      lappend notes entry "$name meets no die edge along its layer's direction"
    }
    dict for { item missed } $miss {
      if { $missed } {
        dict lappend failures $item $name
      }
    }
    foreach { item note } $notes {
      if { [dict get $shown $item] < 3 } {
        dict incr shown $item
        puts "      $note"
      }
    }
  }
  set count [dict size $signal_pins]
  foreach { item label text } {
    track  "pins on tracks"  "off a track of their layer"
    width  "pin width"       "wider or narrower than their tracks carry"
    length "pin length"      "under the layer's minimum length"
    area   "pin area"        "under the layer's minimum area"
    entry  "pin entry"       "not entering from a die edge along their layer's direction"
  } {
    set names [dict get $failures $item]
    result [expr { $count > 0 && [llength $names] == 0 }] $label "[llength $names] of $count $text[first $names]"
  }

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
  set track_script $::env(FSE_PLATFORM_DIR)/openRoad/make_tracks.tcl
  foreach path [list $::env(CHECK_LEF) $::env(CHECK_NETLIST) $track_script] {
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
  set tracks [read_tracks $track_script]
  set layer_rules [read_layer_rules [lindex $tech_lef 0]]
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
