include = "signoff/dogwood_dfe.limits.toml"
design = "designs/dogwood_dfe.json"

# cfg_clk is divided from the source of core_clk outside the block, so the two keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
partition_views = "build/butterfly_partition/results/asap7/butterfly_partition/base"

[files]
synth = "build/dogwood_dfe/synth/synth.v"
def = "build/dogwood_dfe/results/asap7/dogwood_dfe/base/6_final.def"
gds = "build/dogwood_dfe/results/asap7/dogwood_dfe/base/6_final.gds"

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

# hardened partition, placed eight times
[[macro]]
name = "butterfly_partition"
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
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after the first global placement"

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

# supply from the bumps, five points on the M9 strap under each 16 um pad
# the array is 9 columns by 5 rows at 50 um, centered on the die, and each strap stands 2 um west of its column's center
[power]
sources.VDD = [
  ["M9", 8.0, 7.86], ["M9", 8.0, 10.36], ["M9", 8.0, 12.86], ["M9", 8.0, 15.36], ["M9", 8.0, 17.86],
  ["M9", 8.0, 57.86], ["M9", 8.0, 60.36], ["M9", 8.0, 62.86], ["M9", 8.0, 65.36], ["M9", 8.0, 67.86],
  ["M9", 8.0, 107.86], ["M9", 8.0, 110.36], ["M9", 8.0, 112.86], ["M9", 8.0, 115.36], ["M9", 8.0, 117.86],
  ["M9", 8.0, 157.86], ["M9", 8.0, 160.36], ["M9", 8.0, 162.86], ["M9", 8.0, 165.36], ["M9", 8.0, 167.86],
  ["M9", 8.0, 207.86], ["M9", 8.0, 210.36], ["M9", 8.0, 212.86], ["M9", 8.0, 215.36], ["M9", 8.0, 217.86],
  ["M9", 108.0, 7.86], ["M9", 108.0, 10.36], ["M9", 108.0, 12.86], ["M9", 108.0, 15.36], ["M9", 108.0, 17.86],
  ["M9", 108.0, 57.86], ["M9", 108.0, 60.36], ["M9", 108.0, 62.86], ["M9", 108.0, 65.36], ["M9", 108.0, 67.86],
  ["M9", 108.0, 107.86], ["M9", 108.0, 110.36], ["M9", 108.0, 112.86], ["M9", 108.0, 115.36], ["M9", 108.0, 117.86],
  ["M9", 108.0, 157.86], ["M9", 108.0, 160.36], ["M9", 108.0, 162.86], ["M9", 108.0, 165.36], ["M9", 108.0, 167.86],
  ["M9", 108.0, 207.86], ["M9", 108.0, 210.36], ["M9", 108.0, 212.86], ["M9", 108.0, 215.36], ["M9", 108.0, 217.86],
  ["M9", 208.0, 7.86], ["M9", 208.0, 10.36], ["M9", 208.0, 12.86], ["M9", 208.0, 15.36], ["M9", 208.0, 17.86],
  ["M9", 208.0, 57.86], ["M9", 208.0, 60.36], ["M9", 208.0, 62.86], ["M9", 208.0, 65.36], ["M9", 208.0, 67.86],
  ["M9", 208.0, 107.86], ["M9", 208.0, 110.36], ["M9", 208.0, 112.86], ["M9", 208.0, 115.36], ["M9", 208.0, 117.86],
  ["M9", 208.0, 157.86], ["M9", 208.0, 160.36], ["M9", 208.0, 162.86], ["M9", 208.0, 165.36], ["M9", 208.0, 167.86],
  ["M9", 208.0, 207.86], ["M9", 208.0, 210.36], ["M9", 208.0, 212.86], ["M9", 208.0, 215.36], ["M9", 208.0, 217.86],
  ["M9", 308.0, 7.86], ["M9", 308.0, 10.36], ["M9", 308.0, 12.86], ["M9", 308.0, 15.36], ["M9", 308.0, 17.86],
  ["M9", 308.0, 57.86], ["M9", 308.0, 60.36], ["M9", 308.0, 62.86], ["M9", 308.0, 65.36], ["M9", 308.0, 67.86],
  ["M9", 308.0, 107.86], ["M9", 308.0, 110.36], ["M9", 308.0, 112.86], ["M9", 308.0, 115.36], ["M9", 308.0, 117.86],
  ["M9", 308.0, 157.86], ["M9", 308.0, 160.36], ["M9", 308.0, 162.86], ["M9", 308.0, 165.36], ["M9", 308.0, 167.86],
  ["M9", 308.0, 207.86], ["M9", 308.0, 210.36], ["M9", 308.0, 212.86], ["M9", 308.0, 215.36], ["M9", 308.0, 217.86],
  ["M9", 408.0, 7.86], ["M9", 408.0, 10.36], ["M9", 408.0, 12.86], ["M9", 408.0, 15.36], ["M9", 408.0, 17.86],
  ["M9", 408.0, 57.86], ["M9", 408.0, 60.36], ["M9", 408.0, 62.86], ["M9", 408.0, 65.36], ["M9", 408.0, 67.86],
  ["M9", 408.0, 107.86], ["M9", 408.0, 110.36], ["M9", 408.0, 112.86], ["M9", 408.0, 115.36], ["M9", 408.0, 117.86],
  ["M9", 408.0, 157.86], ["M9", 408.0, 160.36], ["M9", 408.0, 162.86], ["M9", 408.0, 165.36], ["M9", 408.0, 167.86],
  ["M9", 408.0, 207.86], ["M9", 408.0, 210.36], ["M9", 408.0, 212.86], ["M9", 408.0, 215.36], ["M9", 408.0, 217.86],
]
sources.VSS = [
  ["M9", 58.0, 7.86], ["M9", 58.0, 10.36], ["M9", 58.0, 12.86], ["M9", 58.0, 15.36], ["M9", 58.0, 17.86],
  ["M9", 58.0, 57.86], ["M9", 58.0, 60.36], ["M9", 58.0, 62.86], ["M9", 58.0, 65.36], ["M9", 58.0, 67.86],
  ["M9", 58.0, 107.86], ["M9", 58.0, 110.36], ["M9", 58.0, 112.86], ["M9", 58.0, 115.36], ["M9", 58.0, 117.86],
  ["M9", 58.0, 157.86], ["M9", 58.0, 160.36], ["M9", 58.0, 162.86], ["M9", 58.0, 165.36], ["M9", 58.0, 167.86],
  ["M9", 58.0, 207.86], ["M9", 58.0, 210.36], ["M9", 58.0, 212.86], ["M9", 58.0, 215.36], ["M9", 58.0, 217.86],
  ["M9", 158.0, 7.86], ["M9", 158.0, 10.36], ["M9", 158.0, 12.86], ["M9", 158.0, 15.36], ["M9", 158.0, 17.86],
  ["M9", 158.0, 57.86], ["M9", 158.0, 60.36], ["M9", 158.0, 62.86], ["M9", 158.0, 65.36], ["M9", 158.0, 67.86],
  ["M9", 158.0, 107.86], ["M9", 158.0, 110.36], ["M9", 158.0, 112.86], ["M9", 158.0, 115.36], ["M9", 158.0, 117.86],
  ["M9", 158.0, 157.86], ["M9", 158.0, 160.36], ["M9", 158.0, 162.86], ["M9", 158.0, 165.36], ["M9", 158.0, 167.86],
  ["M9", 158.0, 207.86], ["M9", 158.0, 210.36], ["M9", 158.0, 212.86], ["M9", 158.0, 215.36], ["M9", 158.0, 217.86],
  ["M9", 258.0, 7.86], ["M9", 258.0, 10.36], ["M9", 258.0, 12.86], ["M9", 258.0, 15.36], ["M9", 258.0, 17.86],
  ["M9", 258.0, 57.86], ["M9", 258.0, 60.36], ["M9", 258.0, 62.86], ["M9", 258.0, 65.36], ["M9", 258.0, 67.86],
  ["M9", 258.0, 107.86], ["M9", 258.0, 110.36], ["M9", 258.0, 112.86], ["M9", 258.0, 115.36], ["M9", 258.0, 117.86],
  ["M9", 258.0, 157.86], ["M9", 258.0, 160.36], ["M9", 258.0, 162.86], ["M9", 258.0, 165.36], ["M9", 258.0, 167.86],
  ["M9", 258.0, 207.86], ["M9", 258.0, 210.36], ["M9", 258.0, 212.86], ["M9", 258.0, 215.36], ["M9", 258.0, 217.86],
  ["M9", 358.0, 7.86], ["M9", 358.0, 10.36], ["M9", 358.0, 12.86], ["M9", 358.0, 15.36], ["M9", 358.0, 17.86],
  ["M9", 358.0, 57.86], ["M9", 358.0, 60.36], ["M9", 358.0, 62.86], ["M9", 358.0, 65.36], ["M9", 358.0, 67.86],
  ["M9", 358.0, 107.86], ["M9", 358.0, 110.36], ["M9", 358.0, 112.86], ["M9", 358.0, 115.36], ["M9", 358.0, 117.86],
  ["M9", 358.0, 157.86], ["M9", 358.0, 160.36], ["M9", 358.0, 162.86], ["M9", 358.0, 165.36], ["M9", 358.0, 167.86],
  ["M9", 358.0, 207.86], ["M9", 358.0, 210.36], ["M9", 358.0, 212.86], ["M9", 358.0, 215.36], ["M9", 358.0, 217.86],
]
