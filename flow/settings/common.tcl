# Settings shared by every stage

# Design and libraries
set design_top eg_finder
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L SL R}
set macro_master fakeregfile_64x64
set macro_masters [list $macro_master]
set tap_master TAPCELL_ASAP7_75t_R

# RVT serves only the clock gate that the RTL instantiates, as in synthesis,
# and repair leaves that gate as it is.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* ICG* *_ASAP7_75t_R}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# A derivative level's own settings follow the shared ones.
if {[info exists ::env(LAYOUT_VARIANT)]} {
  source [file join [file dirname [info script]] common_$::env(LAYOUT_VARIANT).tcl]
}
