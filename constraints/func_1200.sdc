# eg_finder 1.20 GHz grade, functional mode
set mode func
set grade_period 833.3
source [file join [file dirname [info script]] eg_finder.sdc]
