# Bad input for scripts/check_lef_pins.tcl: flow_valid mirrored from the east edge to the west edge.
# FSE_CASE_INPUT is the abstract, FSE_CASE_OUTPUT the copy written for the check.
set handle [open $::env(FSE_CASE_INPUT) r]
set text [read $handle]
close $handle

if { ![regexp {SIZE\s+([\d.]+)\s+BY} $text -> width] } {
  error "no SIZE in $::env(FSE_CASE_INPUT)"
}
set start [string first "  PIN flow_valid\n" $text]
set end [string first "  END flow_valid\n" $text $start]
if { $start < 0 || $end < 0 } {
  error "no pin flow_valid in $::env(FSE_CASE_INPUT)"
}

set lines {}
foreach line [split [string range $text $start $end] \n] {
  if { [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    set line [format "%s%.3f %s %.3f %s ;" $indent [expr { $width - $x1 }] $y0 [expr { $width - $x0 }] $y1]
  }
  lappend lines $line
}
set text [string replace $text $start $end [join $lines \n]]

set handle [open $::env(FSE_CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
puts "flow_valid moved to the west edge in $::env(FSE_CASE_OUTPUT)"
