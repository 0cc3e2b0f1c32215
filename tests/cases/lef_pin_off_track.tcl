# Bad input for scripts/check_lef_pins.tcl: hdr_valid moved 0.024 um north, half an M4 track pitch.
# FSE_CASE_INPUT is the abstract, FSE_CASE_OUTPUT the copy written for the check.
set handle [open $::env(FSE_CASE_INPUT) r]
set text [read $handle]
close $handle

set start [string first "  PIN hdr_valid\n" $text]
set end [string first "  END hdr_valid\n" $text $start]
if { $start < 0 || $end < 0 } {
  error "no pin hdr_valid in $::env(FSE_CASE_INPUT)"
}

set shift 0.024
set moved 0
set lines {}
foreach line [split [string range $text $start $end] \n] {
  if { [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    set line [format "%s%s %.3f %s %.3f ;" $indent $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }]]
    incr moved
  }
  lappend lines $line
}
if { $moved == 0 } {
  error "hdr_valid has no RECT in $::env(FSE_CASE_INPUT)"
}
set text [string replace $text $start $end [join $lines \n]]

set handle [open $::env(FSE_CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
puts "hdr_valid moved $shift um north in $::env(FSE_CASE_OUTPUT)"
