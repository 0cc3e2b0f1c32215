# Usage: sta -no_init -exit scripts/compare_views.tcl      (one model file, timed around a wrapper)
#        openroad -no_init -exit scripts/compare_views.tcl (the final database, then the comparison)
#        tclsh scripts/compare_views.tcl                   (the comparison alone, on figures already measured)
# Environment: COMPARE_CORNER (WC, TC or BC), COMPARE_MODE (func or shift), COMPARE_OUT (result folder),
# VIEWS_DIR. For sta: COMPARE_SIDE (max or min) and COMPARE_MODEL (default the views' model of that side).
# For openroad: FSE_OUT, COMPARE_SDC (the mode's SDC), FSE_PLATFORM_DIR, ASAP7_USE_VT. For tclsh:
# COMPARE_BLOCK (folder of the block's figures, default COMPARE_OUT). Both model sessions run first.
# Exit status 0 when every arc matches, 1 when an arc is off or missing from a model, 2 when the
# comparison cannot run.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $script_dir/block_ports.tcl

set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set out_dir $::env(COMPARE_OUT)
set views_dir $::env(VIEWS_DIR)
set tag ${corner}_$mode
file mkdir $out_dir

# The model's arcs and the block's are measured by the same timer on the same database at the same
# index points. Table values are written to 0.001 ps, so a real difference shows well above this
# tolerance, while a missing derate, driver or uncertainty is worth several ps.
set tolerance 0.5

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc from_ps { value } {
  return [sta::time_sta_ui [expr { $value * 1e-12 }]]
}

proc from_ff { value } {
  return [sta::capacitance_sta_ui [expr { $value * 1e-15 }]]
}

# LIBERTY READER
# Every line must consist of Liberty tokens, and the tokens must form groups, simple attributes
# ending in a semicolon and complex attributes. Anything else is reported with its line number.
proc liberty_tokens { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  foreach range [regexp -all -inline -indices {/\*.*?\*/} $text] {
    lassign $range first last
    set comment [string range $text $first $last]
    set text [string replace $text $first $last [regsub -all {[^\n]} $comment " "]]
  }
  set tokens {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [regsub {\\\s*$} $line ""]
    set words [regexp -all -inline {"[^"]*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]} $line]
    set rest [regsub -all {"[^"]*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]|\s} $line ""]
    if { $rest ne "" } {
      error "$path line $number: unparsed text '$rest'"
    }
    foreach word $words {
      lappend tokens [list $word $number]
    }
  }
  return $tokens
}

proc liberty_parse { path } {
  set ::liberty_path $path
  set ::liberty_tokens [liberty_tokens $path]
  set ::liberty_next 0
  set top [liberty_statement]
  if { $::liberty_next < [llength $::liberty_tokens] } {
    liberty_fault "text after the library group"
  }
  if { [dict get $top kind] ne "group" || [dict get $top name] ne "library" } {
    error "$path: the file is not one library group"
  }
  return $top
}

proc liberty_fault { text } {
  set line [lindex $::liberty_tokens $::liberty_next 1]
  if { $line eq "" } {
    set line end
  }
  error "$::liberty_path line $line: $text"
}

proc liberty_peek { } {
  return [lindex $::liberty_tokens $::liberty_next 0]
}

proc liberty_take { {expected ""} } {
  if { $::liberty_next >= [llength $::liberty_tokens] } {
    liberty_fault "unexpected end of file"
  }
  set word [lindex $::liberty_tokens $::liberty_next 0]
  if { $expected ne "" && $word ne $expected } {
    liberty_fault "'$expected' expected, found '$word'"
  }
  incr ::liberty_next
  return $word
}

proc liberty_value { word } {
  if { [string index $word 0] eq "\"" } {
    return [string range $word 1 end-1]
  }
  return $word
}

# A statement is {kind name arguments|value children line}.
proc liberty_statement { } {
  set line [lindex $::liberty_tokens $::liberty_next 1]
  set name [liberty_take]
  if { ![regexp {^[A-Za-z_]\w*$} $name] } {
    incr ::liberty_next -1
    liberty_fault "a name expected, found '$name'"
  }
  set next [liberty_take]
  if { $next eq ":" } {
    set value [liberty_value [liberty_take]]
    liberty_take ";"
    return [dict create kind simple name $name value $value line $line]
  }
  if { $next ne "(" } {
    incr ::liberty_next -1
    liberty_fault "':' or '(' expected after $name"
  }
  set arguments {}
  while { [liberty_peek] ne ")" } {
    lappend arguments [liberty_value [liberty_take]]
    if { [liberty_peek] eq "," } {
      liberty_take ","
    }
  }
  liberty_take ")"
  if { [liberty_peek] eq ";" } {
    liberty_take ";"
    return [dict create kind complex name $name value $arguments line $line]
  }
  liberty_take "\{"
  set children {}
  while { [liberty_peek] ne "\}" } {
    lappend children [liberty_statement]
  }
  liberty_take "\}"
  return [dict create kind group name $name value $arguments children $children line $line]
}

proc liberty_children { group name } {
  return [lmap child [dict get $group children] {
    expr { [dict get $child name] eq $name && [dict get $child kind] eq "group" ? $child : [continue] }
  }]
}

proc liberty_attribute { group name { default "" } } {
  foreach child [dict get $group children] {
    if { [dict get $child name] eq $name && [dict get $child kind] ne "group" } {
      return [dict get $child value]
    }
  }
  if { $default ne "" } {
    return $default
  }
  error "$::liberty_path line [dict get $group line]: [dict get $group name] has no $name"
}

proc number_list { text where } {
  set numbers [lmap word [split $text ,] { string trim $word }]
  foreach number $numbers {
    if { ![string is double -strict $number] } {
      error "$::liberty_path $where: '$number' is not a number"
    }
  }
  return $numbers
}

# MODEL TABLES
# Each table value becomes a point {port kind edge clock_slew other value}: setup and hold take the
# data transition as other, clock-to-output and output transition take the load. Transitions are
# in ps and loads in fF.
proc model_points { path } {
  set library [liberty_parse $path]
  set library_name [lindex [dict get $library value] 0]
  set time_scale [dict get {1ps 1.0 1ns 1000.0} [liberty_attribute $library time_unit]]
  set load_unit [liberty_attribute $library capacitive_load_unit]
  set load_scale [expr { [lindex $load_unit 0] * [dict get {ff 1.0 pf 1000.0} [string tolower [lindex $load_unit 1]]] }]

  set templates {}
  foreach template [liberty_children $library lu_table_template] {
    set entry {}
    foreach key {variable_1 variable_2 index_1 index_2} {
      dict set entry $key [liberty_attribute $template $key none]
    }
    dict set templates [lindex [dict get $template value] 0] $entry
  }

  set cells [liberty_children $library cell]
  if { [llength $cells] != 1 || [lindex [dict get [lindex $cells 0] value] 0] ne "sopris_fse" } {
    error "$path: expected one cell sopris_fse"
  }
  set cell [lindex $cells 0]
  set pins [liberty_children $cell pin]
  foreach bus [liberty_children $cell bus] {
    foreach pin [liberty_children $bus pin] {
      dict set pin bus_direction [liberty_attribute $bus direction none]
      lappend pins $pin
    }
    if { [llength [liberty_children $bus timing]] > 0 } {
      error "$path line [dict get $bus line]: timing on a whole bus is not read here"
    }
  }

  set ports {}
  set points {}
  set arcs {}
  foreach pin $pins {
    set name [lindex [dict get $pin value] 0]
    set where "line [dict get $pin line]"
    if { [llength [dict get $pin value]] != 1 || [regexp {:} $name] } {
      error "$path $where: pin group ([dict get $pin value]) is not one bit"
    }
    set direction [liberty_attribute $pin direction [expr { [dict exists $pin bus_direction] ? [dict get $pin bus_direction] : "none" }]]
    dict set ports $name $direction
    foreach timing [liberty_children $pin timing] {
      set where "line [dict get $timing line]"
      set type [liberty_attribute $timing timing_type]
      set related [liberty_attribute $timing related_pin]
      if { $related ne "clk" } {
        error "$path $where: arc from $related, where clk is expected"
      }
      foreach key {when sdf_cond} {
        if { [liberty_attribute $timing $key none] ne "none" } {
          error "$path $where: conditional arcs are not read here"
        }
      }
      switch -- $type {
        setup_rising { set tables {rise_constraint {setup rise} fall_constraint {setup fall}} }
        hold_rising { set tables {rise_constraint {hold rise} fall_constraint {hold fall}} }
        rising_edge { set tables {cell_rise {delay rise} cell_fall {delay fall} rise_transition {transition rise}
                                  fall_transition {transition fall}} }
        default { error "$path $where: arc type $type is not compared" }
      }
      foreach child [dict get $timing children] {
        if { [dict get $child kind] ne "group" } {
          continue
        }
        set table_name [dict get $child name]
        if { ![dict exists $tables $table_name] } {
          error "$path line [dict get $child line]: table $table_name in a $type arc"
        }
        lassign [dict get $tables $table_name] kind edge
        set arc [list $name $kind $edge]
        if { [dict exists $arcs $arc] } {
          error "$path line [dict get $child line]: a second $table_name for $name"
        }
        dict set arcs $arc 1
        set template [lindex [dict get $child value] 0]
        if { ![dict exists $templates $template] } {
          error "$path line [dict get $child line]: no template $template"
        }
        set indices {}
        set where "line [dict get $child line]"
        foreach number {1 2} {
          set variable [dict get $templates $template variable_$number]
          set values [number_list [join [liberty_attribute $child index_$number \
            [dict get $templates $template index_$number]] ,] $where]
          switch -- $variable {
            related_pin_transition - input_net_transition { set role clock; set scale $time_scale }
            constrained_pin_transition { set role data; set scale $time_scale }
            total_output_net_capacitance { set role load; set scale $load_scale }
            default { error "$path $where: template $template has variable $variable" }
          }
          if { $role ni [expr { $kind in {setup hold} ? {clock data} : {clock load} }] } {
            error "$path $where: $table_name of $name indexed by $variable"
          }
          dict set indices $role [lmap value $values { expr { $value * $scale } }]
        }
        if { [dict size $indices] != 2 || ![dict exists $indices clock] } {
          error "$path $where: $table_name of $name is not indexed by the clk transition and one other"
        }
        set rows [lmap row [liberty_attribute $child values] { number_list $row $where }]
        set first_role [lindex [dict keys $indices] 0]
        set first [dict get $indices $first_role]
        set second [dict get $indices [lindex [dict keys $indices] 1]]
        if { [llength $rows] != [llength $first] } {
          error "$path $where: $table_name of $name has [llength $rows] rows for [llength $first] index values"
        }
        foreach row $rows first_value $first {
          if { [llength $row] != [llength $second] } {
            error "$path $where: $table_name of $name has a row of [llength $row] for [llength $second] index values"
          }
          foreach value $row second_value $second {
            set clock_slew [expr { $first_role eq "clock" ? $first_value : $second_value }]
            set other [expr { $first_role eq "clock" ? $second_value : $first_value }]
            lappend points [list $name $kind $edge [format %.4f $clock_slew] [format %.4f $other] \
              [expr { $value * $time_scale }]]
          }
        }
      }
    }
  }
  return [list $library_name $ports $points]
}

# MEASUREMENT
# Every data input arrives at the rising clk edge and every output is required at it. Setup is
# then the relationship less the port's worst setup slack, hold the negated worst hold slack, and
# clock-to-output the output's arrival, each the worst over every path of the port.
proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

proc to_ps { value } {
  return [ps [sta::time_ui_sta $value]]
}

# OpenSTA gives an input that reaches no cell a slack of zero, so only ports whose net has another
# pin are measured.
proc connected { name } {
  if { ![dict exists $::connected $name] } {
    set net [[[sta::find_pin $name] term] net]
    dict set ::connected $name [expr { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 0 }]
  }
  return [dict get $::connected $name]
}
set connected {}

# OpenSTA keeps the divided clock's latency from before a change of the clk transition, and it
# crashes on a slack property read before its first full timing update. Every measurement
# therefore starts from arrivals computed afresh.
proc measure_ports { ports } {
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set period [to_ps [get_property [get_clocks core_clk] period]]
  set figures {}
  dict for { name direction } $ports {
    if { ![connected $name] } {
      continue
    }
    set port [sta::find_pin $name]
    foreach edge {rise fall} {
      if { $direction eq "input" } {
        set slack [get_property $port slack_max_$edge]
        if { [finite $slack] } {
          dict set figures [list $name setup $edge] [expr { $period - [to_ps $slack] }]
        }
        set slack [get_property $port slack_min_$edge]
        if { [finite $slack] } {
          dict set figures [list $name hold $edge] [expr { -[to_ps $slack] }]
        }
        continue
      }
      foreach side {max min} {
        set arrival [get_property $port arrival_${side}_$edge]
        if { [finite $arrival] } {
          dict set figures [list $name delay_$side $edge] [to_ps $arrival]
          dict set figures [list $name transition_$side $edge] [to_ps [get_property $port slew_${side}_$edge]]
        }
      }
    }
  }
  return $figures
}

# The formulas above hold only where every port path runs from a rising clk edge to the next
# rising edge of core_clk or axil_clk for setup, and to the same edge for hold, which the worst
# path of each clock is checked for. The capture edge is found from the required time less the
# check and the capture clock's latency, which lands within a few ps of it.
proc capture_edge_time { end kind } {
  set edge [$end target_clk_edge]
  set period [[$edge clock] period]
  set margin [expr { $kind eq "max" ? [$end margin] : -[$end margin] }]
  set estimate [expr { [$end data_required_time] + $margin - [$end target_clk_delay] }]
  set cycles [expr { round(($estimate - [$edge time]) / $period) }]
  set time [expr { [$edge time] + $cycles * $period }]
  if { abs($estimate - $time) > 0.25 * $period } {
    error "[get_full_name [$end pin]]: no clock edge near [ps $estimate] ps"
  }
  return $time
}

proc check_relationships { ports } {
  set inputs [lmap { name direction } $ports { expr { $direction eq "input" ? $name : [continue] } }]
  set outputs [lmap { name direction } $ports { expr { $direction eq "output" ? $name : [continue] } }]
  set period [[sta::find_clock core_clk] period]
  foreach side {max min} relationship [list $period 0.0] {
    if { [llength $inputs] > 0 } {
      set ends [find_timing_paths -from [get_ports $inputs] -path_delay $side -group_path_count 1]
    } else {
      set ends {}
    }
    foreach end $ends {
      set launch [expr { [$end data_arrival_time] - [[$end path] arrival] }]
      set pairing [expr { [capture_edge_time $end $side] - $launch }]
      if { ![$end is_check] || abs($pairing - $relationship) > 1e-15 } {
        error "[get_full_name [$end pin]]: $side path from an input pairs edges [ps $pairing] ps apart"
      }
    }
    if { [llength $outputs] > 0 } {
      set ends [find_timing_paths -to [get_ports $outputs] -path_delay $side -group_path_count 1]
    } else {
      set ends {}
    }
    foreach end $ends {
      set start [[[$end path] start_path] pin]
      if { [$start is_top_level_port] } {
        error "[get_full_name [$end pin]]: $side path from the input [get_full_name $start]"
      }
    }
  }
}

# One port of each group is also measured path by path, each figure the worst over the port's
# path ends, and must agree with the slack and arrival figures.
proc launch_edge_time { end } {
  set first [lindex [get_property $end points] 0]
  if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$first tag] -> clock mark] } {
    error "no launching clock in the tag '[$first tag]'"
  }
  return [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]]
}

proc check_port_paths { ports figures } {
  set checked {}
  dict for { name direction } $ports {
    set group [port_group $name $direction]
    if { [dict exists $checked $group] || ![connected $name] } {
      continue
    }
    dict set checked $group $name
    set by_path {}
    foreach edge {rise fall} {
      foreach side {max min} {
        if { $direction eq "input" } {
          set kind [expr { $side eq "max" ? "setup" : "hold" }]
          set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -group_path_count 1000]
        } else {
          set kind delay_$side
          set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side -group_path_count 1000]
        }
        foreach end $ends {
          if { $direction eq "input" } {
            set path [$end path]
            set data [expr { [$path arrival] - [[$path start_path] arrival] }]
            set offset [expr { [$end data_required_time] - [capture_edge_time $end $side] }]
            set value [ps [expr { $kind eq "setup" ? $data - $offset : $offset - $data }]]
          } else {
            set value [ps [expr { [[$end path] arrival] - [launch_edge_time $end] }]]
          }
          set key [list $name $kind $edge]
          if { ![dict exists $by_path $key] || ($kind eq "delay_min" ? $value < [dict get $by_path $key]
                                                                       : $value > [dict get $by_path $key]) } {
            dict set by_path $key $value
          }
        }
      }
    }
    foreach key [lsort -unique [concat [dict keys $by_path] [lmap key [dict keys $figures] {
        expr { [lindex $key 0] eq $name && [lindex $key 1] ni {transition_max transition_min} ? $key : [continue] } }]]] {
      if { ![dict exists $by_path $key] || ![dict exists $figures $key]
           || abs([dict get $by_path $key] - [dict get $figures $key]) > 0.01 } {
        error "$key: [expr { [dict exists $figures $key] ? [dict get $figures $key] : "none" }] from the port,\
 [expr { [dict exists $by_path $key] ? [dict get $by_path $key] : "none" }] from its paths"
      }
    }
  }
}

# The points are swept so that every port meets each of its own index values with every clk
# transition. A port takes the k-th of its values in the k-th round, or its last when it has
# fewer, so one round serves all ports at once. Each point's figures are recorded under the
# point's own index strings.
proc sweep { points ports reload } {
  set clock_slews {}
  set needs {}
  foreach point $points {
    lassign $point name kind edge clock_slew other
    dict set clock_slews $clock_slew 1
    dict set needs $name $other 1
  }
  set clock_slews [lsort -real [dict keys $clock_slews]]
  set rounds 1
  dict for { name values } $needs {
    dict set needs $name [lsort -real [dict keys $values]]
    set rounds [expr { max($rounds, [llength [dict keys $values]]) }]
  }
  set figures {}
  for { set round 0 } { $round < $rounds } { incr round } {
    set chosen {}
    dict for { name direction } $ports {
      if { [dict exists $needs $name] } {
        set values [dict get $needs $name]
        set value [lindex $values [expr { min($round, [llength $values] - 1) }]]
      } else {
        set value [expr { $direction eq "input" ? [dict get $::default_condition data] : [dict get $::default_condition load] }]
      }
      dict set chosen $name $value
      if { $direction eq "input" } {
        set_input_transition [from_ps $value] [get_ports $name]
      } else {
        set_load -pin_load [from_ff $value] [get_ports $name]
      }
    }
    if { "output" in [dict values $ports] } {
      {*}$reload
    }
    foreach clock_slew $clock_slews {
      set_input_transition [from_ps $clock_slew] [get_ports clk]
      set measured [measure_ports $ports]
      if { $round == 0 && $clock_slew eq [lindex $clock_slews 0] } {
        check_relationships $ports
        check_port_paths $ports $measured
      }
      dict for { key value } $measured {
        dict set figures [list {*}$key $clock_slew [dict get $chosen [lindex $key 0]]] $value
      }
      puts [format "%s %s: round %d of %d at %s ps on clk" $::tag $::role [expr { $round + 1 }] $rounds $clock_slew]
    }
  }
  return $figures
}

# A port without a table of its own takes the last data transition or load of another port.
proc set_default_condition { points } {
  set ::default_condition {}
  foreach point $points {
    lassign $point name kind edge clock_slew other
    dict set ::default_condition [expr { $kind in {setup hold} ? "data" : "load" }] $other
  }
  foreach role {data load} {
    if { ![dict exists $::default_condition $role] } {
      dict set ::default_condition $role [lindex $points 0 4]
    }
  }
}

proc read_records { path tag } {
  if { ![file exists $path] } {
    error "missing $path"
  }
  set handle [open $path r]
  set records {}
  foreach line [split [read $handle] \n] {
    if { [lindex $line 0] eq $tag } {
      lappend records [lrange $line 1 end]
    }
  }
  close $handle
  return $records
}

proc model_path { side } {
  return $::out_dir/model_${::tag}_$side.txt
}

proc block_path { } {
  set folder [expr { [info exists ::env(COMPARE_BLOCK)] ? $::env(COMPARE_BLOCK) : $::out_dir }]
  return $folder/block_$::tag.txt
}

# COMPARISON
# Each model point is held to the block's figure at the same point, and an arc that the block has
# and a model lacks is a fault of the model. A model point where the block has no path, such as an
# arc on a port that the mode holds by case analysis, cannot be compared.
proc compare { } {
  set block {}
  set block_arcs {}
  set held {}
  foreach record [read_records [block_path] value] {
    lassign $record name kind edge clock_slew other value
    dict set block [list $name $kind $edge $clock_slew $other] $value
    dict set block_arcs [list $name $kind $edge] 1
  }
  foreach record [read_records [block_path] held] {
    dict set held [lindex $record 0] 1
  }
  if { [dict size $block] == 0 } {
    error "no figures in [block_path]"
  }
  set directions {}
  foreach bit [port_bits [netlist_ports $::views_dir/sopris_fse.v]] {
    dict set directions {*}$bit
  }

  set report [open $::out_dir/compare_$::tag.txt w]
  set faults 0
  set unresolved 0
  set lines {}
  set summary {}
  set summary_points {}
  set summary_arcs {}
  foreach side {max min} {
    set model_arcs {}
    set library [lindex [read_records [model_path $side] library] 0]
    lappend lines "$::tag $side: [lindex $library 0] from [lindex $library 1]"
    foreach point [read_records [model_path $side] point] {
      lassign $point name kind edge clock_slew other table_value timer_value
      set block_kind [expr { $kind in {setup hold} ? $kind : "${kind}_$side" }]
      dict set model_arcs [list $name $block_kind $edge] 1
      set group [port_group $name [dict get $directions $name]]
      set key [list $name $block_kind $edge $clock_slew $other]
      if { ![dict exists $block $key] } {
        incr unresolved
        set reason [expr { [dict exists $held $name] ? "the mode holds the port" : "the block has no path" }]
        lappend lines "NO PATH  $side $name $kind $edge at $clock_slew ps on clk and $other: $reason"
        continue
      }
      set difference [expr { $table_value - [dict get $block $key] }]
      if { abs($timer_value - $table_value) > 0.01 } {
        incr faults
        lappend lines [format "READ     %s %s %s %s at %s ps on clk and %s: table %.3f, OpenSTA reads %.3f" \
          $side $name $kind $edge $clock_slew $other $table_value $timer_value]
      }
      set entry [list $side $group]
      dict incr summary_points $entry
      dict set summary_arcs $entry [list $name $kind $edge] 1
      if { ![dict exists $summary $entry] || abs($difference) > abs([lindex [dict get $summary $entry] 0]) } {
        dict set summary $entry [list $difference "$name $kind $edge at $clock_slew/$other"]
      }
      if { abs($difference) > $::tolerance } {
        incr faults
        lappend lines [format "OFF      %s %s %s %s at %s ps on clk and %s: model %.3f, block %.3f, %+.3f ps" \
          $side $name $kind $edge $clock_slew $other $table_value [dict get $block $key] $difference]
      }
    }
    dict for { arc present } $block_arcs {
      lassign $arc name kind edge
      if { $kind ni [list setup hold delay_$side transition_$side] || [dict exists $model_arcs $arc] } {
        continue
      }
      incr faults
      lappend lines "MISSING  $side $name $kind $edge: the block has this arc, the model does not"
    }
  }

  foreach line $lines {
    puts $report $line
  }
  foreach line [lrange $lines 0 39] {
    puts $line
  }
  if { [llength $lines] > 40 } {
    puts "... [expr { [llength $lines] - 40 }] more lines in $::out_dir/compare_$::tag.txt"
  }
  set header [format "%-5s %-11s %5s %6s %9s  %s" side group arcs points "worst" "at"]
  puts $header
  puts $report $header
  foreach side {max min} {
    foreach { group direction pattern excluded } $::port_groups {
      set entry [list $side $group]
      if { ![dict exists $summary $entry] } {
        set line [format "%-5s %-11s %5d %6d %9s" $side $group 0 0 -]
      } else {
        lassign [dict get $summary $entry] worst where
        set line [format "%-5s %-11s %5d %6d %+9.3f  %s" $side $group [dict size [dict get $summary_arcs $entry]] \
          [dict get $summary_points $entry] $worst $where]
      }
      puts $line
      puts $report $line
    }
  }
  set status [expr { $unresolved > 0 ? 2 : $faults > 0 ? 1 : 0 }]
  set line [format "%s: %s, %d faults, %d points without a block path, tolerance %.1f ps" $::tag \
    [lindex {PASS FAIL FAIL} $status] $faults $unresolved $::tolerance]
  puts $line
  puts $report $line
  close $report
  return $status
}

# MODEL SESSION
# The model is placed in a wrapper with the netlist view's ports, inputs arriving at the clock
# edge and outputs required at it, and timed at each index point of its own tables.
if { [info commands read_liberty] ne "" && [info commands read_db] eq "" } {
  set side $::env(COMPARE_SIDE)
  set role "model $side"
  set model $views_dir/sopris_fse_${tag}_$side.lib
  if { [info exists ::env(COMPARE_MODEL)] } {
    set model $::env(COMPARE_MODEL)
  }
  file delete -force [model_path $side]
  set status [catch {
    if { ![file exists $model] } {
      error "missing $model"
    }
    lassign [model_points $model] library_name model_ports points
    if { $library_name ne "sopris_fse_${tag}_$side" } {
      error "$model holds library $library_name, where sopris_fse_${tag}_$side is expected"
    }
    set ports {}
    foreach bit [port_bits [netlist_ports $views_dir/sopris_fse.v]] {
      lassign $bit name direction
      if { ![dict exists $model_ports $name] } {
        error "$model has no pin $name"
      }
      if { [dict get $model_ports $name] ne $direction } {
        error "$model has $name as [dict get $model_ports $name], the netlist as $direction"
      }
      dict unset model_ports $name
      if { $name ne "clk" } {
        dict set ports $name $direction
      }
    }
    if { [dict size $model_ports] > 0 } {
      error "$model has pins that the netlist lacks: [lrange [dict keys $model_ports] 0 4]"
    }
    if { [llength $points] == 0 } {
      error "$model has no arcs"
    }
    set_default_condition $points

    set names {}
    set declarations {}
    set connections {}
    foreach port [netlist_ports $views_dir/sopris_fse.v] {
      lassign $port name direction msb lsb
      lappend names $name
      lappend declarations [expr { $msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;" }]
      lappend connections ".$name\($name\)"
    }
    set wrapper $out_dir/sopris_fse_model_top_$tag.v
    set handle [open $wrapper w]
    puts $handle "module sopris_fse_model_top ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  sopris_fse u_model ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle

    sta::redirect_string_begin
    set failed [catch { read_liberty $model } message]
    set text [sta::redirect_string_end]
    if { $failed || [regexp -line {^(Warning|Error).*$} $text problem] } {
      error "OpenSTA does not read $model cleanly: [expr { $failed ? $message : $problem }]"
    }
    read_verilog $wrapper
    link_design sopris_fse_model_top

    # The period enters none of the figures.
    create_clock -name core_clk -period 1176 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 0 -clock core_clk [all_outputs]

    set timed [sweep $points $ports {}]
    set handle [open [model_path $side] w]
    puts $handle [list library $library_name $model]
    set missing 0
    foreach point $points {
      lassign $point name kind edge clock_slew other value
      set key [list $name [expr { $kind in {setup hold} ? $kind : "${kind}_$side" }] $edge $clock_slew $other]
      if { ![dict exists $timed $key] } {
        puts "model $side: OpenSTA finds no path for $name $kind $edge"
        incr missing
        continue
      }
      puts $handle [list point {*}$point [dict get $timed $key]]
    }
    close $handle
    if { $missing > 0 } {
      error "OpenSTA times $missing table points of $model as no path"
    }
    puts "model $tag $side: [llength $points] table points of [dict size $ports] ports in [model_path $side]"
  } message]
  if { $status } {
    puts "compare_views $tag model $side: $message"
    exit 2
  }
  exit 0
}

# COMPARISON ALONE
if { [info commands read_liberty] eq "" } {
  if { [catch { set status [compare] } message] } {
    puts "compare_views $tag: $message"
    exit 2
  }
  exit $status
}

# FINAL DATABASE
# The mode's SDC is read without its driving cell and without the port budgets, and the clock
# uncertainty is then set to zero. Every data input then arrives at the clk edge and every output
# is required at it, like the model's pins. A budget's reference pin would add the credit for the
# clock path that it shares with the capturing register, which no model arc can carry. A port
# that the mode holds by case analysis gets no arc.
set role block
if { [catch {
  set points {}
  foreach side {max min} {
    foreach record [read_records [model_path $side] point] {
      lappend points [lrange $record 0 4]
    }
  }
  set_default_condition $points

  set handle [open $::env(COMPARE_SDC) r]
  set constraints [read $handle]
  close $handle
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    if { [regsub -all -line "^\\s*$command\\s.*\$" $constraints "" constraints] == 0 } {
      error "no $command line in $::env(COMPARE_SDC)"
    }
  }
  set block_sdc $out_dir/block_$tag.sdc
  set handle [open $block_sdc w]
  puts -nonewline $handle $constraints
  close $handle

  set spef $::env(FSE_OUT)/6_final.spef
  if { ![file exists $spef] } {
    error "missing $spef"
  }
  # The kit's cell libraries give timing groups from output ports.
  suppress_message STA 1212
  set corner_list [list $corner]
  source $flow_dir/corners.tcl
  read_db $::env(FSE_OUT)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $block_sdc
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set ports {}
  set held {}
  foreach bit [port_bits [netlist_ports $views_dir/sopris_fse.v]] {
    lassign $bit name direction
    if { $name eq "clk" } {
      continue
    }
    if { [llength [get_ports -quiet $name]] != 1 } {
      error "the database has no port $name"
    }
    dict set ports $name $direction
    set value [sta::pin_case_logic_value [sta::find_pin $name]]
    if { $direction eq "input" && $value in {0 1} } {
      dict set held $name $value
    }
  }
  dict for { name value } $held {
    if { $value == 1 } {
      unset_case_analysis [get_ports $name]
      hold_past_buffers [[[sta::find_pin $name] term] net] 1
    }
  }
  set timed_inputs [lmap { name direction } $ports {
    expr { $direction eq "input" && ![dict exists $held $name] ? $name : [continue] }
  }]
  set_input_delay 0 -clock core_clk [get_ports $timed_inputs]
  set_output_delay 0 -clock core_clk [all_outputs]

  # OpenSTA gives a held port a slack of zero, so held ports are not measured. It drops a port's
  # parasitics when its load changes after they were read, so the SPEF is read again after each
  # change of load.
  set timed_ports [dict filter $ports script { name direction } { expr { ![dict exists $held $name] } }]
  set figures [sweep $points $timed_ports [list read_spef -corner $corner $spef]]

  set handle [open [block_path] w]
  dict for { name value } $held {
    puts $handle [list held $name]
  }
  dict for { key value } $figures {
    puts $handle [list value {*}$key $value]
  }
  close $handle
  puts "block $tag: [dict size $figures] figures in [block_path]"
  set status [compare]
} message] } {
  puts "compare_views $tag block: $message"
  exit 2
}
exit $status
