# eg_finder eight-bank derivative, functional mode
set mode func
source [file join [file dirname [info script]] eg_finder.sdc]
# The 128-word register file of the tower banks has a typical view only too, so it
# takes the same doubled derate as the track store's.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
