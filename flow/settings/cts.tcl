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
# register arrival at both corners. The second buffer and the gates stand in
# the pin channel beside the clock pins. The buffers tap the net that feeds
# the fourth buffer from the clock port on the way to the nearest leaf, so
# that every pair starts at the same depth. Release 1.1 tapped a fixed number
# of levels above the nearest leaf. In the shallower tree of the smaller core
# three levels reached the root, where the pins came 10 to 17 ps early at the
# fast corner after routing, and two levels gave bank 10 a net one buffer
# deeper than the others, 22 ps later, so that it stayed 13 ps late with the
# largest sizes. The gate adds a stage, so the far macros need SLVT sizes to
# reach the flops and a few near ones RVT sizes to wait for them. A gate
# drives 25 fF of pin and wire, so it is the SLVT ICGx4.
set macro_clock_pins {rclk wclk}
set macro_clock_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_first_size BUFx6f_ASAP7_75t_L
set macro_clock_tap_depth 3
set macro_clock_gate_master ICGx4_ASAP7_75t_SL
set macro_balance_limit 10

# Hold repair
# The platform bars every cell with xp in its name, the HB delay cells
# among them. The macros' inputs ask about 50 ps of hold at the fast corner,
# which these give in far less area than chains of buffers. They are freed
# for hold repair alone: setup repair otherwise takes them as small buffers,
# and sized 1,485 buffers of the scan enable tree down to them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
set setup_margin 0
