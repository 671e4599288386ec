# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh with M9 pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513

# Each pair of M7 straps takes the two free tracks between reserved ones, at
# minimum width because the next legal width of M7 would reach the reserved
# tracks. The offset is to the centre of the first strap.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set index 1
while {[lindex $m7_tracks $index] / double($dbu) - $m7_width <= $core_llx} {
  incr index $reserved_track_step
}
set m7_offset [expr {[lindex $m7_tracks $index] / double($dbu) - $core_llx}]
set m7_spacing [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu) - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $strap_pitch_m7 -offset $m7_offset \
  -extend_to_boundary

add_pdn_stripe -grid core -layer M8 -width $strap_width_top -spacing $strap_width_top -pitch $strap_pitch_top -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -spacing $strap_width_top -pitch $strap_pitch_top -offset 2.0

# Vias
# The deck wants wider cut spacing than the default V6 to V8 arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Each macro draws about ten times the current of the cells under the same
# area, through M4 rails that are 0.1 um wide. Dense M5 straps over the
# macro tap every rail at many points, and they keep clear of the pin
# column at the west edge.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_macro_m5 -offset $strap_offset_macro_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
