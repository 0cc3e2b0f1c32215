# Usage: sta -no_init -exit scripts/time_top.tcl
# Environment: TOP_VIEW (netlist or model), TOP_CORNER (WC, TC or BC), TOP_MODE (func or shift), TOP_OUT
# (result folder), VIEWS_DIR, TOP_MODEL_MAX and TOP_MODEL_MIN (the corner's and mode's Liberty models),
# TOP_CLOCK_SLEW (transition at the top's clk port, ps), FSE_PLATFORM_DIR, ASAP7_USE_VT. The netlist
# session runs first, because it measures the mean clock arrivals that the model session reuses.
# Exit status 0 when the top was timed, 2 when it could not be.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $script_dir/block_ports.tcl

set view $::env(TOP_VIEW)
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(TOP_OUT)
set clock_slew $::env(TOP_CLOCK_SLEW)
set tag ${corner}_$mode
file mkdir $out_dir

# Top flops: the block uses only scan flops, so this master marks the top's own registers.
set top_flop DFFHQNx1_ASAP7_75t_R

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc from_ps { value } {
  return [sta::time_sta_ui [expr { $value * 1e-12 }]]
}

proc flop_name { role port } {
  return "${role}_[string map {[ _ ] {}} $port]"
}

# BLOCK CONSTRAINTS THROUGH A FILTER
# The mode's SDC is evaluated in a second interpreter whose SDC commands land here. Clocks,
# uncertainty, case analysis and derates apply to the top. The port delays become the budgets of
# the top's flops, and the driving cell and the loads give way to those flops. In the model
# session the divided clock is left out, because the model's arcs already count from clk.
namespace eval filter {
  variable budgets {}
  variable skipped {}
}

proc filter::port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found 0
    foreach bit $::bits {
      if { [string match $glob [lindex $bit 0]] } {
        lappend names [lindex $bit 0]
        set found 1
      }
    }
    if { !$found && $pattern ne "clk" } {
      error "get_ports $pattern matches no port of the block"
    }
    if { $pattern eq "clk" } {
      lappend names clk
    }
  }
  return [lsort -unique $names]
}

proc filter::get_ports { args } {
  return [port_names [lindex $args end]]
}

proc filter::all_ports { direction } {
  set names {}
  foreach bit $::bits {
    if { [lindex $bit 1] eq $direction } {
      lappend names [lindex $bit 0]
    }
  }
  if { $direction eq "input" } {
    lappend names clk
  }
  return $names
}

proc filter::delete_from_list { items removed } {
  return [lmap item $items { expr { $item in $removed ? [continue] : $item } }]
}

# In the model session only the divider's gate is asked for by name; the SDC's other cell lists
# (scan flops, clock gates) are inside the model and come back empty.
proc filter::get_cells { args } {
  if { $::view eq "model" } {
    return [expr { [string match *clk_div* [lindex $args end]] ? "model_divider_gate" : "" }]
  }
  return [::get_cells {*}$args]
}

proc filter::set_disable_timing { args } {
  if { $::view eq "model" } {
    return
  }
  ::set_disable_timing {*}$args
}

proc filter::get_pins { args } {
  if { $::view eq "model" } {
    return model_divider_output
  }
  return [::get_pins {*}$args]
}

proc filter::top_clock_port { names } {
  if { $names ne "clk" } {
    error "a clock on $names, where clk alone is expected"
  }
  return [::get_ports clk]
}

proc filter::create_clock { args } {
  ::create_clock {*}[lrange $args 0 end-1] [top_clock_port [lindex $args end]]
}

proc filter::create_generated_clock { args } {
  if { $::view eq "model" } {
    variable skipped
    lappend skipped "create_generated_clock $args"
    return
  }
  set source [lsearch -exact $args -source]
  if { $source < 0 } {
    error "create_generated_clock without -source"
  }
  lset args [expr { $source + 1 }] [top_clock_port [lindex $args [expr { $source + 1 }]]]
  ::create_generated_clock {*}$args
}

# A held port's flop launches nothing. A value of 1 goes onto the loads past the port's buffers,
# as in the model comparison, so that the clock gates stay free.
proc filter::set_case_analysis { value names } {
  if { [llength $names] > 0 && [lindex $names 0] ni [lmap bit $::bits { lindex $bit 0 }] } {
    # Pins inside the block, which the netlist session holds as the block does.
    if { $::view ne "model" } {
      ::set_case_analysis $value $names
    }
    return
  }
  foreach name $names {
    set flop [::get_cells [flop_name launch $name]]
    set_disable_timing -from CLK -to QN $flop
    if { $value == 1 } {
      hold_past_buffers [[::get_pins [flop_name launch $name]/QN] net] 1
    } else {
      ::set_case_analysis $value [::get_pins [flop_name launch $name]/QN]
    }
  }
}

proc filter::port_delay { direction args } {
  variable budgets
  set clock ""
  set side ""
  set rest {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -max - -min { set side [string range $word 1 end] }
      default {
        if { [string match -* $word] } {
          error "set_${direction}_delay option $word is not handled"
        }
        lappend rest $word
      }
    }
  }
  lassign $rest value names
  if { $clock eq "" || $side eq "" || ![string is double -strict $value] || [llength $rest] != 2 } {
    error "set_${direction}_delay $args is not of the form -clock C -max|-min VALUE PORTS"
  }
  foreach name $names {
    dict set budgets $name clock $clock
    dict set budgets $name $side $value
  }
}

proc filter::set_input_delay { args } {
  port_delay input {*}$args
}

proc filter::set_output_delay { args } {
  port_delay output {*}$args
}

proc filter::source { path } {
  if { $path ne "/opt/signoff/sdc.tcl" } {
    error "the SDC sources $path"
  }
}

# PARASITICS OF THE PORT NETS
# A port net of the block's SPEF ends at the port, where the top's flop hangs on the same net, so
# OpenSTA would time the net with the flop's pin left out. Each port net is therefore written
# again as a net of the top, with the port node taken by the flop's pin, the block's pins and
# nodes under u_fse and the names of the name map written out. Coupling capacitors go to ground,
# as OpenSTA reads them by default. The clk net also gets the top flops' clock pins, each joined
# to the port node by 1 uohm.
proc spef_name { name } {
  if { [string index $name 0] eq "*" } {
    if { ![dict exists $::spef_names $name] } {
      error "$name is not in the SPEF's name map"
    }
    return [dict get $::spef_names $name]
  }
  return $name
}

proc spef_node { node net port } {
  if { $node eq $port } {
    return [expr { $port eq "clk" ? "clk" : $::port_pin($port) }]
  }
  if { [regexp {^(.*):([^:]+)$} $node -> owner tail] } {
    if { $owner eq $net } {
      return "$port:$tail"
    }
    return "u_fse/[spef_name $owner]:$tail"
  }
  return "u_fse/[spef_name $node]"
}

proc own_node { node net port pins } {
  return [expr { $node eq $port || $node in $pins || [string first "$net:" $node] == 0 }]
}

proc write_port_spef { block_spef top_spef } {
  set input [open $block_spef r]
  set output [open $top_spef w]
  set ::spef_names {}
  set section header
  set written 0
  while { [gets $input line] >= 0 } {
    if { $section in {header names} } {
      if { [string match {\*NAME_MAP*} $line] } {
        set section names
      } elseif { [string match {\*PORTS*} $line] } {
        puts $output "*PORTS\nclk I\n"
        set section ports
      } elseif { $section eq "names" } {
        if { [regexp {^(\*\S+)\s+(\S+)\s*$} $line -> key name] } {
          dict set ::spef_names $key $name
        }
      } elseif { [string match {\*DESIGN *} $line] } {
        puts $output "*DESIGN \"sopris_fse_top\""
      } else {
        puts $output $line
      }
      continue
    }
    if { [string match {\*D_NET *} $line] } {
      set section net
      set net_lines [list $line]
      continue
    }
    if { $section ne "net" } {
      continue
    }
    lappend net_lines $line
    if { $line ne "*END" } {
      continue
    }
    set section between
    set ports [lmap entry $net_lines { expr { [regexp {^\*P (\S+) } $entry -> port] ? $port : [continue] } }]
    if { [llength $ports] == 0 } {
      continue
    }
    if { [llength $ports] > 1 } {
      error "$block_spef: a net joins the ports $ports"
    }
    set port [lindex $ports 0]
    set net [lindex [regexp -all -inline {\S+} [lindex $net_lines 0]] 1]
    set part ""
    set resistors 0
    set pins [lmap entry $net_lines { expr { [regexp {^\*I (\S+) } $entry -> pin] ? $pin : [continue] } }]
    foreach entry $net_lines {
      set words [regexp -all -inline {\S+} $entry]
      switch -glob -- $entry {
        {} { }
        {\*D_NET *} { puts $output "*D_NET $port [lindex $words 2]" }
        {\*P *} {
          if { $port eq "clk" } {
            puts $output $entry
            foreach pin $::clock_pins {
              puts $output "*I $pin I *D $::top_flop"
            }
          } else {
            set direction [expr { [lindex $words 2] eq "I" ? "O" : "I" }]
            puts $output "*I $::port_pin($port) $direction *D $::top_flop"
          }
        }
        {\*I *} { puts $output [join [lreplace $words 1 1 [spef_node [lindex $words 1] $net $port]] " "] }
        {\*CAP} - {\*RES} - {\*CONN} { set part $entry; puts $output $entry }
        {\*END} {
          if { $port eq "clk" } {
            foreach pin $::clock_pins {
              puts $output "[incr resistors] clk $pin 1e-06"
            }
          }
          puts $output "*END\n"
        }
        default {
          if { $part ni {*CAP *RES} || [llength $words] < 3 } {
            error "$block_spef: unexpected line '$entry' in net $net"
          }
          if { $part eq "*CAP" && [llength $words] == 4 } {
            set own [lmap node [lrange $words 1 2] { expr { [own_node $node $net $port $pins] ? $node : [continue] } }]
            if { [llength $own] == 0 } {
              error "$block_spef: coupling capacitor '$entry' of net $net has no node of the net"
            }
            set words [list [lindex $words 0] [lindex $own 0] [lindex $words 3]]
          }
          set nodes [lmap node [lrange $words 1 end-1] { spef_node $node $net $port }]
          if { $part eq "*RES" } {
            set resistors [lindex $words 0]
          }
          puts $output [join [list [lindex $words 0] {*}$nodes [lindex $words end]] " "]
        }
      }
    }
    incr written
  }
  close $input
  close $output
  puts "[expr { $written - 1 }] of [llength $::bits] signal port nets written to $top_spef"
}

set block_sdc $views_dir/sopris_fse_$mode.sdc
proc read_block_sdc { path } {
  set reader [interp create]
  foreach command {get_ports delete_from_list get_cells get_pins create_clock create_generated_clock
                   set_case_analysis set_disable_timing set_input_delay set_output_delay source} {
    interp alias $reader $command {} filter::$command
  }
  interp alias $reader all_inputs {} filter::all_ports input
  interp alias $reader all_outputs {} filter::all_ports output
  interp alias $reader at_mean_arrival {} list -clock
  foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate get_lib_cells all_clocks
                   get_clocks get_full_name} {
    interp alias $reader $command {} $command
  }
  foreach command {set_driving_cell set_load} {
    interp alias $reader $command {} list
  }
  $reader eval { set ::clock_tree_built 1 }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  $reader eval $text
  interp delete $reader
}

if { [catch {
  # NETLIST OF THE TOP
  # One launch flop drives each input, and one capture flop takes each output, all on clk.
  set bits {}
  foreach bit [port_bits [netlist_ports $views_dir/sopris_fse.v]] {
    if { [lindex $bit 0] ne "clk" } {
      lappend bits $bit
    }
  }
  set top_path $out_dir/sopris_fse_top.v
  set handle [open $top_path w]
  puts $handle "module sopris_fse_top (clk);"
  puts $handle "  input clk;"
  set connections {.clk(clk)}
  foreach port [netlist_ports $views_dir/sopris_fse.v] {
    lassign $port name direction msb lsb
    if { $name eq "clk" } {
      continue
    }
    puts $handle [expr { $msb eq "" ? "  wire $name;" : "  wire \[$msb:$lsb\] $name;" }]
    lappend connections ".$name\($name\)"
  }
  puts $handle "  sopris_fse u_fse ([join $connections {, }]);"
  foreach bit $bits {
    lassign $bit name direction
    if { $direction eq "input" } {
      puts $handle "  $top_flop [flop_name launch $name] (.CLK(clk), .QN($name));"
    } else {
      puts $handle "  $top_flop [flop_name capture $name] (.CLK(clk), .D($name));"
    }
  }
  puts $handle "endmodule"
  close $handle
  set clock_pins {}
  foreach bit $bits {
    lassign $bit name direction
    set role [expr { $direction eq "input" ? "launch" : "capture" }]
    set port_pin($name) [flop_name $role $name]:[expr { $direction eq "input" ? "QN" : "D" }]
    lappend clock_pins [flop_name $role $name]:CLK
  }

  # LIBRARIES AND NETLISTS
  # The kit's cell libraries give timing groups from output ports, and the fill, decap and tap
  # cells of the netlist view have no Liberty.
  suppress_msg 1212 198
  set corner_list [list $corner]
  source $flow_dir/corners.tcl
  if { $view eq "model" } {
    read_liberty -corner $corner -max $::env(TOP_MODEL_MAX)
    read_liberty -corner $corner -min $::env(TOP_MODEL_MIN)
  } elseif { $view eq "netlist" } {
    read_verilog $views_dir/sopris_fse.v
  } else {
    error "TOP_VIEW must be netlist or model, not $view"
  }
  read_verilog $top_path
  link_design sopris_fse_top
  if { $view eq "netlist" } {
    set block_spef $views_dir/sopris_fse_$corner.spef
    set top_spef $out_dir/sopris_fse_top_$tag.spef
    write_port_spef $block_spef $top_spef
    read_spef -path u_fse $block_spef
    read_spef $top_spef
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_block_sdc $block_sdc
  foreach line $filter::skipped {
    puts "model view: left out $line"
  }
  set_input_transition [from_ps $clock_slew] [get_ports clk]
  foreach bit $bits {
    set name [lindex $bit 0]
    if { ![dict exists $filter::budgets $name max] || ![dict exists $filter::budgets $name min] } {
      error "$block_sdc gives $name no -max and -min delay"
    }
  }

  # MEAN CLOCK ARRIVALS
  # The budgets count from the mean arrival over the block's registers, midway between early and
  # late, as the SDC's reference pins do. The SRAM macros and the top's flops are not counted.
  set means_path $out_dir/top_${tag}_means.txt
  if { $view eq "netlist" } {
    source /opt/signoff/sdc.tcl
    set skip [list $top_flop]
    foreach cell [get_lib_cells */fakeram*] {
      lappend skip [get_name $cell]
    }
    set sums {}
    dict for { clock pins } [::clock_arrival::latencies $skip] {
      dict for { pin corners } $pins {
        dict lappend sums $clock [dict get $corners $corner]
      }
    }
    set handle [open $means_path w]
    dict for { clock values } $sums {
      set mean [expr { [ps [tcl::mathop::+ {*}$values]] / [llength $values] }]
      dict set means $clock $mean
      puts $handle [format "%s %.3f %d" $clock $mean [llength $values]]
    }
    close $handle
  } else {
    set handle [open $means_path r]
    foreach line [split [read $handle] \n] {
      if { [llength $line] == 3 } {
        dict set means [lindex $line 0] [lindex $line 1]
      }
    }
    close $handle
  }
  foreach clock [lsort -unique [lmap name [dict keys $filter::budgets] { dict get $filter::budgets $name clock }]] {
    if { ![dict exists $means $clock] } {
      error "no mean arrival of $clock in $means_path"
    }
  }

  # TOP FLOPS AT THE MEAN ARRIVAL
  # Each top flop's clock pin is set to the mean arrival of its port's clock. Its clock-to-output
  # and its setup and hold checks are annotated so that the path outside the block takes exactly
  # the budget, and they carry no derate.
  set sdf_path $out_dir/sopris_fse_top_$tag.sdf
  set handle [open $sdf_path w]
  puts $handle "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"sopris_fse_top\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
  set top_cells {}
  foreach bit $bits {
    lassign $bit name direction
    set budget [dict get $filter::budgets $name]
    set role [expr { $direction eq "input" ? "launch" : "capture" }]
    set instance [flop_name $role $name]
    lappend top_cells $instance
    set_clock_latency [from_ps [dict get $means [dict get $budget clock]]] [get_pins $instance/CLK]
    if { $direction eq "input" } {
      set delay [format "(%s::%s)" [dict get $budget min] [dict get $budget max]]
      puts $handle " (CELL (CELLTYPE \"$top_flop\") (INSTANCE $instance)\n  (DELAY (ABSOLUTE\
 (IOPATH (posedge CLK) QN $delay $delay))))"
    } else {
      puts $handle " (CELL (CELLTYPE \"$top_flop\") (INSTANCE $instance)\n  (TIMINGCHECK\
 (SETUP D (posedge CLK) ([dict get $budget max])) (HOLD D (posedge CLK) ([expr { -[dict get $budget min] }]))))"
    }
  }
  puts $handle ")"
  close $handle
  read_sdf $sdf_path
  set unit_cells [get_cells $top_cells]
  if { $view eq "model" } {
    # The model's arcs carry the block's derates already.
    lappend unit_cells [get_cells u_fse]
  }
  set_timing_derate -early 1.0 -cell_delay $unit_cells
  set_timing_derate -late 1.0 -cell_delay $unit_cells

  # AXI4-LITE MULTICYCLES
  # The top's master changes its AXI4-Lite outputs, and samples ours, only at axil_clk edges, with
  # axil_phase as its load enable, so these paths span two clk cycles. The cycles are counted at
  # the top's end of each path, because in the netlist run the block's end is on axil_clk. In
  # shift, axil_clk follows clk and the paths take one cycle.
  if { $mode eq "func" } {
    set axil_launch {}
    set axil_capture {}
    foreach bit $bits {
      lassign $bit name direction
      if { [dict get $filter::budgets $name clock] eq "axil_clk" } {
        if { $direction eq "input" } {
          lappend axil_launch [flop_name launch $name]
        } else {
          lappend axil_capture [flop_name capture $name]
        }
      }
    }
    set_multicycle_path -setup -start 2 -from [get_cells $axil_launch]
    set_multicycle_path -hold -start 1 -from [get_cells $axil_launch]
    set_multicycle_path -setup -end 2 -to [get_cells $axil_capture]
    set_multicycle_path -hold -end 1 -to [get_cells $axil_capture]
  }

  # SLACK BY PORT
  # OpenSTA can keep a divided clock's latency from before the last change of constraints, so the
  # arrivals are computed afresh.
  sta::arrivals_invalid
  set figures_path $out_dir/top_${tag}_$view.txt
  set handle [open $figures_path w]
  foreach bit $bits {
    lassign $bit name direction
    set slacks {}
    foreach side {max min} {
      if { $direction eq "input" } {
        set ends [find_timing_paths -from [get_cells [flop_name launch $name]] -path_delay $side]
      } else {
        set ends [find_timing_paths -to [get_pins [flop_name capture $name]/D] -path_delay $side]
      }
      set worst ""
      foreach end $ends {
        set slack [ps [$end slack]]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      lappend slacks [expr { $worst eq "" ? "none" : [format %.3f $worst] }]
    }
    puts $handle [list $name [port_group $name $direction] {*}$slacks]
  }
  close $handle
  puts "top $view $tag: slack by port in $figures_path"

  # MODEL AGAINST NETLIST BY PORT GROUP
  # Worst setup and hold slack of each group in both views, the difference of the worst figures,
  # and the largest difference at one port.
  if { $view eq "model" } {
    set port_slacks {}
    foreach side {netlist model} {
      set handle [open $out_dir/top_${tag}_$side.txt r]
      foreach line [split [read $handle] \n] {
        if { [llength $line] == 4 } {
          lassign $line name group setup hold
          dict set port_slacks $side $name [list $group $setup $hold]
        }
      }
      close $handle
    }
    set report [open $out_dir/top_${tag}_compare.txt w]
    set header [format "%-11s %5s  %9s %9s %7s %7s  %9s %9s %7s %7s" group ports "setup blk" "setup mdl" \
      diff "port" "hold blk" "hold mdl" diff "port"]
    puts $report "top $tag: worst slack in ps around the netlist view with SPEF (blk) and the models (mdl),\
 their difference, and the largest difference at one port"
    puts $report $header
    puts $header
    foreach { group direction pattern excluded } $::port_groups {
      set worst {}
      set ports 0
      set one_sided {}
      dict for { name entry } [dict get $port_slacks netlist] {
        if { [lindex $entry 0] ne $group } {
          continue
        }
        incr ports
        set other [dict get $port_slacks model $name]
        foreach index {1 2} figure {setup hold} {
          set block_value [lindex $entry $index]
          set model_value [lindex $other $index]
          if { $block_value eq "none" && $model_value eq "none" } {
            continue
          }
          if { $block_value eq "none" || $model_value eq "none" } {
            lappend one_sided "$name $figure"
            continue
          }
          foreach { key value } [list $figure,block $block_value $figure,model $model_value] {
            if { ![dict exists $worst $key] || $value < [dict get $worst $key] } {
              dict set worst $key $value
            }
          }
          set difference [expr { $model_value - $block_value }]
          if { ![dict exists $worst $figure,port] || abs($difference) > abs([dict get $worst $figure,port]) } {
            dict set worst $figure,port $difference
          }
        }
      }
      set cells {}
      foreach figure {setup hold} {
        if { [dict exists $worst $figure,block] } {
          set block_value [dict get $worst $figure,block]
          set model_value [dict get $worst $figure,model]
          lappend cells [format "%9.1f %9.1f %+7.1f %+7.1f" $block_value $model_value \
            [expr { $model_value - $block_value }] [dict get $worst $figure,port]]
        } else {
          lappend cells [format "%9s %9s %7s %7s" - - - -]
        }
      }
      set line [format "%-11s %5d  %s  %s" "$group" $ports {*}$cells]
      if { [llength $one_sided] > 0 } {
        append line "  path in one view only: [llength $one_sided] ([lrange $one_sided 0 2])"
      }
      puts $report $line
      puts $line
    }
    close $report
  }
} message] } {
  puts "time_top $view $tag: $message"
  exit 2
}
