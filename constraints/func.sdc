# eg_finder, functional mode
set mode func
source [file join [file dirname [info script]] eg_finder.sdc]
