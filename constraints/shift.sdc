# eg_finder, scan shift mode
set mode shift
source [file join [file dirname [info script]] eg_finder.sdc]
