# Clock tree and hold settings

# Tree cells, in LVT like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Options that only the router's own tree builder takes come from the make
# include of the layout tool.
set clock_tree_tool_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
set clock_wire_layer M5

# Macro clock pins
# Each macro clock pin has its own gate, and the two gates of a macro hang on
# two buffers in series, sized so that the pins arrive nearest the mean
# register arrival at both corners. The pin channels hold no rows, so the
# last buffer and the gates stand at the macro's end, about 25 um from the
# pins, and that wire costs about a tree level. The buffers tap the tree
# three levels above the nearest leaf. Two levels left the pins 13 to 21 ps
# late at the fast corner on the placement's wire estimate even with the
# largest sizes, and hold repair padded the macro inputs for it. The gate
# adds a stage, so the far macros need SLVT sizes to reach the flops and a
# few near ones RVT sizes to wait for them. A gate drives 25 fF of pin and
# wire, so it is the SLVT ICGx4.
set macro_clock_pins {rclk wclk}
set macro_clock_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_first_size BUFx6f_ASAP7_75t_L
set macro_clock_tap_level 3
set macro_clock_gate_master ICGx4_ASAP7_75t_SL
set macro_balance_limit 10

# Hold repair
# The platform bars every cell with xp in its name, the HB delay cells
# among them. The macros' inputs ask about 50 ps of hold at the fast corner,
# which these give in far less area than chains of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
set setup_margin 0
