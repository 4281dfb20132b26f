# Dogwood-DFE

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization coherent receiver.
A frequency-domain 2x2 butterfly with block-LMS taps removes the slow linear channel, and a
time-domain 2x2 decision-feedback filter removes the residual post-cursor interference. The block
is built in ASAP7 at 850 MHz as a top level, `dogwood_dfe`, that holds eight copies of one hardened
partition, `butterfly_partition`, each with six register-file macros (48 in all).

<img src="runs/partition_route_2.png" width="160" alt="routed partition">
<img src="runs/top_route_2.png" width="300" alt="routed top level">

**Status: not signed off.** `make signoff` from a clean checkout gives SIGNOFF PASS at both levels
(commits 224a989 and 2acffdc, run record Sign-off 2), but one of the project's own checks misses:
flat timing of the whole block, at the slow corner on the top's port paths. The partition's mutant
bar is also met only with its own bench, which the sign-off command does not count at a release.
Both levels are routed to GDS, with the plan's H-tree to the partitions and the power grid fed from
the bumps. The RTL is frozen at commit 0951f08. `signoff/pending` lists every miss with its figure.

## Targets and measured results

Figures are from the commits and runs named; the run records are under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup, slow corner, partition | 1.176 ns, WNS >= 0 | +69.9 ps (func and capture), shift +3.68 ns, TNS 0 | Sign-off 2, 224a989 |
| hold, fast corner, partition | WNS >= 0 | +10.8 ps | Sign-off 2, 224a989 |
| setup, slow corner, top | WNS >= 0 | +27.9 ps (func and capture), shift +4.58 ns, TNS 0 | Sign-off 2, 2acffdc |
| hold, fast corner, top | WNS >= 0 | +11.6 ps | Sign-off 2, 2acffdc |
| port register skew, top | 58.8 ps | 39.8 ps (slow), 40.8 ps (fast) | Sign-off 2, 2acffdc |
| flat timing, whole block | WNS >= 0 in every mode | setup -34.0 ps, hold -21.4 ps at the slow corner on port paths (open); fast corner +197.0 and +1.5 ps | Top route 2, `make flat-timing` |
| partition clock pins, H-tree | one wire length | within 0.4 ps at both corners | Top route 2 |
| throughput | 2 symbols/cycle, 1.7 GBd | 2.00 symbols/cycle, 1.70 GBd | bench `+test=workload`, af0d2a0 |
| bins to butterfly latency | at most 9 cycles | 8 cycles | bench `+test=workload` |
| memory BIST | 48 macros pass | 48 | bench `+test=bist` |
| partition outline | 1:1.5 at 52% | 63.45 x 95.04 um (6,030.3 um2), 57.2% of the core in cells after routing, 67.8% with taps and macros | Partition route 2, Sign-off 2 |
| top die, channels | two rows of four, channels at most 12 um | 420 x 225.72 um (94,802 um2), 11.88 um, 55.9% of the core | Top placement 2, Sign-off 2 |
| SLVT share | at most 25% | partition 1.8%, top 10.2% (placed) | Partition placement 2, Top placement 2 |
| static IR drop, partition | 0.75% | VDD 0.221%, VSS 0.213% at 16.81 mW (estimate) | Sign-off 2, 224a989 |
| static IR drop, top, bumps to partition pins | 1.40% | VDD 1.31%, VSS 1.36% at 143.12 mW (estimate) | Sign-off 2, 2acffdc |
| static IR drop at 1.25 times peak power | 19 mV per rail | VDD 13.4 mV, VSS 13.8 mV, top and partition added (estimate) | `make ir-maps`, Top route 2 and Partition route 2 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations at both levels (markers only in rules that stock blocks break: 20,739 partition, 210,409 top); LVS 0 shorts, 0 opens | Sign-off 2 |
| mutants, partition | 85% of 30, 70% of 20 in control | 93.3%, 95% with the partition's own bench (80%, 85% with the top's bench alone, which is what counts at a release) | bench 4dc21a7 |
| mutants, top | 85% of 30, 70% of 20 in control | 100%, 100% | Sign-off 2 |
| coverage | 90% of lines and branches | top 98.9% and 97.7%, partition 98.9% and 98.5% | CI, 9b1673c |
| scan chains | 36 chains, each flushed | 36 of 36 at the traced lengths (387 to 646 flops) | `make scan-shift`, 1b7ce0a |
| partition size | about 28,000 cells planned | 11,752 synthesized, 14,172 placed with scan, tree and repair | Partition synthesis 1, Partition route 2 |

The register files have a typical-only timing view and their power is the requirements' estimate,
so figures that rest on them (timing into and out of the macros, power, IR drop) are estimates.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, a four-state check after reset, the testbench with mutants
and coverage at both levels through the sign-off command, the partition's flow through placement
with the floorplan and scan check, early sign-off of both levels, and equivalence of the placed
partition netlist with its RTL. `.ci/run` installs what it needs and calls it.

Other targets: `make partition` (partition to GDS and views), `make top` (top to GDS),
`make signoff` (both levels from the sources, the sign-off command on each, then the project's own
checks, each with its verdict in `build/signoff/status`), `make flat-timing` (both netlists with
each instance's parasitics, every mode at both corners), `make scan-shift` (every chain of the final
netlists), `make ir-maps` (static drop at 1.25 times peak power from the last sign-off runs),
`make partition-equiv`, `make xcheck`, `make top-check`. Each project check has a `-fault` target
that shows it failing on a spoiled input.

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
| `tests/` | vector sets (`tests/cases/`), the four-state check, the scan shift bench and chain tracer |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock and report scripts |
| `tools/` | tool commands, synthesis script, equivalence, simulation, scan shift and flat timing includes |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures, report excerpts |
| `scripts/` | floorplan and scan check, flat timing, IR maps, CI driver |

## Closed and open

RTL freeze: the RTL is frozen at commit 0951f08. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Closed: the specification (`doc/interface.rst`), plan and review table; the reference model and
vector sets; the RTL of both levels; the top's testbench (twelve runs) and the partition's own bench
(seven runs), all passing; coverage at both levels in CI; constraints by mode; synthesis, floorplan,
placement, scan, clock tree (with the plan's H-tree at the top), routing and GDS of both levels;
hold, port register skew and static IR drop of the top; the sign-off command's whole run at both
levels, SIGNOFF PASS from a clean checkout; the scan shift simulation of the final netlists; IR maps
at 1.25 times peak power; CI.

Open, with their figures in `signoff/pending` and the run records:

- flat timing of the whole block misses at the slow corner on port paths (setup -34.0 ps, hold
  -21.4 ps, Top route 2). The clock balance is made on placement estimates, and in the layout
  tool's timing of the extracted layout, which the flat script uses, the block's mean clock arrival
  lies about 130 ps after the east output registers. The layout tool also reads long clock wires
  about 30 ps faster than sign-off at the fast corner. Runs that balanced on extraction prices
  closed flat timing but missed sign-off's hold by 3.5 ps on one endpoint (run record Top route 2).
- the partition's mutant bar is met with its own bench, which the sign-off command does not count at
  a release; with the top's bench alone it is 80% (run record Partition mutants)
