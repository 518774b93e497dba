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

# ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), so bit 0 is always zero"

[[allow]]
what = "constant_output"
names = ["dma_wb_data[0]", "dma_wb_data[1]", "dma_wb_data[2]", "dma_wb_data[3]",
    "dma_wb_data[4]", "dma_wb_data[5]", "dma_wb_data[6]", "dma_wb_data[7]",
    "dma_wb_data[8]", "dma_wb_data[9]", "dma_wb_data[10]", "dma_wb_data[11]",
    "dma_wb_data[12]", "dma_wb_data[13]", "dma_wb_data[14]", "dma_wb_data[15]",
    "dma_wb_data[16]", "dma_wb_data[17]", "dma_wb_data[18]", "dma_wb_data[19]",
    "dma_wb_data[20]", "dma_wb_data[21]", "dma_wb_data[22]", "dma_wb_data[23]",
    "dma_wb_data[24]", "dma_wb_data[25]", "dma_wb_data[26]", "dma_wb_data[27]",
    "dma_wb_data[28]", "dma_wb_data[29]", "dma_wb_data[30]", "dma_wb_data[31]",
    "dma_wb_data[32]", "dma_wb_data[33]", "dma_wb_data[34]", "dma_wb_data[35]",
    "dma_wb_data[36]", "dma_wb_data[37]", "dma_wb_data[38]", "dma_wb_data[39]",
    "dma_wb_data[40]", "dma_wb_data[41]", "dma_wb_data[42]", "dma_wb_data[43]",
    "dma_wb_data[44]", "dma_wb_data[45]", "dma_wb_data[46]", "dma_wb_data[47]",
    "dma_wb_data[48]", "dma_wb_data[49]", "dma_wb_data[50]", "dma_wb_data[51]",
    "dma_wb_data[52]", "dma_wb_data[53]", "dma_wb_data[54]", "dma_wb_data[55]",
    "dma_wb_data[56]", "dma_wb_data[57]", "dma_wb_data[58]", "dma_wb_data[59]",
    "dma_wb_data[60]", "dma_wb_data[61]", "dma_wb_data[62]", "dma_wb_data[63]",
    "dma_wb_data[91]", "dma_wb_data[92]", "dma_wb_data[93]", "dma_wb_data[94]",
    "dma_wb_data[95]", "dma_wb_data[112]", "dma_wb_data[114]", "dma_wb_data[115]",
    "dma_wb_data[116]", "dma_wb_data[117]", "dma_wb_data[118]", "dma_wb_data[120]",
    "dma_wb_data[121]", "dma_wb_data[122]", "dma_wb_data[123]", "dma_wb_data[124]",
    "dma_wb_data[125]", "dma_wb_data[126]"]
reason = "a used descriptor has address 0, a length below 2^27 (the completion carries 27 bits) and no flag but WRITE, AVAIL and USED"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "register addresses are word addresses, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]",
    "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]",
    "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
    "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
    "axil_wstrb[1]", "axil_wstrb[3]"]
reason = "no register has a writable bit in bytes 1 and 3"

[[allow]]
what = "unread_input"
names = ["dma_ctx_rsp_data[100]", "dma_ctx_rsp_data[101]", "dma_ctx_rsp_data[102]",
    "dma_ctx_rsp_data[103]", "dma_ctx_rsp_data[104]", "dma_ctx_rsp_data[105]",
    "dma_ctx_rsp_data[106]", "dma_ctx_rsp_data[107]", "dma_ctx_rsp_data[108]",
    "dma_ctx_rsp_data[109]", "dma_ctx_rsp_data[110]", "dma_ctx_rsp_data[111]",
    "dma_ctx_rsp_data[112]", "dma_ctx_rsp_data[113]", "dma_ctx_rsp_data[114]",
    "dma_ctx_rsp_data[115]", "dma_ctx_rsp_data[116]", "dma_ctx_rsp_data[117]",
    "dma_ctx_rsp_data[118]", "dma_ctx_rsp_data[119]", "dma_ctx_rsp_data[120]",
    "dma_ctx_rsp_data[121]", "dma_ctx_rsp_data[122]", "dma_ctx_rsp_data[123]",
    "dma_ctx_rsp_data[124]", "dma_ctx_rsp_data[125]", "dma_ctx_rsp_data[126]",
    "dma_ctx_rsp_data[127]"]
reason = "context bits 127:100 are reserved, read as zero and are written as zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the test modes in the constraints only; the logic needs no test-only path beyond scan_en, which every scan flop and clock gate takes"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
reason = "core_rst_n is asserted and released through two plain flops on core_clk, so it must be held low for at least three core_clk cycles"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage"]
reason = "reg_rst_n is asserted and released through two plain flops on reg_clk, so it must be held low for at least three reg_clk cycles"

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
