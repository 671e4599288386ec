# A routed layout with the reserved M7 track nearest the middle of the die opened
# Argument: the DEF, which is rewritten in place
set def [lindex $argv 0]
set file [open $def]
set lines [split [read $file] \n]
close $file

set blockages [lsearch -all -regexp $lines {^\s+- LAYER M7 RECT \( [0-9]+ 0 \) \( [0-9]+ [0-9]+ \) ;$}]
if {[llength $blockages] < 3} {
  error "reservation_removed: [llength $blockages] M7 blockages in $def"
}
set removed [lindex $blockages [expr {[llength $blockages] / 2}]]
set line [lindex $lines $removed]
set lines [lreplace $lines $removed $removed]

set header [lsearch -regexp $lines {^BLOCKAGES [0-9]+ ;$}]
regexp {[0-9]+} [lindex $lines $header] count
lset lines $header "BLOCKAGES [expr {$count - 1}] ;"

set file [open $def w]
puts -nonewline $file [join $lines \n]
close $file
puts "reservation_removed: [string trim $line] taken out of $def"
