# Typical-corner power of a placed or routed database on the workload's activity, for judging
# power measures before routing. The activity comes from a sign-off run of an earlier database:
# pins of the same name take its figures, the rest are propagated. A SRAM clocked through a gate
# gets two clock edges in each cycle in which its chip enable was high there. The locked 1.5 mW
# for each SRAM is added.
set corner_list TC
source flow/corners.tcl
read_db $::env(POWER_DB)
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" } {
  read_spef -corner TC $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ACTIVITY
# No clock is defined, because OpenSTA gives every pin of a clock network the clock's own
# activity and would hide the gated SRAM clocks. Outputs carry the 10 fF of the port budget.
set_load 10 [all_outputs]
set activity_file $::env(POWER_ACTIVITY)
if { ![file exists $activity_file] } {
  puts "power_estimate: no activity file $activity_file"
  exit 2
}
namespace eval ::so {}
source $activity_file
if { ![info exists ::so::activity(clk)] } {
  puts "power_estimate: no clk activity in $activity_file"
  exit 2
}
set clock_rate [lindex $::so::activity(clk) 0]
set macros 0
set gated 0
foreach cell [get_cells -hierarchical *] {
  if { ![string match fakeram* [get_property $cell ref_name]] } {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $cell]]
  if { ![info exists ::so::activity($name.ce_in)] } {
    puts "power_estimate: no chip enable activity for $name"
    exit 2
  }
  set enable_duty [lindex $::so::activity($name.ce_in) 1]
  incr macros
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  # Before the tree an SRAM's clock pin is on the port's net and has no cell driving it.
  if { [llength $driver] == 0 || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]] } {
    continue
  }
  foreach pin [list $clock_pin $driver] {
    sta::set_power_pin_activity $pin [expr { $clock_rate * $enable_duty }] [expr { $enable_duty / 2 }]
  }
  incr gated
}
if { $macros != 11 } {
  puts "power_estimate: found $macros SRAMs, expected 11"
  exit 2
}

# POWER
set locked_mw [expr { 1.5 * $macros }]
report_power -corner TC > $::env(POWER_REPORT)
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set report [open $::env(POWER_REPORT) a]
puts $report [format "estimate with the locked SRAM power: %.3f mW (%.3f from the table, %.1f locked)" \
  [expr { $total * 1e3 + $locked_mw }] [expr { $total * 1e3 }] $locked_mw]
close $report
puts [format "power_estimate: %.3f mW, %d of %d SRAMs behind a clock gate" \
  [expr { $total * 1e3 + $locked_mw }] $gated $macros]
