# Slack of the paths that the metal ECO changes and of the block's worst paths, on one database with
# its extracted SPEF, one corner a session.
set flow_dir [file normalize [file dirname [info script]]/../flow]
set corner $::env(FSE_CORNER)
set corner_list [list $corner]
source $flow_dir/corners.tcl

read_db $::env(FSE_DB)
set ::clock_tree_built 1
read_sdc $::env(FSE_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_spef -corner $corner $::env(FSE_SPEF)

# CHANGED PATHS
# The endpoints are those of the patch's nets on the ECO database. The list is written there and
# read for the base, so both sides name the same pins.
set endpoint_file $::env(FSE_ENDPOINTS)
if { [info exists ::env(FSE_WRITE_ENDPOINTS)] } {
  set nets [get_nets eco_*]
  if { [llength $nets] == 0 } {
    error "no eco_* nets in $::env(FSE_DB)"
  }
  proc path_endpoints { args } {
    set result {}
    foreach path_end [find_timing_paths -path_delay max {*}$args -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend result [get_full_name [get_property $path_end endpoint]]
    }
    return $result
  }
  set endpoints {}
  foreach net $nets {
    lappend endpoints {*}[path_endpoints -through $net]
  }
  # Registers on a clock leaf that the patch rewired: their own D pins and the endpoints they launch to.
  if { [info exists ::env(FSE_ECO_NETS)] } {
    set handle [open $::env(FSE_ECO_NETS) r]
    foreach name [split [string trim [read $handle]] \n] {
      if { ![string match clknet_* $name] } {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        foreach data [get_pins -quiet -of_objects $inst -filter "direction == input"] {
          if { [lindex [split [get_full_name $data] /] end] eq "D" } {
            lappend endpoints [get_full_name $data]
          }
        }
        lappend endpoints {*}[path_endpoints -from $inst]
      }
    }
    close $handle
  }
  set handle [open $endpoint_file w]
  foreach name [lsort -unique $endpoints] {
    puts $handle $name
  }
  close $handle
}
set handle [open $endpoint_file r]
set endpoints [split [string trim [read $handle]] \n]
close $handle
if { [llength $endpoints] == 0 } {
  error "no endpoints in $endpoint_file"
}

set report [open $::env(FSE_REPORT) w]
puts $report "database $::env(FSE_DB)"
puts $report "corner $corner, [llength $endpoints] changed endpoints"
set pins {}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] == 0 } {
    error "endpoint $name not found"
  }
  lappend pins $pin
}
foreach min_max {max min} {
  if { $min_max eq "max" && $corner ne "WC" } {
    continue
  }
  set worst {}
  foreach path_end [find_timing_paths -path_delay $min_max -to $pins -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend worst [list [get_property $path_end slack] \
                     [get_full_name [get_property $path_end endpoint]]]
  }
  set worst [lsort -real -index 0 $worst]
  set check [expr { $min_max eq "max" ? "setup" : "hold" }]
  puts $report "changed $check worst [format %.1f [lindex $worst 0 0]] ps at [lindex $worst 0 1]"
  foreach item [lrange $worst 0 9] {
    puts $report [format "  %-8s %9.1f  %s" $check {*}$item]
  }
  puts $report "block $check worst [format %.1f [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max] }]] ps"
}
close $report

report_checks -path_delay [expr { $corner eq "WC" ? "max" : "min" }] -to $pins -digits 1 \
  -fields {slew cap fanout} > $::env(FSE_REPORT).path
