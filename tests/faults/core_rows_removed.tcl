# A routed layout whose core lost its two northern rows, so that it is no longer the frozen outline
# Argument: the DEF, which is rewritten in place
set def [lindex $argv 0]
set file [open $def]
set lines [split [read $file] \n]
close $file

set heights {}
foreach line [lsearch -all -inline -regexp $lines {^ROW }] {
  lappend heights [lindex $line 4]
}
set top [lrange [lsort -integer -decreasing -unique $heights] 0 1]
set kept {}
set removed 0
foreach line $lines {
  if {[regexp {^ROW } $line] && [lindex $line 4] in $top} {
    incr removed
  } else {
    lappend kept $line
  }
}

set file [open $def w]
puts -nonewline $file [join $kept \n]
close $file
puts "core_rows_removed: $removed rows at y [join $top { and }] taken out of $def"
