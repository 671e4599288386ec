# Hand-off constraints with the tower input budget at 320 ps instead of 420 ps
set in [open $::env(SDC)]
set text [read $in]
close $in
if {![regsub {set_input_delay 420\.0000 } $text {set_input_delay 320.0000 } text]} {
  error "sdc_budget_changed: no 420 ps input delay in $::env(SDC)"
}
set handle [open $::env(OUT) w]
puts -nonewline $handle $text
close $handle
