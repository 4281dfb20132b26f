# release 1.3: the partition laid out again with spare cell groups, on release 1.0's outline, pins and grid
include = "signoff/butterfly_partition.limits.toml"
design = "designs/butterfly_partition.json"

[files]
synth = "build/butterfly_partition/synth/synth.v"
def = "build/butterfly_partition_spares/results/asap7/butterfly_partition_spares/base/6_final.def"
gds = "build/butterfly_partition_spares/results/asap7/butterfly_partition_spares/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/butterfly_partition_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/butterfly_partition_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/butterfly_partition_shift.sdc"]

# port budgets, from one register stage at the top on each side of every partition port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# register files, read with their internal power set to zero so that the SRAM power estimates alone stand
[[macro]]
name = "fakeregfile_64x64"
lib = "build/macros/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/macros/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, and stitched into chains with the spare flops after global placement"

# register bus bits that no partition register reads
[[allow]]
what = "unread_input"
names = [
  "reg_req_addr[0]", "reg_req_addr[1]", "reg_req_wdata[8]", "reg_req_wdata[9]", "reg_req_wdata[10]", "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]",
  "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]",
  "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]",
  "reg_req_wdata[30]", "reg_req_wdata[31]"
]
reason = "the register slave decodes word addresses from bits 11:2, and no partition register field is wider than 8 bits; the bus keeps the AXI data width so that the register map can grow without a change of the partition's ports"
