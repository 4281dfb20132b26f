# Dogwood-DFE

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization coherent receiver.
A frequency-domain 2x2 butterfly with block-LMS taps removes the slow linear channel, and a
time-domain 2x2 decision-feedback filter removes the residual post-cursor interference. The block
is built in ASAP7 at 850 MHz as a top level, `dogwood_dfe`, that holds eight copies of one hardened
partition, `butterfly_partition`, each with six register-file macros (48 in all).

<img src="runs/partition_route_2.png" width="160" alt="routed partition">
<img src="runs/top_place_1.png" width="300" alt="placed top level">

**Status: not signed off.** The partition is routed to GDS and has had whole sign-off runs; the top
level is placed but not routed. Open items are listed below and in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk, slow corner setup, partition | 1.176 ns, WNS >= 0 | +66.3 ps (sign-off, func, SS) | runs/partition_signoff_1.rst, RTL ae2892c |
| hold, fast corner, partition | WNS >= 0 | +9.1 ps (sign-off, FF) | runs/partition_signoff_1.rst |
| core_clk, placed setup, top | within 5% (-59 ps) | -695 ps (first placement) | runs/top_place_1.rst |
| throughput | 2 symbols/cycle, 1.7 GBd | 2.00 symbols/cycle, 1.70 GBd | bench `+test=workload`, commit 0b3f597 |
| bins to butterfly latency | at most 9 cycles | 8 cycles | bench `+test=workload` |
| memory BIST | 48 macros pass | 48 | bench `+test=bist` |
| partition outline | 1:1.5 at 52% | 63.45 x 95.04 um, 55.3% placed | runs/partition_place_2.rst |
| top die, channels | two rows of four, channels at most 12 um | 420 x 225.72 um, 11.88 um | runs/top_place_1.rst |
| SLVT share | at most 25% | 1.8% (partition, placed) | runs/partition_place_2.rst |
| static IR drop, partition | 0.75% | 0.22% (estimate: typical-only register file views) | runs/partition_signoff_1.rst |
| static IR drop, top | 1.40% | not run | |
| DRC, LVS | clean | partition clean; top not run | runs/partition_signoff_1.rst |

Figures rest on the register files' typical-only timing views and the SRAM power estimates of the
requirements, so they are estimates where those models matter.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, a four-state check after reset, the testbench with mutants
at both levels through the sign-off command, the partition's flow through placement with the
floorplan and scan check, early sign-off of both levels, and equivalence of the placed partition
netlist with its RTL. `.ci/run` installs what it needs and calls it.

Other targets: `make partition` (partition to GDS and views), `make top` (top through placement),
`make partition-equiv`, `make xcheck`.

Tools: the machine's `signoff` command is the sign-off, and only its SIGNOFF PASS counts. The
synthesis, layout, simulation and equivalence tools, their versions and which step each runs are
in `tools/README.rst`. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and the
ASAP7 platform come with the machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register files' models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | vector sets (`tests/cases/`), the four-state check |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock and report scripts |
| `tools/` | tool commands, synthesis script, equivalence and simulation includes |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `scripts/` | floorplan and scan check, CI driver |

## Open items

See `signoff/pending` for sign-off misses with their figures.
