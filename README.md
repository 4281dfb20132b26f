# Dogwood-DFE

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization coherent receiver.
A frequency-domain 2x2 butterfly with block-LMS taps removes the slow linear channel, and a
time-domain 2x2 decision-feedback filter removes the residual post-cursor interference. The block
is built in ASAP7 at 850 MHz as a top level, `dogwood_dfe`, that holds eight copies of one hardened
partition, `butterfly_partition`, each with six register-file macros (48 in all).

<img src="runs/partition_route_2.png" width="160" alt="routed partition">
<img src="runs/top_route_3.png" width="300" alt="routed top level">

**Status: signed off, Release 1.0** (the commit whose message begins with "Release 1.0"). `make signoff` from a clean checkout gives SIGNOFF PASS at both levels, and
`signoff run --release` passes at both levels with nothing open (run record Sign-off 3: partition at
commit 1450ec2, top at commit 0162cd5; the partition's sources did not change between them). Every
project check passes: flat timing of the whole block in every mode at both corners, the clock spread
of the whole block, scan shift of all 36 chains, the four-state check, equivalence, the floorplan and
scan targets, the memory test on the final netlists, the IR maps and the hand-off views. The RTL is
frozen at commit 0951f08. `signoff/pending` is empty.

## Targets and measured results

Figures are from the runs named; the run records are under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, partition | 1.176 ns, WNS >= 0 | +69.9 ps (func and capture), shift +3.68 ns, TNS 0 | Sign-off 3 |
| hold, fast corner, partition | WNS >= 0 | +10.8 ps | Sign-off 3 |
| setup, slow corner, top | WNS >= 0 | +14.6 ps (func and capture), shift +4.63 ns, TNS 0 | Sign-off 3 |
| hold, fast corner, top | WNS >= 0 | +13.1 ps | Sign-off 3 |
| port register skew, top | 58.8 ps (cfg_clk 117.6 ps) | 26.6 ps slow, 9.6 ps fast (cfg_clk 73.4 ps) | Sign-off 3 |
| flat timing, whole block | WNS >= 0 in every mode, slow and fast | setup +14.6 ps slow, hold +10.8 ps fast, on sign-off's netlists and extraction | Sign-off 3, `make flat-timing` |
| clock spread, whole block | every register and port register within 58.8 ps of the block mean; no clock net over 1.5 kohm | 35.5 ps slow, 10.9 ps fast; 1.25 kohm | Sign-off 3, `make clock-spread` |
| throughput | 2 symbols/cycle, 1.7 GBd | 2.00 symbols/cycle, 1.7007 GBd | Sign-off 3 |
| bins to butterfly latency | at most 9 cycles | 8 cycles | Sign-off 3 |
| memory BIST | 48 macros pass | 48 on the RTL and on the final netlists of both levels | Sign-off 3, `make bist-final` |
| partition outline | 1:1.5, die area 5,900 to 6,031 um2 | 63.45 x 95.04 um (6,030.3 um2), 67.8% of the core with taps and macros | Sign-off 3 |
| top die, channels | at most 94,803 um2, channels at most 12 um | 420 x 225.72 um (94,802.4 um2), channels 11.88 um, 55.7% of the core | Sign-off 3 |
| SLVT share | at most 25% | partition 0.4%, top 8.8% of placed cells | final DEFs of Sign-off 3 |
| static IR drop, partition | 0.75% | VDD 0.221%, VSS 0.222% at 20.15 mW (estimate) | Sign-off 3 |
| static IR drop, top, bumps to partition pins | 1.40% | VDD 1.22%, VSS 1.30% at 169.7 mW (estimate) | Sign-off 3 |
| static IR drop at 1.25 times peak power | 19 mV per rail | VDD 12.6 mV, VSS 13.3 mV, top and partition added (estimate) | Sign-off 3, `make ir-maps` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations at both levels (markers only in rules that stock blocks break); LVS clean | Sign-off 3 |
| mutants, partition, its own bench | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | Sign-off 3, Partition mutants |
| mutants, top | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | Sign-off 3 |
| coverage | 90% of lines and branches | top 98.9% and 97.7%, partition 98.9% and 99.0% | Sign-off 3 |
| scan chains | 36 chains, each flushed | 36 of 36 on the final netlists | Sign-off 3, `make scan-shift` |
| size | estimates: about 28,000 cells a partition, about 18,000 of the top's own, 46,000 unique, 242,000 placed in the block | partition 11,734 synthesized and 14,172 placed; top 19,809 and 33,444; 47,616 unique placed; the whole block 146,820 placed cells and 48 register files. The estimates came before the RTL: the multipliers and the carry-save tree map to fewer, larger ASAP7 cells, and the register files are macros (plan, section Size parameter) | Sign-off 3, Top route 3 |

The register files have a typical-only timing view and their power is the requirements' estimate,
so figures that rest on them (timing into and out of the macros, power, IR drop) are estimates.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, a four-state check after reset, the testbenches with mutants
and coverage at both levels through the sign-off command, the partition's flow through placement
with the floorplan and scan check, early sign-off of both levels, and equivalence of the placed
partition netlist with its RTL. `.ci/run` installs what it needs and calls it.

Other targets: `make partition` (partition to GDS and views), `make top` (top to GDS),
`make signoff` (both levels from the sources, the sign-off command on each, then the project's own
checks, each with its verdict in `build/signoff/status`; `SIGNOFF_ARGS='--record'` renews the
recorded figures), `make flat-timing` and `make clock-spread` (both netlists with each instance's
parasitics, from the sign-off runs with `FLAT_SIGNOFF=build/signoff`), `make clock-extraction-compare`,
`make scan-shift`, `make bist-final`, `make ir-maps`, `make handoff` (the chip owner's views in
`build/handoff`, with their check), `make partition-equiv`, `make xcheck`, `make top-check`. Each
project check has a `-fault` target that shows it failing on a spoiled input.

Tools: the machine's `signoff` command is the sign-off, and only its SIGNOFF PASS counts. The
synthesis, layout, simulation and equivalence tools, their versions and which step each runs are
in `tools/README.rst`. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and the
ASAP7 platform come with the machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register files' models |
| `tb/` | self-checking top-level testbench, and the partition's own bench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | vector sets, the four-state check, the scan shift bench and chain tracer, the memory test on netlists |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock distribution and balance, routing ECO, report scripts |
| `tools/` | tool commands, synthesis script and the includes and hooks that name a tool |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, pending list |
| `doc/` | plan, interface specification, design review, integration notes for the chip owner |
| `runs/` | run table, run records, layout pictures, report excerpts, recorded sign-off figures |
| `scripts/` | floorplan, flat timing, clock spread, hand-off and IR map scripts, cell composition, CI driver |

## Closed and open

RTL freeze: the RTL is frozen at commit 0951f08. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Closed: the specification, plan and review table (with the independent review of the top's clock
distribution and its disposition); the reference model and vector sets; the RTL of both levels; the
top's testbench and the partition's own bench, all passing; coverage and mutants at both levels
with each level's own bench; constraints by mode; synthesis, floorplan, placement, scan, the top's
clock distribution with one clock balance over the whole block, routing with a scripted hold ECO, and
GDS of both levels; the whole sign-off and the release run at both levels; flat timing and the clock
spread of the whole block; the memory test on the final netlists; the hand-off views; CI.

Open:
- finding B6 of the design review: a register's clock arrival on sign-off's extraction differs from
  the flow's by up to 5.6 ps on the rebuilt tree, against the plan's bound of 5 ps (25 ps on the old
  tree). It is nearly common to the block, and sign-off and flat timing pass on sign-off's own
  extraction (run record Top route 3).
- two limitations of the clock distribution script from the independent review (R-C7, R-C8): a clock
  gate in the west region and a partition view of the wrong corner would not be balanced; the clock
  spread check would fail such a layout.
- DRC runs on the sign-off command's sample of 194 of the top's 966 windows.
