# Bank group partition

include = "signoff/cst_bank_group.limits.toml"
design = "designs/cst_bank_group.json"

[files]
synth = "build/cst_bank_group/synth.v"
def = "build/cst_bank_group/6_final.def"
gds = "build/cst_bank_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cst_bank_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cst_bank_group_shift.sdc"]

# Port budgets from the built top, as derived in "Partition port budgets"
[[timing.port]]
name = ["req_credit"]
output_ns = [-0.045, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["req_*"]
input_ns = [0.020, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rsp_credit"]
input_ns = [0.020, 0.525]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rsp_*"]
output_ns = [-0.045, 0.625]
load_ff = 10.0

[[timing.port]]
name = ["release_*"]
output_ns = [-0.045, 0.275]
load_ff = 10.0

[[timing.port]]
name = ["ecc_inject"]
input_ns = [0.020, 0.475]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ecc_*"]
output_ns = [-0.045, 0.300]
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
input_ns = [0.040, 0.850]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
output_ns = [-0.030, 0.875]
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_ns = [0.0, 0.825]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["core_clk"]
driver = "BUFx2_ASAP7_75t_R"

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# The top's queue macro, which the testbench around the partition instantiates
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports that the partition keeps for its contract
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every register has a synchronous reset that scan controls through the chain, so no logic reads test mode; the port is kept so that the scan controls match the top's"

# Backdoor and partition-output runs. They reach inside the design through
# bind statements, which the main bench must not, so they stand apart: every
# stored bit of every bank turned once (+test=ecc), and the partition's
# outputs held at zero across a core reset (+test=resets).
[[extra_bench]]
top = "cst_tb"
files = ["rtl/cst_ownership.sv", "rtl/cst_port_ingress.sv", "rtl/cst_reg_core.sv", "rtl/cst_reg_slave.sv", "rtl/cst_req_xbar.sv", "rtl/cst_reset_sync.sv", "rtl/cst_rf_64x64.sv", "rtl/cst_rsp_fifo.sv", "rtl/cst_rsp_strip.sv", "rtl/cst_secded48_dec.sv", "rtl/cst_secded48_enc.sv", "rtl/cst_sync.sv", "rtl/cst_top.sv", "tb/cst_ref_model.sv", "tb/cst_tb_pkg.sv", "tb/cst_tb_probes.sv", "tb/cst_tb.sv"]
defines = ["CST_TB_BANKS", "CST_TB_PARTITION"]
plusargs = ["+test=ecc", "+test=resets"]
timescale = "1ns/1ps"
