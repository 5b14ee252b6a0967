# Settings shared by the base layout (maizet_prach.toml) and the timing ECO layout
# (maizet_prach_eco.toml), which adds the frozen table.
include = "signoff/maizet_prach.limits.toml"

# The layout comes from the base flow, or from the ECO variant with -D variant=eco.
# work names the flow's folder, and synth_variant the flow that made files.synth.
[vars]
variant = "base"
synth_variant = "base"
work = "build/flow"

[files]
synth = "$work/results/asap7/maizet_prach/$synth_variant/1_2_yosys.v"
odb = "$work/results/asap7/maizet_prach/$variant/6_final.odb"
gds = "$work/results/asap7/maizet_prach/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/maizet_prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maizet_prach_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["views/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fracn_pll"
lef = "views/pll/fracn_pll.lef"
lib = { slow = "views/pll/fracn_pll_slow.lib", typical = "views/pll/fracn_pll_typical.lib", fast = "views/pll/fracn_pll_fast.lib" }
model = ["views/pll/fracn_pll_model.sv"]

[[mutants.keep]]
module = "fracn_pll"
reason = "the behavioral PLL makes the core clock from its delays, which Yosys drops"

# Clock and reset ports carry no budget, only the drive and load of the specification's ports
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode: every port is timed on scan_clk with a tester budget of 2 ns each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Report bits 37:32 are zero in both report kinds, and bit 63 is zero because only
# kinds 0 and 1 exist (interface specification, "Reports").
[[allow]]
what = "constant_output"
names = ["report_data[32]", "report_data[33]", "report_data[34]", "report_data[35]", "report_data[36]", "report_data[37]", "report_data[63]"]
reason = "reserved report bits, zero by the report format"

# APB addresses are byte addresses of 32-bit registers (interface specification, "APB").
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "bits 1:0 of a word-aligned byte address are ignored"

# Scan chains are stitched by location after global placement, and scan_out is tied
# low in the RTL. The netlists are compared with the functional mode held.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist"

# Clock domain crossings (specification, "Clocks, modes and resets"; interface
# specification, minimum reset lengths)
# Entries are matched in order, so the named exceptions come first.

[[crossing]]
scheme = "other"
from = ["u_apb.u_locked_sync.sync_q", "u_pll.locked"]
reason = "the PLL lock, raw and synchronized into the APB domain, asserts the core resets at once and gates the core's synchronous resets; it changes only while the core clock is stopped or the timed reset registers are still 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acc_req_xq", "u_apb.cfg_req_xq", "u_core_access.acc_ack_xq", "u_core_access.cfg_ack_xq", "u_report_fifo.rd_gray_xq", "u_report_fifo.wr_gray_xq", "u_tone_fifo.rd_gray_xq", "u_tone_fifo.wr_gray_xq"]
reason = "Gray pointers of the two FIFOs and the four-phase requests and acknowledges of the configuration and access handshakes"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_clock_reset.u_core_abort_reset.meta_q", "u_clock_reset.u_core_abort_reset.sync_q", "u_clock_reset.u_fe_port_reset.meta_q", "u_clock_reset.u_fe_port_reset.sync_q", "u_clock_reset.u_fe_reset.meta_q", "u_clock_reset.u_fe_reset.sync_q"]
reason = "front-end reset port into the reset synchronizers of the front end, its port gate and the core's abort"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_clock_reset.u_apb_reset.meta_q", "u_clock_reset.u_apb_reset.sync_q"]
reason = "APB reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "u_clock_reset.u_core_abort_reset.sync_q", "u_clock_reset.u_core_reset.sync_q", "u_clock_reset.u_fe_reset.sync_q"]
reason = "core reset port and the early resets of other domains into the reset synchronizers that clear each domain"

[[crossing]]
scheme = "qualified"
from = ["u_report_fifo.mem_xq", "u_tone_fifo.mem_xq"]
reason = "FIFO words, written before the Gray write pointer that the reading side synchronizes moves past them"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_bundle_xq", "u_apb.acc_fields_xq", "u_core_access.acc_rdata_xq"]
reason = "bundles held stable while their request or acknowledge is raised, and captured only after it is synchronized"

[[crossing]]
scheme = "static"
from = ["pll_cfg"]
to = ["u_pll.cfg"]
reason = "the PLL configuration is written only while the PLL is disabled, and the bench asserts that it never changes while enabled"

[[crossing]]
scheme = "other"
from = ["u_apb.pin_enable_q"]
to = ["u_pll.enable"]
reason = "the PLL enable is a level that the PLL samples in its own reference domain"
