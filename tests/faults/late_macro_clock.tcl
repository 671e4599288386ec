# A routed layout whose macro clock buffers of one bank were swapped for a slower cell
# Arguments: the DEF, which is rewritten in place, the cell (BUFx2 unless
# given) and the bank (12 unless given)
set def [lindex $argv 0]
set cell [expr {[llength $argv] > 1 ? [lindex $argv 1] : "BUFx2_ASAP7_75t_L"}]
set bank [expr {[llength $argv] > 2 ? [lindex $argv 2] : 12}]
set file [open $def]
set text [read $file]
close $file

foreach buffer {u_macro_clock_trunk u_macro_clock_leaf} {
  set pattern "(\n    - u_bank_${bank}\\.u_sram\\.$buffer) BUF\[A-Za-z0-9]+_ASAP7_75t_(L|SL|R) "
  if {[regsub $pattern $text "\\1 $cell " text] != 1} {
    error "late_macro_clock: no buffer u_bank_${bank}.u_sram.$buffer in $def"
  }
}

set file [open $def w]
puts -nonewline $file $text
close $file
puts "late_macro_clock: u_bank_${bank}.u_sram clock trunk and leaf are $cell in $def"
