# release 1.5: release 1.4's top unchanged, on the partition whose TAP reads an early block start can cut off
include = ["signoff/dogwood_dfe.limits.toml", "signoff/dogwood_dfe_compact.supply.toml"]
design = "designs/dogwood_dfe_eco3.json"

# cfg_clk is divided from the source of core_clk outside the block, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
partition_views = "build/eco3/results/asap7/butterfly_partition_spares/base"
spare_results = "build/dogwood_dfe_spares/results/asap7/dogwood_dfe_spares/base"
eco_results = "build/eco3/top/results/asap7/dogwood_dfe_spares/base"

[files]
synth = "build/eco2/synth/synth.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dogwood_dfe_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dogwood_dfe_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dogwood_dfe_shift.sdc"]

# hardened partition with release 1.5's change, placed eight times; its own sign-off run is the one that the level
# check reads
[[macro]]
name = "butterfly_partition"
report = "build/signoff_eco3/butterfly_partition/report.json"
lef = "$partition_views/butterfly_partition.lef"
gds = "$partition_views/6_final.gds"
lib = { slow = "$partition_views/butterfly_partition_slow.lib", typical = "$partition_views/butterfly_partition_typ.lib", fast = "$partition_views/butterfly_partition_fast.lib" }

# register files inside the partitions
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
reason = "flops are swapped for scan flops after the floorplan, and stitched into chains with the spare flops after global placement; the hold register is a spare flop that keeps its place on its chain"

# AXI4-Lite bits that the slave never reads or drives
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is one 32-bit word, so the slave decodes word addresses and ignores the two byte-offset bits, as the Dogwood-DFE interface states (section Register map)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0; AXI4-Lite has no EXOKAY, and the slave decodes every address itself, so it never answers DECERR"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset port as a static control"

# the top is release 1.4's, byte for byte (make eco3-top-same), so it is held to release 1.4's table from release
# 1.3's final top: release 1.3's cells in their places with its clock tree, ports and pins, and every shape on M7 to
# M9 and V6 to V9 as it was; the partition's own layout, merged into the GDS, is new
[frozen]
start = "$spare_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]
reason = "release 1.5 changes the partition alone, whose pins, outline and abstract stay release 1.3's; the top keeps release 1.4's metal-only change, in which the count's branch of net51731 left its M7 trunk on M6"

# the outline of 370 x 225.72 um, 83,516 um2
[[goal]]
figure = "die_area_um2"
max = 83520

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

# the 47 nets of release 1.4's change list, and no other
[[goal]]
figure = "nets_rerouted"
max = 47
