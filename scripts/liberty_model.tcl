# Sourced by flow/views.tcl, which sets corner, mode, mode_sdc, spef_file and views_dir.

# TABLE INDICES
# Transitions in ps and loads in fF, chosen to bracket what a top-level driver and net give at
# every corner. The middle load is the SDC's 10 fF. The data transitions go up to the kit's
# max_transition of 320 ps, because a small top-level flop on rst_n (11 fF) gives about 170 ps at
# SS, and beyond the last index OpenSTA extrapolates.
set clock_slews {10 30 80}
set data_slews {5 20 80 160 320}
set output_loads {2 10 40}
set constraint_template constraint_[llength $clock_slews]x[llength $data_slews]
set delay_template delay_[llength $clock_slews]x[llength $output_loads]

# SESSION CONSTRAINTS
# The mode's SDC gives the clocks, case analysis and derates. Its driving cells, uncertainty,
# loads and port budgets are left out, because every arc is measured from the clk port edge and
# the top applies its own.
set handle [open $mode_sdc r]
set sdc_text [read $handle]
close $handle
set left_out {set_driving_cell set_clock_uncertainty set_load set_input_delay set_output_delay source}
set kept ""
set dropped {}
set command ""
foreach line [split $sdc_text \n] {
  append command $line \n
  if { ![info complete $command] } {
    continue
  }
  regexp {^\s*(\S*)} $command -> first
  if { $first in $left_out } {
    dict incr dropped $first
  } elseif { [string match {*at_mean_arrival*} $command] } {
    dict incr dropped at_mean_arrival
  } else {
    append kept $command
  }
  set command ""
}
foreach required {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay} {
  if { ![dict exists $dropped $required] } {
    error "$mode_sdc has no $required to leave out, so it is not the SDC this script expects"
  }
}
set session_sdc $views_dir/model_${corner}_$mode.sdc
set handle [open $session_sdc w]
puts -nonewline $handle $kept
close $handle
set ::clock_tree_built 1
read_sdc $session_sdc
file delete $session_sdc

set clock_port [get_ports clk]
set clock [get_clocks -quiet core_clk]
if { [llength $clock] != 1 } {
  error "$mode_sdc defines no core_clk"
}
set period [get_property $clock period]
set data_inputs [delete_from_list [all_inputs] $clock_port]
set outputs [all_outputs]

# HELD AND UNCONNECTED PORTS
# A port that the SDC holds at a constant gets no arc, and neither does a port that reaches no
# cell. The constant is moved from the port onto its loads past the buffers, except the clock
# gates. With SE held at 1, OpenSTA passes no rising edge through an ICG, because the condition
# of the gate's falling-edge arc is then true and disables its unconditional arc. Every flop
# behind a gate, and axil_clk, would then lose its clock.
proc port_net { name } {
  return [[[sta::find_pin $name] term] net]
}

# The loads past buffers and inverters, each with the value it takes for the given value at the
# port.
proc port_loads { net value } {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      set next [expr { [get_property $cell is_inverter] ? 1 - $value : $value }]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[port_loads [get_nets -of_objects $output] $next]
    } else {
      lappend loads [list $pin $value]
    }
  }
  return $loads
}

set idle_ports {}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  set value [sta::pin_case_logic_value [sta::find_pin $name]]
  if { $value in {0 1} } {
    dict set idle_ports $name "held at $value by the mode"
    unset_case_analysis $port
    foreach load [port_loads [port_net $name] $value] {
      lassign $load pin pin_value
      if { ![get_property [get_cells -of_objects $pin] is_clock_gate] } {
        set_case_analysis $pin_value $pin
      }
    }
  } elseif { [llength [get_pins -quiet -of_objects [port_net $name]]] == 0 } {
    dict set idle_ports $name "unconnected"
  }
}
set timed_inputs $data_inputs
set timed_outputs $outputs
if { [dict size $idle_ports] > 0 } {
  set timed_inputs [delete_from_list $data_inputs [get_ports [dict keys $idle_ports]]]
  set timed_outputs [delete_from_list $outputs [get_ports [dict keys $idle_ports]]]
}
set_input_delay 0 -clock core_clk $timed_inputs
set_output_delay 0 -clock core_clk $timed_outputs

proc port_names { ports } {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set input_names [port_names $data_inputs]
set output_names [port_names $outputs]
set timed_input_names [port_names $timed_inputs]
set timed_output_names [port_names $timed_outputs]

# MEASUREMENT
# Setup is the relationship less the setup slack, hold the negated hold slack, and the
# clock-to-output times are the output's arrivals. Every port path starts and ends on a rising
# edge of clk, so the setup relationship is one period and the hold relationship zero. The path
# check below holds each port to that.
# OpenSTA drops a port's parasitics when its load changes after they were read, so the SPEF is
# read again after every change of load, and the clock transition is the inner loop. Round k
# takes the k-th data transition and the k-th load, or the last of a shorter list, and a table
# takes only the rounds that reach a new index value of its own.
proc port_slack { name side edge } {
  set value [get_property [get_ports $name] slack_${side}_$edge]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

proc port_slew { name side edge } {
  return [get_property [get_ports $name] slew_${side}_$edge]
}

array set table {}
set reached {}
set rounds [expr { max([llength $data_slews], [llength $output_loads]) }]
set load ""
for { set round 0 } { $round < $rounds } { incr round } {
  set data_slew [lindex $data_slews [expr { min($round, [llength $data_slews] - 1) }]]
  set new_slew [expr { $round < [llength $data_slews] }]
  set new_load [expr { $round < [llength $output_loads] }]
  set_input_transition $data_slew $data_inputs
  if { $new_load } {
    set load [lindex $output_loads $round]
    set_load $load $outputs
    read_spef -corner $corner $spef_file
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port

    # A new clk transition alone leaves axil_clk with the latency of the last full update, so
    # the arrivals are found afresh.
    sta::arrivals_invalid
    foreach name [expr { $new_slew ? $timed_input_names : {} }] {
      foreach edge {rise fall} {
        set setup_slack [port_slack $name max $edge]
        set hold_slack [port_slack $name min $edge]
        if { $setup_slack ne "" || $hold_slack ne "" } {
          dict set reached $name 1
        }
        lappend table($name,setup,$edge) [expr { $setup_slack eq "" ? "" : $period - $setup_slack }]
        lappend table($name,hold,$edge) [expr { $hold_slack eq "" ? "" : -$hold_slack }]
      }
    }
    foreach name [expr { $new_load ? $timed_output_names : {} }] {
      foreach edge {rise fall} {
        set setup_slack [port_slack $name max $edge]
        if { $setup_slack ne "" } {
          dict set reached $name 1
        }
        lappend table($name,delay_max,$edge) [expr { $setup_slack eq "" ? "" : $period - $setup_slack }]
        lappend table($name,delay_min,$edge) [port_slack $name min $edge]
        lappend table($name,slew_max,$edge) [port_slew $name max $edge]
        lappend table($name,slew_min,$edge) [port_slew $name min $edge]
      }
    }
    puts [format "model %s %s: measured at %s ps on the inputs, %s fF on the outputs and %s ps on clk" \
      $corner $mode $data_slew $load $clock_slew]
  }
}

# An input with no path at any index point is held by the mode past the port when each of its
# loads past the buffers holds a constant or belongs to a clock gate.
proc held_past_port { name } {
  foreach load [port_loads [port_net $name] 0] {
    set pin [lindex $load 0]
    if { [sta::pin_case_logic_value $pin] ni {0 1} && ![get_property [get_cells -of_objects $pin] is_clock_gate] } {
      return 0
    }
  }
  return 1
}

set still_timed {}
foreach name $timed_input_names {
  if { ![dict exists $reached $name] && [held_past_port $name] } {
    dict set idle_ports $name "held by the mode past the port"
  } else {
    lappend still_timed $name
  }
}
set timed_input_names $still_timed

# PATH CHECK
# At the last index point, the worst setup and hold paths of each port are reported, one for
# each clock that the port meets. Their launch and capture edges must be rising edges of clk or
# axil_clk, a period apart for setup and together for hold, and the worst slack must be the one
# the tables took.
proc port_paths { side direction name } {
  set from_to [expr { $direction eq "input" ? "-from" : "-to" }]
  sta::redirect_string_begin
  report_checks $from_to [get_ports $name] -path_delay $side -format full -digits 4
  set text [sta::redirect_string_end]
  set paths {}
  foreach section [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $section]
    set check ""
    regexp -line {(library \S+ time|clock gating \S+ time|output external delay)} $section -> check
    if { [llength $edges] != 8 || ![regexp -line {^\s*(-?[\d.]+)\s+slack} $section -> slack] } {
      error "$name: $side path not understood:\n$section"
    }
    lassign $edges - launch_time launch_clock launch_edge - capture_time capture_clock capture_edge
    lappend paths [list $launch_clock $launch_edge $launch_time $capture_clock $capture_edge $capture_time \
      $check $slack]
  }
  if { [llength $paths] == 0 } {
    error "$name: no $side path"
  }
  return $paths
}

set path_faults {}
set pairings {}
foreach direction {input output} names [list $timed_input_names $timed_output_names] {
  foreach name $names {
    foreach side {max min} relationship [list $period 0] {
      set slacks [list [port_slack $name $side rise] [port_slack $name $side fall]]
      if { [lsearch -exact $slacks ""] >= 0 } {
        lappend path_faults "$name: no $side path for a rise or a fall"
        continue
      }
      set worst ""
      foreach path [port_paths $side $direction $name] {
        lassign $path launch_clock launch_edge launch_time capture_clock capture_edge capture_time check slack
        regsub {\[\d+\]$} $name {[*]} group
        set pairing "$launch_clock $launch_edge at $launch_time to $capture_clock $capture_edge at $capture_time"
        dict set pairings "$group $side: $pairing, $check" 1
        if { $launch_edge ne "rise" || $capture_edge ne "rise" || $launch_clock ni {core_clk axil_clk}
             || $capture_clock ni {core_clk axil_clk}
             || abs($capture_time - $launch_time - $relationship) > 0.001 } {
          lappend path_faults "$name $side: $pairing"
        }
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      if { abs($worst - [tcl::mathfunc::min {*}$slacks]) > 0.01 } {
        lappend path_faults "$name $side: path slack $worst, port slack [tcl::mathfunc::min {*}$slacks]"
      }
    }
  }
}
foreach key [lsort [array names table]] {
  if { ![dict exists $idle_ports [lindex [split $key ,] 0]] && [lsearch -exact $table($key) ""] >= 0 } {
    lappend path_faults "[join [split $key ,] { }]: no path at some index point"
  }
}
foreach pairing [dict keys $pairings] {
  puts "model $corner $mode path: $pairing"
}
if { [llength $path_faults] > 0 } {
  error "model $corner $mode: [llength $path_faults] ports fail the path check:\n[join $path_faults \n]"
}

# PORT CAPACITANCE
# Every signal port's pins and wire, read from the SPEF of the corner.
proc port_capacitance { name side } {
  return [expr { [[port_net $name] capacitance [sta::cmd_scene] $side] * 1e15 }]
}

# LIBRARY
# The nominal conditions are those of the corner's cell libraries.
set reference [lindex [get_libs asap7sc7p5t_SEQ_*] 0]
set handle [open [get_property $reference filename] r]
set reference_text [read $handle 4000]
close $handle
foreach key {nom_process nom_voltage nom_temperature} {
  if { ![regexp "$key\\s*:\\s*(\[-\\d.\]+)" $reference_text -> value] } {
    error "no $key in [get_property $reference filename]"
  }
  set nominal($key) $value
}
set conditions [format "PVT_%sV_%sC" [string map {. P} $nominal(nom_voltage)] $nominal(nom_temperature)]

set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr { double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2 }]

set buses {}
foreach name [concat $input_names $output_names] {
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend buses $bus $bit
  }
}

proc index_list { values } {
  return [join $values {, }]
}

# One row for each clock transition, one column for each data transition or output load.
proc table_lines { group template values } {
  set count [llength $::clock_slews]
  set lines [list "    $group ($template) {"]
  for { set row 0 } { $row < $count } { incr row } {
    set cells {}
    for { set column 0 } { $column < [llength $values] / $count } { incr column } {
      lappend cells [format %.3f [lindex $values [expr { $column * $count + $row }]]]
    }
    set prefix [expr { $row == 0 ? "      values (" : "              " }]
    set suffix [expr { $row == $count - 1 ? ");" : ", \\" }]
    lappend lines "$prefix\"[join $cells {, }]\"$suffix"
  }
  lappend lines "    }"
  return $lines
}

proc write_pin { handle name direction side indent } {
  set lines {}
  lappend lines "pin ($name) {"
  lappend lines "  direction : $direction;"
  if { $direction eq "input" } {
    lappend lines [format "  capacitance : %.4f;" [port_capacitance $name $side]]
  }
  lappend lines "  related_power_pin : VDD;"
  lappend lines "  related_ground_pin : VSS;"
  set timed [expr { ![dict exists $::idle_ports $name] }]
  if { $timed && $direction eq "input" } {
    foreach check {setup hold} {
      lappend lines "  timing () {"
      lappend lines "    related_pin : \"clk\";"
      lappend lines "    timing_type : ${check}_rising;"
      lappend lines {*}[table_lines rise_constraint $::constraint_template $::table($name,$check,rise)]
      lappend lines {*}[table_lines fall_constraint $::constraint_template $::table($name,$check,fall)]
      lappend lines "  }"
    }
  } elseif { $timed } {
    lappend lines "  timing () {"
    lappend lines "    related_pin : \"clk\";"
    lappend lines "    timing_type : rising_edge;"
    lappend lines "    timing_sense : non_unate;"
    lappend lines {*}[table_lines cell_rise $::delay_template $::table($name,delay_$side,rise)]
    lappend lines {*}[table_lines cell_fall $::delay_template $::table($name,delay_$side,fall)]
    lappend lines {*}[table_lines rise_transition $::delay_template $::table($name,slew_$side,rise)]
    lappend lines {*}[table_lines fall_transition $::delay_template $::table($name,slew_$side,fall)]
    lappend lines "  }"
  }
  lappend lines "}"
  foreach line $lines {
    puts $handle $indent$line
  }
}

proc write_model { path side } {
  global corner mode nominal conditions buses area clock_slews data_slews output_loads input_names output_names
  set handle [open $path w]
  puts $handle "/* Generated by scripts/liberty_model.tcl from the final database (6_final.odb and 6_final.spef),"
  puts $handle "   corner $corner, mode $mode, [expr { $side eq "max" ? "maximum" : "minimum" }] delays. */"
  puts $handle "library (sopris_fse_${corner}_${mode}_$side) {"
  puts $handle "  delay_model : table_lookup;"
  puts $handle "  time_unit : \"1ps\";"
  puts $handle "  voltage_unit : \"1V\";"
  puts $handle "  current_unit : \"1mA\";"
  puts $handle "  pulling_resistance_unit : \"1kohm\";"
  puts $handle "  leakage_power_unit : \"1pW\";"
  puts $handle "  capacitive_load_unit (1, ff);"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    puts $handle "  ${threshold}_rise : 50;"
    puts $handle "  ${threshold}_fall : 50;"
  }
  foreach {threshold value} {slew_lower_threshold_pct 10 slew_upper_threshold_pct 90} {
    puts $handle "  ${threshold}_rise : $value;"
    puts $handle "  ${threshold}_fall : $value;"
  }
  puts $handle "  slew_derate_from_library : 1;"
  puts $handle "  nom_process : $nominal(nom_process);"
  puts $handle "  nom_voltage : $nominal(nom_voltage);"
  puts $handle "  nom_temperature : $nominal(nom_temperature);"
  puts $handle "  voltage_map (VDD, $nominal(nom_voltage));"
  puts $handle "  voltage_map (VSS, 0);"
  puts $handle "  operating_conditions ($conditions) {"
  puts $handle "    process : $nominal(nom_process);"
  puts $handle "    voltage : $nominal(nom_voltage);"
  puts $handle "    temperature : $nominal(nom_temperature);"
  puts $handle "  }"
  puts $handle "  default_operating_conditions : $conditions;"
  puts $handle "  lu_table_template ($::constraint_template) {"
  puts $handle "    variable_1 : related_pin_transition;"
  puts $handle "    variable_2 : constrained_pin_transition;"
  puts $handle "    index_1 (\"[index_list $clock_slews]\");"
  puts $handle "    index_2 (\"[index_list $data_slews]\");"
  puts $handle "  }"
  puts $handle "  lu_table_template ($::delay_template) {"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    variable_2 : total_output_net_capacitance;"
  puts $handle "    index_1 (\"[index_list $clock_slews]\");"
  puts $handle "    index_2 (\"[index_list $output_loads]\");"
  puts $handle "  }"
  set widths [lsort -integer -unique [lmap bits [dict values $buses] { llength $bits }]]
  foreach width $widths {
    puts $handle "  type (bus_$width) {"
    puts $handle "    base_type : array;"
    puts $handle "    data_type : bit;"
    puts $handle "    bit_width : $width;"
    puts $handle "    bit_from : [expr { $width - 1 }];"
    puts $handle "    bit_to : 0;"
    puts $handle "    downto : true;"
    puts $handle "  }"
  }
  puts $handle "  cell (sopris_fse) {"
  puts $handle [format "    area : %.3f;" $area]
  puts $handle "    is_macro_cell : true;"
  puts $handle "    dont_use : true;"
  puts $handle "    dont_touch : true;"
  puts $handle "    pg_pin (VDD) {"
  puts $handle "      voltage_name : VDD;"
  puts $handle "      pg_type : primary_power;"
  puts $handle "    }"
  puts $handle "    pg_pin (VSS) {"
  puts $handle "      voltage_name : VSS;"
  puts $handle "      pg_type : primary_ground;"
  puts $handle "    }"
  puts $handle "    pin (clk) {"
  puts $handle "      direction : input;"
  puts $handle "      clock : true;"
  puts $handle [format "      capacitance : %.4f;" [port_capacitance clk $side]]
  puts $handle "      related_power_pin : VDD;"
  puts $handle "      related_ground_pin : VSS;"
  puts $handle "    }"
  foreach direction {input output} names [list $input_names $output_names] {
    set written {}
    foreach name $names {
      if { ![regexp {^(\w+)\[(\d+)\]$} $name -> bus] } {
        write_pin $handle $name $direction $side "    "
      } elseif { ![dict exists $written $bus] } {
        dict set written $bus 1
        set bits [lsort -integer [dict get $buses $bus]]
        set width [llength $bits]
        if { [lindex $bits 0] != 0 || [lindex $bits end] != $width - 1 } {
          error "bus $bus has bits $bits, not 0 to [expr { $width - 1 }]"
        }
        puts $handle "    bus ($bus) {"
        puts $handle "      bus_type : bus_$width;"
        puts $handle "      direction : $direction;"
        foreach bit $bits {
          write_pin $handle "$bus\[$bit\]" $direction $side "      "
        }
        puts $handle "    }"
      }
    }
  }
  puts $handle "  }"
  puts $handle "}"
  close $handle
}

foreach side {max min} {
  write_model $views_dir/sopris_fse_${corner}_${mode}_$side.lib $side
}
dict for { name reason } $idle_ports {
  puts "model $corner $mode: $name has no arc, $reason"
}
puts [format "model %s %s: %d of %d signal ports with arcs" $corner $mode \
  [expr { [llength $input_names] + [llength $output_names] - [dict size $idle_ports] }] \
  [expr { [llength $input_names] + [llength $output_names] }]]
