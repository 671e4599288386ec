# Floorplan and power grid settings

# Outline
# The die is at most 18,100 um2 at 3:2, a quarter under release 1.1. A core
# of 3:2 inside the 2.16 um margin is then at most 159.17 x 106.11 um, which
# snaps to 2,948 sites and 393 rows: a core of 159.192 x 106.110 um and a die
# of 163.512 x 110.430 um (18,057 um2).
set core_size {159.192 106.110}
set core_margin 2.16
set site_width 0.054
set row_height 0.27

# Macros
set bank_pattern {u_bank_([0-9]+)\.}
set track_store_pattern {u_track_store\.}
set bank_columns 8
set pin_channel 5.4
set macro_halo 1.08

# Taps
set tap_distance 25
set tap_row_min_width 3

# Pins by edge
# The south edge takes the tracks beside the track store, the APB port east
# of them, and the core clock and reset in the middle column's pin channel.
set pins_west {tower_*}
set pins_south_track {track_*}
set pins_south_apb {psel penable pwrite paddr* pwdata* prdata* pready pslverr pclk presetn}
set pins_south_core {clk rst_n}
set pins_south [concat $pins_south_track $pins_south_apb $pins_south_core]
set pins_east {cand_*}
set pins_north {test_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Reserved routing
set reserved_layer M7
set reserved_track_step 3

# Power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 5.376
set strap_pitch_macro_m5 1.08
set strap_offset_macro_m5 0.9
set strap_pitch_top 10.8
set strap_width_top 1.6

# A derivative level's own outline and macro rows
if {[info exists ::env(LAYOUT_VARIANT)]} {
  source [file join [file dirname [info script]] floorplan_$::env(LAYOUT_VARIANT).tcl]
}
