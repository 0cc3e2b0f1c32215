# Bad inputs for scripts/compare_views.tcl, made from a minimum-delay model. With FSE_CASE_DAMAGE=arcs
# the copy has the first hold value of one pin 5 ps high and the setup arc of another pin taken out,
# and FSE_CASE_OUTPUT.expected names the report lines that must show both. With FSE_CASE_DAMAGE=syntax
# the copy has a line that is not Liberty. FSE_CASE_INPUT is the model, FSE_CASE_OUTPUT the copy.
set handle [open $::env(FSE_CASE_INPUT) r]
set text [read $handle]
close $handle
set damage $::env(FSE_CASE_DAMAGE)

proc pin_before { text index } {
  set start [string last "pin (" $text $index]
  if { $start < 0 || ![regexp -start $start {pin\s*\(\s*"?([^)"\s]+)"?\s*\)} $text -> name] } {
    error "no pin group before offset $index"
  }
  return $name
}

if { $damage eq "syntax" } {
  if { ![regexp -indices {library\s*\([^)]*\)\s*\{[^\n]*\n} $text range] } {
    error "no library group in $::env(FSE_CASE_INPUT)"
  }
  set text [string replace $text [lindex $range 1] [lindex $range 1] "\n  area = 1 ;\n"]
  set expected {}
} elseif { $damage eq "arcs" } {
  # HOLD VALUE
  set hold [string first "timing_type : hold_rising;" $text]
  if { $hold < 0 } {
    error "no hold arc in $::env(FSE_CASE_INPUT)"
  }
  set hold_pin [pin_before $text $hold]
  set values [string first "values" $text [string first "rise_constraint" $text $hold]]
  if { ![regexp -indices {^values\s*\(\s*"\s*(-?[\d.]+)} [string range $text $values end] -> range] } {
    error "no rise_constraint values after the hold arc of $hold_pin"
  }
  lassign [lmap offset $range { expr { $offset + $values } }] first last
  set value [string range $text $first $last]
  set text [string replace $text $first $last [format %.3f [expr { $value + 5.0 }]]]
  puts "$hold_pin: first hold rise value $value raised by 5 ps"

  # SETUP ARC
  set position 0
  while { 1 } {
    set setup [string first "timing_type : setup_rising;" $text $position]
    if { $setup < 0 } {
      error "no setup arc on a pin other than $hold_pin"
    }
    set setup_pin [pin_before $text $setup]
    if { $setup_pin ne $hold_pin } {
      break
    }
    set position [expr { $setup + 1 }]
  }
  set start [string last "timing" $text [expr { $setup - 1 }]]
  set start [string last "\n" $text $start]
  set depth 0
  set end [string first "\{" $text $start]
  while { 1 } {
    set character [string index $text $end]
    if { $character eq "\{" } {
      incr depth
    } elseif { $character eq "\}" } {
      incr depth -1
      if { $depth == 0 } {
        break
      }
    } elseif { $character eq "" } {
      error "the setup arc of $setup_pin does not end"
    }
    incr end
  }
  set text [string replace $text $start $end ""]
  puts "$setup_pin: setup arc removed"
  set expected [list "OFF|min $hold_pin hold rise at " "MISSING|min $setup_pin setup rise:" \
    "MISSING|min $setup_pin setup fall:"]
} else {
  error "FSE_CASE_DAMAGE must be arcs or syntax, not $damage"
}

set handle [open $::env(FSE_CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
set handle [open $::env(FSE_CASE_OUTPUT).expected w]
puts -nonewline $handle [join $expected \n]
if { [llength $expected] > 0 } {
  puts $handle ""
}
close $handle
