set out_dir $::env(FSE_OUT)
set flow_dir [file dirname [file normalize [info script]]]

# CORNERS
# WC for setup and BC for hold, so the timing-driven placer and repair see both.
set corner_list {WC BC}
source $flow_dir/corners.tcl

read_db $out_dir/2_pdn.odb
read_sdc $::env(FSE_SDC)
source $platform_dir/setRC.tcl
set_dont_use [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" }]
set_routing_layers -signal M2-M7 -clock M4-M7

# AXI4-LITE REGION
# The AXI4-Lite slave, its registers and the clock divider are kept in the southwest corner
# beside their pins. Spread over the die, the registers behind the divided clock needed a
# tree of 430 to 630 ps below the divider, over the 420 ps insertion limit.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set region_width 45.0
set region_height 80.0
set region [odb::dbRegion_create $block axil_region]
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr { [$core xMin] + round($region_width * $dbu) }] [expr { [$core yMin] + round($region_height * $dbu) }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region axil_group]
set grouped 0
foreach inst [$block getInsts] {
  if { [regexp {^(u_axil|u_clk_div)\.} [$inst getName]] } {
    $group addInst $inst
    incr grouped
  }
}
if { $grouped < 100 } {
  error "found $grouped AXI4-Lite and divider instances for the southwest region"
}
puts "axil_region: $grouped instances"

# GLOBAL PLACEMENT
set density [expr { [info exists ::env(FSE_PLACE_DENSITY)] ? $::env(FSE_PLACE_DENSITY) : 0.60 }]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# The detailed placer crashes on region groups (signal 11 in checkPadding), so the group is
# removed once global placement has put its cells in the corner. Legalization moves them little.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# TIES, PORT BUFFERS AND ELECTRICAL REPAIR
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_[string index [lindex $vt_list 0] 0]/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_[string index [lindex $vt_list 0] 0]/H] 0]
# The clock net is left to the tree builder, which roots it at the pin. Buffered here as a long
# wire, it took 80 ps of insertion before the tree began.
set clock_nets [get_nets clk]
set_dont_touch $clock_nets
estimate_parasitics -placement
buffer_ports
repair_design
unset_dont_touch $clock_nets

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# SPARE CELLS
# Added once the design is legal, in free sites only, so that no design cell moves. Spares
# legalized with the design moved its cells by 10% more and the tree came out 4.8 ps later.
source $flow_dir/spares.tcl
check_placement -verbose

# TIMING AT WC
estimate_parasitics -placement
set report $out_dir/place_timing.txt
report_checks -corner WC -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
set placed 0
set spares 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } else {
    incr placed
  }
}
set summary [open $out_dir/place_summary.txt w]
puts $summary [format "%-22s %10s ps" "worst slack, WC" [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $summary [format "%-22s %10s ps" "TNS, WC" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $summary [format "%-22s %10d" "placed instances" $placed]
puts $summary [format "%-22s %10d" "spare cells and ties" $spares]
puts $summary [format "%-22s %10.1f um2" "cell and macro area" [expr { [rsz::design_area] * 1e12 }]]
close $summary
report_worst_slack -max -digits 1
report_tns -digits 1

# SUPPLIES
# Buffers, ties and repair cells added above join the supply nets here.
global_connect

write_db $out_dir/3_place.odb
