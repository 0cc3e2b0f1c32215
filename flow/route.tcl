set out_dir $::env(FSE_OUT)
set flow_dir [file dirname [file normalize [info script]]]
set corner_list {WC BC}
source $flow_dir/corners.tcl

read_db $out_dir/4_cts.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
# Flow only: scan_en changes only in scan shift, and the shift mode times it at 10 ns. Left
# free here so that the chains get hold repair, it must not be timed for setup at the core period.
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
# M8 and M9 carry only the grid. The platform gives them no resistance, which stops the power
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set dont_use_cells [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" }]
set_dont_use $dont_use_cells

source $flow_dir/summary.tcl
set summary_file [open $out_dir/route_summary.txt w]



# ROUTING LAYERS
# Signals stay on M2 to M7. The router gives the clock range to the tree's nets above the
# leaves (trunk and upper levels) and routes the leaf nets as signals. On M4 to M7 those upper
# nets took M4 and M5 (19 to 20 ohm/um in the platform's RC), and the trunk wires gave the
# first-level buffers 122 to 155 ps of slew at SS. On M6 and M7 (12 ohm/um), run 22's tree read
# its latest register at 347.4 ps at SS at global route, against 386.4 ps on M4 to M7, with no
# overflow either way. M2 holds the pin access to every cell, so it keeps half of its tracks free
# in global routing.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow left after its iterations, so
# detailed routing only starts from an overflow of zero.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"

# REPAIR AT GLOBAL ROUTE
# Run 7 repaired to +0.2 ps of setup and +4.2 ps of hold here, and the extracted route then read
# -19.1 ps of setup (an AXI4-Lite to core path through weak, high-slew cells) and -9.1 ps of hold
# at FF (scan and reset inputs into late leaves). The margins cover those shifts, so that the
# routed database needs no ECO round or a short one.
set setup_margin 20
set hold_margin 15
set setup_wns [corner_slack WC max]
set hold_wns [expr { min([corner_slack WC min], [corner_slack BC min]) }]
if { $setup_wns < $setup_margin || $hold_wns < $hold_margin } {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_dont_use $hold_cells
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners "after repair"
}
check_placement -verbose
summary "instances, global route   %8d" [instance_count]

report_checks -corner WC -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/route_grt_setup_WC.txt
report_checks -corner BC -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/route_grt_hold_BC.txt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing to repair. A
# violation would stop the run, because the kit has no diode cell to fix it with.
set antenna_nets [check_antennas]
summary "antenna nets, global route %7d" $antenna_nets
if { $antenna_nets > 0 } {
  repair_antennas -iterations 5 -ratio_margin 30
}

source $flow_dir/fill.tcl
# Kept so that an analysis of the global route does not wait for the detailed route.
write_db $out_dir/5_1_grt.odb

# DETAILED ROUTE
# A quick pass caps the iterations (FSE_DROUTE_END_ITER) and keeps the violations left.
set end_iteration [expr { [info exists ::env(FSE_DROUTE_END_ITER)] ? $::env(FSE_DROUTE_END_ITER) : 64 }]
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

summary "DRC markers, detailed route %6d" [drc_markers $out_dir/route_drc.rpt]

set antenna_nets [check_antennas -report_file $out_dir/route_antennas.txt]
summary "antenna nets, detailed route %5d" $antenna_nets
if { ![design_is_routed] } {
  error "design has unrouted nets"
}

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
summary "instances, routed         %8d" [instance_count]
close $summary_file

write_db $out_dir/5_route.odb
