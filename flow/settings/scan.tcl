# Scan settings

# Every plain flop has a scan twin of the same drive.
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Chains 0 to 6 on the core clock, chain 7 on the APB clock
set scan_clocks {clk clk clk clk clk clk clk pclk}
set scan_lane_width 2.7
set sync_first_stage_pattern {*.meta*}

# scan_en tree
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
