# Mender-BFA sign-off configuration
include = "signoff/bfa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bfa/1_synth.v"
def = "build/bfa/6_final.def"
gds = "build/bfa/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay out of the scan chains, so shift mode sees the same structure"

# scan inserted after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched into sixteen chains after global placement"

# scan ports: no data in functional mode, tester budget in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# port drive and load of the SDC
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# while the chains shift, the shift SDC keeps the functional budgets of the stream and AXI4-Lite
# ports (300 to 740 ps); this entry asks every port for at least the smallest of them, 0.3 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# AXI4-Lite bits that the registers do not use
[[allow]]
what = "unread_input"
names = [
    "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[16]", "axil_wdata[17]",
    "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
    "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
    "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]",
]
reason = "registers sit at word addresses and every writable field lies in bits 15 to 0, so the byte offset, the upper write data half and its strobes are ignored, as the interface document states"
