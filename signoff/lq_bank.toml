# Load queue bank partition
include = ["signoff/lq_bank.limits.toml", "signoff/lq_bank.sources.toml"]
design = "designs/lq_bank.json"
patience = 2

# Where the partition's build stands; a run may point this at another build with -D
[vars]
bank_build = "build/lq_bank"

[files]
synth = "$bank_build/synth.v"
odb = "$bank_build/final.odb"
gds = "$bank_build/final.gds"

# Port budgets of the partition, derived in its constraints
# Probes and snoops come straight from the top's fan-out register, 356 ps away at bank 3.
# Since route-50d they arrive by 430 ps and no earlier than 30 ps after the mean clock
# (the partition's constraints give the measurements).
[[timing.port]]
name = ["pr0_*", "pr1_*", "sn_*", "filter_enable", "lw0_*", "lw1_*", "lw2_*"]
input_ns = [0.03, 0.43]

# Inputs that load the bank's input register
[[timing.port]]
name = ["rst_n", "dsp_*", "rt_*", "flush_*", "release_valid", "bist_*"]
input_ns = [0.0, 0.75]

# Outputs, each driven from a register
[[timing.port]]
name = ["cand_*", "filter_skip*", "bist_diag_out"]
output_ns = [0.0, 0.95]

# Scan pins, timed in shift with the top's wire added to its 8 ns
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]

# Modes, each from the bank's constraints with its own setting
[[mode]]
name = "func"
sdc = ["flow/sdc/lq_bank.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/lq_bank.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/lq_bank.sdc"]
vars = { sdc_mode = "capture" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/lq_bank.sdc"]
vars = { sdc_mode = "mbist" }

# Payload register files, with the project's own model
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]
# The kit's view without its placeholder power tables, written by flow/macro_views.py, so that
# the macro counts the specification's power alone
lib = { typical = "build/views/fakeregfile_32x46.lib" }

# Store-set SRAM, simulated in the top's bench around the bank
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
# The kit's view without its placeholder power tables, written by flow/macro_views.py, so that
# the macro counts the specification's power alone
lib = { typical = "build/views/fakeram7_256x32.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains hold each chain's data for half a cycle where it enters the partition"

# Power on the sustained workload's window
# The feed points are generated from the top's power grid into the included sources file.
[power]
mode = "func"
workload = "+test=workload +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
