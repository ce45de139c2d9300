# Top level

include = "signoff/cst_top.limits.toml"
design = "designs/cst_top.json"

[files]
synth = "build/cst_top/synth.v"
def = "build/cst_top/6_final.def"
gds = "build/cst_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cst_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cst_top_shift.sdc"]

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
modes = ["func"]
reason = "outside pins, each taken into its domains by a reset synchronizer"

# Register handshake between the fabric and the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_slave.request", "u_reg_core.acknowledge", "u_core_reset_sync.u_sync.q"]
reason = "request and acknowledge of the four-phase handshake, and the synchronized core reset into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_slave.request_index", "u_reg_slave.request_write", "u_reg_slave.request_data", "u_reg_core.read_data"]
reason = "handshake payload, held from the request until the acknowledge returns low and taken only behind the synchronized request or acknowledge"
