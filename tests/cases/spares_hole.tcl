# Bad input for scripts/check_spares.tcl: the spare clusters within 40 um of the one nearest the
# core centre are removed, which leaves a hole in the coverage.
# FSE_CASE_INPUT is a placed database, FSE_CASE_OUTPUT the database written for the check.
read_db $::env(FSE_CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

array set members {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_} [$inst getName] -> cluster] } {
    lappend members($cluster) $inst
  }
}
if { [array size members] == 0 } {
  error "no spare clusters in $::env(FSE_CASE_INPUT)"
}

array set site_x {}
array set site_y {}
set chosen ""
foreach cluster [array names members] {
  set x 0
  set y 0
  foreach inst $members($cluster) {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set site_x($cluster) [expr { $x / [llength $members($cluster)] }]
  set site_y($cluster) [expr { $y / [llength $members($cluster)] }]
  set distance [expr { abs($site_x($cluster) - $centre_x) + abs($site_y($cluster) - $centre_y) }]
  if { $chosen eq "" || $distance < $nearest } {
    set chosen $cluster
    set nearest $distance
  }
}

set removed 0
foreach cluster [array names members] {
  if { abs($site_x($cluster) - $site_x($chosen)) + abs($site_y($cluster) - $site_y($chosen)) > 40 * $dbu } {
    continue
  }
  set nets {}
  foreach net [$block getNets] {
    if { [string match spare_${cluster}_* [$net getName]] } {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  foreach inst $members($cluster) {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "removed $removed spare clusters around cluster $chosen"
write_db $::env(FSE_CASE_OUTPUT)
