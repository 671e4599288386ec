# A routed layout whose bank 4 macro stands one site east of its column
# Argument: the DEF, which is rewritten in place
set def [lindex $argv 0]
set file [open $def]
set text [read $file]
close $file

regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> dbu
set site [expr {round(0.054 * $dbu)}]
set pattern {\n    - u_bank_4\.u_sram\.u_macro (fakeregfile_[0-9x]+) \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \)}
if {![regexp -indices $pattern $text place] || ![regexp $pattern $text -> master status x y]} {
  error "bank_off_column_step: no placed u_bank_4.u_sram.u_macro in $def"
}
set moved [expr {$x + $site}]
set text [string replace $text {*}$place "\n    - u_bank_4.u_sram.u_macro $master + $status ( $moved $y )"]

set file [open $def w]
puts -nonewline $file $text
close $file
puts [format "bank_off_column_step: u_bank_4.u_sram.u_macro moved from x %.3f to %.3f um in %s" \
  [expr {$x / double($dbu)}] [expr {$moved / double($dbu)}] $def]
