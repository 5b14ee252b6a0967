include = "signoff/maizet_prach.limits.toml"
design = "design.json"

# The layout comes from the base flow, or from the ECO variant with -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/maizet_prach/base/1_2_yosys.v"
odb = "build/flow/results/asap7/maizet_prach/$variant/6_final.odb"
gds = "build/flow/results/asap7/maizet_prach/$variant/6_final.gds"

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
