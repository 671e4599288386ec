# ECO settings on the routed layout
set eco_setup_margin 5
set eco_slew_margin 10
set eco_cap_margin 10

# Hold repairs to 7 ps at the fast corner, since flat timing at the top level
# reads hold inside a block some ps worse than the block alone. At eight banks
# a margin of 8 ps took the hold cells to 2.00% of the cell area and 10 ps to
# 2.18%, over the plan's 2%, and 7 ps took 1.92%.
set eco_hold_margin 7

# Parasitics are read for each corner, as sign-off reads them. Read once for
# both, the SPEF left fast-corner hold some 3 ps better than sign-off: an
# eight-bank layout signed off at +2.2 ps where the flow read +5.1 ps.
set eco_spef_by_corner 1

# Macro clock buffers
# Sizing and rerouting repeat until no size changes, at most this often. A
# macro takes new sizes only for a gain over this, in ps.
set macro_balance_rounds 3
set macro_balance_gain 0.5
