# Mangalore-LQ partition
kind = "block"
kit = "asap7"
cells = 50000

# Static drop at the workload's power: the partition's share of the 3% at 1.25 times that power
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeregfile_32x46 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Outline, fixed at RTL freeze: a square of side 85.968 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7400
