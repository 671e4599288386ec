# Placement settings
set place_density 0.75
set setup_margin 0

# Spare cells
# A cluster covers a small metal-only fix: inverters, buffers, NAND and NOR
# gates, AND-OR and OR-AND gates, a two-input multiplexer (the kit has no mux
# cell, so it is AO22 with one inverter for the select) and two plain flops.
# One cluster stands in every pin channel and a grid of about 20 x 17.5 um
# covers the middle band and the east end.
set spare_prefix spare
set spare_cells {
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch {20.0 17.5}
set spare_cluster_width 3.0
