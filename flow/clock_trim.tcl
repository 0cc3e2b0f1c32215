set trim_aim [expr { [info exists ::env(FSE_TRIM_AIM)] ? $::env(FSE_TRIM_AIM) : 66.0 }]  ;# spread at SS, under the 80 ps limit
set trim_slew 55.0  ;# clock-pin slew at SS over which a driver is sized up
# Latest core_clk register arrival at SS that the trim works down to, under the 350 ps insertion
# limit by the 10 ps that the ECO round's rerouting and the final extraction may add.
set trim_insertion [expr { [info exists ::env(FSE_TRIM_INSERTION)] ? $::env(FSE_TRIM_INSERTION) : 340.0 }]

set trim_sizes(ICG) {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set trim_sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set trim_sizes(upper) {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}  ;# buffers above the leaves

# Sinks as scripts/check_clock_tree.tcl counts them: core_clk clock pins, gates left out, and
# a register behind the divider counted for axil_clk alone. Each sink is listed under the
# instance that drives its clock net.
proc trim_sinks {} {
  set divided {}
  foreach pin [all_registers -clock axil_clk -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
  set by_driver {}
  set skipped {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      error "clock trim: [llength $drivers] drivers on the clock net of $name"
    }
    set cell [get_cells -of_objects $drivers]
    set driver [get_full_name $cell]
    set ::trim_inst($driver) [sta::sta_to_db_inst $cell]
    if { [dict exists $divided $name] } {
      dict set skipped $driver 1
      continue
    }
    dict lappend by_driver $driver $pin
  }
  # A driver that also clocks axil_clk registers is left as it is.
  foreach driver [dict keys $skipped] {
    dict unset by_driver $driver
  }
  return $by_driver
}

# Earliest and latest arrival and worst slew at a list of pins.
proc trim_timing { pins } {
  set arrivals {}
  set slews {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "clock trim: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews]]
}

# Spread over every driver: earliest, latest, their drivers, and the drivers over the slew bound.
proc trim_spread { by_driver } {
  set early {}
  set late {}
  set slewed {}
  dict for {driver pins} $by_driver {
    lassign [trim_timing $pins] first last slew
    if { $early eq "" || $first < [lindex $early 0] } {
      set early [list $first $driver]
    }
    if { $late eq "" || $last > [lindex $late 0] } {
      set late [list $last $driver]
    }
    if { $slew > $::trim_slew } {
      lappend slewed $driver
    }
  }
  return [list {*}$early {*}$late $slewed]
}

# The net that clocks a driver: CLK of a gate, A of a buffer.
proc trim_input_net { inst } {
  foreach terminal {CLK A} {
    set iterm [$inst findITerm $terminal]
    if { $iterm ne "NULL" } {
      return [[$iterm getNet] getName]
    }
  }
  error "clock trim: no clock input on [$inst getName]"
}

# A size changes the load on the driver's parent, and so the arrivals of every driver that
# hangs on the same net, and of the parent's own sinks. These are the affected drivers.
proc trim_affected { by_driver driver } {
  set net [trim_input_net $::trim_inst($driver)]
  set affected {}
  dict for {other pins} $by_driver {
    if { [trim_input_net $::trim_inst($other)] eq $net } {
      lappend affected $other
    } else {
      foreach iterm [$::trim_inst($other) getITerms] {
        if { [$iterm isOutputSignal] && [[$iterm getNet] getName] eq $net } {
          lappend affected $other
        }
      }
    }
  }
  return $affected
}

# Earliest and latest arrival, and worst slew, over a list of drivers.
proc trim_group { by_driver drivers } {
  set first 1e9
  set last -1e9
  set worst 0.0
  foreach driver $drivers {
    lassign [trim_timing [dict get $by_driver $driver]] early late slew
    set first [expr { min($first, $early) }]
    set last [expr { max($last, $late) }]
    set worst [expr { max($worst, $slew) }]
  }
  return [list $first $last $worst]
}

# Tries every size of the driver's kind and keeps the one that gives the least spread over the
# whole tree, the slew at the affected pins staying within 45 ps or within what the present size
# gives. At equal spread, end decides: late pulls the driver's latest sink in, early pushes its
# earliest out, slew takes the least slew at its own pins.
proc trim_driver { by_driver driver end } {
  set inst $::trim_inst($driver)
  set present [[$inst getMaster] getName]
  if { ![regexp {^(ICG|BUF)\S*_ASAP7_75t_(\w)$} $present -> kind vt] } {
    return ""
  }
  set affected [trim_affected $by_driver $driver]
  set others {}
  dict for {other pins} $by_driver {
    if { [lsearch -exact $affected $other] < 0 } {
      lappend others $other
    }
  }
  lassign [trim_group $by_driver $others] others_first others_last
  set pins [dict get $by_driver $driver]
  lassign [trim_group $by_driver $affected] first last worst
  set bound [expr { max(45.0, $worst) }]
  set best $present
  set best_score [trim_score $end $pins $others_first $others_last $first $last]
  foreach size $::trim_sizes($kind) {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if { $master eq "NULL" } {
      error "clock trim: no master ${size}_ASAP7_75t_$vt"
    }
    if { [$master getName] eq $present } {
      continue
    }
    $inst swapMaster $master
    lassign [trim_group $by_driver $affected] first last worst
    if { $worst > $bound } {
      continue
    }
    set score [trim_score $end $pins $others_first $others_last $first $last]
    if { [lindex $score 0] < [lindex $best_score 0] - 0.05
         || ([lindex $score 0] < [lindex $best_score 0] + 0.05 && [lindex $score 1] < [lindex $best_score 1] - 0.05) } {
      set best [$master getName]
      set best_score $score
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return [expr { $best eq $present ? "" : "$present $best" }]
}

# The driver of the net that clocks a driver, if it is a tree buffer.
proc trim_parent { inst } {
  set net [[ord::get_db_block] findNet [trim_input_net $inst]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent [$iterm getInst]
      if { [regexp {^BUF} [[$parent getMaster] getName]] } {
        return $parent
      }
    }
  }
  return ""
}

# A tree buffer above the leaves: every load on its output net is a buffer or a clock gate.
proc trim_is_upper { inst } {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    return 0
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      if { ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        return 0
      }
      incr loads
    }
  }
  return [expr { $loads > 0 }]
}

# The latest leaf's driver, every buffer above it up to the pin, and the leaves and buffers beside
# each of them on the same net. The tree stage makes every buffer above the leaves a BUFx24, which
# is slower than a BUFx12f on the long upper wires: in run 24 a BUFx12f at the pin root and on the
# first level brought the latest sink from 353.7 to 339.0 ps at SS. Drivers of SRAM clock pins and
# of axil_clk registers are not sinks of the trim, so they are left as they are.
proc trim_insertion_candidates { by_driver inst } {
  set candidates [list $inst]
  set child $inst
  while { [set parent [trim_parent $child]] ne "" } {
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      set other [$iterm getInst]
      if { ![$iterm isInputSignal] || $other eq $child || [lsearch -exact $candidates $other] >= 0 } {
        continue
      }
      if { [dict exists $by_driver [$other getName]] || [trim_is_upper $other] } {
        lappend candidates $other
      }
    }
    lappend candidates $parent
    set child $parent
  }
  return $candidates
}

# Insertion: the candidates above are tried at every size of their kind, with the whole tree timed
# again for each, and the size that brings the latest sink of the tree earliest is kept, as long as
# the spread stays within the trim's aim (or within what it was) and no driver newly exceeds the
# slew bound.
proc trim_insertion_step { by_driver driver } {
  lassign [trim_spread $by_driver] first - last - slewed
  set spread_bound [expr { max($::trim_aim, $last - $first) }]
  set slewed_count [llength $slewed]
  set best_last $last
  set best ""
  foreach inst [trim_insertion_candidates $by_driver $::trim_inst($driver)] {
    set present [[$inst getMaster] getName]
    if { ![regexp {^(ICG|BUF)\S*_ASAP7_75t_(\w)$} $present -> kind vt] } {
      continue
    }
    if { [trim_is_upper $inst] } {
      set kind upper
    }
    foreach size $::trim_sizes($kind) {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if { $master eq "NULL" } {
        error "clock trim: no master ${size}_ASAP7_75t_$vt"
      }
      if { [$master getName] eq $present } {
        continue
      }
      $inst swapMaster $master
      lassign [trim_spread $by_driver] size_first - size_last - size_slewed
      if { $size_last < $best_last - 0.05 && $size_last - $size_first <= $spread_bound
           && [llength $size_slewed] <= $slewed_count } {
        set best_last $size_last
        set best [list $inst $present [$master getName]]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $present]
  }
  if { $best eq "" } {
    return ""
  }
  lassign $best inst present chosen
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  return [list [$inst getName] $present $chosen]
}

# Spread over the whole tree, and the end's own figure; lower is better in both.
proc trim_score { end pins others_first others_last first last } {
  set spread [expr { max($others_last, $last) - min($others_first, $first) }]
  lassign [trim_timing $pins] early late slew
  switch $end {
    late { return [list $spread $late] }
    early { return [list $spread [expr { -$early }]] }
    slew { return [list $spread $slew] }
  }
}

# The tree stage estimates every clock wire on M5. Routed, the leaves at the die's edge come out
# earlier than those at the centre, so the ends of the spread are resized here on extracted wires.
proc clock_trim { report } {
  set by_driver [trim_sinks]
  set handle [open $report w]
  puts $handle [format "%-50s %-22s %-22s %8s %8s %8s" driver before after early_ps late_ps slew_ps]
  lassign [trim_spread $by_driver] first first_driver last last_driver slewed
  set ::trim_before [expr { $last - $first }]
  set ::trim_latest_before $last
  set ::trim_changes 0
  set done {}
  set changes_at_pass 0
  for { set step 0 } { $step < 100 } { incr step } {
    lassign [trim_spread $by_driver] first first_driver last last_driver slewed
    set open_slew {}
    foreach driver $slewed {
      if { [lsearch -exact $done "slew $driver"] < 0 } {
        lappend open_slew $driver
      }
    }
    set slewed $open_slew
    if { [llength $slewed] > 0 } {
      set end slew
      set driver [lindex $slewed 0]
    } elseif { $last > $::trim_insertion && [lsearch -exact $done "insertion $last_driver"] < 0 } {
      set end insertion
      set driver $last_driver
    } elseif { $last > $::trim_insertion && $::trim_changes > $changes_at_pass } {
      # A size chosen later moves the leaves worked before, so the insertion drivers are worked
      # again for as long as the last pass changed something.
      set done [lsearch -all -inline -not -glob $done "insertion *"]
      set changes_at_pass $::trim_changes
      continue
    } elseif { $last - $first <= $::trim_aim } {
      break
    } else {
      # The end further from the middle of the spread is worked first; an end whose driver has
      # no better size leaves the other end to be worked, and the trim stops when neither has.
      set middle [trim_middle $by_driver]
      set ends [expr { $last - $middle >= $middle - $first
                       ? [list late $last_driver early $first_driver]
                       : [list early $first_driver late $last_driver] }]
      set end ""
      foreach {candidate_end candidate} $ends {
        if { [lsearch -exact $done "$candidate_end $candidate"] < 0 } {
          set end $candidate_end
          set driver $candidate
          break
        }
      }
      if { $end eq "" } {
        break
      }
    }
    lappend done "$end $driver"
    set pins [dict get $by_driver $driver]
    if { $end eq "insertion" } {
      set change [trim_insertion_step $by_driver $driver]
      if { $change ne "" } {
        lassign $change resized before after
        lassign [trim_spread $by_driver] first - last
        puts $handle [format "%-50s %-22s %-22s %8.1f %8.1f %8s  (insertion, under %s)" $resized $before $after \
          $first $last - $driver]
        incr ::trim_changes
      }
      continue
    }
    set change [trim_driver $by_driver $driver $end]
    if { $change eq "" } {
      continue
    }
    lassign [trim_timing $pins] early late slew
    puts $handle [format "%-50s %-22s %-22s %8.1f %8.1f %8.1f" $driver {*}$change $early $late $slew]
    incr ::trim_changes
  }
  lassign [trim_spread $by_driver] first first_driver last last_driver slewed
  set ::trim_after [expr { $last - $first }]
  puts $handle [format "spread before %.1f ps, after %.1f ps (%.1f to %.1f), latest %.1f to %.1f ps, %d drivers resized" \
    $::trim_before $::trim_after $first $last $::trim_latest_before $last $::trim_changes]
  puts $handle "earliest under $first_driver, latest under $last_driver"
  close $handle
  summary "clock trim: spread %.1f ps before, %.1f after, latest sink %.1f to %.1f ps, %d drivers resized" \
    $::trim_before $::trim_after $::trim_latest_before $last $::trim_changes
}

# Median register arrival.
proc trim_middle { by_driver } {
  set arrivals {}
  dict for {driver pins} $by_driver {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
}
