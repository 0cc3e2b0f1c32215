# LAST VT STEP ON THE FINAL DATABASE (stage vt-final of make signoff, after the final extraction)
# The ECO round judges its edits before their wires exist, and in run 21 a port path that it read
# with +10.3 ps of setup at SS came out at -11.8 ps in the sign-off run. This step times the routed,
# extracted database with the SDC read after the SPEF, which read that path within 0.2 ps of sign-off
# (-11.6 ps), and mends what misses by swapping cells between LVT and RVT. Such a swap keeps the
# footprint and the pins, so the routing and the SPEF stay as they are, and only a new GDS is needed.
#
# Each round takes the endpoint with the worst margin, lists the cells on its worst path and the
# driver of its capture clock pin, tries each one in its other flavour, and keeps the swap that gives
# the best worst slack over the whole design (setup at SS, hold at SS and FF), if it beats the present
# one. FSE_VT_WRITE=1 writes the database, DEF and netlist back; otherwise the swaps are only
# reported.
set out_dir $::env(FSE_OUT)
set flow_dir [file dirname [file normalize [info script]]]
set corner_list {WC BC}
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl

read_db $out_dir/6_final.odb
set block [ord::get_db_block]
foreach corner $corner_list {
  read_spef -corner $corner $::env(FSE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)

set summary_file [open $out_dir/vt_final_summary.txt w]
set margin 3.0

# CLOCK INSERTION
# A slower clock buffer delays the capture clock and so mends setup, but in run 24 the swap of a
# leaf buffer to RVT took core_clk insertion from 354.3 to 360.3 ps at SS. A swap of a cell that
# drives a clock net is refused when it takes the latest register arrival at SS over the
# specification's limit and over what it was, and the next best cell on the path is taken.
source $flow_dir/clock_trim.tcl
set insertion_limit 350.0
set clock_sinks [trim_sinks]
proc core_insertion {} {
  return [lindex [trim_spread $::clock_sinks] 2]
}
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Worst slack over the design in ps: setup at SS, hold at SS and at FF.
proc design_worst {} {
  return [expr { min([corner_slack WC max], [corner_slack WC min], [corner_slack BC min]) }]
}

# The endpoint with the worst margin, as {slack corner side endpoint}. A path object lasts only until
# the next search, so callers search again for the one endpoint.
proc worst_end {} {
  set worst ""
  foreach {corner side} {WC max WC min BC min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if { $path eq "" } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $corner $side [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Cells of the path and the driver of the capture clock pin that have a master in the other flavour.
proc candidates { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  set endpoint [get_property $path endpoint]
  set capture [get_cells -of_objects $endpoint]
  foreach clock_pin [get_pins -of_objects $capture -filter "is_clock == 1"] {
    set net [get_nets -of_objects $clock_pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend cells [get_cells -of_objects $driver]
    }
  }
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)([LR])$} $master -> stem vt] } {
      continue
    }
    set other [[ord::get_db] findMaster $stem[expr { $vt eq "L" ? "R" : "L" }]]
    if { $other ne "NULL" && [lsearch -exact $found $inst] < 0 } {
      lappend found $inst
    }
  }
  return $found
}

proc other_flavour { inst } {
  regexp {^(.*_ASAP7_75t_)([LR])$} [[$inst getMaster] getName] -> stem vt
  return [[ord::get_db] findMaster $stem[expr { $vt eq "L" ? "R" : "L" }]]
}

summary "before: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
  [corner_slack WC max] [corner_slack WC min] [corner_slack BC min]
set swaps 0
set tried {}
for { set round 0 } { $round < 20 } { incr round } {
  lassign [worst_end] slack corner side endpoint
  if { $endpoint eq "" || $slack >= $margin } {
    break
  }
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_pins $endpoint]] 0]
  set cells [candidates $path]
  set present [design_worst]
  set insertion [core_insertion]
  set best ""
  set best_worst $present
  foreach inst $cells {
    if { [lsearch -exact $tried $inst] >= 0 } {
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster [other_flavour $inst]
    set worst [design_worst]
    set refused 0
    if { [drives_clock $inst] } {
      set swapped_insertion [core_insertion]
      if { $swapped_insertion > $insertion_limit && $swapped_insertion > $insertion + 0.05 } {
        summary "round %d: %s to %s refused, core_clk insertion %.1f to %.1f ps" $round [$inst getName] \
          [[$inst getMaster] getName] $insertion $swapped_insertion
        set refused 1
      }
    }
    $inst swapMaster $master
    if { $refused } {
      continue
    }
    if { $worst > $best_worst + 0.05 } {
      set best $inst
      set best_worst $worst
    }
  }
  if { $best eq "" } {
    summary "round %d: no swap on the path to %s betters %.1f ps" $round $endpoint $present
    break
  }
  set before [[$best getMaster] getName]
  $best swapMaster [other_flavour $best]
  lappend tried $best
  incr swaps
  summary "round %d: %s %s to %s, worst slack %.1f to %.1f ps (path to %s)" $round [$best getName] \
    $before [[$best getMaster] getName] $present $best_worst $endpoint
}
summary "after: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps, %d swaps, core_clk insertion %.1f ps" \
  [corner_slack WC max] [corner_slack WC min] [corner_slack BC min] $swaps [core_insertion]
close $summary_file
if { [info exists ::env(FSE_VT_WRITE)] && $::env(FSE_VT_WRITE) eq "1" } {
  write_db $out_dir/6_final.odb
  write_def $out_dir/6_final.def
  write_verilog $out_dir/6_final.v
}
