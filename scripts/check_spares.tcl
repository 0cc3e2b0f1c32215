# Usage: FSE_CHECK_DB=DATABASE.odb openroad -no_init -exit scripts/check_spares.tcl
# Exit status 1 on a miss, 2 when the check cannot run.
set reach 30.0                ;# um, Manhattan, from any point of the standard-cell area
set gates_within 20
set flops_within 4
set kinds {inv nand2 nor2 aoi21 oai21 ao22 xor2 buf flop}
set sample_step 1.0           ;# um

set failures 0
proc fail { message } {
  global failures
  incr failures
  if { $failures <= 20 } {
    puts "check_spares: FAIL $message"
  }
}

proc give_up { message } {
  puts "check_spares: cannot run, $message"
  exit 2
}

if { ![info exists ::env(FSE_CHECK_DB)] || ![file exists $::env(FSE_CHECK_DB)] } {
  give_up "FSE_CHECK_DB does not name a database"
}
set db_file $::env(FSE_CHECK_DB)
if { [catch { read_db $db_file } message] } {
  give_up "read_db: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  give_up "$db_file holds no block"
}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
if { [llength [$block getRows]] == 0 } {
  give_up "$db_file has no rows"
}

# SPARES BY NAME
# A spare whose output drives a net is used by an ECO. It is held to its wiring, and only the free
# spares count for coverage.
proc is_used { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 1
    }
  }
  return 0
}

set bin [expr { round(10.0 * $dbu) }]
array set spares_in_bin {}
array set kind_count {}
array set free_of_kind {}
array set used_count {}
set gates {}
set flops {}
set used {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index] } {
    continue
  }
  if { [lsearch -exact $kinds $kind] < 0 } {
    fail "[$inst getName] is of no planned kind"
    continue
  }
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
    continue
  }
  incr kind_count($kind)
  if { [is_used $inst] } {
    lappend used $inst
    incr used_count($kind)
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend free_of_kind($kind) [list $x $y]
  lappend spares_in_bin([expr { ($x - [$core xMin]) / $bin }],[expr { ($y - [$core yMin]) / $bin }]) \
    [list $x $y $kind]
  if { $kind eq "flop" } {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
}
foreach kind $kinds {
  if { ![info exists kind_count($kind)] } {
    fail "no spare $kind in $db_file"
  }
}

# CONNECTIONS
# Every input of a spare is on a net driven by a TIELO alone, every output is open, and a flop's
# clock pin is on the tree of clk with no clock gate on the way but the divider's, whose axil_clk
# runs free.
proc tie_driven { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { ![string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        return 0
      }
      incr drivers
    }
  }
  return [expr { $drivers == 1 }]
}

proc clock_source { net } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    if { $net eq "NULL" } {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return "no driver"
    }
    set master [[$driver getMaster] getName]
    set divider [expr { [string match ICG* $master] && [string match u_clk_div.* [$driver getName]] }]
    if { ![regexp {^(BUF|INV|CKINV)} $master] && !$divider } {
      return "[$driver getName] ($master)"
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && (!$divider || [[$iterm getMTerm] getName] eq "CLK") } {
        set net [$iterm getNet]
      }
    }
  }
  return "a chain of over 20 buffers"
}

foreach inst [concat $gates $flops] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      if { [$iterm getNet] ne "NULL" } {
        fail "$name/$pin drives [[$iterm getNet] getName]"
      }
    } elseif { [$iterm isInputSignal] } {
      if { $pin eq "CLK" } {
        set source [clock_source [$iterm getNet]]
        if { $source ne "clk" } {
          fail "$name/CLK is clocked from $source, not from the clk port through buffers and the divider"
        }
      } elseif { ![tie_driven [$iterm getNet]] } {
        fail "$name/$pin is not tied low by a TIELO of its own net"
      }
    }
  }
}

# Every pin of a used spare is on a net, each output drives at least one load, and a gate keeps its
# lock. An input that the ECO left on the tie net is allowed.
foreach inst $used {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isOutputSignal] && ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      fail "$name/$pin of a used spare is open"
    } elseif { [$iterm isOutputSignal] } {
      set loads 0
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          incr loads
        }
      }
      if { $loads + [llength [$net getBTerms]] == 0 } {
        fail "$name/$pin drives [$net getName], which has no load"
      }
    }
  }
  if { [regexp {^spare_\d+_flop_} $name] == 0 && ![$inst isDoNotTouch] } {
    fail "$name is used and not dont_touch"
  }
}

# SCAN CHAINS AND LOCKS
# A spare flop with its SI tied and its QN open is on no chain, which the loop above shows. The
# gates must keep their lock in the database, and the flops must not have one.
foreach inst $gates {
  if { ![$inst isDoNotTouch] } {
    fail "[$inst getName] is not dont_touch"
  }
}
foreach inst $flops {
  if { [$inst isDoNotTouch] } {
    fail "[$inst getName] is dont_touch, which stops the tree builder"
  }
  foreach pin {SI SE D} {
    if { [[$inst findITerm $pin] getNet] eq "NULL" } {
      fail "[$inst getName]/$pin is open"
    }
  }
}

# COVERAGE
# Sample points every sample_step in the rows (which are cut around the macros and their
# keep-outs), outside placement blockages.
set row_spans [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set step [expr { round($sample_step * $dbu) }]
set limit [expr { round($reach * $dbu) }]
set span_bins [expr { $limit / $bin + 1 }]
set sampled 0
set missed 0
array set kind_worst {}
array set kind_worst_point {}
array set over_reach {}
set worst 0
set worst_point ""
for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { incr y $step } {
  set row_y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  if { ![dict exists $row_spans $row_y] } {
    continue
  }
  set bin_y [expr { ($y - [$core yMin]) / $bin }]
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
        break
      }
    }
    if { !$inside } {
      continue
    }
    incr sampled

    array unset nearest
    set gate_count 0
    set flop_count 0
    set bin_x [expr { ($x - [$core xMin]) / $bin }]
    for { set i [expr { $bin_x - $span_bins }] } { $i <= $bin_x + $span_bins } { incr i } {
      for { set j [expr { $bin_y - $span_bins }] } { $j <= $bin_y + $span_bins } { incr j } {
        if { ![info exists spares_in_bin($i,$j)] } {
          continue
        }
        foreach spare $spares_in_bin($i,$j) {
          lassign $spare spare_x spare_y kind
          set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
          if { $distance > $limit } {
            continue
          }
          if { ![info exists nearest($kind)] || $distance < $nearest($kind) } {
            set nearest($kind) $distance
          }
          if { $kind eq "flop" } {
            incr flop_count
          } else {
            incr gate_count
          }
        }
      }
    }

    set absent {}
    foreach kind $kinds {
      if { ![info exists nearest($kind)] } {
        lappend absent $kind
        # Beyond the reach, the nearest free spare of the kind is found among all of them.
        set nearest($kind) ""
        foreach point [expr { [info exists free_of_kind($kind)] ? $free_of_kind($kind) : {} }] {
          lassign $point spare_x spare_y
          set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
          if { $nearest($kind) eq "" || $distance < $nearest($kind) } {
            set nearest($kind) $distance
          }
        }
        if { $nearest($kind) eq "" } {
          continue
        }
      }
      if { $nearest($kind) > $worst } {
        set worst $nearest($kind)
        set worst_point [format "%.1f %.1f (%s)" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $kind]
      }
      if { ![info exists kind_worst($kind)] || $nearest($kind) > $kind_worst($kind) } {
        set kind_worst($kind) $nearest($kind)
        set kind_worst_point($kind) [format "%.1f %.1f" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      }
      if { $nearest($kind) > $limit } {
        incr over_reach($kind)
      }
    }
    if { [llength $absent] > 0 || $gate_count < $gates_within || $flop_count < $flops_within } {
      incr missed
      fail [format "point %.1f %.1f um: %d gates and %d flops within %.0f um%s" \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $gate_count $flop_count $reach \
        [expr { [llength $absent] > 0 ? ", no [join $absent {, }]" : "" }]]
    }
  }
}
if { $sampled == 0 } {
  give_up "no point of the standard-cell area was sampled"
}

puts [format "check_spares: %d gates, %d flops free, %d used; %d points sampled every %.1f um, %d missed" \
  [llength $gates] [llength $flops] [llength $used] $sampled $sample_step $missed]
foreach kind $kinds {
  set used_here [expr { [info exists used_count($kind)] ? $used_count($kind) : 0 }]
  if { [info exists kind_worst($kind)] } {
    puts [format "check_spares: %-5s %3d free, %2d used, farthest nearest free %.1f um at %s um, %d points beyond %.0f um" \
      $kind [expr { $kind_count($kind) - $used_here }] $used_here [expr { $kind_worst($kind) / double($dbu) }] \
      $kind_worst_point($kind) [expr { [info exists over_reach($kind)] ? $over_reach($kind) : 0 }] $reach]
  }
}
puts [format "check_spares: farthest nearest spare %.1f um at %s" [expr { $worst / double($dbu) }] $worst_point]
if { $failures > 0 } {
  puts "check_spares: $failures failures in $db_file"
  exit 1
}
puts "check_spares: PASS $db_file"
