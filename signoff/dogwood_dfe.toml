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

# supply from the bumps, five points on each of the four M9 straps under each 16 um pad
# the array is 9 columns by 5 rows at 50 um, centered on the die, and the straps' centers stand 4.4 um apart
[power]
sources.VDD = [
  ["M9", 3.4, 7.86], ["M9", 3.4, 10.36], ["M9", 3.4, 12.86], ["M9", 3.4, 15.36], ["M9", 3.4, 17.86], ["M9", 7.8, 7.86], ["M9", 7.8, 10.36], ["M9", 7.8, 12.86], ["M9", 7.8, 15.36], ["M9", 7.8, 17.86], ["M9", 12.2, 7.86], ["M9", 12.2, 10.36], ["M9", 12.2, 12.86], ["M9", 12.2, 15.36], ["M9", 12.2, 17.86], ["M9", 16.6, 7.86], ["M9", 16.6, 10.36], ["M9", 16.6, 12.86], ["M9", 16.6, 15.36], ["M9", 16.6, 17.86],
  ["M9", 3.4, 57.86], ["M9", 3.4, 60.36], ["M9", 3.4, 62.86], ["M9", 3.4, 65.36], ["M9", 3.4, 67.86], ["M9", 7.8, 57.86], ["M9", 7.8, 60.36], ["M9", 7.8, 62.86], ["M9", 7.8, 65.36], ["M9", 7.8, 67.86], ["M9", 12.2, 57.86], ["M9", 12.2, 60.36], ["M9", 12.2, 62.86], ["M9", 12.2, 65.36], ["M9", 12.2, 67.86], ["M9", 16.6, 57.86], ["M9", 16.6, 60.36], ["M9", 16.6, 62.86], ["M9", 16.6, 65.36], ["M9", 16.6, 67.86],
  ["M9", 3.4, 107.86], ["M9", 3.4, 110.36], ["M9", 3.4, 112.86], ["M9", 3.4, 115.36], ["M9", 3.4, 117.86], ["M9", 7.8, 107.86], ["M9", 7.8, 110.36], ["M9", 7.8, 112.86], ["M9", 7.8, 115.36], ["M9", 7.8, 117.86], ["M9", 12.2, 107.86], ["M9", 12.2, 110.36], ["M9", 12.2, 112.86], ["M9", 12.2, 115.36], ["M9", 12.2, 117.86], ["M9", 16.6, 107.86], ["M9", 16.6, 110.36], ["M9", 16.6, 112.86], ["M9", 16.6, 115.36], ["M9", 16.6, 117.86],
  ["M9", 3.4, 157.86], ["M9", 3.4, 160.36], ["M9", 3.4, 162.86], ["M9", 3.4, 165.36], ["M9", 3.4, 167.86], ["M9", 7.8, 157.86], ["M9", 7.8, 160.36], ["M9", 7.8, 162.86], ["M9", 7.8, 165.36], ["M9", 7.8, 167.86], ["M9", 12.2, 157.86], ["M9", 12.2, 160.36], ["M9", 12.2, 162.86], ["M9", 12.2, 165.36], ["M9", 12.2, 167.86], ["M9", 16.6, 157.86], ["M9", 16.6, 160.36], ["M9", 16.6, 162.86], ["M9", 16.6, 165.36], ["M9", 16.6, 167.86],
  ["M9", 3.4, 207.86], ["M9", 3.4, 210.36], ["M9", 3.4, 212.86], ["M9", 3.4, 215.36], ["M9", 3.4, 217.86], ["M9", 7.8, 207.86], ["M9", 7.8, 210.36], ["M9", 7.8, 212.86], ["M9", 7.8, 215.36], ["M9", 7.8, 217.86], ["M9", 12.2, 207.86], ["M9", 12.2, 210.36], ["M9", 12.2, 212.86], ["M9", 12.2, 215.36], ["M9", 12.2, 217.86], ["M9", 16.6, 207.86], ["M9", 16.6, 210.36], ["M9", 16.6, 212.86], ["M9", 16.6, 215.36], ["M9", 16.6, 217.86],
  ["M9", 103.4, 7.86], ["M9", 103.4, 10.36], ["M9", 103.4, 12.86], ["M9", 103.4, 15.36], ["M9", 103.4, 17.86], ["M9", 107.8, 7.86], ["M9", 107.8, 10.36], ["M9", 107.8, 12.86], ["M9", 107.8, 15.36], ["M9", 107.8, 17.86], ["M9", 112.2, 7.86], ["M9", 112.2, 10.36], ["M9", 112.2, 12.86], ["M9", 112.2, 15.36], ["M9", 112.2, 17.86], ["M9", 116.6, 7.86], ["M9", 116.6, 10.36], ["M9", 116.6, 12.86], ["M9", 116.6, 15.36], ["M9", 116.6, 17.86],
  ["M9", 103.4, 57.86], ["M9", 103.4, 60.36], ["M9", 103.4, 62.86], ["M9", 103.4, 65.36], ["M9", 103.4, 67.86], ["M9", 107.8, 57.86], ["M9", 107.8, 60.36], ["M9", 107.8, 62.86], ["M9", 107.8, 65.36], ["M9", 107.8, 67.86], ["M9", 112.2, 57.86], ["M9", 112.2, 60.36], ["M9", 112.2, 62.86], ["M9", 112.2, 65.36], ["M9", 112.2, 67.86], ["M9", 116.6, 57.86], ["M9", 116.6, 60.36], ["M9", 116.6, 62.86], ["M9", 116.6, 65.36], ["M9", 116.6, 67.86],
  ["M9", 103.4, 107.86], ["M9", 103.4, 110.36], ["M9", 103.4, 112.86], ["M9", 103.4, 115.36], ["M9", 103.4, 117.86], ["M9", 107.8, 107.86], ["M9", 107.8, 110.36], ["M9", 107.8, 112.86], ["M9", 107.8, 115.36], ["M9", 107.8, 117.86], ["M9", 112.2, 107.86], ["M9", 112.2, 110.36], ["M9", 112.2, 112.86], ["M9", 112.2, 115.36], ["M9", 112.2, 117.86], ["M9", 116.6, 107.86], ["M9", 116.6, 110.36], ["M9", 116.6, 112.86], ["M9", 116.6, 115.36], ["M9", 116.6, 117.86],
  ["M9", 103.4, 157.86], ["M9", 103.4, 160.36], ["M9", 103.4, 162.86], ["M9", 103.4, 165.36], ["M9", 103.4, 167.86], ["M9", 107.8, 157.86], ["M9", 107.8, 160.36], ["M9", 107.8, 162.86], ["M9", 107.8, 165.36], ["M9", 107.8, 167.86], ["M9", 112.2, 157.86], ["M9", 112.2, 160.36], ["M9", 112.2, 162.86], ["M9", 112.2, 165.36], ["M9", 112.2, 167.86], ["M9", 116.6, 157.86], ["M9", 116.6, 160.36], ["M9", 116.6, 162.86], ["M9", 116.6, 165.36], ["M9", 116.6, 167.86],
  ["M9", 103.4, 207.86], ["M9", 103.4, 210.36], ["M9", 103.4, 212.86], ["M9", 103.4, 215.36], ["M9", 103.4, 217.86], ["M9", 107.8, 207.86], ["M9", 107.8, 210.36], ["M9", 107.8, 212.86], ["M9", 107.8, 215.36], ["M9", 107.8, 217.86], ["M9", 112.2, 207.86], ["M9", 112.2, 210.36], ["M9", 112.2, 212.86], ["M9", 112.2, 215.36], ["M9", 112.2, 217.86], ["M9", 116.6, 207.86], ["M9", 116.6, 210.36], ["M9", 116.6, 212.86], ["M9", 116.6, 215.36], ["M9", 116.6, 217.86],
  ["M9", 203.4, 7.86], ["M9", 203.4, 10.36], ["M9", 203.4, 12.86], ["M9", 203.4, 15.36], ["M9", 203.4, 17.86], ["M9", 207.8, 7.86], ["M9", 207.8, 10.36], ["M9", 207.8, 12.86], ["M9", 207.8, 15.36], ["M9", 207.8, 17.86], ["M9", 212.2, 7.86], ["M9", 212.2, 10.36], ["M9", 212.2, 12.86], ["M9", 212.2, 15.36], ["M9", 212.2, 17.86], ["M9", 216.6, 7.86], ["M9", 216.6, 10.36], ["M9", 216.6, 12.86], ["M9", 216.6, 15.36], ["M9", 216.6, 17.86],
  ["M9", 203.4, 57.86], ["M9", 203.4, 60.36], ["M9", 203.4, 62.86], ["M9", 203.4, 65.36], ["M9", 203.4, 67.86], ["M9", 207.8, 57.86], ["M9", 207.8, 60.36], ["M9", 207.8, 62.86], ["M9", 207.8, 65.36], ["M9", 207.8, 67.86], ["M9", 212.2, 57.86], ["M9", 212.2, 60.36], ["M9", 212.2, 62.86], ["M9", 212.2, 65.36], ["M9", 212.2, 67.86], ["M9", 216.6, 57.86], ["M9", 216.6, 60.36], ["M9", 216.6, 62.86], ["M9", 216.6, 65.36], ["M9", 216.6, 67.86],
  ["M9", 203.4, 107.86], ["M9", 203.4, 110.36], ["M9", 203.4, 112.86], ["M9", 203.4, 115.36], ["M9", 203.4, 117.86], ["M9", 207.8, 107.86], ["M9", 207.8, 110.36], ["M9", 207.8, 112.86], ["M9", 207.8, 115.36], ["M9", 207.8, 117.86], ["M9", 212.2, 107.86], ["M9", 212.2, 110.36], ["M9", 212.2, 112.86], ["M9", 212.2, 115.36], ["M9", 212.2, 117.86], ["M9", 216.6, 107.86], ["M9", 216.6, 110.36], ["M9", 216.6, 112.86], ["M9", 216.6, 115.36], ["M9", 216.6, 117.86],
  ["M9", 203.4, 157.86], ["M9", 203.4, 160.36], ["M9", 203.4, 162.86], ["M9", 203.4, 165.36], ["M9", 203.4, 167.86], ["M9", 207.8, 157.86], ["M9", 207.8, 160.36], ["M9", 207.8, 162.86], ["M9", 207.8, 165.36], ["M9", 207.8, 167.86], ["M9", 212.2, 157.86], ["M9", 212.2, 160.36], ["M9", 212.2, 162.86], ["M9", 212.2, 165.36], ["M9", 212.2, 167.86], ["M9", 216.6, 157.86], ["M9", 216.6, 160.36], ["M9", 216.6, 162.86], ["M9", 216.6, 165.36], ["M9", 216.6, 167.86],
  ["M9", 203.4, 207.86], ["M9", 203.4, 210.36], ["M9", 203.4, 212.86], ["M9", 203.4, 215.36], ["M9", 203.4, 217.86], ["M9", 207.8, 207.86], ["M9", 207.8, 210.36], ["M9", 207.8, 212.86], ["M9", 207.8, 215.36], ["M9", 207.8, 217.86], ["M9", 212.2, 207.86], ["M9", 212.2, 210.36], ["M9", 212.2, 212.86], ["M9", 212.2, 215.36], ["M9", 212.2, 217.86], ["M9", 216.6, 207.86], ["M9", 216.6, 210.36], ["M9", 216.6, 212.86], ["M9", 216.6, 215.36], ["M9", 216.6, 217.86],
  ["M9", 303.4, 7.86], ["M9", 303.4, 10.36], ["M9", 303.4, 12.86], ["M9", 303.4, 15.36], ["M9", 303.4, 17.86], ["M9", 307.8, 7.86], ["M9", 307.8, 10.36], ["M9", 307.8, 12.86], ["M9", 307.8, 15.36], ["M9", 307.8, 17.86], ["M9", 312.2, 7.86], ["M9", 312.2, 10.36], ["M9", 312.2, 12.86], ["M9", 312.2, 15.36], ["M9", 312.2, 17.86], ["M9", 316.6, 7.86], ["M9", 316.6, 10.36], ["M9", 316.6, 12.86], ["M9", 316.6, 15.36], ["M9", 316.6, 17.86],
  ["M9", 303.4, 57.86], ["M9", 303.4, 60.36], ["M9", 303.4, 62.86], ["M9", 303.4, 65.36], ["M9", 303.4, 67.86], ["M9", 307.8, 57.86], ["M9", 307.8, 60.36], ["M9", 307.8, 62.86], ["M9", 307.8, 65.36], ["M9", 307.8, 67.86], ["M9", 312.2, 57.86], ["M9", 312.2, 60.36], ["M9", 312.2, 62.86], ["M9", 312.2, 65.36], ["M9", 312.2, 67.86], ["M9", 316.6, 57.86], ["M9", 316.6, 60.36], ["M9", 316.6, 62.86], ["M9", 316.6, 65.36], ["M9", 316.6, 67.86],
  ["M9", 303.4, 107.86], ["M9", 303.4, 110.36], ["M9", 303.4, 112.86], ["M9", 303.4, 115.36], ["M9", 303.4, 117.86], ["M9", 307.8, 107.86], ["M9", 307.8, 110.36], ["M9", 307.8, 112.86], ["M9", 307.8, 115.36], ["M9", 307.8, 117.86], ["M9", 312.2, 107.86], ["M9", 312.2, 110.36], ["M9", 312.2, 112.86], ["M9", 312.2, 115.36], ["M9", 312.2, 117.86], ["M9", 316.6, 107.86], ["M9", 316.6, 110.36], ["M9", 316.6, 112.86], ["M9", 316.6, 115.36], ["M9", 316.6, 117.86],
  ["M9", 303.4, 157.86], ["M9", 303.4, 160.36], ["M9", 303.4, 162.86], ["M9", 303.4, 165.36], ["M9", 303.4, 167.86], ["M9", 307.8, 157.86], ["M9", 307.8, 160.36], ["M9", 307.8, 162.86], ["M9", 307.8, 165.36], ["M9", 307.8, 167.86], ["M9", 312.2, 157.86], ["M9", 312.2, 160.36], ["M9", 312.2, 162.86], ["M9", 312.2, 165.36], ["M9", 312.2, 167.86], ["M9", 316.6, 157.86], ["M9", 316.6, 160.36], ["M9", 316.6, 162.86], ["M9", 316.6, 165.36], ["M9", 316.6, 167.86],
  ["M9", 303.4, 207.86], ["M9", 303.4, 210.36], ["M9", 303.4, 212.86], ["M9", 303.4, 215.36], ["M9", 303.4, 217.86], ["M9", 307.8, 207.86], ["M9", 307.8, 210.36], ["M9", 307.8, 212.86], ["M9", 307.8, 215.36], ["M9", 307.8, 217.86], ["M9", 312.2, 207.86], ["M9", 312.2, 210.36], ["M9", 312.2, 212.86], ["M9", 312.2, 215.36], ["M9", 312.2, 217.86], ["M9", 316.6, 207.86], ["M9", 316.6, 210.36], ["M9", 316.6, 212.86], ["M9", 316.6, 215.36], ["M9", 316.6, 217.86],
  ["M9", 403.4, 7.86], ["M9", 403.4, 10.36], ["M9", 403.4, 12.86], ["M9", 403.4, 15.36], ["M9", 403.4, 17.86], ["M9", 407.8, 7.86], ["M9", 407.8, 10.36], ["M9", 407.8, 12.86], ["M9", 407.8, 15.36], ["M9", 407.8, 17.86], ["M9", 412.2, 7.86], ["M9", 412.2, 10.36], ["M9", 412.2, 12.86], ["M9", 412.2, 15.36], ["M9", 412.2, 17.86], ["M9", 416.6, 7.86], ["M9", 416.6, 10.36], ["M9", 416.6, 12.86], ["M9", 416.6, 15.36], ["M9", 416.6, 17.86],
  ["M9", 403.4, 57.86], ["M9", 403.4, 60.36], ["M9", 403.4, 62.86], ["M9", 403.4, 65.36], ["M9", 403.4, 67.86], ["M9", 407.8, 57.86], ["M9", 407.8, 60.36], ["M9", 407.8, 62.86], ["M9", 407.8, 65.36], ["M9", 407.8, 67.86], ["M9", 412.2, 57.86], ["M9", 412.2, 60.36], ["M9", 412.2, 62.86], ["M9", 412.2, 65.36], ["M9", 412.2, 67.86], ["M9", 416.6, 57.86], ["M9", 416.6, 60.36], ["M9", 416.6, 62.86], ["M9", 416.6, 65.36], ["M9", 416.6, 67.86],
  ["M9", 403.4, 107.86], ["M9", 403.4, 110.36], ["M9", 403.4, 112.86], ["M9", 403.4, 115.36], ["M9", 403.4, 117.86], ["M9", 407.8, 107.86], ["M9", 407.8, 110.36], ["M9", 407.8, 112.86], ["M9", 407.8, 115.36], ["M9", 407.8, 117.86], ["M9", 412.2, 107.86], ["M9", 412.2, 110.36], ["M9", 412.2, 112.86], ["M9", 412.2, 115.36], ["M9", 412.2, 117.86], ["M9", 416.6, 107.86], ["M9", 416.6, 110.36], ["M9", 416.6, 112.86], ["M9", 416.6, 115.36], ["M9", 416.6, 117.86],
  ["M9", 403.4, 157.86], ["M9", 403.4, 160.36], ["M9", 403.4, 162.86], ["M9", 403.4, 165.36], ["M9", 403.4, 167.86], ["M9", 407.8, 157.86], ["M9", 407.8, 160.36], ["M9", 407.8, 162.86], ["M9", 407.8, 165.36], ["M9", 407.8, 167.86], ["M9", 412.2, 157.86], ["M9", 412.2, 160.36], ["M9", 412.2, 162.86], ["M9", 412.2, 165.36], ["M9", 412.2, 167.86], ["M9", 416.6, 157.86], ["M9", 416.6, 160.36], ["M9", 416.6, 162.86], ["M9", 416.6, 165.36], ["M9", 416.6, 167.86],
  ["M9", 403.4, 207.86], ["M9", 403.4, 210.36], ["M9", 403.4, 212.86], ["M9", 403.4, 215.36], ["M9", 403.4, 217.86], ["M9", 407.8, 207.86], ["M9", 407.8, 210.36], ["M9", 407.8, 212.86], ["M9", 407.8, 215.36], ["M9", 407.8, 217.86], ["M9", 412.2, 207.86], ["M9", 412.2, 210.36], ["M9", 412.2, 212.86], ["M9", 412.2, 215.36], ["M9", 412.2, 217.86], ["M9", 416.6, 207.86], ["M9", 416.6, 210.36], ["M9", 416.6, 212.86], ["M9", 416.6, 215.36], ["M9", 416.6, 217.86]
]
sources.VSS = [
  ["M9", 53.4, 7.86], ["M9", 53.4, 10.36], ["M9", 53.4, 12.86], ["M9", 53.4, 15.36], ["M9", 53.4, 17.86], ["M9", 57.8, 7.86], ["M9", 57.8, 10.36], ["M9", 57.8, 12.86], ["M9", 57.8, 15.36], ["M9", 57.8, 17.86], ["M9", 62.2, 7.86], ["M9", 62.2, 10.36], ["M9", 62.2, 12.86], ["M9", 62.2, 15.36], ["M9", 62.2, 17.86], ["M9", 66.6, 7.86], ["M9", 66.6, 10.36], ["M9", 66.6, 12.86], ["M9", 66.6, 15.36], ["M9", 66.6, 17.86],
  ["M9", 53.4, 57.86], ["M9", 53.4, 60.36], ["M9", 53.4, 62.86], ["M9", 53.4, 65.36], ["M9", 53.4, 67.86], ["M9", 57.8, 57.86], ["M9", 57.8, 60.36], ["M9", 57.8, 62.86], ["M9", 57.8, 65.36], ["M9", 57.8, 67.86], ["M9", 62.2, 57.86], ["M9", 62.2, 60.36], ["M9", 62.2, 62.86], ["M9", 62.2, 65.36], ["M9", 62.2, 67.86], ["M9", 66.6, 57.86], ["M9", 66.6, 60.36], ["M9", 66.6, 62.86], ["M9", 66.6, 65.36], ["M9", 66.6, 67.86],
  ["M9", 53.4, 107.86], ["M9", 53.4, 110.36], ["M9", 53.4, 112.86], ["M9", 53.4, 115.36], ["M9", 53.4, 117.86], ["M9", 57.8, 107.86], ["M9", 57.8, 110.36], ["M9", 57.8, 112.86], ["M9", 57.8, 115.36], ["M9", 57.8, 117.86], ["M9", 62.2, 107.86], ["M9", 62.2, 110.36], ["M9", 62.2, 112.86], ["M9", 62.2, 115.36], ["M9", 62.2, 117.86], ["M9", 66.6, 107.86], ["M9", 66.6, 110.36], ["M9", 66.6, 112.86], ["M9", 66.6, 115.36], ["M9", 66.6, 117.86],
  ["M9", 53.4, 157.86], ["M9", 53.4, 160.36], ["M9", 53.4, 162.86], ["M9", 53.4, 165.36], ["M9", 53.4, 167.86], ["M9", 57.8, 157.86], ["M9", 57.8, 160.36], ["M9", 57.8, 162.86], ["M9", 57.8, 165.36], ["M9", 57.8, 167.86], ["M9", 62.2, 157.86], ["M9", 62.2, 160.36], ["M9", 62.2, 162.86], ["M9", 62.2, 165.36], ["M9", 62.2, 167.86], ["M9", 66.6, 157.86], ["M9", 66.6, 160.36], ["M9", 66.6, 162.86], ["M9", 66.6, 165.36], ["M9", 66.6, 167.86],
  ["M9", 53.4, 207.86], ["M9", 53.4, 210.36], ["M9", 53.4, 212.86], ["M9", 53.4, 215.36], ["M9", 53.4, 217.86], ["M9", 57.8, 207.86], ["M9", 57.8, 210.36], ["M9", 57.8, 212.86], ["M9", 57.8, 215.36], ["M9", 57.8, 217.86], ["M9", 62.2, 207.86], ["M9", 62.2, 210.36], ["M9", 62.2, 212.86], ["M9", 62.2, 215.36], ["M9", 62.2, 217.86], ["M9", 66.6, 207.86], ["M9", 66.6, 210.36], ["M9", 66.6, 212.86], ["M9", 66.6, 215.36], ["M9", 66.6, 217.86],
  ["M9", 153.4, 7.86], ["M9", 153.4, 10.36], ["M9", 153.4, 12.86], ["M9", 153.4, 15.36], ["M9", 153.4, 17.86], ["M9", 157.8, 7.86], ["M9", 157.8, 10.36], ["M9", 157.8, 12.86], ["M9", 157.8, 15.36], ["M9", 157.8, 17.86], ["M9", 162.2, 7.86], ["M9", 162.2, 10.36], ["M9", 162.2, 12.86], ["M9", 162.2, 15.36], ["M9", 162.2, 17.86], ["M9", 166.6, 7.86], ["M9", 166.6, 10.36], ["M9", 166.6, 12.86], ["M9", 166.6, 15.36], ["M9", 166.6, 17.86],
  ["M9", 153.4, 57.86], ["M9", 153.4, 60.36], ["M9", 153.4, 62.86], ["M9", 153.4, 65.36], ["M9", 153.4, 67.86], ["M9", 157.8, 57.86], ["M9", 157.8, 60.36], ["M9", 157.8, 62.86], ["M9", 157.8, 65.36], ["M9", 157.8, 67.86], ["M9", 162.2, 57.86], ["M9", 162.2, 60.36], ["M9", 162.2, 62.86], ["M9", 162.2, 65.36], ["M9", 162.2, 67.86], ["M9", 166.6, 57.86], ["M9", 166.6, 60.36], ["M9", 166.6, 62.86], ["M9", 166.6, 65.36], ["M9", 166.6, 67.86],
  ["M9", 153.4, 107.86], ["M9", 153.4, 110.36], ["M9", 153.4, 112.86], ["M9", 153.4, 115.36], ["M9", 153.4, 117.86], ["M9", 157.8, 107.86], ["M9", 157.8, 110.36], ["M9", 157.8, 112.86], ["M9", 157.8, 115.36], ["M9", 157.8, 117.86], ["M9", 162.2, 107.86], ["M9", 162.2, 110.36], ["M9", 162.2, 112.86], ["M9", 162.2, 115.36], ["M9", 162.2, 117.86], ["M9", 166.6, 107.86], ["M9", 166.6, 110.36], ["M9", 166.6, 112.86], ["M9", 166.6, 115.36], ["M9", 166.6, 117.86],
  ["M9", 153.4, 157.86], ["M9", 153.4, 160.36], ["M9", 153.4, 162.86], ["M9", 153.4, 165.36], ["M9", 153.4, 167.86], ["M9", 157.8, 157.86], ["M9", 157.8, 160.36], ["M9", 157.8, 162.86], ["M9", 157.8, 165.36], ["M9", 157.8, 167.86], ["M9", 162.2, 157.86], ["M9", 162.2, 160.36], ["M9", 162.2, 162.86], ["M9", 162.2, 165.36], ["M9", 162.2, 167.86], ["M9", 166.6, 157.86], ["M9", 166.6, 160.36], ["M9", 166.6, 162.86], ["M9", 166.6, 165.36], ["M9", 166.6, 167.86],
  ["M9", 153.4, 207.86], ["M9", 153.4, 210.36], ["M9", 153.4, 212.86], ["M9", 153.4, 215.36], ["M9", 153.4, 217.86], ["M9", 157.8, 207.86], ["M9", 157.8, 210.36], ["M9", 157.8, 212.86], ["M9", 157.8, 215.36], ["M9", 157.8, 217.86], ["M9", 162.2, 207.86], ["M9", 162.2, 210.36], ["M9", 162.2, 212.86], ["M9", 162.2, 215.36], ["M9", 162.2, 217.86], ["M9", 166.6, 207.86], ["M9", 166.6, 210.36], ["M9", 166.6, 212.86], ["M9", 166.6, 215.36], ["M9", 166.6, 217.86],
  ["M9", 253.4, 7.86], ["M9", 253.4, 10.36], ["M9", 253.4, 12.86], ["M9", 253.4, 15.36], ["M9", 253.4, 17.86], ["M9", 257.8, 7.86], ["M9", 257.8, 10.36], ["M9", 257.8, 12.86], ["M9", 257.8, 15.36], ["M9", 257.8, 17.86], ["M9", 262.2, 7.86], ["M9", 262.2, 10.36], ["M9", 262.2, 12.86], ["M9", 262.2, 15.36], ["M9", 262.2, 17.86], ["M9", 266.6, 7.86], ["M9", 266.6, 10.36], ["M9", 266.6, 12.86], ["M9", 266.6, 15.36], ["M9", 266.6, 17.86],
  ["M9", 253.4, 57.86], ["M9", 253.4, 60.36], ["M9", 253.4, 62.86], ["M9", 253.4, 65.36], ["M9", 253.4, 67.86], ["M9", 257.8, 57.86], ["M9", 257.8, 60.36], ["M9", 257.8, 62.86], ["M9", 257.8, 65.36], ["M9", 257.8, 67.86], ["M9", 262.2, 57.86], ["M9", 262.2, 60.36], ["M9", 262.2, 62.86], ["M9", 262.2, 65.36], ["M9", 262.2, 67.86], ["M9", 266.6, 57.86], ["M9", 266.6, 60.36], ["M9", 266.6, 62.86], ["M9", 266.6, 65.36], ["M9", 266.6, 67.86],
  ["M9", 253.4, 107.86], ["M9", 253.4, 110.36], ["M9", 253.4, 112.86], ["M9", 253.4, 115.36], ["M9", 253.4, 117.86], ["M9", 257.8, 107.86], ["M9", 257.8, 110.36], ["M9", 257.8, 112.86], ["M9", 257.8, 115.36], ["M9", 257.8, 117.86], ["M9", 262.2, 107.86], ["M9", 262.2, 110.36], ["M9", 262.2, 112.86], ["M9", 262.2, 115.36], ["M9", 262.2, 117.86], ["M9", 266.6, 107.86], ["M9", 266.6, 110.36], ["M9", 266.6, 112.86], ["M9", 266.6, 115.36], ["M9", 266.6, 117.86],
  ["M9", 253.4, 157.86], ["M9", 253.4, 160.36], ["M9", 253.4, 162.86], ["M9", 253.4, 165.36], ["M9", 253.4, 167.86], ["M9", 257.8, 157.86], ["M9", 257.8, 160.36], ["M9", 257.8, 162.86], ["M9", 257.8, 165.36], ["M9", 257.8, 167.86], ["M9", 262.2, 157.86], ["M9", 262.2, 160.36], ["M9", 262.2, 162.86], ["M9", 262.2, 165.36], ["M9", 262.2, 167.86], ["M9", 266.6, 157.86], ["M9", 266.6, 160.36], ["M9", 266.6, 162.86], ["M9", 266.6, 165.36], ["M9", 266.6, 167.86],
  ["M9", 253.4, 207.86], ["M9", 253.4, 210.36], ["M9", 253.4, 212.86], ["M9", 253.4, 215.36], ["M9", 253.4, 217.86], ["M9", 257.8, 207.86], ["M9", 257.8, 210.36], ["M9", 257.8, 212.86], ["M9", 257.8, 215.36], ["M9", 257.8, 217.86], ["M9", 262.2, 207.86], ["M9", 262.2, 210.36], ["M9", 262.2, 212.86], ["M9", 262.2, 215.36], ["M9", 262.2, 217.86], ["M9", 266.6, 207.86], ["M9", 266.6, 210.36], ["M9", 266.6, 212.86], ["M9", 266.6, 215.36], ["M9", 266.6, 217.86],
  ["M9", 353.4, 7.86], ["M9", 353.4, 10.36], ["M9", 353.4, 12.86], ["M9", 353.4, 15.36], ["M9", 353.4, 17.86], ["M9", 357.8, 7.86], ["M9", 357.8, 10.36], ["M9", 357.8, 12.86], ["M9", 357.8, 15.36], ["M9", 357.8, 17.86], ["M9", 362.2, 7.86], ["M9", 362.2, 10.36], ["M9", 362.2, 12.86], ["M9", 362.2, 15.36], ["M9", 362.2, 17.86], ["M9", 366.6, 7.86], ["M9", 366.6, 10.36], ["M9", 366.6, 12.86], ["M9", 366.6, 15.36], ["M9", 366.6, 17.86],
  ["M9", 353.4, 57.86], ["M9", 353.4, 60.36], ["M9", 353.4, 62.86], ["M9", 353.4, 65.36], ["M9", 353.4, 67.86], ["M9", 357.8, 57.86], ["M9", 357.8, 60.36], ["M9", 357.8, 62.86], ["M9", 357.8, 65.36], ["M9", 357.8, 67.86], ["M9", 362.2, 57.86], ["M9", 362.2, 60.36], ["M9", 362.2, 62.86], ["M9", 362.2, 65.36], ["M9", 362.2, 67.86], ["M9", 366.6, 57.86], ["M9", 366.6, 60.36], ["M9", 366.6, 62.86], ["M9", 366.6, 65.36], ["M9", 366.6, 67.86],
  ["M9", 353.4, 107.86], ["M9", 353.4, 110.36], ["M9", 353.4, 112.86], ["M9", 353.4, 115.36], ["M9", 353.4, 117.86], ["M9", 357.8, 107.86], ["M9", 357.8, 110.36], ["M9", 357.8, 112.86], ["M9", 357.8, 115.36], ["M9", 357.8, 117.86], ["M9", 362.2, 107.86], ["M9", 362.2, 110.36], ["M9", 362.2, 112.86], ["M9", 362.2, 115.36], ["M9", 362.2, 117.86], ["M9", 366.6, 107.86], ["M9", 366.6, 110.36], ["M9", 366.6, 112.86], ["M9", 366.6, 115.36], ["M9", 366.6, 117.86],
  ["M9", 353.4, 157.86], ["M9", 353.4, 160.36], ["M9", 353.4, 162.86], ["M9", 353.4, 165.36], ["M9", 353.4, 167.86], ["M9", 357.8, 157.86], ["M9", 357.8, 160.36], ["M9", 357.8, 162.86], ["M9", 357.8, 165.36], ["M9", 357.8, 167.86], ["M9", 362.2, 157.86], ["M9", 362.2, 160.36], ["M9", 362.2, 162.86], ["M9", 362.2, 165.36], ["M9", 362.2, 167.86], ["M9", 366.6, 157.86], ["M9", 366.6, 160.36], ["M9", 366.6, 162.86], ["M9", 366.6, 165.36], ["M9", 366.6, 167.86],
  ["M9", 353.4, 207.86], ["M9", 353.4, 210.36], ["M9", 353.4, 212.86], ["M9", 353.4, 215.36], ["M9", 353.4, 217.86], ["M9", 357.8, 207.86], ["M9", 357.8, 210.36], ["M9", 357.8, 212.86], ["M9", 357.8, 215.36], ["M9", 357.8, 217.86], ["M9", 362.2, 207.86], ["M9", 362.2, 210.36], ["M9", 362.2, 212.86], ["M9", 362.2, 215.36], ["M9", 362.2, 217.86], ["M9", 366.6, 207.86], ["M9", 366.6, 210.36], ["M9", 366.6, 212.86], ["M9", 366.6, 215.36], ["M9", 366.6, 217.86]
]
