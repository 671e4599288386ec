# Hand-off constraints that name a port the block does not have
set in [open $::env(SDC)]
set text [read $in]
close $in
if {![regsub {tower_data\*} $text {tower_date*} text]} {
  error "sdc_unmatched: no tower_data* in $::env(SDC)"
}
set handle [open $::env(OUT) w]
puts -nonewline $handle $text
close $handle
