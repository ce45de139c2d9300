# Top level, release 1.2.1

include = "signoff/cst_top_eco.limits.toml"
design = "designs/cst_top_eco.json"

[files]
synth = "build/cst_top_eco/synth.v"
def = "build/cst_top_eco/6_final.def"
gds = "build/cst_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cst_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cst_top_shift.sdc"]

# The ECO starts from release 1.2's routed top, which make rebuilds from the
# frozen sources, and may change only metal and vias
[frozen]
start = "build/cst_top/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]

# Ports that the specification leaves open, and every port while the chains shift
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macros, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# The hardened partition, placed four times
[[macro]]
name = "cst_bank_group"
lef = "build/cst_bank_group/cst_bank_group.lef"
gds = "build/cst_bank_group/6_final.gds"
lib = { slow = "build/cst_bank_group/cst_bank_group_ss.lib", typical = "build/cst_bank_group/cst_bank_group_tt.lib", fast = "build/cst_bank_group/cst_bank_group_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets enter through a synchronizer in each domain that they reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "outside pins, each taken into its domains by a reset synchronizer in every mode"

# Register handshake between the fabric and the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_slave.request", "u_reg_core.acknowledge", "u_core_reset_sync.u_sync.q"]
reason = "request and acknowledge of the four-phase handshake, and the synchronized core reset into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_slave.request_index", "u_reg_slave.request_write", "u_reg_slave.request_data", "u_reg_core.read_data"]
reason = "handshake payload, held from the request until the acknowledge returns low and taken only behind the synchronized request or acknowledge"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "sc0_req_data[54]", "sc0_req_data[55]", "sc0_req_data[56]", "sc0_req_data[57]", "sc0_req_data[58]", "sc0_req_data[59]", "sc0_req_data[60]", "sc0_req_data[61]", "sc0_req_data[62]", "sc0_req_data[63]",
  "sc0_req_data[118]", "sc0_req_data[119]", "sc0_req_data[120]", "sc0_req_data[121]", "sc0_req_data[122]", "sc0_req_data[123]", "sc0_req_data[124]", "sc0_req_data[125]", "sc0_req_data[126]", "sc0_req_data[127]",
  "sc0_req_data[182]", "sc0_req_data[183]", "sc0_req_data[184]", "sc0_req_data[185]", "sc0_req_data[186]", "sc0_req_data[187]", "sc0_req_data[188]", "sc0_req_data[189]", "sc0_req_data[190]", "sc0_req_data[191]",
  "sc0_req_data[246]", "sc0_req_data[247]", "sc0_req_data[248]", "sc0_req_data[249]", "sc0_req_data[250]", "sc0_req_data[251]", "sc0_req_data[252]", "sc0_req_data[253]", "sc0_req_data[254]", "sc0_req_data[255]",
  "sc1_req_data[54]", "sc1_req_data[55]", "sc1_req_data[56]", "sc1_req_data[57]", "sc1_req_data[58]", "sc1_req_data[59]", "sc1_req_data[60]", "sc1_req_data[61]", "sc1_req_data[62]", "sc1_req_data[63]",
  "sc1_req_data[118]", "sc1_req_data[119]", "sc1_req_data[120]", "sc1_req_data[121]", "sc1_req_data[122]", "sc1_req_data[123]", "sc1_req_data[124]", "sc1_req_data[125]", "sc1_req_data[126]", "sc1_req_data[127]",
  "sc1_req_data[182]", "sc1_req_data[183]", "sc1_req_data[184]", "sc1_req_data[185]", "sc1_req_data[186]", "sc1_req_data[187]", "sc1_req_data[188]", "sc1_req_data[189]", "sc1_req_data[190]", "sc1_req_data[191]",
  "sc1_req_data[246]", "sc1_req_data[247]", "sc1_req_data[248]", "sc1_req_data[249]", "sc1_req_data[250]", "sc1_req_data[251]", "sc1_req_data[252]", "sc1_req_data[253]", "sc1_req_data[254]", "sc1_req_data[255]",
  "sc2_req_data[54]", "sc2_req_data[55]", "sc2_req_data[56]", "sc2_req_data[57]", "sc2_req_data[58]", "sc2_req_data[59]", "sc2_req_data[60]", "sc2_req_data[61]", "sc2_req_data[62]", "sc2_req_data[63]",
  "sc2_req_data[118]", "sc2_req_data[119]", "sc2_req_data[120]", "sc2_req_data[121]", "sc2_req_data[122]", "sc2_req_data[123]", "sc2_req_data[124]", "sc2_req_data[125]", "sc2_req_data[126]", "sc2_req_data[127]",
  "sc2_req_data[182]", "sc2_req_data[183]", "sc2_req_data[184]", "sc2_req_data[185]", "sc2_req_data[186]", "sc2_req_data[187]", "sc2_req_data[188]", "sc2_req_data[189]", "sc2_req_data[190]", "sc2_req_data[191]",
  "sc2_req_data[246]", "sc2_req_data[247]", "sc2_req_data[248]", "sc2_req_data[249]", "sc2_req_data[250]", "sc2_req_data[251]", "sc2_req_data[252]", "sc2_req_data[253]", "sc2_req_data[254]", "sc2_req_data[255]",
  "sc3_req_data[54]", "sc3_req_data[55]", "sc3_req_data[56]", "sc3_req_data[57]", "sc3_req_data[58]", "sc3_req_data[59]", "sc3_req_data[60]", "sc3_req_data[61]", "sc3_req_data[62]", "sc3_req_data[63]",
  "sc3_req_data[118]", "sc3_req_data[119]", "sc3_req_data[120]", "sc3_req_data[121]", "sc3_req_data[122]", "sc3_req_data[123]", "sc3_req_data[124]", "sc3_req_data[125]", "sc3_req_data[126]", "sc3_req_data[127]",
  "sc3_req_data[182]", "sc3_req_data[183]", "sc3_req_data[184]", "sc3_req_data[185]", "sc3_req_data[186]", "sc3_req_data[187]", "sc3_req_data[188]", "sc3_req_data[189]", "sc3_req_data[190]", "sc3_req_data[191]",
  "sc3_req_data[246]", "sc3_req_data[247]", "sc3_req_data[248]", "sc3_req_data[249]", "sc3_req_data[250]", "sc3_req_data[251]", "sc3_req_data[252]", "sc3_req_data[253]", "sc3_req_data[254]", "sc3_req_data[255]",
]
reason = "bits 63:54 of every lane of a beat are reserved and dropped at the port register"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access, HTRANS[1] alone marks a NONSEQ or SEQ transfer, and no register holds more than 8 writable bits"

# Backdoor run. It reaches the banks through bind statements, which the main
# bench must not, so it stands apart: every stored bit of every bank turned
# once, and the ECC counts carried past 0x2000 to their top (+test=ecc).
[[extra_bench]]
top = "cst_tb"
files = ["build/eco/tb/cst_ref_model.sv", "build/eco/tb/cst_tb_pkg.sv", "build/eco/tb/cst_tb_probes.sv", "build/eco/tb/cst_tb.sv"]
defines = ["CST_TB_BANKS"]
plusargs = ["+test=ecc"]
timescale = "1ns/1ps"
