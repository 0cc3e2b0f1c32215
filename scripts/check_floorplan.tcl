# Run: openroad -no_init -exit scripts/check_floorplan.tcl
# FSE_OUT holds 2_floorplan.odb and 3_place.odb. FSE_CHECK_FLOORPLAN and FSE_CHECK_PLACED name other
# databases. Exit status 1 on any miss or on any error.

set target_utilization 0.54
set utilization_tolerance 0.02
set target_aspect 1.25
set aspect_tolerance 0.03
set halo 2.0
set min_channel 14.0
set chain_count 16
set corner_fraction 0.3                ;# southwest pin group within this share of each edge
set top_signal_layer M7

set passed 0
set failed 0

proc result { ok item detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "pass  %-30s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-30s %s" $item $detail]
  }
}

proc load_database { path } {
  if { ![file exists $path] } {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if { [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL" } {
    error "no block in $path"
  }
  return [[$db getChip] getBlock]
}

proc um { block value } {
  return [expr { $value / double([$block getDefUnits]) }]
}

proc is_macro { inst } {
  return [[$inst getMaster] isBlock]
}

proc is_tap { inst } {
  return [string match "*WELLTAP*" [[$inst getMaster] getType]]
}

proc check_floorplan_database { block } {
  global target_utilization utilization_tolerance target_aspect aspect_tolerance halo min_channel

  # UTILIZATION AND ASPECT
  set core [$block getCoreArea]
  set core_width [um $block [$core dx]]
  set core_height [um $block [$core dy]]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [is_macro $inst] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![is_tap $inst] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
  result [expr { abs($utilization - $target_utilization) <= $utilization_tolerance }] utilization \
    [format "%.3f (cells %.0f, macros %.0f over %.0f x %.0f um), target %.2f +- %.2f" \
      $utilization $cell_area $macro_area $core_width $core_height $target_utilization $utilization_tolerance]
  set aspect [expr { $core_height / $core_width }]
  result [expr { abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance }] aspect \
    [format "%.3f, target %.2f within %.0f%%" $aspect $target_aspect [expr { 100 * $aspect_tolerance }]]
}

proc macro_pin_side { inst } {
  set box [$inst getBBox]
  set center [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set shape [$iterm getBBox]
    if { ([$shape xMin] + [$shape xMax]) / 2.0 > $center } {
      incr east
    } else {
      incr west
    }
  }
  if { $east > 0 && $west > 0 } {
    return mixed
  }
  return [expr { $east > 0 ? "east" : "west" }]
}

# Free width beside one side of a macro, up to the next macro over the same rows or the core edge.
proc free_width { block inst side } {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set limit [expr { $side eq "east" ? [$core xMax] : [$core xMin] }]
  foreach other [$block getInsts] {
    if { $other eq $inst || ![is_macro $other] } {
      continue
    }
    set obox [$other getBBox]
    if { [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax] } {
      continue
    }
    if { $side eq "east" && [$obox xMin] >= [$box xMax] } {
      set limit [expr { min($limit, [$obox xMin]) }]
    } elseif { $side eq "west" && [$obox xMax] <= [$box xMin] } {
      set limit [expr { max($limit, [$obox xMax]) }]
    }
  }
  return [um $block [expr { abs($limit - ($side eq "east" ? [$box xMax] : [$box xMin])) }]]
}

proc check_placed_database { block } {
  global halo min_channel chain_count corner_fraction top_signal_layer
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # MACROS: COUNT, GRID, KEEP-OUT AND PIN EDGE
  set macros {}
  foreach inst [$block getInsts] {
    if { [is_macro $inst] } {
      lappend macros $inst
    }
  }
  result [expr { [llength $macros] == 11 }] "macro count" "[llength $macros], expected 11"

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set on_grid [expr { [$inst isFixed] && ([$box xMin] - [$core xMin]) % $site_width == 0 }]
    result $on_grid "macro grid $name" [format "(%.3f, %.3f) %s %s" \
      [um $block [$box xMin]] [um $block [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]

    set keep [expr { round($halo * $dbu) - 1 }]
    set intruders 0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if { [$rbox xMax] > [$box xMin] - $keep && [$rbox xMin] < [$box xMax] + $keep
           && [$rbox yMax] > [$box yMin] - $keep && [$rbox yMin] < [$box yMax] + $keep } {
        incr intruders
      }
    }
    result [expr { $intruders == 0 }] "keep-out $name" "$intruders rows within $halo um"

    set side [macro_pin_side $inst]
    if { $side eq "mixed" } {
      result 0 "pin edge $name" "pins on both vertical edges"
    } else {
      set width [free_width $block $inst $side]
      result [expr { $width >= $min_channel + 2 * $halo }] "pin edge $name" \
        [format "pins face %s, %.1f um free there" $side $width]
    }
  }

  # ROWS AND PLACEMENT
  set short 0
  foreach row [$block getRows] {
    if { [um $block [[$row getBBox] dx]] < $min_channel } {
      incr short
    }
  }
  result [expr { $short == 0 }] "short rows" "$short rows under $min_channel um"
  set unplaced 0
  set instance_count 0
  foreach inst [$block getInsts] {
    incr instance_count
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  result [expr { $unplaced == 0 }] placement "$unplaced of $instance_count instances unplaced"

  # PIN SIDES
  # The stream pins must stay below the macros that stand on the west and east edges in the north half.
  set north_west [$core yMax]
  set north_east [$core yMax]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box yMax] > $middle } {
      if { [$box xMin] <= [$core xMin] + $dbu } {
        set north_west [expr { min($north_west, [$box yMin]) }]
      }
      if { [$box xMax] >= [$core xMax] - $dbu } {
        set north_east [expr { min($north_east, [$box yMin]) }]
      }
    }
  }
  set corner_x [expr { [$die xMin] + $corner_fraction * [$die dx] }]
  set corner_y [expr { [$die yMin] + $corner_fraction * [$die dy] }]
  array set misplaced {hdr 0 flow 0 corner 0}
  array set counted {hdr 0 flow 0 corner 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 } {
      result 0 "pin $name" "no pin shape"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set west [expr { [$box xMin] <= [$die xMin] }]
    set east [expr { [$box xMax] >= [$die xMax] }]
    set south [expr { [$box yMin] <= [$die yMin] }]
    if { [string match hdr_* $name] } {
      set group hdr
      set ok [expr { $west && $y < $north_west }]
    } elseif { [string match flow_* $name] } {
      set group flow
      set ok [expr { $east && $y < $north_east }]
    } elseif { [regexp {^(clk|rst_n|axil_.*|scan_.*)$} $name] } {
      set group corner
      set ok [expr { ($west && $y <= $corner_y) || ($south && $x <= $corner_x) }]
    } else {
      result 0 "pin $name" "belongs to no pin group"
      continue
    }
    incr counted($group)
    if { !$ok } {
      incr misplaced($group)
      if { $misplaced($group) <= 3 } {
        puts [format "      %s at (%.2f, %.2f)" $name [um $block $x] [um $block $y]]
      }
    }
  }
  result [expr { $counted(hdr) > 0 && $misplaced(hdr) == 0 }] "pins hdr_*" \
    [format "%d of %d off the west edge below %.1f um" $misplaced(hdr) $counted(hdr) [um $block $north_west]]
  result [expr { $counted(flow) > 0 && $misplaced(flow) == 0 }] "pins flow_*" \
    [format "%d of %d off the east edge below %.1f um" $misplaced(flow) $counted(flow) [um $block $north_east]]
  result [expr { $counted(corner) > 0 && $misplaced(corner) == 0 }] "pins southwest group" \
    [format "%d of %d outside %.1f um of the southwest corner" $misplaced(corner) $counted(corner) \
      [um $block [expr { $corner_x - [$die xMin] }]]]

  # ROUTING LAYERS
  set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
          incr high_pins
        }
      }
    }
  }
  set high_wires 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getSWires]] > 0 } {
      incr high_wires
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      foreach shape [$wire getShapes] {
        if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
          incr high_wires
          break
        }
      }
    }
  }
  set max_layer [expr { [info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : $top_signal_layer }]
  set setting_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
  result [expr { $setting_level <= $top_level }] "routing layer setting" "MAX_ROUTING_LAYER $max_layer"
  result [expr { $high_pins == 0 && $high_wires == 0 }] "signals on M1 to $top_signal_layer" \
    "$high_pins pins and $high_wires nets above $top_signal_layer"
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if { $net ne "NULL" } {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    result [expr { $layers eq {M8 M9} }] "supply pins $supply" "on [join $layers {, }], expected M8 and M9"
  }

  check_scan_chains $block
}

# SCAN CHAINS
# Buffers and inverters that repair inserted are followed through, so a path counts as one link.
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set output [$inst findITerm Y]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      } elseif { [regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads [list flop $inst]
      }
    }
  }
  return $loads
}

proc check_scan_chains { block } {
  global chain_count
  set plain {}
  set scan_flops {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^SDFH} $master] && [string match spare_* [$inst getName]] } {
      lappend spare_flops $inst
    } elseif { [regexp {^SDFH} $master] } {
      lappend scan_flops $inst
    } elseif { [regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master] } {
      lappend plain $inst
    }
  }
  result [expr { [llength $plain] == 0 && [llength $scan_flops] > 0 }] "every flop a scan flop" \
    "[llength $scan_flops] scan flops, [llength $plain] others"

  set enable_port [$block findBTerm scan_en]
  set enabled {}
  if { $enable_port ne "NULL" } {
    set pending [list [$enable_port getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^BUF|^HB} [[$inst getMaster] getName]] } {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif { [[$iterm getMTerm] getName] eq "SE" && [regexp {^SDFH} [[$inst getMaster] getName]] } {
          lappend enabled $inst
        }
      }
    }
  }
  set enabled [lsort -unique $enabled]
  set spares_enabled 0
  foreach inst $enabled {
    if { $inst in $spare_flops } {
      incr spares_enabled
    }
  }
  result [expr { [llength $enabled] - $spares_enabled == [llength $scan_flops] }] "scan enable" \
    "[expr { [llength $enabled] - $spares_enabled }] of [llength $scan_flops] SE pins reach scan_en"

  set visited {}
  set lengths {}
  set axil_counts {}
  set broken 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      result 0 "chain $chain" "no scan_in\[$chain\]"
      incr broken
      continue
    }
    set net [$port getNet]
    set length 0
    set axil 0
    set end ""
    while { 1 } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        set end "[llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind target
      if { $kind eq "port" } {
        set end $target
        break
      }
      if { $target in $visited } {
        set end "loop at [$target getName]"
        break
      }
      lappend visited $target
      incr length
      if { [string match u_axil.* [$target getName]] } {
        incr axil
      }
      set net [[$target findITerm QN] getNet]
      if { $net eq "NULL" } {
        set end "open QN at [$target getName]"
        break
      }
    }
    set ok [expr { $end eq "scan_out\[$chain\]" && $length > 0 }]
    if { !$ok } {
      incr broken
    }
    result $ok "chain $chain" "$length flops, scan_in\[$chain\] to $end"
    lappend lengths $length
    lappend axil_counts $axil
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spares_on_chains 0
  foreach inst $visited {
    if { $inst in $spare_flops } {
      incr spares_on_chains
    }
  }
  result [expr { $broken == 0 && [llength $visited] - $spares_on_chains == [llength $scan_flops] }] \
    "chains cover every flop" \
    "[expr { [llength $visited] - $spares_on_chains }] of [llength $scan_flops] flops on $chain_count chains"
  result [expr { $spares_on_chains == 0 && $spares_enabled == 0 }] "spare flops off the chains" \
    "[llength $spare_flops] spare flops, $spares_on_chains on a chain, $spares_enabled on scan_en"
  # Chains are split by clock (flow/scan_stitch.tcl), so each chain holds the registers of one
  # clock and balance is judged among the chains of each clock: one percent of the longest chain
  # costs that many shift cycles and no more. The lengths of the two groups follow from their
  # register counts and are reported.
  set mixed 0
  set by_clock [dict create core {} axil {}]
  foreach length $lengths axil $axil_counts {
    if { $axil == 0 } {
      dict lappend by_clock core $length
    } elseif { $axil == $length } {
      dict lappend by_clock axil $length
    } else {
      incr mixed
    }
  }
  result [expr { $mixed == 0 }] "chains keep to one clock" "$mixed chains mix AXI4-Lite and core registers"
  foreach {group name} {core core_clk axil axil_clk} {
    set group_lengths [dict get $by_clock $group]
    if { [llength $group_lengths] == 0 } {
      result 0 "chain balance, $name" "no chain of $name registers"
      continue
    }
    set group_shortest [tcl::mathfunc::min {*}$group_lengths]
    set group_longest [tcl::mathfunc::max {*}$group_lengths]
    result [expr { $group_longest - $group_shortest <= max(2, $group_longest / 100) }] "chain balance, $name" \
      "[llength $group_lengths] chains, $group_shortest to $group_longest flops"
  }
  puts [format "note  %-30s %s" "longest chain" "$longest flops (shift cycles), shortest $shortest"]
}

set out_dir [expr { [info exists ::env(FSE_OUT)] ? $::env(FSE_OUT) : "build/sopris_fse" }]
set floorplan_path [expr { [info exists ::env(FSE_CHECK_FLOORPLAN)] ? $::env(FSE_CHECK_FLOORPLAN) : "$out_dir/2_floorplan.odb" }]
set placed_path [expr { [info exists ::env(FSE_CHECK_PLACED)] ? $::env(FSE_CHECK_PLACED) : "$out_dir/3_place.odb" }]

if { [catch {
  puts "floorplan: $floorplan_path"
  check_floorplan_database [load_database $floorplan_path]
  puts "placed: $placed_path"
  check_placed_database [load_database $placed_path]
} message] } {
  puts "FAIL  check could not run: $message"
  exit 1
}

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 ? 1 : 0 }]
