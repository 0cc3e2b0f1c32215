set out_dir $::env(FSE_OUT)
set flow_dir [file dirname [file normalize [info script]]]
set corner_list {WC BC}
source $flow_dir/corners.tcl

read_db $out_dir/5_route.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set dont_use_cells [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" }]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7  ;# as flow/route.tcl

source $flow_dir/summary.tcl
set summary_file [open $out_dir/eco_summary.txt w]

# EXTRACTED TIMING
# The SPEF comes from a session of its own, because extraction drops the router's patches
# from the database that it runs on.
foreach corner $corner_list {
  read_spef -corner $corner $::env(FSE_SPEF)
}
# The SDC is read once the parasitics are in, so that the port budgets' reference register is
# the one nearest the extracted mean arrival, as in the sign-off run.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
# Flow only: scan_en changes only in scan shift, and the shift mode times it at 10 ns. Left
# free here so that the chains get hold repair, it must not be timed for setup at the core period.
set_false_path -setup -from [get_ports scan_en]
report_corners "routed, extracted"
summary "instances, routed         %8d" [instance_count]
report_checks -corner WC -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/eco_before_setup_WC.txt
report_checks -corner BC -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/eco_before_hold_BC.txt
report_checks -corner WC -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/eco_before_hold_WC.txt

# The clock leaves are trimmed in the round when the extracted spread at SS is over the trim's
# aim, a leaf's clock-pin slew is over its bound, or the latest sink is over the insertion aim
# (flow/clock_trim.tcl).
source $flow_dir/clock_trim.tcl
lassign [trim_spread [trim_sinks]] first first_driver last last_driver slewed
summary "clock spread, routed      %8.1f ps (%.1f to %.1f), %d leaves over the slew bound" \
  [expr { $last - $first }] $first $last [llength $slewed]
set trim_needed [expr { $last - $first > $trim_aim || [llength $slewed] > 0 || $last > $trim_insertion }]
set violated [expr { [corner_slack WC max] < 0 || [corner_slack WC min] < 0 || [corner_slack BC min] < 0
                     || $trim_needed }]
set eco_round [expr { [info exists ::env(FSE_ECO_ROUND)] ? $::env(FSE_ECO_ROUND) : 1 }]
if { !$violated || !$eco_round } {
  summary [expr { $violated ? "ECO round left out by a quick pass, the routed database is final"
                            : "no violations, the routed database is final" }]
  close $summary_file
  write_def $out_dir/6_final.def
  write_verilog $out_dir/6_final.v
  file copy -force $out_dir/5_route.odb $out_dir/6_final.odb
  exit 0
}

# ECO ROUND
remove_fillers
array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}

global_route -start_incremental

if { $trim_needed } {
  clock_trim $out_dir/eco_clock_trim.txt
}

# Extracted wires left a few long nets over the 320 ps slew limit at SS, so the electrical
# repair runs with a margin ahead of the timing repair.
repair_design -slew_margin 15 -cap_margin 10

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
# Run 6 repaired hold to 5 ps here and sign-off then read -0.34 ps at FF on two input paths. At
# the top level a block's hold reads 4 to 6 ps worse again, so the margin is 10 ps.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0

# HOLD LEFTOVERS
# repair_timing can leave a few hold endpoints (RSZ-0064), such as the reset synchronizers' first
# stages fed from a port, whose window between the port's setup and hold budgets is narrow. Each
# pin left under the hold margin gets a delay cell in front of it, for up to three rounds. The
# delay cell is chosen by trial: every HB size in both flavours is put in its place, and the
# first, in rising delay, that meets hold by the margin and setup by 15 ps at SS is kept;
# failing that, the one with the most slack on the weaker side. In run 20 a fixed HB4 (taken for
# about 60 ps at SS, where it gave 103) left axil_rst_n -5.2 ps short of setup at SS, and an HB1
# left it -0.5 ps short of hold at FF on the other synchronizer.
set setup_keep 15.0
set hold_margin 10.0
set delay_cells {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach vt {L R} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if { $master eq "NULL" } {
      error "no delay cell ${size}_ASAP7_75t_$vt"
    }
    lappend delay_cells $master
  }
}
# PORT BUDGETS AT EACH CORNER
# With two corners loaded, the SDC's port budgets count from the one register nearest the mean
# arrival at both corners, while the sign-off run, one corner a session, takes the register nearest
# that corner's mean. On run 20 the register was 5.4 ps ahead of the mean at SS and 5.2 ps at FF,
# and the port paths read 5.6 ps better for setup and 4.8 ps worse for hold than in the sign-off
# run. A port path's slack here is moved by that offset at its corner.
proc port_offsets {} {
  set offsets {}
  foreach clock {core_clk axil_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set keys [array names ::clock_arrival::chosen $clock,*]
    if { [llength $keys] != 1 } {
      error "port offsets: [llength $keys] reference registers for $clock"
    }
    set reference $::clock_arrival::chosen([lindex $keys 0])
    set at [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $clock]
    foreach corner {WC BC} {
      dict set offsets $clock $corner [expr { 1e12 * ([dict get $means $corner] - [dict get $at $corner]) }]
    }
  }
  return $offsets
}
set port_offsets [port_offsets]
summary "port budget offsets, ps   %s" $port_offsets
proc path_slack { path corner side } {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  if { [$start is_top_level_port] && $clock ne "" && [dict exists $::port_offsets [get_name $clock]] } {
    set offset [dict get $::port_offsets [get_name $clock] $corner]
    set slack [expr { $side eq "max" ? $slack - $offset : $slack + $offset }]
  }
  return $slack
}
proc pin_slacks { pin } {
  set setup [path_slack [lindex [find_timing_paths -path_delay max -corner WC -to $pin] 0] WC max]
  set hold 1e9
  foreach corner {BC WC} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
    if { $path ne "" } {
      set hold [expr { min($hold, [path_slack $path $corner min]) }]
    }
  }
  return [list $setup $hold]
}
set leftover 0
set leftover_file [open $out_dir/eco_hold_leftovers.txt w]
puts $leftover_file [format "%-48s %-22s %9s %9s" pin delay_cell setup_ss hold]
for { set round 0 } { $round < 3 } { incr round } {
  set pins {}
  foreach corner {BC WC} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max [expr { $hold_margin + 10.0 }]] {
      set pin [get_property $path_end endpoint]
      if { [lsearch -exact $pins $pin] < 0 } {
        lappend pins $pin
      }
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  set inserted 0
  foreach pin $pins {
    # A pin with less setup slack at SS than the setup to keep takes no delay cell.
    lassign [pin_slacks $pin] setup_before hold_before
    if { $hold_before >= $hold_margin || $setup_before < $setup_keep } {
      continue
    }
    set score_before [expr { min($setup_before - $setup_keep, $hold_before - $hold_margin) }]
    set pin_name [get_full_name $pin]
    insert_buffer -buffer_cell [[lindex $delay_cells 0] getName] -net [get_nets -of_objects $pin] \
      -load_pins $pin -buffer_name hold_eco_$leftover -net_name hold_eco_net_$leftover
    set pin [get_pins $pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      error "no single driver in front of $pin_name"
    }
    set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { ![string match HB1xp67_* [[$cell getMaster] getName]] } {
      error "the cell in front of $pin_name is [[$cell getMaster] getName], not the delay cell"
    }
    set chosen ""
    set best ""
    set best_score -1e9
    foreach master $delay_cells {
      $cell swapMaster $master
      lassign [pin_slacks $pin] setup hold
      if { $hold >= $hold_margin && $setup >= $setup_keep } {
        set chosen $master
        break
      }
      set score [expr { min($setup - $setup_keep, $hold - $hold_margin) }]
      if { $score > $best_score } {
        set best $master
        set best_score $score
      }
    }
    if { $chosen eq "" && $best_score <= $score_before } {
      # No size does better than none: the cell is taken out and the pin keeps its miss.
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm Y] getNet]
      set load [sta::sta_to_db_pin $pin]
      $load disconnect
      $load connect $input_net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      puts $leftover_file [format "%-48s %-22s %9.1f %9.1f" $pin_name none $setup_before $hold_before]
      continue
    }
    if { $chosen eq "" } {
      set chosen $best
    }
    $cell swapMaster $chosen
    lassign [pin_slacks $pin] setup hold
    puts $leftover_file [format "%-48s %-22s %9.1f %9.1f" $pin_name [$chosen getName] $setup $hold]
    incr leftover
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}
close $leftover_file
summary "delay cells at hold leftovers %5d" $leftover
set_dont_use $hold_cells

# Cells that the repair left alone are locked, so that only new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
       && $location_before($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is destroyed, and the detailed route runs again in full from the global
# route's guides. Run 7 rerouted only the nets of changed cells and their neighbours: the router
# twice found no access point (DRT-1231) for pins whose cells, neighbours and fill were exactly
# as before, and it ended with 277 markers of its own. The full route of the routed stage ended
# with none, and takes less time than the incremental route with its retries did.
proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

set touched_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]
       || $location_before($name) ne [$inst getLocation] } {
    incr touched_cells
  }
}
set signal_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    lappend signal_nets $net
  }
}
summary "ECO cells %d, signal nets rerouted %d" $touched_cells [llength $signal_nets]

global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_corners "ECO, global route"
destroy_wires $signal_nets

# FILL AND DETAILED ROUTE
source $flow_dir/fill.tcl

# A pin that the router still finds no access point for (DRT-1231) is named in its messages,
# which are kept as they are printed. Its net loses its wires and the route runs again, at most
# twice.
for { set attempt 0 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= 2 || ![string match *DRT-1231* $message] } {
    error "ECO detailed route: $message"
  }
  set retry_nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO detailed route: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr { [string last / $pin] + 1 }] end]] getNet]
    if { $net ne "NULL" } {
      lappend retry_nets $net
    }
  }
  if { [llength $retry_nets] == 0 } {
    error "ECO detailed route: $message, and no pin named in the router's messages"
  }
  summary "pins without access point, attempt %d: %d nets rerouted" $attempt [llength $retry_nets]
  destroy_wires $retry_nets
}

summary "DRC markers, ECO route    %8d" [drc_markers $out_dir/eco_drc.rpt]
summary "antenna nets, ECO route   %8d" [check_antennas -report_file $out_dir/eco_antennas.txt]
if { ![design_is_routed] } {
  error "design has unrouted nets after the ECO round"
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
summary "instances, final          %8d" [instance_count]
close $summary_file

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
