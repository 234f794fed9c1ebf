# Mangalore-LQ top level
include = ["signoff/mangalore_lq.limits.toml", "signoff/mangalore_lq.sources.toml"]
design = "design.json"
patience = 4

# Where the bank's views stand; an early run may point this at other views with -D
[vars]
bank_build = "build/lq_bank"

[files]
synth = "build/mangalore_lq/synth.v"
odb = "build/mangalore_lq/final.odb"
gds = "build/mangalore_lq/final.gds"

# Modes, each from the top's constraints with its own setting
[[mode]]
name = "func"
sdc = ["flow/sdc/mangalore_lq.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/mangalore_lq.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/mangalore_lq.sdc"]
vars = { sdc_mode = "capture" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mangalore_lq.sdc"]
vars = { sdc_mode = "mbist" }

# Store-set SRAMs, with the project's own model
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
# The kit's view without its placeholder power tables, written by flow/macro_views.py, so that
# the macro counts the specification's power alone
lib = { typical = "build/views/fakeram7_256x32.lib" }

# Payload register files inside the banks
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]
# The kit's view without its placeholder power tables, written by flow/macro_views.py, so that
# the macro counts the specification's power alone
lib = { typical = "build/views/fakeregfile_32x46.lib" }

# Bank partition, placed four times
[[macro]]
name = "lq_bank"
lef = "$bank_build/lq_bank.lef"
gds = "$bank_build/final.gds"
lib = { slow = "$bank_build/lq_bank_slow.lib", typical = "$bank_build/lq_bank_typical.lib", fast = "$bank_build/lq_bank_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted data for half a cycle where a chain changes between clk and reg_clk"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous to clk and enters through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the synchronizer so that the tester drives the reset register, and the tester holds rst_n through every capture"

# Register port reset
[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_regs.reg_ack*"]
reason = "reg_rst_n clears reg_ack asynchronously as it is asserted, and the synchronized port_rst_n gates its release, so the release is timed against reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "mbist"]
reason = "reg_rst_n is asynchronous to reg_clk and enters through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the synchronizer so that the tester drives the reset register, and the tester holds reg_rst_n through every capture"

# Test mode, left free in shift so that its budget is timed
[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "the tester raises test_mode before the first shift and holds it through the test, so it changes only between tests"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP's flops directly, as IEEE 1149.1 allows, and its release is timed against tck by its 8 ns input delay"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req*"]
gated_by = ["core_rst_n"]
reason = "four-phase request from reg_clk into clk, cleared by the distributed core reset, which test_mode selects from the pin in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_ack*"]
gated_by = ["port_rst_n"]
reason = "four-phase acknowledge from clk into reg_clk, cleared by the register port's reset register, which test_mode selects from the pin in shift"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_q*", "u_regs.addr_q*", "u_regs.wdata_q*"]
reason = "access fields load at the edge that first sees reg_req, hold until the request toward the core has fallen, and are sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata*"]
reason = "read data is held from the access until the synchronized acknowledge loads it into reg_rdata"

# BIST start and status through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request*"]
reason = "BIST request level from tck into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.logic_reset*"]
reason = "Test-Logic-Reset flag from tck into clk, which clears the record of a request made during rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running*", "u_mbist.done*", "u_mbist.fail_any*", "u_mbist.refused*"]
reason = "BIST status levels from clk into tck"

# Fail records
[[crossing]]
scheme = "qualified"
from = ["u_mbist.chain_capture*"]
reason = "fail records are stable once done is set, and the TAP captures them only after done has crossed"

# Power on the sustained workload's window
# The feed points are generated from the top's power grid into the included sources file.
[power]
mode = "func"
workload = "+test=workload +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
