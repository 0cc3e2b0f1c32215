# Usage: sta -no_init -exit scripts/compare_views.tcl      (the corner's Liberty model)
#        openroad -no_init -exit scripts/compare_views.tcl (the final database, then the comparison)
# Environment: COMPARE_CORNER (WC, TC or BC), COMPARE_OUT (result folder), VIEWS_DIR, FSE_OUT, FSE_SDC,
# FSE_PLATFORM_DIR, ASAP7_USE_VT. The model session must run first.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set corner $::env(COMPARE_CORNER)
set out_dir $::env(COMPARE_OUT)
set views_dir $::env(VIEWS_DIR)
set model_figures $out_dir/compare_model_$corner.txt
file mkdir $out_dir

# PORT GROUPS
# Name, direction, clock of the port's delay, pattern and the ports left out of the pattern.
set port_groups {
  hdr_*      input  core_clk hdr_*      {}
  flow_ready input  core_clk flow_ready {}
  axil_*     input  axil_clk axil_*     {axil_rst_n}
  rst_n      input  core_clk rst_n      {}
  axil_rst_n input  core_clk axil_rst_n {}
  scan_*     input  core_clk scan_*     {}
  hdr_ready  output core_clk hdr_ready  {}
  flow_*     output core_clk flow_*     {}
  axil_*     output axil_clk axil_*     {axil_phase}
  axil_phase output core_clk axil_phase {}
  scan_out   output core_clk scan_*     {}
}

proc group_ports { direction pattern excluded } {
  set ports {}
  foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
    if { [get_full_name $port] ni $excluded } {
      lappend ports $port
    }
  }
  return $ports
}

# Setup and hold of an input group against the clk port edge, and clock-to-output of an output
# group, each the worst over the group's ports, in ps. Like the model, the figures leave out the
# clock uncertainty. Only paths within the group's clock count, because those start and end on
# the same edge. A group whose clock is missing or has no path gets no entry.
proc measure { } {
  set figures {}
  foreach { name direction clock_name pattern excluded } $::port_groups {
    set ports [group_ports $direction $pattern $excluded]
    if { [llength $ports] == 0 } {
      error "no $direction port matches $pattern"
    }
    set clock [get_clocks -quiet $clock_name]
    if { [llength $clock] == 0 } {
      continue
    }
    if { $direction eq "input" } {
      foreach { side figure } {max setup min hold} {
        foreach end [find_timing_paths -from $ports -to $clock -path_delay $side] {
          if { ![$end is_check] } {
            continue
          }
          set data [expr { [$end data_arrival_time] - [[[$end path] start_path] arrival] }]
          if { $side eq "max" } {
            set value [expr { ($data + [$end margin] - [$end target_clk_delay]) * 1e12 }]
          } else {
            set value [expr { ([$end target_clk_delay] + [$end margin] - $data) * 1e12 }]
          }
          dict set figures [list $name $figure] $value
        }
      }
    } else {
      foreach { side figure } {max "clock to output, max" min "clock to output, min"} {
        foreach end [find_timing_paths -from $clock -to $ports -path_delay $side] {
          dict set figures [list $name $figure] [expr { [$end data_arrival_time] * 1e12 }]
        }
      }
    }
  }
  return $figures
}

# MODEL
# The model is placed in a wrapper with the netlist view's ports, inputs arriving at the clock
# edge and the func SDC's 10 fF on every output. The clock must be propagated, because with an
# ideal clock OpenSTA takes the model's clock tree path off every arc.
if { [info commands read_db] eq "" } {
  set handle [open $views_dir/sopris_fse.v r]
  set text [read $handle]
  close $handle
  set names {}
  set declarations {}
  set connections {}
  foreach { line name } [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([\w$]+)\s*;} $text] {
    lappend names $name
    lappend declarations "  [string trim $line]"
    lappend connections ".$name\($name\)"
  }
  set wrapper $out_dir/sopris_fse_model_top.v
  set handle [open $wrapper w]
  puts $handle "module sopris_fse_model_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  sopris_fse u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty $views_dir/sopris_fse_$corner.lib
  read_verilog $wrapper
  link_design sopris_fse_model_top

  # The period enters none of the figures.
  create_clock -name core_clk -period 1176 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock core_clk [all_outputs]
  set_load 10 [all_outputs]

  set handle [open $model_figures w]
  dict for { key value } [measure] {
    puts $handle [list {*}$key $value]
  }
  close $handle
  puts "model $corner: figures in $model_figures"
  exit 0
}

# FINAL DATABASE
set corner_list [list $corner]
source $flow_dir/corners.tcl
read_db $::env(FSE_OUT)/6_final.odb
read_spef -corner $corner $views_dir/sopris_fse_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
set block [measure]

# The model is written without derates, so the block is measured a second time without them.
unset_timing_derate
set without_derates [measure]

set model {}
set handle [open $model_figures r]
foreach line [split [read $handle] \n] {
  if { [llength $line] == 3 } {
    dict set model [lrange $line 0 1] [lindex $line 2]
  }
}
close $handle

# COMPARISON
set report [open $out_dir/compare_$corner.txt w]
proc say { line } {
  puts $line
  puts $::report $line
}

say "corner $corner: sopris_fse_$corner.lib against 6_final.odb with its SPEF and the func SDC, in ps"
say [format "%-11s %-22s %8s %8s %8s %10s %8s" group figure model block model-blk "no derate" model-nd]
set largest 0.0
set largest_item ""
set largest_without 0.0
set missing 0
dict for { key value } $block {
  lassign $key name figure
  set plain [dict get $without_derates $key]
  if { ![dict exists $model $key] } {
    incr missing
    say [format "%-11s %-22s %8s %8.1f %8s %10.1f %8s" $name $figure "no arc" $value "" $plain ""]
    continue
  }
  set modelled [dict get $model $key]
  set difference [expr { $modelled - $value }]
  set plain_difference [expr { $modelled - $plain }]
  say [format "%-11s %-22s %8.1f %8.1f %+8.1f %10.1f %+8.1f" $name $figure $modelled $value $difference \
    $plain $plain_difference]
  if { $figure ne "clock to output, min" } {
    if { abs($difference) > abs($largest) } {
      set largest $difference
      set largest_item "$name $figure"
    }
    if { abs($plain_difference) > abs($largest_without) } {
      set largest_without $plain_difference
    }
  }
}
dict for { key value } $model {
  if { ![dict exists $block $key] } {
    say [format "%-11s %-22s %8.1f %8s" {*}$key $value "no path"]
  }
}
say [format "largest difference %s: %+.1f ps (%s), %+.1f ps against the block without derates;\
 the minimum clock-to-output is left out, since the model has the maximum alone" \
  $corner $largest $largest_item $largest_without]
say "figures without a model arc: $missing"
close $report
