# Dogwood-DFE

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization coherent receiver.
A frequency-domain 2x2 butterfly with block-LMS taps removes the slow linear channel, and a
time-domain 2x2 decision-feedback filter removes the residual post-cursor interference. The block
is built in ASAP7 at 850 MHz as a top level, `dogwood_dfe`, that holds eight copies of one hardened
partition, `butterfly_partition`, each with six register-file macros (48 in all).

<img src="runs/partition_route_2.png" width="160" alt="routed partition">
<img src="runs/top_place_2.png" width="300" alt="placed top level">

**Status: not signed off.** Both levels are routed to GDS. The partition's last whole sign-off run
ended SIGNOFF OPEN with one pending item (the mutant bar). The top has had partial sign-off runs
(timing, power and IR, routing and decks), not a whole one, and misses hold by 1.3 ps, port skew and
static IR drop. Every miss stands in `signoff/pending` with its figure. The RTL is not frozen yet.

## Targets and measured results

Figures are from the commits and runs named; the run records are under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slow corner, partition | 1.176 ns, WNS >= 0 | +69.9 ps (func and capture), shift +3.68 ns | Partition route 2, sign-off, 47e228a |
| hold, fast corner, partition | WNS >= 0 | +10.8 ps | Partition route 2, sign-off, 47e228a |
| setup, slow corner, top | WNS >= 0 | +24.2 ps (every mode) | Top route 1, partial sign-off, 2c156f2 |
| hold, fast corner, top | WNS >= 0 | -1.3 ps on 2 of 6,113 endpoints (open) | Top route 1 |
| port register skew, top | 58.8 ps | 66.0 ps (open) | Top route 1 |
| throughput | 2 symbols/cycle, 1.7 GBd | 2.00 symbols/cycle, 1.70 GBd | bench `+test=workload`, af0d2a0 |
| bins to butterfly latency | at most 9 cycles | 8 cycles | bench `+test=workload` |
| memory BIST | 48 macros pass | 48 | bench `+test=bist` |
| partition outline | 1:1.5 at 52% | 63.45 x 95.04 um, 57.2% after routing | Partition route 2 |
| top die, channels | two rows of four, channels at most 12 um | 420 x 225.72 um, 11.88 um | Top placement 2 |
| SLVT share | at most 25% | partition 1.8%, top 10.2% (placed) | Partition placement 2, Top placement 2 |
| static IR drop, partition | 0.75% | VDD 0.221%, VSS 0.213% (estimate) | Partition route 2, sign-off |
| static IR drop, top, bumps to partition pins | 1.40% | VDD 2.37%, VSS 2.55% (open, estimate) | Top route 1, `--only ir,power` |
| DRC, LVS | no class of error beyond a stock block's | partition and top clean | Partition route 2, Top route 1 |
| mutants, partition | 85% of 30, 70% of 20 in control | 80%, 85% (open) | bench af0d2a0 |
| mutants, top | 85% of 30, 70% of 20 in control | 100%, 100% | bench af0d2a0 |
| partition size | about 28,000 cells planned | 11,752 synthesized, 14,172 placed with scan, tree and repair | Partition synthesis 1, Partition route 2 |

The register files have a typical-only timing view and their power is the requirements' estimate,
so figures that rest on them (timing into and out of the macros, power, IR drop) are estimates.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, a four-state check after reset, the testbench with mutants
at both levels through the sign-off command, the partition's flow through placement with the
floorplan and scan check, early sign-off of both levels, and equivalence of the placed partition
netlist with its RTL. `.ci/run` installs what it needs and calls it.

Other targets: `make partition` (partition to GDS and views), `make top` (top to GDS),
`make signoff` (both levels from the sources, the sign-off command on each, then the project's own
checks), `make partition-equiv`, `make xcheck`, `make top-check`.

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

## Closed and open

Closed: the specification (`doc/interface.rst`), plan and review table; the reference model and
vector sets; the RTL of both levels; the testbench (twelve runs, all passing); constraints by mode;
synthesis, floorplan, placement, scan, clock tree, routing and GDS of both levels; the partition's
whole sign-off except the mutant bar; CI.

Open, with their figures in `signoff/pending` and the run records:

- partition mutants at 80% of the draw (85% needed); the survivors that the top's ports cannot reach
  are listed in the run record Partition mutants
- top hold at the fast corner (-1.3 ps), port register skew (66 ps against 58.8), static IR drop
  (2.4 to 2.5% against 1.40%), and a whole sign-off run of the top
- the H-tree of the plan (the top's tree is the tree builder's, with buffers that balance the
  partition pins within 19 ps), flat timing across the hierarchy, the scan shift simulation of the
  final netlists, IR maps at 1.25 times peak power, coverage in CI and the RTL freeze
