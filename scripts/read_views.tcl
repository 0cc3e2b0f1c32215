# Usage: sta -no_init -exit scripts/read_views.tcl
# Environment: VIEWS_DIR, VIEWS_CORNER (WC, TC or BC), VIEWS_MODE (func or shift), VIEWS_REPORT (the
# result lines are written there too), FSE_PLATFORM_DIR, ASAP7_USE_VT. Each session also reads the
# corner's Liberty models of its mode. Exit status 0 when every view loads, 1 when one does not.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Fill, decap and tap cells have no Liberty and stay in the netlist for LVS at the top.
set physical_only {DECAP* FILLER* TAPCELL*}

set faults {}
set report [open $::env(VIEWS_REPORT) w]

proc say { line } {
  puts $line
  puts $::report $line
  flush $::report
}

proc fault { text } {
  lappend ::faults $text
  say "FAIL  $text"
}

# Runs a command with its messages captured, and counts each warning or error as a fault.
proc quiet { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    fault "$what: $message"
  }
  foreach line [split $text \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      fault "$what: $line"
    }
  }
  return $text
}

proc ps { seconds } {
  return [format "%+.1f ps" [expr { $seconds * 1e12 }]]
}

# The kit's cell libraries give timing groups from output ports, and the physical cells
# become black boxes, which are counted below.
suppress_msg 1212 198

if { [catch {
  set corner_list [list $corner]
  source $flow_dir/corners.tcl
  read_verilog $views_dir/sopris_fse.v
  link_design sopris_fse
} message] } {
  say "FAIL  views $corner $mode: could not load the netlist: $message"
  exit 1
}

# UNRESOLVED CELLS
set physical 0
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell liberty_cell] ne "NULL" } {
    continue
  }
  set master [get_property $cell ref_name]
  set allowed 0
  foreach pattern $physical_only {
    if { [string match $pattern $master] } {
      set allowed 1
    }
  }
  if { $allowed && [llength [get_pins -quiet -of_objects $cell]] == 0 } {
    incr physical
  } else {
    lappend unresolved "[get_full_name $cell] ($master)"
  }
}
if { [llength $unresolved] > 0 } {
  fault "[llength $unresolved] cells without Liberty: [lrange $unresolved 0 4]"
}

# PARASITICS
# A driver with no load, such as a dummy clock load or an unread input, has no parasitics
# in the SPEF. Every other driver must be annotated.
quiet "read_spef" { read_spef $views_dir/sopris_fse_$corner.spef }
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if { [regexp {^Found} $line] } {
    set listing [regexp {unannotated drivers} $line]
    continue
  }
  set name [string trim $line]
  if { !$listing || $name eq "" } {
    continue
  }
  # A port's net carries the port's name, and a pin left open in the netlist has no net.
  if { [llength [get_ports -quiet $name]] == 1 } {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  if { $net ne "NULL" && [llength $net] == 1 } {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if { $loads == 0 } {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if { [llength $unannotated] > 0 } {
  fault "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 4]"
}

# CONSTRAINTS AND TIMING
set ::clock_tree_built 1
quiet "read_sdc $mode" { read_sdc $views_dir/sopris_fse_$mode.sdc }
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# An endpoint that no clock reaches reads as no slack at all, so a clock lost in the views (as
# through a clock gate whose test enable is held at 1) would pass unseen.
with_output_to_variable unconstrained_report { check_setup -unconstrained_endpoints }
set unconstrained 0
foreach line [split $unconstrained_report \n] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> unconstrained] } {
    fault "unread line from check_setup: $line"
  }
}
if { $unconstrained > 0 } {
  fault "$unconstrained unconstrained endpoints"
}
say "views $corner $mode: $unconstrained unconstrained endpoints"
say [format "views %s %s: %d cells, %d physical only, %d unresolved, %d unloaded drivers without parasitics,\
 %d loaded, setup %s, hold %s" $corner $mode [llength [get_cells -hierarchical *]] $physical [llength $unresolved] \
  $unloaded [llength $unannotated] [ps $setup] [ps $hold]]

# An input is held past the port when each of its loads past the buffers holds a constant or
# belongs to a clock gate.
proc held_loads { net } {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      if { ![held_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] } {
        return 0
      }
    } elseif { [sta::pin_case_logic_value $pin] ni {0 1} && ![get_property $cell is_clock_gate] } {
      return 0
    }
  }
  return 1
}

# LIBERTY MODELS
# Read after the netlist is linked, because the model's cell has the netlist's module name.
# The max file times setup and the min file hold, and both must hold the same arcs. A port
# may go without an arc only when the mode holds it or it reaches no cell in the netlist.
set arc_counts {}
foreach side {max min} {
  set library sopris_fse_${corner}_${mode}_$side
  set model_path $views_dir/$library.lib
  quiet "read_liberty $side" { read_liberty -corner $corner -$side $model_path }
  set cell [get_lib_cells -quiet $library/sopris_fse]
  if { [llength $cell] != 1 } {
    fault "no cell sopris_fse in library $library"
    continue
  }

  set model_ports {}
  foreach pin [get_lib_pins $library/sopris_fse/*] {
    if { ![$pin is_bus] } {
      dict set model_ports [get_name $pin] [get_property $pin direction]
    }
  }
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { ![dict exists $model_ports $name] } {
      lappend missing $name
    } elseif { [dict get $model_ports $name] ne [get_property $port direction] } {
      lappend missing "$name ([dict get $model_ports $name])"
    }
    dict unset model_ports $name
  }
  set extra [dict keys $model_ports]
  if { [llength $missing] > 0 || [llength $extra] > 0 } {
    fault "$library ports differ from the netlist: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  }

  set timed {}
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
    foreach port [list [$arc_set from] [$arc_set to]] {
      if { $port ne "NULL" } {
        dict set timed [get_name $port] 1
      }
    }
  }
  dict set arc_counts $side $arcs
  set held {}
  set open {}
  set untimed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [dict exists $timed $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    set net [[$pin term] net]
    if { [sta::pin_case_logic_value $pin] in {0 1} } {
      lappend held $name
    } elseif { [llength [get_pins -quiet -of_objects $net]] == 0 } {
      lappend open $name
    } elseif { [get_property $port direction] eq "input" && [held_loads $net] } {
      lappend held $name
    } else {
      lappend untimed $name
    }
  }
  if { [llength $untimed] > 0 } {
    fault "$library: [llength $untimed] ports without an arc: [lrange $untimed 0 4]"
  }

  # The nominal conditions must be those of the corner's cell libraries, and the supplies
  # must be power and ground pins.
  set handle [open $model_path r]
  set model_text [read $handle]
  close $handle
  set reference [lindex [get_libs asap7sc7p5t_SEQ_LVT_*] 0]
  set handle [open [get_property $reference filename] r]
  set reference_text [read $handle 4000]
  close $handle
  set conditions {}
  foreach key {nom_process nom_voltage nom_temperature} {
    set model_value ?
    set reference_value ""
    regexp "$key\\s*:\\s*(\[-\\d.\]+)" $model_text -> model_value
    regexp "$key\\s*:\\s*(\[-\\d.\]+)" $reference_text -> reference_value
    if { ![string is double -strict $model_value] || ![string is double -strict $reference_value]
         || $model_value != $reference_value } {
      fault "$library $key $model_value differs from [get_name $reference] ($reference_value)"
    }
    lappend conditions $model_value
  }
  foreach { supply type } {VDD primary_power VSS primary_ground} {
    if { ![regexp "pg_pin \\($supply\\) .\\s*voltage_name : $supply;\\s*pg_type : $type;" $model_text]
         || ![regexp "voltage_map \\($supply, " $model_text] } {
      fault "$library: no $type pin $supply with its voltage"
    }
  }
  say [format "model %s: %d ports, %d arcs, without an arc %d held by the mode (%s) and %d unconnected (%s),\
 process %s, %s V, %s C" $library [llength [get_ports *]] $arcs [llength $held] [join $held {, }] \
    [llength $open] [join $open {, }] {*}$conditions]
}
if { [dict size $arc_counts] == 2 && [dict get $arc_counts max] != [dict get $arc_counts min] } {
  fault "the max model has [dict get $arc_counts max] arcs and the min model [dict get $arc_counts min]"
}

exit [expr { [llength $faults] > 0 ? 1 : 0 }]
