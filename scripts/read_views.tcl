# Usage: sta -no_init -exit scripts/read_views.tcl
# Environment: VIEWS_DIR, VIEWS_CORNER (WC, TC or BC), VIEWS_MODE (func or shift), VIEWS_REPORT (the
# result lines are written there too), FSE_PLATFORM_DIR, ASAP7_USE_VT. The func session also reads
# the corner's Liberty model. Exit status 0 when every view loads, 1 when one does not.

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
# In shift the divider's gate has its test enable held at 1, and OpenSTA passes no clock edge
# through such a gate. axil_clk then starts at the gate without the latency above it, so paths
# from axil_clk to core_clk read short of hold here by that latency. Sign-off times the gate.
set ::clock_tree_built 1
quiet "read_sdc $mode" { read_sdc $views_dir/sopris_fse_$mode.sdc }
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
say [format "views %s %s: %d cells, %d physical only, %d unresolved, %d unloaded drivers without parasitics,\
 %d loaded, setup %s, hold %s" $corner $mode [llength [get_cells -hierarchical *]] $physical [llength $unresolved] \
  $unloaded [llength $unannotated] [ps $setup] [ps $hold]]

# LIBERTY MODEL
# Read after the netlist is linked, because the model's cell has the netlist's module name.
if { $mode eq "func" } {
  set model_path $views_dir/sopris_fse_$corner.lib
  quiet "read_liberty" { read_liberty $model_path }
  set cell [get_lib_cells -quiet sopris_fse_$corner/sopris_fse]
  if { [llength $cell] != 1 } {
    fault "no cell sopris_fse in library sopris_fse_$corner"
  } else {
    set model_ports {}
    foreach pin [get_lib_pins sopris_fse_$corner/sopris_fse/*] {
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

    # The model writer takes the supply ports of the database for plain inputs.
    set supplies [lsearch -all -inline -regexp $extra {^(VDD|VSS)$}]
    set extra [lsearch -all -inline -not -regexp $extra {^(VDD|VSS)$}]
    if { [llength $missing] > 0 || [llength $extra] > 0 } {
      fault "model ports differ from the netlist: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }

    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
      foreach port [list [$arc_set from] [$arc_set to]] {
        if { $port ne "NULL" } {
          dict set timed [get_name $port] 1
        }
      }
    }
    set untimed 0
    foreach port [get_ports *] {
      if { ![dict exists $timed [get_full_name $port]] } {
        incr untimed
      }
    }

    # The model's nominal conditions must be those of the corner's cell libraries.
    set handle [open $model_path r]
    set model_text [read $handle 4000]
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
        fault "model $key $model_value differs from [get_name $reference] ($reference_value)"
      }
      lappend conditions $model_value
    }
    say [format "model %s: %d ports, %d arcs, %d ports without an arc, supplies as plain pins: %s,\
 process %s, %s V, %s C" $corner [llength [get_ports *]] [llength [$cell timing_arc_sets]] $untimed \
      [expr { [llength $supplies] ? [join $supplies {, }] : "none" }] {*}$conditions]
  }
}

exit [expr { [llength $faults] > 0 ? 1 : 0 }]
