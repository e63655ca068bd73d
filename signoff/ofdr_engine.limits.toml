# Chamaeleon-OFDR zoom-transform strain engine: the specification's limits

kind = "block"
kit = "sky130hd"

# planned size 40,000 cells; ceiling twice that
cells = 80000

# corners of the long-life grade: slow for setup, fast for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# scan shift: every clock port at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# clock ports
[[timing.port]]
name = ["core_clk", "smp_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# core reset beside the core clock
[[timing.port]]
name = ["core_*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

# samples from the resampler
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"

# spectrum stream to the correlator
[[timing.port]]
name = ["spec_*"]
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# every port in scan shift, at the tester's 20 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# scan and test pins outside shift
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# 4 mW for each SRAM macro, all taken as active
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# nine SRAM macros as placed: 4 x 512x32 and 5 x 256x32
[[goal]]
figure = "macro_area_um2"
min = 2091000

# lane count within the accepted 3 to 5
[[goal]]
figure = "bench_lanes"
min = 3
max = 5

# passes cover the 64 bins exactly once: ceil(64 / lanes) passes
[[goal]]
figure = "lane_slots"
value = "bench_passes * bench_lanes"
min = 64
max = 66

# a pass costs 4,096 samples and at most 16 cycles of overhead;
# at four lanes a window is then at most 65,792 cycles
[[goal]]
figure = "pass_cycles"
value = "bench_window_cycles / bench_passes"
max = 4112

# outline at RTL freeze: the notched die's bounding box, 3,173.10 x 2,115.40 um,
# which 45% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 6712400
