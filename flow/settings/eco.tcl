# ECO settings on the routed layout
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 10
set eco_cap_margin 10
