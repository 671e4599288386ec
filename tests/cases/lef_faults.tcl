# A hand-off abstract with three faults: an M7 obstruction over a reserved
# track, cand_valid moved by two tracks, and the M8 cover left out
set in [open $::env(LEF)]
set lines [split [read $in] \n]
close $in

set out {}
set layer ""
set pin ""
set widened 0
set moved 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^  END (\S+)} $line]} {
    set pin ""
  }
  if {[regexp {^    LAYER (\S+)} $line -> layer]} {
    if {$layer eq "M8"} {
      continue
    }
  }
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    if {$layer eq "M8" && $pin eq ""} {
      continue
    }
    if {$layer eq "M7" && $pin eq "" && !$widened && $x1 > 0} {
      set line [format "      RECT  %.3f %s %s %s ;" [expr {$x1 - 0.064}] $y1 $x2 $y2]
      set widened 1
    }
    if {$pin eq "cand_valid" && !$moved} {
      set line [format "        RECT  %s %.3f %s %.3f ;" $x1 [expr {$y1 + 0.096}] $x2 [expr {$y2 + 0.096}]]
      set moved 1
    }
  }
  lappend out $line
}
if {!$widened || !$moved} {
  error "lef_faults: the abstract has no M7 obstruction or no pin cand_valid"
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [join $out \n]
close $handle
