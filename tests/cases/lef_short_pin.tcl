# Bad input for scripts/check_lef_pins.tcl: clk cut to a square as deep as it is wide, under the
# minimum length and area of its layer. The end at the die edge stays where it is.
# FSE_CASE_INPUT is the abstract, FSE_CASE_OUTPUT the copy written for the check.
set handle [open $::env(FSE_CASE_INPUT) r]
set text [read $handle]
close $handle

set start [string first "  PIN clk\n" $text]
set end [string first "  END clk\n" $text $start]
if { $start < 0 || $end < 0 } {
  error "no pin clk in $::env(FSE_CASE_INPUT)"
}

set cut 0
set lines {}
foreach line [split [string range $text $start $end] \n] {
  if { [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    set width [expr { min($x1 - $x0, $y1 - $y0) }]
    if { $x1 - $x0 > $y1 - $y0 } {
      if { $x0 == 0 } {
        set x1 [expr { $x0 + $width }]
      } else {
        set x0 [expr { $x1 - $width }]
      }
    } elseif { $y0 == 0 } {
      set y1 [expr { $y0 + $width }]
    } else {
      set y0 [expr { $y1 - $width }]
    }
    set line [format "%s%.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
    incr cut
  }
  lappend lines $line
}
if { $cut == 0 } {
  error "clk has no RECT in $::env(FSE_CASE_INPUT)"
}
set text [string replace $text $start $end [join $lines \n]]

set handle [open $::env(FSE_CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
puts "clk cut to [format %.3f $width] um in $::env(FSE_CASE_OUTPUT)"
