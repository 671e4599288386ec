# A timing model whose setup checks of tower_data[0] ask 20 ps less than the block
set in [open $::env(LIB)]
set lines [split [read $in] \n]
close $in

set out {}
set pin ""
set check ""
set changed 0
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {timing_type : (\S+);} $line -> check]} {
  }
  if {$pin eq "tower_data\[0\]" && $check eq "setup_rising" && [regexp {^(\s*(?:values\()?")(.*)("(?:,\\|\);))$} $line -> head numbers tail]} {
    set line $head[join [lmap value [split $numbers ,] {format %.2f [expr {$value - 20}]}] ,]$tail
    incr changed
  }
  lappend out $line
}
if {!$changed} {
  error "liberty_setup_shifted: no setup table of tower_data\[0\] in $::env(LIB)"
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [join $out \n]
close $handle
