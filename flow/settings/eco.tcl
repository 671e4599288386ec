# ECO settings on the routed layout
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 10
set eco_cap_margin 10

# Macro clock buffers
# Sizing and rerouting repeat until no size changes, at most this often. A
# macro takes new sizes only for a gain over this, in ps.
set macro_balance_rounds 3
set macro_balance_gain 0.5
