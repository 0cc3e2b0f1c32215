set out_dir $::env(FSE_OUT)
set flow_dir [file normalize [file dirname [info script]]/../flow]
set corner_list {WC BC}
source $flow_dir/corners.tcl

read_db $::env(FSE_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
# Flow only: scan_en changes only in scan shift, and the shift mode times it at 10 ns.
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M6-M7  ;# as flow/route.tcl
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

source $flow_dir/summary.tcl
set summary_file [open $out_dir/metal_eco_summary.txt w]
source $::env(FSE_POINTS)

# BASE RECORD
# Every cell's master, place and orientation, to prove at the end that only wiring changed.
array set base_cell {}
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FREE SPARES
# A spare is free while every input but a flop's clock is on its cluster's tie net.
proc spare_kind { name } {
  if { [regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index] } {
    return $kind
  }
  return ""
}

proc is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match spare_*_low [$net getName]] } {
        return 0
      }
    }
  }
  return 1
}

array set free {}
foreach inst [$block getInsts] {
  set kind [spare_kind [$inst getName]]
  if { $kind ne "" && $kind ne "tie" && [is_free $inst] } {
    lappend free($kind) $inst
  }
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc iterm_center { iterm } {
  return [inst_center [$iterm getInst]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The database keeps a bus bit's brackets escaped in a name. The router's messages print them
# escaped already.
proc db_name { name } {
  if { [string first "\\\[" $name] >= 0 } {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_pin { path } {
  set split [string last / $path]
  set inst [[ord::get_db_block] findInst [db_name [string range $path 0 [expr { $split - 1 }]]]]
  if { $inst eq "NULL" } {
    error "metal ECO: no instance for $path"
  }
  set iterm [$inst findITerm [string range $path [expr { $split + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "metal ECO: no pin $path"
  }
  return $iterm
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if { $net eq "NULL" } {
    error "metal ECO: no net $name in the base"
  }
  return $net
}

# GATES, LOADS AND ANCHORS
# Each gate's anchor is the mean place of what it connects to in the base: the drivers of its input
# nets and the loads that it takes over. A gate that connects only to other gates takes theirs.
array set kind_of {}
array set function_of {}
array set inputs_of {}
array set anchor_points {}
set gate_names {}
foreach gate $eco_gates {
  lassign $gate name kind inputs function
  lappend gate_names $name
  set kind_of($name) $kind
  set function_of($name) $function
  set inputs_of($name) $inputs
  set anchor_points($name) {}
}

array set moved_loads {}
foreach move $eco_moves {
  lassign $move what where gate
  if { ![info exists kind_of($gate)] } {
    error "metal ECO: move to unknown gate $gate"
  }
  if { $what eq "net" } {
    set loads {}
    foreach iterm [[find_net $where] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [find_pin $where]]
  }
  if { [llength $loads] == 0 } {
    error "metal ECO: nothing to move for $what $where"
  }
  lappend moved_loads($gate) {*}$loads
  foreach iterm $loads {
    lappend anchor_points($gate) [iterm_center $iterm]
  }
}

proc mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# FANOUT SPLIT
# An x1 spare that takes over many loads is slow: in run 15 one AO22 drove 13 loads of way 0's
# comparison with a 210 ps edge and missed setup at SS by 10.6 ps. A gate with more than six loads is
# therefore doubled, and the loads are split in two groups by place, each copy taking one.
set split_limit 6
foreach name $gate_names {
  if { ![info exists moved_loads($name)] || [llength $moved_loads($name)] <= $split_limit } {
    continue
  }
  set points {}
  foreach iterm $moved_loads($name) {
    lappend points [iterm_center $iterm]
  }
  # Two means, seeded with the two loads farthest apart along the longer side of their box.
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set order [lsort -integer -indices [lmap point $points { lindex $point $axis }]]
  set centres [list [lindex $points [lindex $order 0]] [lindex $points [lindex $order end]]]
  for { set round 0 } { $round < 10 } { incr round } {
    set groups {{} {}}
    foreach point $points index [lsearch -all $points *] {
      set best 0
      set best_distance ""
      foreach centre $centres side {0 1} {
        set distance [expr { abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $side
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
    }
    if { [llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0 } {
      set half [expr { [llength $order] / 2 }]
      set groups [list [lrange $order 0 [expr { $half - 1 }]] [lrange $order $half end]]
      break
    }
    set centres [lmap group $groups { mean_point [lmap index $group { lindex $points $index }] }]
  }
  set copy ${name}_b
  set kind_of($copy) $kind_of($name)
  set inputs_of($copy) $inputs_of($name)
  set function_of($copy) $function_of($name)
  set loads $moved_loads($name)
  set moved_loads($name) [lmap index [lindex $groups 0] { lindex $loads $index }]
  set moved_loads($copy) [lmap index [lindex $groups 1] { lindex $loads $index }]
  foreach gate [list $name $copy] {
    set anchor_points($gate) [lmap iterm $moved_loads($gate) { iterm_center $iterm }]
  }
  set position [lsearch -exact $gate_names $name]
  set gate_names [linsert $gate_names [expr { $position + 1 }] $copy]
  summary "gate %s split: %d and %d loads" $name [llength $moved_loads($name)] [llength $moved_loads($copy)]
}

# SPARE FLOP CLOCK PINS
# A spare flop far from its leaf's driver makes the slowest clock pin of the block. Such a flop goes
# to the leaf of the same clock whose driver is nearest, when that driver is at least 10 um nearer.
proc leaf_root { name } {
  if { [regexp {^clknet_[0-9_]*_?leaf_(?:[0-9]+_)?(.+)$} $name -> root] } {
    return $root
  }
  return ""
}

set leaf_drivers {}
foreach net [$block getNets] {
  if { [leaf_root [$net getName]] ne "" } {
    set driver [net_driver $net]
    if { $driver ne "NULL" } {
      lappend leaf_drivers [list $net [leaf_root [$net getName]] [iterm_center $driver]]
    }
  }
}

set clock_moves {}
set far_limit [expr { 40 * $dbu }]
set gain_limit [expr { 10 * $dbu }]
foreach inst $free(flop) {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net eq "NULL" || [leaf_root [$net getName]] eq "" } {
    continue
  }
  lassign [inst_center $inst] x y
  lassign [iterm_center [net_driver $net]] dx dy
  set present [expr { abs($x - $dx) + abs($y - $dy) }]
  if { $present <= $far_limit } {
    continue
  }
  set best ""
  set best_distance $present
  foreach item $leaf_drivers {
    lassign $item other root point
    if { $root ne [leaf_root [$net getName]] || $other eq $net } {
      continue
    }
    lassign $point ox oy
    set distance [expr { abs($x - $ox) + abs($y - $oy) }]
    if { $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best ne "" && $present - $best_distance >= $gain_limit } {
    lappend clock_moves [list $clock_pin $net $best $present $best_distance]
  }
}

foreach name $gate_names {
  foreach {pin source} $inputs_of($name) {
    if { $source ne "tie" && ![string match gate:* $source] } {
      set driver [net_driver [find_net $source]]
      if { $driver eq "NULL" } {
        error "metal ECO: net $source has no driver"
      }
      lappend anchor_points($name) [iterm_center $driver]
    }
  }
}

# SPARE CHOICE
# Gates with their own anchor go first, each to the nearest free spare of its kind. The rest
# follow, anchored on the spares already chosen for the gates they connect to.
array set spare_of {}
proc neighbours { name } {
  global gate_names inputs_of
  set result {}
  foreach {pin source} $inputs_of($name) {
    if { [string match gate:* $source] } {
      lappend result [string range $source 5 end]
    }
  }
  foreach other $gate_names {
    foreach {pin source} $inputs_of($other) {
      if { $source eq "gate:$name" } {
        lappend result $other
      }
    }
  }
  return $result
}

proc choose_spare { name anchor } {
  global free kind_of spare_of
  set kind $kind_of($name)
  if { ![info exists free($kind)] || [llength $free($kind)] == 0 } {
    error "metal ECO: no free spare of kind $kind for $name"
  }
  lassign $anchor ax ay
  set best ""
  set best_distance 0
  foreach inst $free($kind) {
    lassign [inst_center $inst] x y
    set distance [expr { abs($x - $ax) + abs($y - $ay) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set free($kind) [lsearch -all -inline -not -exact $free($kind) $best]
  set spare_of($name) $best
}

set waiting {}
foreach name $gate_names {
  if { [llength $anchor_points($name)] > 0 } {
    choose_spare $name [mean_point $anchor_points($name)]
  } else {
    lappend waiting $name
  }
}
while { [llength $waiting] > 0 } {
  set progress 0
  foreach name $waiting {
    set points {}
    foreach other [neighbours $name] {
      if { [info exists spare_of($other)] } {
        lappend points [inst_center $spare_of($other)]
      }
    }
    if { [llength $points] > 0 } {
      choose_spare $name [mean_point $points]
      set waiting [lsearch -all -inline -not -exact $waiting $name]
      set progress 1
    }
  }
  if { !$progress } {
    error "metal ECO: gates $waiting connect to nothing placed"
  }
}

# CONNECTIONS
# The global route is opened for incremental work before the first change.
global_route -start_incremental

set touched_nets {}
proc touch { net } {
  global touched_nets
  if { [lsearch -exact $touched_nets $net] < 0 } {
    lappend touched_nets $net
  }
}

# The spares and their tie nets are dont_touch, so the lock is lifted while they are wired and
# set again afterwards.
set locked_objects {}
foreach name $gate_names {
  if { [$spare_of($name) isDoNotTouch] } {
    $spare_of($name) setDoNotTouch 0
    lappend locked_objects $spare_of($name)
  }
  foreach iterm [$spare_of($name) getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $locked_objects $net] < 0 } {
      $net setDoNotTouch 0
      lappend locked_objects $net
    }
  }
}

foreach move $clock_moves {
  lassign $move clock_pin old_net new_net
  foreach object [list [$clock_pin getInst] $old_net $new_net] {
    if { [$object isDoNotTouch] && [lsearch -exact $locked_objects $object] < 0 } {
      $object setDoNotTouch 0
      lappend locked_objects $object
    }
  }
}

array set output_net {}
foreach name $gate_names {
  set inst $spare_of($name)
  set net [odb::dbNet_create $block eco_$name]
  if { $net eq "NULL" } {
    error "metal ECO: net eco_$name exists already"
  }
  set output_net($name) $net
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] != 1 } {
    error "metal ECO: spare [$inst getName] has [llength $outputs] outputs"
  }
  [lindex $outputs 0] connect $net
  touch $net
}

foreach move $clock_moves {
  lassign $move clock_pin old_net new_net
  touch $old_net
  touch $new_net
  $clock_pin disconnect
  $clock_pin connect $new_net
}

foreach name [array names moved_loads] {
  foreach iterm $moved_loads($name) {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $output_net($name)
  }
}

foreach name $gate_names {
  set inst $spare_of($name)
  foreach {pin source} $inputs_of($name) {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "metal ECO: spare [$inst getName] has no pin $pin"
    }
    # A pin that the gate does not use stays on its cluster's tie net.
    if { $source eq "tie" } {
      continue
    }
    touch [$iterm getNet]
    $iterm disconnect
    if { [string match gate:* $source] } {
      set net $output_net([string range $source 5 end])
    } else {
      set net [find_net $source]
    }
    $iterm connect $net
    touch $net
  }
}

foreach object $locked_objects {
  $object setDoNotTouch 1
}

# SPARE TABLE
set table [open $out_dir/metal_eco_spares.txt w]
puts $table [format "%-24s %-20s %-6s %-24s %9s  %-44s %s" gate spare kind output "load_um" function inputs]
foreach name $gate_names {
  set inst $spare_of($name)
  lassign [inst_center $inst] x y
  set farthest 0
  foreach iterm [$output_net($name) getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [iterm_center $iterm] lx ly
      set farthest [expr { max($farthest, abs($lx - $x) + abs($ly - $y)) }]
    }
  }
  set sources {}
  foreach {pin source} $inputs_of($name) {
    if { $source eq "tie" } {
      lappend sources "$pin=[[[$inst findITerm $pin] getNet] getName]"
    } else {
      lappend sources "$pin=[expr { [string match gate:* $source] ? "eco_[string range $source 5 end]" : $source }]"
    }
  }
  puts $table [format "%-24s %-20s %-6s %-24s %9.1f  %-44s %s" $name [$inst getName] $kind_of($name) eco_$name \
    [expr { double($farthest) / $dbu }] $function_of($name) [join $sources " "]]
}
puts $table ""
puts $table [format "%-20s %-36s %-36s %10s %10s" "spare flop" "clock leaf, base" "clock leaf, ECO" \
  "driver_um" "after_um"]
foreach move $clock_moves {
  lassign $move clock_pin old_net new_net present after
  puts $table [format "%-20s %-36s %-36s %10.1f %10.1f" [[$clock_pin getInst] getName] [$old_net getName] \
    [$new_net getName] [expr { double($present) / $dbu }] [expr { double($after) / $dbu }]]
}
close $table
summary "spare flop clock pins moved %d" [llength $clock_moves]
summary "spares used %d, nets touched %d" [llength $gate_names] [llength $touched_nets]

# REROUTE
proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $touched_nets
global_route -end_incremental -congestion_report_file $out_dir/metal_eco_congestion.rpt
estimate_parasitics -global_routing
report_corners "metal ECO, global route"

if { [info exists ::env(FSE_ECO_STOP)] && $::env(FSE_ECO_STOP) eq "global_route" } {
  foreach name $gate_names {
    set path [find_timing_paths -path_delay max -corner WC -through [get_nets eco_$name]]
    if { [llength $path] > 0 } {
      puts [format "trial setup through eco_%-24s %8.1f ps to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  write_verilog $out_dir/metal_eco_trial.v
  write_db $out_dir/metal_eco_trial.odb
  close $summary_file
  exit 0
}

# A pin that the router finds no access point for (DRT-1231) is named in its messages. Its net loses
# its wires and the route runs again, at most twice.
set rerouted $touched_nets
for { set attempt 0 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= 2 || ![string match *DRT-1231* $message] } {
    error "metal ECO detailed route: $message"
  }
  set retry_nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set net [[find_pin $pin] getNet]
    if { $net ne "NULL" } {
      lappend retry_nets $net
    }
  }
  if { [llength $retry_nets] == 0 } {
    error "metal ECO detailed route: $message, and no pin named in the router's messages"
  }
  summary "pins without access point, attempt %d: %d nets rerouted" $attempt [llength $retry_nets]
  destroy_wires $retry_nets
  lappend rerouted {*}$retry_nets
}

# MARKER NETS ROUTED AGAIN
# On run 20's database the incremental route ended with 21 markers after 64 iterations, shorts
# and spacing between rerouted nets and wires that it kept fixed. Each signal net named in a
# marker loses its wires and the route runs again, at most twice, before the full route of
# eco/metal_eco_clean.tcl is needed.
proc marker_nets { report } {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $report r]
  foreach line [split [read $handle] \n] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [db_name $name]]
      }
      if { $net eq "NULL" } {
        error "metal ECO: marker names net $name, which is not in the database"
      }
      if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}
for { set round 1 } { $round <= 2 && [drc_markers $out_dir/metal_eco_drc.rpt] > 0 } { incr round } {
  set marker_nets [marker_nets $out_dir/metal_eco_drc.rpt]
  if { [llength $marker_nets] == 0 } {
    break
  }
  summary "markers %d, round %d: %d signal nets named in them routed again" \
    [drc_markers $out_dir/metal_eco_drc.rpt] $round [llength $marker_nets]
  file copy -force $out_dir/metal_eco_drc.rpt $out_dir/metal_eco_drc_$round.rpt
  destroy_wires $marker_nets
  lappend rerouted {*}$marker_nets
  detailed_route -output_drc $out_dir/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

summary "DRC markers, metal ECO    %8d" [drc_markers $out_dir/metal_eco_drc.rpt]
summary "antenna nets, metal ECO   %8d" [check_antennas -report_file $out_dir/metal_eco_antennas.txt]
if { ![design_is_routed] } {
  error "design has unrouted nets after the metal ECO"
}

set handle [open $out_dir/metal_eco_nets.txt w]
foreach net [lsort -unique [lmap net $rerouted { $net getName }]] {
  puts $handle $net
}
close $handle

# CELLS UNCHANGED
# No cell may be added, removed, resized, moved or turned.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![info exists base_cell($name)] || $base_cell($name) ne $now } {
    puts "metal ECO: cell $name changed: $now"
    incr changed
  }
}
if { $changed > 0 || [llength [$block getInsts]] != [array size base_cell] } {
  error "metal ECO changed $changed cells"
}
summary "instances, metal ECO      %8d" [instance_count]
close $summary_file

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
