include = ["signoff/qcc.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"
patience = 4

# reg_clk is divided from core_clk outside the block, edges aligned
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# kit macros; the kit ships only an empty stub for the staging macro
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.v"]

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and chains are stitched by placement, so scan_in drives nothing and scan_out is tied low in the RTL"

# lockup latches between the reg_clk and core_clk parts of a chain
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "a DLLx1 lockup latch holds shift data for half a cycle where a scan chain passes from one clock tree to the other"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the core reset is released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage"]
reason = "the register reset is released through a two-flop synchronizer; reg_clk is divided from core_clk with aligned edges, so the chain runs on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run", "u_mbist.bist_done"]
reason = "BIST start from the TAP into core_clk and BIST done back into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
to = ["u_tap.status_shift"]
reason = "the fail bits are held once the test is done, and the TAP captures them only through the synchronized done"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST is an asynchronous reset of the TAP by the standard; the tester and the board assert and release it with TCK stopped"

# one SDC per mode; the first is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# TCK is defined in the test modes too, for the TAP's own registers
[[timing.clock]]
name = "tck"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# TAP pins: the tester changes tms and tdi 2 ns after the falling edge of
# tck and samples tdo 2 ns before the rising edge
[[timing.port]]
name = "tms"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]

# scan pins have half the shift clock's period outside
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

# in shift mode the functional ports keep the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# power from the sustained workload's measured window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the bump sources are written by the grid stage and committed beside this file
[[rebuilt]]
committed = "signoff/bump_sources.toml"
built = "build/flow/bump_sources.toml"
