# Routing settings

# Global route
# Every layer keeps a quarter of its tracks back for the detailed router.
# M7 loses a third more to the reservation, which the router sees as
# obstructions.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Detailed route
set route_bottom_layer M2
set route_top_layer M7
set route_end_iteration 64

# Fill
# Each threshold flavour needs fillers of its own beside its cells.
set filler_cells {}
foreach flavour $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
