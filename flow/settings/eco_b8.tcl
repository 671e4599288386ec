# Eight-bank derivative: ECO settings

# The ECO reads the parasitics for each corner, as sign-off does, and repairs
# hold to 7 ps at the fast corner, since flat timing at the top level reads
# hold inside a block some ps worse than the block alone. With the shared
# settings the first layout signed off at +2.2 ps, from a loader write
# register to bank 4's wdata_in[40], where the flow read +5.1 ps. A margin of
# 8 ps took the hold cells to 2.00% of the cell area and 10 ps to 2.18%,
# over the plan's 2%; 7 ps takes 1.92%.
set eco_spef_by_corner 1
set eco_hold_margin 7
