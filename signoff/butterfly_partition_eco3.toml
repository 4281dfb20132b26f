# release 1.5: a TAP read that an early block start cuts off ends with an error, added to release 1.3's partition
# by a metal-only change on its spare cells
include = "signoff/butterfly_partition.limits.toml"
design = "designs/butterfly_partition_eco3.json"

[vars]
spare_results = "build/butterfly_partition_spares/results/asap7/butterfly_partition_spares/base"
eco_results = "build/eco3/results/asap7/butterfly_partition_spares/base"

[files]
synth = "build/eco3/synth/synth.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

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
reason = "flops are swapped for scan flops after the floorplan, and stitched into chains with the spare flops after global placement; release 1.5 uses no spare flop"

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

# a change in metal and vias alone: release 1.3's cells in their places with its clock tree, ports and pins, and
# every shape on M6 and V5 (the grid's upper straps and the upper signal layer) as it was; the changed nets are
# routed on M2 to M5
[frozen]
start = "$spare_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "V5"]
reason = "release 1.5 reconnects five spare cells and one freed NOR2 of release 1.3's partition and routes the 13 nets that change on M2 to M5 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 13 nets that the change list names or that its pins leave, and no other
[[goal]]
figure = "nets_rerouted"
max = 13
