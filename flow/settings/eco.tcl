# ECO settings on the routed layout
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 10
set eco_cap_margin 10

# Parasitics
# Read once for both corners, the SPEF leaves fast-corner hold some 3 ps
# better than sign-off, which reads it for each corner. The released levels
# keep the single read, since their layouts are frozen.
set eco_spef_by_corner 0

# Macro clock buffers
# Sizing and rerouting repeat until no size changes, at most this often. A
# macro takes new sizes only for a gain over this, in ps.
set macro_balance_rounds 3
set macro_balance_gain 0.5

# A derivative level's own settings follow the shared ones.
if {[info exists ::env(LAYOUT_VARIANT)] && [file exists [file join [file dirname [info script]] eco_$::env(LAYOUT_VARIANT).tcl]]} {
  source [file join [file dirname [info script]] eco_$::env(LAYOUT_VARIANT).tcl]
}
