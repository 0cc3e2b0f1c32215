# SPARE CELLS
# Every point of the standard-cell area must have a whole cluster within 30 um (Manhattan). The plan
# reaches less, because a cluster spreads over a few rows and detailed placement moves its cells.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set plan_reach 25.0         ;# um, from the cluster centre
set min_reach 17.0          ;# um, at the densest logic
set sample_step 2.0         ;# um
set density_bin 10.0        ;# um

# CLUSTER CONTENTS
# Gates are RVT for leakage. The flops are the LVT SDFH of the design's registers, so a spare that
# takes over a register has its timing and loads the tree as the others do. ASAP7 has no MUX2, so
# the multiplexer is an AO22 with one of the inverters on its select.
set spare_kinds {
  inv   INVx1_ASAP7_75t_R   4
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2  NOR2x1_ASAP7_75t_R  3
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  ao22  AO22x1_ASAP7_75t_R  2
  xor2  XOR2x1_ASAP7_75t_R  2
  buf   BUFx2_ASAP7_75t_R   2
  flop  SDFHx1_ASAP7_75t_L  4
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind master_name count} $spare_kinds {
  if { [$db findMaster $master_name] eq "NULL" } {
    error "spare $kind: no master $master_name"
  }
}

# STANDARD-CELL AREA
# Sample points on a grid, kept where a row lies (rows are cut around the macros and their
# keep-outs) and outside every placement blockage.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set step [expr { round($sample_step * $dbu) }]
set points {}
for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { incr y $step } {
  set row_y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  if { ![dict exists $row_spans $row_y] } {
    continue
  }
  for { set x [expr { [$core xMin] + $step / 2 }] } { $x < [$core xMax] } { incr x $step } {
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
        set inside 1
        break
      }
    }
    foreach box $blockage_boxes {
      lassign $box x1 y1 x2 y2
      if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
        set inside 0
      }
    }
    if { $inside } {
      lappend points [list $x $y]
    }
  }
}
if { [llength $points] == 0 } {
  error "spares: no standard-cell area found in the rows"
}

# CELL DENSITY
# Cell area in square bins over the free area of the bin, which the sample points measure.
set bin [expr { round($density_bin * $dbu) }]
array set bin_cells {}
array set bin_free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set key [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin }],[expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin }]
  if { ![info exists bin_cells($key)] } {
    set bin_cells($key) 0.0
  }
  set bin_cells($key) [expr { $bin_cells($key) + [$master getWidth] * double([$master getHeight]) }]
}
foreach point $points {
  lassign $point x y
  set key [expr { ($x - [$core xMin]) / $bin }],[expr { ($y - [$core yMin]) / $bin }]
  set bin_free($key) [expr { [info exists bin_free($key)] ? $bin_free($key) + 1 : 1 }]
}
set total_cells 0.0
foreach key [array names bin_cells] {
  set total_cells [expr { $total_cells + $bin_cells($key) }]
}
set mean_density [expr { $total_cells / ([llength $points] * double($step) * $step) }]
set weighted {}
foreach point $points {
  lassign $point x y
  set key [expr { ($x - [$core xMin]) / $bin }],[expr { ($y - [$core yMin]) / $bin }]
  set cells [expr { [info exists bin_cells($key)] ? $bin_cells($key) : 0.0 }]
  lappend weighted [list $x $y [expr { $cells / ($bin_free($key) * double($step) * $step) }]]
}

# CLUSTER SITES
# A tile of the standard-cell area gets one cluster at the sample point nearest its centre when
# every point of the tile is within the tile's reach of it; otherwise it is halved across its
# longer side. The reach shrinks with the square root of the tile's density over the mean, so the
# clusters stand as much more closely where the logic is dense as fixes are more likely to land there.
proc spare_sites { points reach_plan reach_min mean_density dbu } {
  if { [llength $points] == 0 } {
    return {}
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set sums [lmap point $points { expr { [lindex $point 0] + [lindex $point 1] } }]
  set differences [lmap point $points { expr { [lindex $point 0] - [lindex $point 1] } }]
  set density 0.0
  foreach point $points {
    set density [expr { $density + [lindex $point 2] }]
  }
  set density [expr { max(0.01, $density / [llength $points]) }]
  set reach [expr { max($reach_min, min($reach_plan, $reach_plan * sqrt($mean_density / $density))) * $dbu }]

  # The Manhattan centre of the tile, which is nearest to its farthest point, is found in the
  # coordinates x + y and x - y, where the distance becomes the larger of the two differences.
  set sum [expr { ([tcl::mathfunc::max {*}$sums] + [tcl::mathfunc::min {*}$sums]) / 2.0 }]
  set difference [expr { ([tcl::mathfunc::max {*}$differences] + [tcl::mathfunc::min {*}$differences]) / 2.0 }]
  set centre_x [expr { ($sum + $difference) / 2.0 }]
  set centre_y [expr { ($sum - $difference) / 2.0 }]

  set site {}
  set nearest {}
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set site $point
    }
  }
  set farthest 0
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1]) }]
    set farthest [expr { max($farthest, $distance) }]
  }
  if { $farthest <= $reach } {
    return [list [list [lindex $site 0] [lindex $site 1] [expr { $reach / double($dbu) }]]]
  }

  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set middle [expr { $axis == 0 ? ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0
                                : ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 }]
  set low {}
  set high {}
  foreach point $points {
    if { [lindex $point $axis] < $middle } {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  return [concat [spare_sites $low $reach_plan $reach_min $mean_density $dbu] \
    [spare_sites $high $reach_plan $reach_min $mean_density $dbu]]
}

set sites [spare_sites $weighted $plan_reach $min_reach $mean_density $dbu]

# SPARE INSTANCES
# The cells of a cluster are laid out in three rows around the site, and detailed placement
# moves them into the nearest free sites. Every input goes to the cluster's own TIELO, outputs stay open,
# and the supply pins are connected here, before the gates are locked.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set cluster 0
set spare_gates {}
set spare_flops {}
set site_report [open $::env(FSE_OUT)/spare_sites.txt w]
puts $site_report [format "%-8s %9s %9s %9s" cluster x_um y_um reach_um]
foreach site $sites {
  lassign $site site_x site_y reach
  puts $site_report [format "%-8d %9.2f %9.2f %9.1f" $cluster [expr { $site_x / double($dbu) }] \
    [expr { $site_y / double($dbu) }] $reach]

  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master_name count} $spare_kinds {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" } {
          $iterm connect [$block findNet clk]
        } elseif { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
          $iterm connect $low
        }
      }
      lappend members $inst
      if { $kind eq "flop" } {
        lappend spare_flops $inst
      } else {
        lappend spare_gates $inst
      }
    }
  }

  set row_width 0
  foreach inst $members {
    incr row_width [[$inst getMaster] getWidth]
  }
  set row_width [expr { $row_width / 3 }]
  set x [expr { $site_x - $row_width / 2 }]
  set y [expr { $site_y - $row_height }]
  foreach inst $members {
    if { $x > $site_x + $row_width / 2 } {
      set x [expr { $site_x - $row_width / 2 }]
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER  { $iterm connect $vdd }
        GROUND { $iterm connect $vss }
      }
    }
  }
  incr cluster
}
close $site_report

# LEGAL SITES
# Every other cell is locked, so detailed placement moves only the spares into free sites.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The gates and their tie nets are marked in the database, where the later stages find them: the
# optimizers leave them alone and repair_tie_fanout leaves the ties whole. The flops stay free,
# because the tree builder must connect their clock pins.
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d clusters, %d gates, %d flops, mean cell density %.2f" \
  $cluster [llength $spare_gates] [llength $spare_flops] $mean_density]
