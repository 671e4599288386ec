# eg_finder 1.20 GHz grade, scan shift mode
set mode shift
set grade_period 833.3
source [file join [file dirname [info script]] eg_finder.sdc]
