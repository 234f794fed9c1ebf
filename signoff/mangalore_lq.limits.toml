# Mangalore-LQ top level
kind = "block"
kit = "asap7"
cells = 20000

# Static drop at the workload's power: 3% at 1.25 times that power, less a partition's 0.5%
[limits]
ir_drop_pct = 1.9

[power]
macro_mw.fakeram7_256x32 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# Register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Test clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Dispatch and retire
[[timing.port]]
name = ["dsp_*", "rt_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Load pipes and store probes
[[timing.port]]
name = ["lp0_*", "lp1_*", "lp2_*", "sp0_*", "sp1_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Snoop
[[timing.port]]
name = ["sn_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Violation
[[timing.port]]
name = ["vio_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan pins, timed in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# TAP pins
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Throughput: two store probes and one snoop accepted every cycle (FIGURE searches_per_cycle)
[[goal]]
figure = "bench_searches_per_cycle"
min = 3.0

# Probe or snoop accepted to violation shown, in cycles (FIGURE violation_latency_cycles, the longest seen)
[[goal]]
figure = "bench_violation_latency_cycles"
max = 8

# Full BIST program on all ten macros (FIGURE mbist_cycles)
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# Outline, fixed at RTL freeze: the partition side of 85.968 um from its 52% starting
# utilization gives a die of 3P + 48 by 2P + 24 um (305.904 x 195.936 um, northeast quarter
# notched); the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
max = 60000
