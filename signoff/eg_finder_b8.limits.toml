# Corydalis-EG electron/photon finder, eight-bank derivative (eight 128-word tower banks),
# the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 standard cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the drop is judged with this figure for every macro, an estimate
[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# tower streams, link receivers adjacent
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

# tracks, extrapolator across the die
[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# candidates to the layer-2 sorter
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.465]

# APB3 on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test ports, tester budget
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every event's tracks finish inside the 162-cycle slot
[[goal]]
figure = "bench_slot_cycles"
max = 162

# outline fixed at the derivative's RTL freeze: die 154.980 x 104.760 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 16236
