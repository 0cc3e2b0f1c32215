# Router markers left by the incremental route of the metal ECO are cleared by a full detailed route
# from the global route's guides: every signal wire is destroyed and routed again, as the flow's ECO
# round does. Cells stay as they are, so the change remains metal-only.
set out_dir $::env(FSE_OUT)
set flow_dir [file normalize [file dirname [info script]]/../flow]
set corner_list {WC BC}
source $flow_dir/corners.tcl
source $flow_dir/summary.tcl

if { ![file exists $out_dir/metal_eco_drc.rpt] } {
  error "no router report $out_dir/metal_eco_drc.rpt"
}
set markers [drc_markers $out_dir/metal_eco_drc.rpt]
set summary_file [open $out_dir/metal_eco_clean_summary.txt w]
if { $markers == 0 } {
  summary "no router markers after the incremental route, the ECO database is final"
  close $summary_file
  exit 0
}
summary "router markers after the incremental route %d, every signal net routed again" $markers

read_db $out_dir/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
set_false_path -setup -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M6-M7  ;# as flow/route.tcl

array set base_cell {}
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

proc find_pin { path } {
  set split [string last / $path]
  set name [string range $path 0 [expr { $split - 1 }]]
  if { [string first "\\\[" $name] < 0 } {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "metal ECO clean: no instance for $path"
  }
  return [$inst findITerm [string range $path [expr { $split + 1 }] end]]
}

set signal_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    lappend signal_nets $net
  }
}
destroy_wires $signal_nets

for { set attempt 0 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/metal_eco_clean_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= 2 || ![string match *DRT-1231* $message] } {
    error "metal ECO clean route: $message"
  }
  set retry_nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set net [[find_pin $pin] getNet]
    if { $net ne "NULL" } {
      lappend retry_nets $net
    }
  }
  if { [llength $retry_nets] == 0 } {
    error "metal ECO clean route: $message, and no pin named in the router's messages"
  }
  summary "pins without access point, attempt %d: %d nets rerouted" $attempt [llength $retry_nets]
  destroy_wires $retry_nets
}

summary "DRC markers, full route   %8d" [drc_markers $out_dir/metal_eco_clean_drc.rpt]
summary "antenna nets, full route  %8d" [check_antennas -report_file $out_dir/metal_eco_clean_antennas.txt]
if { ![design_is_routed] } {
  error "design has unrouted nets after the metal ECO's full route"
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![info exists base_cell($name)] || $base_cell($name) ne $now } {
    incr changed
  }
}
if { $changed > 0 } {
  error "metal ECO clean route changed $changed cells"
}
close $summary_file

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
