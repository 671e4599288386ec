# A routed layout with one more VDD strap on M7, on the reserved track nearest the middle of the die
# Argument: the DEF, which is rewritten in place
set def [lindex $argv 0]
set file [open $def]
set lines [split [read $file] \n]
close $file

set blockages [lsearch -all -inline -regexp $lines {^\s+- LAYER M7 RECT \( [0-9]+ 0 \) \( [0-9]+ [0-9]+ \) ;$}]
if {[llength $blockages] < 3} {
  error "strap_on_reserved_track: [llength $blockages] M7 blockages in $def"
}
regexp {RECT \( ([0-9]+) 0 \) \( ([0-9]+) ([0-9]+) \)} [lindex $blockages [expr {[llength $blockages] / 2}]] -> x1 x2 top
set x [expr {($x1 + $x2) / 2}]

# After the first M7 strap of VDD, at the same width and length
set start [lsearch -regexp $lines {^\s+- VDD }]
set strap [lsearch -start $start -regexp $lines {^\s+NEW M7 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ 0 \)}]
if {$start < 0 || $strap < 0} {
  error "strap_on_reserved_track: no VDD strap on M7 in $def"
}
regexp {NEW M7 ([0-9]+) } [lindex $lines $strap] -> width
set lines [linsert $lines [expr {$strap + 1}] "      NEW M7 $width + SHAPE STRIPE ( $x 0 ) ( $x $top )"]

set file [open $def w]
puts -nonewline $file [join $lines \n]
close $file
puts "strap_on_reserved_track: VDD strap added on M7 at x $x in $def"
