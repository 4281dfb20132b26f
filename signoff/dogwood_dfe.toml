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

# supply from the bumps, five points on each of the five M9 straps under each 16 um pad
# the array is 9 columns by 5 rows at 50 um, centered on the die, and the straps' centers stand 3 um apart
[power]
sources.VDD = [
  ["M9", 4.0, 7.86], ["M9", 4.0, 10.36], ["M9", 4.0, 12.86], ["M9", 4.0, 15.36], ["M9", 4.0, 17.86], ["M9", 7.0, 7.86], ["M9", 7.0, 10.36], ["M9", 7.0, 12.86], ["M9", 7.0, 15.36], ["M9", 7.0, 17.86], ["M9", 10.0, 7.86], ["M9", 10.0, 10.36], ["M9", 10.0, 12.86], ["M9", 10.0, 15.36], ["M9", 10.0, 17.86], ["M9", 13.0, 7.86], ["M9", 13.0, 10.36], ["M9", 13.0, 12.86], ["M9", 13.0, 15.36], ["M9", 13.0, 17.86], ["M9", 16.0, 7.86], ["M9", 16.0, 10.36], ["M9", 16.0, 12.86], ["M9", 16.0, 15.36], ["M9", 16.0, 17.86],
  ["M9", 4.0, 57.86], ["M9", 4.0, 60.36], ["M9", 4.0, 62.86], ["M9", 4.0, 65.36], ["M9", 4.0, 67.86], ["M9", 7.0, 57.86], ["M9", 7.0, 60.36], ["M9", 7.0, 62.86], ["M9", 7.0, 65.36], ["M9", 7.0, 67.86], ["M9", 10.0, 57.86], ["M9", 10.0, 60.36], ["M9", 10.0, 62.86], ["M9", 10.0, 65.36], ["M9", 10.0, 67.86], ["M9", 13.0, 57.86], ["M9", 13.0, 60.36], ["M9", 13.0, 62.86], ["M9", 13.0, 65.36], ["M9", 13.0, 67.86], ["M9", 16.0, 57.86], ["M9", 16.0, 60.36], ["M9", 16.0, 62.86], ["M9", 16.0, 65.36], ["M9", 16.0, 67.86],
  ["M9", 4.0, 107.86], ["M9", 4.0, 110.36], ["M9", 4.0, 112.86], ["M9", 4.0, 115.36], ["M9", 4.0, 117.86], ["M9", 7.0, 107.86], ["M9", 7.0, 110.36], ["M9", 7.0, 112.86], ["M9", 7.0, 115.36], ["M9", 7.0, 117.86], ["M9", 10.0, 107.86], ["M9", 10.0, 110.36], ["M9", 10.0, 112.86], ["M9", 10.0, 115.36], ["M9", 10.0, 117.86], ["M9", 13.0, 107.86], ["M9", 13.0, 110.36], ["M9", 13.0, 112.86], ["M9", 13.0, 115.36], ["M9", 13.0, 117.86], ["M9", 16.0, 107.86], ["M9", 16.0, 110.36], ["M9", 16.0, 112.86], ["M9", 16.0, 115.36], ["M9", 16.0, 117.86],
  ["M9", 4.0, 157.86], ["M9", 4.0, 160.36], ["M9", 4.0, 162.86], ["M9", 4.0, 165.36], ["M9", 4.0, 167.86], ["M9", 7.0, 157.86], ["M9", 7.0, 160.36], ["M9", 7.0, 162.86], ["M9", 7.0, 165.36], ["M9", 7.0, 167.86], ["M9", 10.0, 157.86], ["M9", 10.0, 160.36], ["M9", 10.0, 162.86], ["M9", 10.0, 165.36], ["M9", 10.0, 167.86], ["M9", 13.0, 157.86], ["M9", 13.0, 160.36], ["M9", 13.0, 162.86], ["M9", 13.0, 165.36], ["M9", 13.0, 167.86], ["M9", 16.0, 157.86], ["M9", 16.0, 160.36], ["M9", 16.0, 162.86], ["M9", 16.0, 165.36], ["M9", 16.0, 167.86],
  ["M9", 4.0, 207.86], ["M9", 4.0, 210.36], ["M9", 4.0, 212.86], ["M9", 4.0, 215.36], ["M9", 4.0, 217.86], ["M9", 7.0, 207.86], ["M9", 7.0, 210.36], ["M9", 7.0, 212.86], ["M9", 7.0, 215.36], ["M9", 7.0, 217.86], ["M9", 10.0, 207.86], ["M9", 10.0, 210.36], ["M9", 10.0, 212.86], ["M9", 10.0, 215.36], ["M9", 10.0, 217.86], ["M9", 13.0, 207.86], ["M9", 13.0, 210.36], ["M9", 13.0, 212.86], ["M9", 13.0, 215.36], ["M9", 13.0, 217.86], ["M9", 16.0, 207.86], ["M9", 16.0, 210.36], ["M9", 16.0, 212.86], ["M9", 16.0, 215.36], ["M9", 16.0, 217.86],
  ["M9", 104.0, 7.86], ["M9", 104.0, 10.36], ["M9", 104.0, 12.86], ["M9", 104.0, 15.36], ["M9", 104.0, 17.86], ["M9", 107.0, 7.86], ["M9", 107.0, 10.36], ["M9", 107.0, 12.86], ["M9", 107.0, 15.36], ["M9", 107.0, 17.86], ["M9", 110.0, 7.86], ["M9", 110.0, 10.36], ["M9", 110.0, 12.86], ["M9", 110.0, 15.36], ["M9", 110.0, 17.86], ["M9", 113.0, 7.86], ["M9", 113.0, 10.36], ["M9", 113.0, 12.86], ["M9", 113.0, 15.36], ["M9", 113.0, 17.86], ["M9", 116.0, 7.86], ["M9", 116.0, 10.36], ["M9", 116.0, 12.86], ["M9", 116.0, 15.36], ["M9", 116.0, 17.86],
  ["M9", 104.0, 57.86], ["M9", 104.0, 60.36], ["M9", 104.0, 62.86], ["M9", 104.0, 65.36], ["M9", 104.0, 67.86], ["M9", 107.0, 57.86], ["M9", 107.0, 60.36], ["M9", 107.0, 62.86], ["M9", 107.0, 65.36], ["M9", 107.0, 67.86], ["M9", 110.0, 57.86], ["M9", 110.0, 60.36], ["M9", 110.0, 62.86], ["M9", 110.0, 65.36], ["M9", 110.0, 67.86], ["M9", 113.0, 57.86], ["M9", 113.0, 60.36], ["M9", 113.0, 62.86], ["M9", 113.0, 65.36], ["M9", 113.0, 67.86], ["M9", 116.0, 57.86], ["M9", 116.0, 60.36], ["M9", 116.0, 62.86], ["M9", 116.0, 65.36], ["M9", 116.0, 67.86],
  ["M9", 104.0, 107.86], ["M9", 104.0, 110.36], ["M9", 104.0, 112.86], ["M9", 104.0, 115.36], ["M9", 104.0, 117.86], ["M9", 107.0, 107.86], ["M9", 107.0, 110.36], ["M9", 107.0, 112.86], ["M9", 107.0, 115.36], ["M9", 107.0, 117.86], ["M9", 110.0, 107.86], ["M9", 110.0, 110.36], ["M9", 110.0, 112.86], ["M9", 110.0, 115.36], ["M9", 110.0, 117.86], ["M9", 113.0, 107.86], ["M9", 113.0, 110.36], ["M9", 113.0, 112.86], ["M9", 113.0, 115.36], ["M9", 113.0, 117.86], ["M9", 116.0, 107.86], ["M9", 116.0, 110.36], ["M9", 116.0, 112.86], ["M9", 116.0, 115.36], ["M9", 116.0, 117.86],
  ["M9", 104.0, 157.86], ["M9", 104.0, 160.36], ["M9", 104.0, 162.86], ["M9", 104.0, 165.36], ["M9", 104.0, 167.86], ["M9", 107.0, 157.86], ["M9", 107.0, 160.36], ["M9", 107.0, 162.86], ["M9", 107.0, 165.36], ["M9", 107.0, 167.86], ["M9", 110.0, 157.86], ["M9", 110.0, 160.36], ["M9", 110.0, 162.86], ["M9", 110.0, 165.36], ["M9", 110.0, 167.86], ["M9", 113.0, 157.86], ["M9", 113.0, 160.36], ["M9", 113.0, 162.86], ["M9", 113.0, 165.36], ["M9", 113.0, 167.86], ["M9", 116.0, 157.86], ["M9", 116.0, 160.36], ["M9", 116.0, 162.86], ["M9", 116.0, 165.36], ["M9", 116.0, 167.86],
  ["M9", 104.0, 207.86], ["M9", 104.0, 210.36], ["M9", 104.0, 212.86], ["M9", 104.0, 215.36], ["M9", 104.0, 217.86], ["M9", 107.0, 207.86], ["M9", 107.0, 210.36], ["M9", 107.0, 212.86], ["M9", 107.0, 215.36], ["M9", 107.0, 217.86], ["M9", 110.0, 207.86], ["M9", 110.0, 210.36], ["M9", 110.0, 212.86], ["M9", 110.0, 215.36], ["M9", 110.0, 217.86], ["M9", 113.0, 207.86], ["M9", 113.0, 210.36], ["M9", 113.0, 212.86], ["M9", 113.0, 215.36], ["M9", 113.0, 217.86], ["M9", 116.0, 207.86], ["M9", 116.0, 210.36], ["M9", 116.0, 212.86], ["M9", 116.0, 215.36], ["M9", 116.0, 217.86],
  ["M9", 204.0, 7.86], ["M9", 204.0, 10.36], ["M9", 204.0, 12.86], ["M9", 204.0, 15.36], ["M9", 204.0, 17.86], ["M9", 207.0, 7.86], ["M9", 207.0, 10.36], ["M9", 207.0, 12.86], ["M9", 207.0, 15.36], ["M9", 207.0, 17.86], ["M9", 210.0, 7.86], ["M9", 210.0, 10.36], ["M9", 210.0, 12.86], ["M9", 210.0, 15.36], ["M9", 210.0, 17.86], ["M9", 213.0, 7.86], ["M9", 213.0, 10.36], ["M9", 213.0, 12.86], ["M9", 213.0, 15.36], ["M9", 213.0, 17.86], ["M9", 216.0, 7.86], ["M9", 216.0, 10.36], ["M9", 216.0, 12.86], ["M9", 216.0, 15.36], ["M9", 216.0, 17.86],
  ["M9", 204.0, 57.86], ["M9", 204.0, 60.36], ["M9", 204.0, 62.86], ["M9", 204.0, 65.36], ["M9", 204.0, 67.86], ["M9", 207.0, 57.86], ["M9", 207.0, 60.36], ["M9", 207.0, 62.86], ["M9", 207.0, 65.36], ["M9", 207.0, 67.86], ["M9", 210.0, 57.86], ["M9", 210.0, 60.36], ["M9", 210.0, 62.86], ["M9", 210.0, 65.36], ["M9", 210.0, 67.86], ["M9", 213.0, 57.86], ["M9", 213.0, 60.36], ["M9", 213.0, 62.86], ["M9", 213.0, 65.36], ["M9", 213.0, 67.86], ["M9", 216.0, 57.86], ["M9", 216.0, 60.36], ["M9", 216.0, 62.86], ["M9", 216.0, 65.36], ["M9", 216.0, 67.86],
  ["M9", 204.0, 107.86], ["M9", 204.0, 110.36], ["M9", 204.0, 112.86], ["M9", 204.0, 115.36], ["M9", 204.0, 117.86], ["M9", 207.0, 107.86], ["M9", 207.0, 110.36], ["M9", 207.0, 112.86], ["M9", 207.0, 115.36], ["M9", 207.0, 117.86], ["M9", 210.0, 107.86], ["M9", 210.0, 110.36], ["M9", 210.0, 112.86], ["M9", 210.0, 115.36], ["M9", 210.0, 117.86], ["M9", 213.0, 107.86], ["M9", 213.0, 110.36], ["M9", 213.0, 112.86], ["M9", 213.0, 115.36], ["M9", 213.0, 117.86], ["M9", 216.0, 107.86], ["M9", 216.0, 110.36], ["M9", 216.0, 112.86], ["M9", 216.0, 115.36], ["M9", 216.0, 117.86],
  ["M9", 204.0, 157.86], ["M9", 204.0, 160.36], ["M9", 204.0, 162.86], ["M9", 204.0, 165.36], ["M9", 204.0, 167.86], ["M9", 207.0, 157.86], ["M9", 207.0, 160.36], ["M9", 207.0, 162.86], ["M9", 207.0, 165.36], ["M9", 207.0, 167.86], ["M9", 210.0, 157.86], ["M9", 210.0, 160.36], ["M9", 210.0, 162.86], ["M9", 210.0, 165.36], ["M9", 210.0, 167.86], ["M9", 213.0, 157.86], ["M9", 213.0, 160.36], ["M9", 213.0, 162.86], ["M9", 213.0, 165.36], ["M9", 213.0, 167.86], ["M9", 216.0, 157.86], ["M9", 216.0, 160.36], ["M9", 216.0, 162.86], ["M9", 216.0, 165.36], ["M9", 216.0, 167.86],
  ["M9", 204.0, 207.86], ["M9", 204.0, 210.36], ["M9", 204.0, 212.86], ["M9", 204.0, 215.36], ["M9", 204.0, 217.86], ["M9", 207.0, 207.86], ["M9", 207.0, 210.36], ["M9", 207.0, 212.86], ["M9", 207.0, 215.36], ["M9", 207.0, 217.86], ["M9", 210.0, 207.86], ["M9", 210.0, 210.36], ["M9", 210.0, 212.86], ["M9", 210.0, 215.36], ["M9", 210.0, 217.86], ["M9", 213.0, 207.86], ["M9", 213.0, 210.36], ["M9", 213.0, 212.86], ["M9", 213.0, 215.36], ["M9", 213.0, 217.86], ["M9", 216.0, 207.86], ["M9", 216.0, 210.36], ["M9", 216.0, 212.86], ["M9", 216.0, 215.36], ["M9", 216.0, 217.86],
  ["M9", 304.0, 7.86], ["M9", 304.0, 10.36], ["M9", 304.0, 12.86], ["M9", 304.0, 15.36], ["M9", 304.0, 17.86], ["M9", 307.0, 7.86], ["M9", 307.0, 10.36], ["M9", 307.0, 12.86], ["M9", 307.0, 15.36], ["M9", 307.0, 17.86], ["M9", 310.0, 7.86], ["M9", 310.0, 10.36], ["M9", 310.0, 12.86], ["M9", 310.0, 15.36], ["M9", 310.0, 17.86], ["M9", 313.0, 7.86], ["M9", 313.0, 10.36], ["M9", 313.0, 12.86], ["M9", 313.0, 15.36], ["M9", 313.0, 17.86], ["M9", 316.0, 7.86], ["M9", 316.0, 10.36], ["M9", 316.0, 12.86], ["M9", 316.0, 15.36], ["M9", 316.0, 17.86],
  ["M9", 304.0, 57.86], ["M9", 304.0, 60.36], ["M9", 304.0, 62.86], ["M9", 304.0, 65.36], ["M9", 304.0, 67.86], ["M9", 307.0, 57.86], ["M9", 307.0, 60.36], ["M9", 307.0, 62.86], ["M9", 307.0, 65.36], ["M9", 307.0, 67.86], ["M9", 310.0, 57.86], ["M9", 310.0, 60.36], ["M9", 310.0, 62.86], ["M9", 310.0, 65.36], ["M9", 310.0, 67.86], ["M9", 313.0, 57.86], ["M9", 313.0, 60.36], ["M9", 313.0, 62.86], ["M9", 313.0, 65.36], ["M9", 313.0, 67.86], ["M9", 316.0, 57.86], ["M9", 316.0, 60.36], ["M9", 316.0, 62.86], ["M9", 316.0, 65.36], ["M9", 316.0, 67.86],
  ["M9", 304.0, 107.86], ["M9", 304.0, 110.36], ["M9", 304.0, 112.86], ["M9", 304.0, 115.36], ["M9", 304.0, 117.86], ["M9", 307.0, 107.86], ["M9", 307.0, 110.36], ["M9", 307.0, 112.86], ["M9", 307.0, 115.36], ["M9", 307.0, 117.86], ["M9", 310.0, 107.86], ["M9", 310.0, 110.36], ["M9", 310.0, 112.86], ["M9", 310.0, 115.36], ["M9", 310.0, 117.86], ["M9", 313.0, 107.86], ["M9", 313.0, 110.36], ["M9", 313.0, 112.86], ["M9", 313.0, 115.36], ["M9", 313.0, 117.86], ["M9", 316.0, 107.86], ["M9", 316.0, 110.36], ["M9", 316.0, 112.86], ["M9", 316.0, 115.36], ["M9", 316.0, 117.86],
  ["M9", 304.0, 157.86], ["M9", 304.0, 160.36], ["M9", 304.0, 162.86], ["M9", 304.0, 165.36], ["M9", 304.0, 167.86], ["M9", 307.0, 157.86], ["M9", 307.0, 160.36], ["M9", 307.0, 162.86], ["M9", 307.0, 165.36], ["M9", 307.0, 167.86], ["M9", 310.0, 157.86], ["M9", 310.0, 160.36], ["M9", 310.0, 162.86], ["M9", 310.0, 165.36], ["M9", 310.0, 167.86], ["M9", 313.0, 157.86], ["M9", 313.0, 160.36], ["M9", 313.0, 162.86], ["M9", 313.0, 165.36], ["M9", 313.0, 167.86], ["M9", 316.0, 157.86], ["M9", 316.0, 160.36], ["M9", 316.0, 162.86], ["M9", 316.0, 165.36], ["M9", 316.0, 167.86],
  ["M9", 304.0, 207.86], ["M9", 304.0, 210.36], ["M9", 304.0, 212.86], ["M9", 304.0, 215.36], ["M9", 304.0, 217.86], ["M9", 307.0, 207.86], ["M9", 307.0, 210.36], ["M9", 307.0, 212.86], ["M9", 307.0, 215.36], ["M9", 307.0, 217.86], ["M9", 310.0, 207.86], ["M9", 310.0, 210.36], ["M9", 310.0, 212.86], ["M9", 310.0, 215.36], ["M9", 310.0, 217.86], ["M9", 313.0, 207.86], ["M9", 313.0, 210.36], ["M9", 313.0, 212.86], ["M9", 313.0, 215.36], ["M9", 313.0, 217.86], ["M9", 316.0, 207.86], ["M9", 316.0, 210.36], ["M9", 316.0, 212.86], ["M9", 316.0, 215.36], ["M9", 316.0, 217.86],
  ["M9", 404.0, 7.86], ["M9", 404.0, 10.36], ["M9", 404.0, 12.86], ["M9", 404.0, 15.36], ["M9", 404.0, 17.86], ["M9", 407.0, 7.86], ["M9", 407.0, 10.36], ["M9", 407.0, 12.86], ["M9", 407.0, 15.36], ["M9", 407.0, 17.86], ["M9", 410.0, 7.86], ["M9", 410.0, 10.36], ["M9", 410.0, 12.86], ["M9", 410.0, 15.36], ["M9", 410.0, 17.86], ["M9", 413.0, 7.86], ["M9", 413.0, 10.36], ["M9", 413.0, 12.86], ["M9", 413.0, 15.36], ["M9", 413.0, 17.86], ["M9", 416.0, 7.86], ["M9", 416.0, 10.36], ["M9", 416.0, 12.86], ["M9", 416.0, 15.36], ["M9", 416.0, 17.86],
  ["M9", 404.0, 57.86], ["M9", 404.0, 60.36], ["M9", 404.0, 62.86], ["M9", 404.0, 65.36], ["M9", 404.0, 67.86], ["M9", 407.0, 57.86], ["M9", 407.0, 60.36], ["M9", 407.0, 62.86], ["M9", 407.0, 65.36], ["M9", 407.0, 67.86], ["M9", 410.0, 57.86], ["M9", 410.0, 60.36], ["M9", 410.0, 62.86], ["M9", 410.0, 65.36], ["M9", 410.0, 67.86], ["M9", 413.0, 57.86], ["M9", 413.0, 60.36], ["M9", 413.0, 62.86], ["M9", 413.0, 65.36], ["M9", 413.0, 67.86], ["M9", 416.0, 57.86], ["M9", 416.0, 60.36], ["M9", 416.0, 62.86], ["M9", 416.0, 65.36], ["M9", 416.0, 67.86],
  ["M9", 404.0, 107.86], ["M9", 404.0, 110.36], ["M9", 404.0, 112.86], ["M9", 404.0, 115.36], ["M9", 404.0, 117.86], ["M9", 407.0, 107.86], ["M9", 407.0, 110.36], ["M9", 407.0, 112.86], ["M9", 407.0, 115.36], ["M9", 407.0, 117.86], ["M9", 410.0, 107.86], ["M9", 410.0, 110.36], ["M9", 410.0, 112.86], ["M9", 410.0, 115.36], ["M9", 410.0, 117.86], ["M9", 413.0, 107.86], ["M9", 413.0, 110.36], ["M9", 413.0, 112.86], ["M9", 413.0, 115.36], ["M9", 413.0, 117.86], ["M9", 416.0, 107.86], ["M9", 416.0, 110.36], ["M9", 416.0, 112.86], ["M9", 416.0, 115.36], ["M9", 416.0, 117.86],
  ["M9", 404.0, 157.86], ["M9", 404.0, 160.36], ["M9", 404.0, 162.86], ["M9", 404.0, 165.36], ["M9", 404.0, 167.86], ["M9", 407.0, 157.86], ["M9", 407.0, 160.36], ["M9", 407.0, 162.86], ["M9", 407.0, 165.36], ["M9", 407.0, 167.86], ["M9", 410.0, 157.86], ["M9", 410.0, 160.36], ["M9", 410.0, 162.86], ["M9", 410.0, 165.36], ["M9", 410.0, 167.86], ["M9", 413.0, 157.86], ["M9", 413.0, 160.36], ["M9", 413.0, 162.86], ["M9", 413.0, 165.36], ["M9", 413.0, 167.86], ["M9", 416.0, 157.86], ["M9", 416.0, 160.36], ["M9", 416.0, 162.86], ["M9", 416.0, 165.36], ["M9", 416.0, 167.86],
  ["M9", 404.0, 207.86], ["M9", 404.0, 210.36], ["M9", 404.0, 212.86], ["M9", 404.0, 215.36], ["M9", 404.0, 217.86], ["M9", 407.0, 207.86], ["M9", 407.0, 210.36], ["M9", 407.0, 212.86], ["M9", 407.0, 215.36], ["M9", 407.0, 217.86], ["M9", 410.0, 207.86], ["M9", 410.0, 210.36], ["M9", 410.0, 212.86], ["M9", 410.0, 215.36], ["M9", 410.0, 217.86], ["M9", 413.0, 207.86], ["M9", 413.0, 210.36], ["M9", 413.0, 212.86], ["M9", 413.0, 215.36], ["M9", 413.0, 217.86], ["M9", 416.0, 207.86], ["M9", 416.0, 210.36], ["M9", 416.0, 212.86], ["M9", 416.0, 215.36], ["M9", 416.0, 217.86]
]
sources.VSS = [
  ["M9", 54.0, 7.86], ["M9", 54.0, 10.36], ["M9", 54.0, 12.86], ["M9", 54.0, 15.36], ["M9", 54.0, 17.86], ["M9", 57.0, 7.86], ["M9", 57.0, 10.36], ["M9", 57.0, 12.86], ["M9", 57.0, 15.36], ["M9", 57.0, 17.86], ["M9", 60.0, 7.86], ["M9", 60.0, 10.36], ["M9", 60.0, 12.86], ["M9", 60.0, 15.36], ["M9", 60.0, 17.86], ["M9", 63.0, 7.86], ["M9", 63.0, 10.36], ["M9", 63.0, 12.86], ["M9", 63.0, 15.36], ["M9", 63.0, 17.86], ["M9", 66.0, 7.86], ["M9", 66.0, 10.36], ["M9", 66.0, 12.86], ["M9", 66.0, 15.36], ["M9", 66.0, 17.86],
  ["M9", 54.0, 57.86], ["M9", 54.0, 60.36], ["M9", 54.0, 62.86], ["M9", 54.0, 65.36], ["M9", 54.0, 67.86], ["M9", 57.0, 57.86], ["M9", 57.0, 60.36], ["M9", 57.0, 62.86], ["M9", 57.0, 65.36], ["M9", 57.0, 67.86], ["M9", 60.0, 57.86], ["M9", 60.0, 60.36], ["M9", 60.0, 62.86], ["M9", 60.0, 65.36], ["M9", 60.0, 67.86], ["M9", 63.0, 57.86], ["M9", 63.0, 60.36], ["M9", 63.0, 62.86], ["M9", 63.0, 65.36], ["M9", 63.0, 67.86], ["M9", 66.0, 57.86], ["M9", 66.0, 60.36], ["M9", 66.0, 62.86], ["M9", 66.0, 65.36], ["M9", 66.0, 67.86],
  ["M9", 54.0, 107.86], ["M9", 54.0, 110.36], ["M9", 54.0, 112.86], ["M9", 54.0, 115.36], ["M9", 54.0, 117.86], ["M9", 57.0, 107.86], ["M9", 57.0, 110.36], ["M9", 57.0, 112.86], ["M9", 57.0, 115.36], ["M9", 57.0, 117.86], ["M9", 60.0, 107.86], ["M9", 60.0, 110.36], ["M9", 60.0, 112.86], ["M9", 60.0, 115.36], ["M9", 60.0, 117.86], ["M9", 63.0, 107.86], ["M9", 63.0, 110.36], ["M9", 63.0, 112.86], ["M9", 63.0, 115.36], ["M9", 63.0, 117.86], ["M9", 66.0, 107.86], ["M9", 66.0, 110.36], ["M9", 66.0, 112.86], ["M9", 66.0, 115.36], ["M9", 66.0, 117.86],
  ["M9", 54.0, 157.86], ["M9", 54.0, 160.36], ["M9", 54.0, 162.86], ["M9", 54.0, 165.36], ["M9", 54.0, 167.86], ["M9", 57.0, 157.86], ["M9", 57.0, 160.36], ["M9", 57.0, 162.86], ["M9", 57.0, 165.36], ["M9", 57.0, 167.86], ["M9", 60.0, 157.86], ["M9", 60.0, 160.36], ["M9", 60.0, 162.86], ["M9", 60.0, 165.36], ["M9", 60.0, 167.86], ["M9", 63.0, 157.86], ["M9", 63.0, 160.36], ["M9", 63.0, 162.86], ["M9", 63.0, 165.36], ["M9", 63.0, 167.86], ["M9", 66.0, 157.86], ["M9", 66.0, 160.36], ["M9", 66.0, 162.86], ["M9", 66.0, 165.36], ["M9", 66.0, 167.86],
  ["M9", 54.0, 207.86], ["M9", 54.0, 210.36], ["M9", 54.0, 212.86], ["M9", 54.0, 215.36], ["M9", 54.0, 217.86], ["M9", 57.0, 207.86], ["M9", 57.0, 210.36], ["M9", 57.0, 212.86], ["M9", 57.0, 215.36], ["M9", 57.0, 217.86], ["M9", 60.0, 207.86], ["M9", 60.0, 210.36], ["M9", 60.0, 212.86], ["M9", 60.0, 215.36], ["M9", 60.0, 217.86], ["M9", 63.0, 207.86], ["M9", 63.0, 210.36], ["M9", 63.0, 212.86], ["M9", 63.0, 215.36], ["M9", 63.0, 217.86], ["M9", 66.0, 207.86], ["M9", 66.0, 210.36], ["M9", 66.0, 212.86], ["M9", 66.0, 215.36], ["M9", 66.0, 217.86],
  ["M9", 154.0, 7.86], ["M9", 154.0, 10.36], ["M9", 154.0, 12.86], ["M9", 154.0, 15.36], ["M9", 154.0, 17.86], ["M9", 157.0, 7.86], ["M9", 157.0, 10.36], ["M9", 157.0, 12.86], ["M9", 157.0, 15.36], ["M9", 157.0, 17.86], ["M9", 160.0, 7.86], ["M9", 160.0, 10.36], ["M9", 160.0, 12.86], ["M9", 160.0, 15.36], ["M9", 160.0, 17.86], ["M9", 163.0, 7.86], ["M9", 163.0, 10.36], ["M9", 163.0, 12.86], ["M9", 163.0, 15.36], ["M9", 163.0, 17.86], ["M9", 166.0, 7.86], ["M9", 166.0, 10.36], ["M9", 166.0, 12.86], ["M9", 166.0, 15.36], ["M9", 166.0, 17.86],
  ["M9", 154.0, 57.86], ["M9", 154.0, 60.36], ["M9", 154.0, 62.86], ["M9", 154.0, 65.36], ["M9", 154.0, 67.86], ["M9", 157.0, 57.86], ["M9", 157.0, 60.36], ["M9", 157.0, 62.86], ["M9", 157.0, 65.36], ["M9", 157.0, 67.86], ["M9", 160.0, 57.86], ["M9", 160.0, 60.36], ["M9", 160.0, 62.86], ["M9", 160.0, 65.36], ["M9", 160.0, 67.86], ["M9", 163.0, 57.86], ["M9", 163.0, 60.36], ["M9", 163.0, 62.86], ["M9", 163.0, 65.36], ["M9", 163.0, 67.86], ["M9", 166.0, 57.86], ["M9", 166.0, 60.36], ["M9", 166.0, 62.86], ["M9", 166.0, 65.36], ["M9", 166.0, 67.86],
  ["M9", 154.0, 107.86], ["M9", 154.0, 110.36], ["M9", 154.0, 112.86], ["M9", 154.0, 115.36], ["M9", 154.0, 117.86], ["M9", 157.0, 107.86], ["M9", 157.0, 110.36], ["M9", 157.0, 112.86], ["M9", 157.0, 115.36], ["M9", 157.0, 117.86], ["M9", 160.0, 107.86], ["M9", 160.0, 110.36], ["M9", 160.0, 112.86], ["M9", 160.0, 115.36], ["M9", 160.0, 117.86], ["M9", 163.0, 107.86], ["M9", 163.0, 110.36], ["M9", 163.0, 112.86], ["M9", 163.0, 115.36], ["M9", 163.0, 117.86], ["M9", 166.0, 107.86], ["M9", 166.0, 110.36], ["M9", 166.0, 112.86], ["M9", 166.0, 115.36], ["M9", 166.0, 117.86],
  ["M9", 154.0, 157.86], ["M9", 154.0, 160.36], ["M9", 154.0, 162.86], ["M9", 154.0, 165.36], ["M9", 154.0, 167.86], ["M9", 157.0, 157.86], ["M9", 157.0, 160.36], ["M9", 157.0, 162.86], ["M9", 157.0, 165.36], ["M9", 157.0, 167.86], ["M9", 160.0, 157.86], ["M9", 160.0, 160.36], ["M9", 160.0, 162.86], ["M9", 160.0, 165.36], ["M9", 160.0, 167.86], ["M9", 163.0, 157.86], ["M9", 163.0, 160.36], ["M9", 163.0, 162.86], ["M9", 163.0, 165.36], ["M9", 163.0, 167.86], ["M9", 166.0, 157.86], ["M9", 166.0, 160.36], ["M9", 166.0, 162.86], ["M9", 166.0, 165.36], ["M9", 166.0, 167.86],
  ["M9", 154.0, 207.86], ["M9", 154.0, 210.36], ["M9", 154.0, 212.86], ["M9", 154.0, 215.36], ["M9", 154.0, 217.86], ["M9", 157.0, 207.86], ["M9", 157.0, 210.36], ["M9", 157.0, 212.86], ["M9", 157.0, 215.36], ["M9", 157.0, 217.86], ["M9", 160.0, 207.86], ["M9", 160.0, 210.36], ["M9", 160.0, 212.86], ["M9", 160.0, 215.36], ["M9", 160.0, 217.86], ["M9", 163.0, 207.86], ["M9", 163.0, 210.36], ["M9", 163.0, 212.86], ["M9", 163.0, 215.36], ["M9", 163.0, 217.86], ["M9", 166.0, 207.86], ["M9", 166.0, 210.36], ["M9", 166.0, 212.86], ["M9", 166.0, 215.36], ["M9", 166.0, 217.86],
  ["M9", 254.0, 7.86], ["M9", 254.0, 10.36], ["M9", 254.0, 12.86], ["M9", 254.0, 15.36], ["M9", 254.0, 17.86], ["M9", 257.0, 7.86], ["M9", 257.0, 10.36], ["M9", 257.0, 12.86], ["M9", 257.0, 15.36], ["M9", 257.0, 17.86], ["M9", 260.0, 7.86], ["M9", 260.0, 10.36], ["M9", 260.0, 12.86], ["M9", 260.0, 15.36], ["M9", 260.0, 17.86], ["M9", 263.0, 7.86], ["M9", 263.0, 10.36], ["M9", 263.0, 12.86], ["M9", 263.0, 15.36], ["M9", 263.0, 17.86], ["M9", 266.0, 7.86], ["M9", 266.0, 10.36], ["M9", 266.0, 12.86], ["M9", 266.0, 15.36], ["M9", 266.0, 17.86],
  ["M9", 254.0, 57.86], ["M9", 254.0, 60.36], ["M9", 254.0, 62.86], ["M9", 254.0, 65.36], ["M9", 254.0, 67.86], ["M9", 257.0, 57.86], ["M9", 257.0, 60.36], ["M9", 257.0, 62.86], ["M9", 257.0, 65.36], ["M9", 257.0, 67.86], ["M9", 260.0, 57.86], ["M9", 260.0, 60.36], ["M9", 260.0, 62.86], ["M9", 260.0, 65.36], ["M9", 260.0, 67.86], ["M9", 263.0, 57.86], ["M9", 263.0, 60.36], ["M9", 263.0, 62.86], ["M9", 263.0, 65.36], ["M9", 263.0, 67.86], ["M9", 266.0, 57.86], ["M9", 266.0, 60.36], ["M9", 266.0, 62.86], ["M9", 266.0, 65.36], ["M9", 266.0, 67.86],
  ["M9", 254.0, 107.86], ["M9", 254.0, 110.36], ["M9", 254.0, 112.86], ["M9", 254.0, 115.36], ["M9", 254.0, 117.86], ["M9", 257.0, 107.86], ["M9", 257.0, 110.36], ["M9", 257.0, 112.86], ["M9", 257.0, 115.36], ["M9", 257.0, 117.86], ["M9", 260.0, 107.86], ["M9", 260.0, 110.36], ["M9", 260.0, 112.86], ["M9", 260.0, 115.36], ["M9", 260.0, 117.86], ["M9", 263.0, 107.86], ["M9", 263.0, 110.36], ["M9", 263.0, 112.86], ["M9", 263.0, 115.36], ["M9", 263.0, 117.86], ["M9", 266.0, 107.86], ["M9", 266.0, 110.36], ["M9", 266.0, 112.86], ["M9", 266.0, 115.36], ["M9", 266.0, 117.86],
  ["M9", 254.0, 157.86], ["M9", 254.0, 160.36], ["M9", 254.0, 162.86], ["M9", 254.0, 165.36], ["M9", 254.0, 167.86], ["M9", 257.0, 157.86], ["M9", 257.0, 160.36], ["M9", 257.0, 162.86], ["M9", 257.0, 165.36], ["M9", 257.0, 167.86], ["M9", 260.0, 157.86], ["M9", 260.0, 160.36], ["M9", 260.0, 162.86], ["M9", 260.0, 165.36], ["M9", 260.0, 167.86], ["M9", 263.0, 157.86], ["M9", 263.0, 160.36], ["M9", 263.0, 162.86], ["M9", 263.0, 165.36], ["M9", 263.0, 167.86], ["M9", 266.0, 157.86], ["M9", 266.0, 160.36], ["M9", 266.0, 162.86], ["M9", 266.0, 165.36], ["M9", 266.0, 167.86],
  ["M9", 254.0, 207.86], ["M9", 254.0, 210.36], ["M9", 254.0, 212.86], ["M9", 254.0, 215.36], ["M9", 254.0, 217.86], ["M9", 257.0, 207.86], ["M9", 257.0, 210.36], ["M9", 257.0, 212.86], ["M9", 257.0, 215.36], ["M9", 257.0, 217.86], ["M9", 260.0, 207.86], ["M9", 260.0, 210.36], ["M9", 260.0, 212.86], ["M9", 260.0, 215.36], ["M9", 260.0, 217.86], ["M9", 263.0, 207.86], ["M9", 263.0, 210.36], ["M9", 263.0, 212.86], ["M9", 263.0, 215.36], ["M9", 263.0, 217.86], ["M9", 266.0, 207.86], ["M9", 266.0, 210.36], ["M9", 266.0, 212.86], ["M9", 266.0, 215.36], ["M9", 266.0, 217.86],
  ["M9", 354.0, 7.86], ["M9", 354.0, 10.36], ["M9", 354.0, 12.86], ["M9", 354.0, 15.36], ["M9", 354.0, 17.86], ["M9", 357.0, 7.86], ["M9", 357.0, 10.36], ["M9", 357.0, 12.86], ["M9", 357.0, 15.36], ["M9", 357.0, 17.86], ["M9", 360.0, 7.86], ["M9", 360.0, 10.36], ["M9", 360.0, 12.86], ["M9", 360.0, 15.36], ["M9", 360.0, 17.86], ["M9", 363.0, 7.86], ["M9", 363.0, 10.36], ["M9", 363.0, 12.86], ["M9", 363.0, 15.36], ["M9", 363.0, 17.86], ["M9", 366.0, 7.86], ["M9", 366.0, 10.36], ["M9", 366.0, 12.86], ["M9", 366.0, 15.36], ["M9", 366.0, 17.86],
  ["M9", 354.0, 57.86], ["M9", 354.0, 60.36], ["M9", 354.0, 62.86], ["M9", 354.0, 65.36], ["M9", 354.0, 67.86], ["M9", 357.0, 57.86], ["M9", 357.0, 60.36], ["M9", 357.0, 62.86], ["M9", 357.0, 65.36], ["M9", 357.0, 67.86], ["M9", 360.0, 57.86], ["M9", 360.0, 60.36], ["M9", 360.0, 62.86], ["M9", 360.0, 65.36], ["M9", 360.0, 67.86], ["M9", 363.0, 57.86], ["M9", 363.0, 60.36], ["M9", 363.0, 62.86], ["M9", 363.0, 65.36], ["M9", 363.0, 67.86], ["M9", 366.0, 57.86], ["M9", 366.0, 60.36], ["M9", 366.0, 62.86], ["M9", 366.0, 65.36], ["M9", 366.0, 67.86],
  ["M9", 354.0, 107.86], ["M9", 354.0, 110.36], ["M9", 354.0, 112.86], ["M9", 354.0, 115.36], ["M9", 354.0, 117.86], ["M9", 357.0, 107.86], ["M9", 357.0, 110.36], ["M9", 357.0, 112.86], ["M9", 357.0, 115.36], ["M9", 357.0, 117.86], ["M9", 360.0, 107.86], ["M9", 360.0, 110.36], ["M9", 360.0, 112.86], ["M9", 360.0, 115.36], ["M9", 360.0, 117.86], ["M9", 363.0, 107.86], ["M9", 363.0, 110.36], ["M9", 363.0, 112.86], ["M9", 363.0, 115.36], ["M9", 363.0, 117.86], ["M9", 366.0, 107.86], ["M9", 366.0, 110.36], ["M9", 366.0, 112.86], ["M9", 366.0, 115.36], ["M9", 366.0, 117.86],
  ["M9", 354.0, 157.86], ["M9", 354.0, 160.36], ["M9", 354.0, 162.86], ["M9", 354.0, 165.36], ["M9", 354.0, 167.86], ["M9", 357.0, 157.86], ["M9", 357.0, 160.36], ["M9", 357.0, 162.86], ["M9", 357.0, 165.36], ["M9", 357.0, 167.86], ["M9", 360.0, 157.86], ["M9", 360.0, 160.36], ["M9", 360.0, 162.86], ["M9", 360.0, 165.36], ["M9", 360.0, 167.86], ["M9", 363.0, 157.86], ["M9", 363.0, 160.36], ["M9", 363.0, 162.86], ["M9", 363.0, 165.36], ["M9", 363.0, 167.86], ["M9", 366.0, 157.86], ["M9", 366.0, 160.36], ["M9", 366.0, 162.86], ["M9", 366.0, 165.36], ["M9", 366.0, 167.86],
  ["M9", 354.0, 207.86], ["M9", 354.0, 210.36], ["M9", 354.0, 212.86], ["M9", 354.0, 215.36], ["M9", 354.0, 217.86], ["M9", 357.0, 207.86], ["M9", 357.0, 210.36], ["M9", 357.0, 212.86], ["M9", 357.0, 215.36], ["M9", 357.0, 217.86], ["M9", 360.0, 207.86], ["M9", 360.0, 210.36], ["M9", 360.0, 212.86], ["M9", 360.0, 215.36], ["M9", 360.0, 217.86], ["M9", 363.0, 207.86], ["M9", 363.0, 210.36], ["M9", 363.0, 212.86], ["M9", 363.0, 215.36], ["M9", 363.0, 217.86], ["M9", 366.0, 207.86], ["M9", 366.0, 210.36], ["M9", 366.0, 212.86], ["M9", 366.0, 215.36], ["M9", 366.0, 217.86]
]
