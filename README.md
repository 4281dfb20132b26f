# Dogwood-DFE

Dogwood-DFE equalizes one 1.7 GBd digital subcarrier of a dual-polarization coherent receiver.
A frequency-domain 2x2 butterfly with block-LMS taps removes the slow linear channel, and a
time-domain 2x2 decision-feedback filter removes the residual post-cursor interference. The block
is built in ASAP7 at 850 MHz as a top level, `dogwood_dfe`, that holds eight copies of one hardened
partition, `butterfly_partition`, each with six register-file macros (48 in all).

<img src="runs/partition_route_2.png" width="160" alt="routed partition">
<img src="runs/top_route_3.png" width="300" alt="routed top level">

**Status: Release 1.5** (release commit aaf7e02, whose message begins with "Release 1.5 (cut TAP
read)", and f79cc7e, which makes `make signoff` build the patched partition's synthesis before its
sign-off; the commits after f79cc7e change documents only). Release 1.5
ends a `TAP` read of the active tap set that an early block start cuts off with SLVERR and data 0, where
releases 1.0 to 1.4 left such a read, and the AXI port with it, unanswered (interface, section Tap
readback). It is a change of release 1.3's partition in metal and vias alone: five spare gates and one
freed NOR2 are wired in by a change list of 21 pins, proved equal to the patched RTL before routing, and
13 nets are routed again on M2 to M5. Release 1.4's top carries the changed partition with its database,
DEF, netlist and parasitics byte for byte the same. `butterfly_partition_eco3` and `dogwood_dfe_eco3`
each give SIGNOFF PASS in a run that records its figures (29 and 30 passed; run record ECO 3), and every
project check of release 1.5 passes. The RTL change is `eco/tap_cut.patch`, and the partition bench's
`cut_read` run fails on release 1.3's RTL and passes on release 1.5's. Release 1.5 is signed off:
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit f79cc7e, with the locked limits
beside it, gave SIGNOFF PASS for all nine configurations of releases 1.0 to 1.5 and passed every
project check, 111 of 111 steps in 184 min, with the databases of releases 1.0 to 1.4 byte for byte
the same and release 1.5's equal to those of ECO 3 (Sign-off 7). `signoff/pending` is empty.

Release 1.4 was checked from a clean checkout of commit 4a2ee2e (Sign-off 6): all 86 steps passed in
118 min, with the databases of releases 1.0 to 1.3 byte for byte the same.

Release 1.3 was checked from a clean checkout of commit 4600c66 (Sign-off 5): all 58 steps passed in
100 min.

Release 1.2 was checked from a clean checkout of commit 2e2c339 (Sign-off 4): all 35 steps passed in
72 min. Release 1.1 was checked from a clean checkout of commit f95bd6d: all 24 steps passed in 107
min 20 s.

## Release 1.5 targets and measured results

Figures from the sign-off runs and project checks of run record ECO 3, made on the files of the release
commit; the release run is Sign-off 7, from a clean checkout of f79cc7e, which gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off of both levels | SIGNOFF PASS, then `--release` | partition SIGNOFF PASS, 29 passed; top SIGNOFF PASS, 30 passed (frozen, goals and levels among them), each with `--record`; release run: partition SIGNOFF PASS, 30 passed, top SIGNOFF PASS, 31 passed, lock 2 of 2 and record 14 of 14 and 20 of 20 | ECO 3, Sign-off 7 |
| a cut `TAP` read ends | within 32 beats, with SLVERR | `cut_read` fails on release 1.3's RTL (no answer by the watchdog) and passes on release 1.5's (SLVERR and data 0 two cycles after the early start) | ECO 3, `make eco3-cut-bench` |
| metal-only change of the partition | no cell added, removed, moved or resized; ports, pins, outline, clock tree, base layers, M6 and V5 unchanged | 0, 0, 0, 0; every frozen item 0 changes; 13 nets rerouted (goal at most 13) on M2 to M5 | ECO 3 |
| change list proved before routing | equal to the patched RTL | equivalent; the list one row short not equivalent | ECO 3, `make eco3-preroute-equiv` |
| untouched nets of the partition | release 1.3's | 32,201 components, 235 pins, both special nets and 16,289 nets equal | ECO 3, `make eco3-compare` |
| partition abstract | release 1.3's outline and pins | 63.45 x 95.04 um, 235 pins and 269 shapes equal | ECO 3, `make eco3-abstract` |
| the top | release 1.4's | database, DEF, netlist, parasitics and constraints byte for byte equal; GDS merged again | ECO 3, `make eco3-top-same` |
| setup, slow corner | WNS >= 0 in every mode | partition +45.8 ps, top +43.3 ps | ECO 3 |
| hold, fast corner | WNS >= 0 | partition +8.2 ps, top +11.1 ps | ECO 3 |
| port groups and loop | within 5 ps of release 1.4 | 18 rows, each +0.0 ps | ECO 3 |
| flat timing, whole block | WNS >= 0 | setup +40.86 ps slow, hold +8.61 ps fast | ECO 3 |
| static IR drop | partition 0.75%, top 1.40% | partition 0.234% / 0.358%, top 1.216% / 1.300% at 169.99 mW (estimates) | ECO 3 |
| memory BIST, scan shift | 48 macros; 36 chains | 48 of 48; 36 of 36 | ECO 3 |
| partition bench, mutants, coverage | 26 of 30, 14 of 20; 90% | 10 runs pass; 29 of 30, 19 of 20; lines 98.9%, branches 99.0% | ECO 3 |
| spare check | used spares as listed, the others with dont_touch | partition 5 used, 127 gates and tie cells and 11 tie nets keep dont_touch; top as release 1.4 | ECO 3 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (36 of 70 windows in the partition, 171 of 851 at the top), pins traced clean | ECO 3 |
| one `make signoff` from a clean checkout | every configuration and project check passes | 111 of 111 steps in 184 min (nine configurations) | Sign-off 7 |
| releases 1.0 to 1.4 | databases byte for byte the same | routed and final databases, final DEFs, netlists, parasitics and views of every earlier level equal before and after; release 1.5's equal to ECO 3's | Sign-off 7 |

## Release 1.4 targets and measured results

Figures from the sign-off run and project checks of run record ECO 2 (layout and checks at commit
027760b, recorded at 4a2ee2e); the release run is Sign-off 6, from a clean checkout of 4a2ee2e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the changed top | SIGNOFF PASS, then `--release` | SIGNOFF PASS, 30 passed (frozen, goals and levels among them) with `--record`; release run SIGNOFF PASS, 31 passed, lock 2 of 2, record 20 of 20 | ECO 2, Sign-off 6 |
| metal-only change | no cell added, removed, moved, resized or swapped; ports, pins, outline, clock tree, base layers and M7 to M9, V6 to V9 unchanged | 0, 0, 0, 0; every frozen item 0 changes; 47 nets rerouted (goal at most 47); masks M1 to M6, V1 to V5 touched | ECO 2 |
| change list proved before routing | equal to the new synthesis | equivalent (5 min 20 s); the list one row short not equivalent | ECO 2, `make eco2-preroute-equiv` |
| untouched nets | the same as release 1.3's | 41,348 nets, 166,103 components, 1,481 pins and the special nets equal; 47 changed for 47 touched | ECO 2, `make eco2-compare` |
| setup, slow corner | WNS >= 0 in every mode | +43.3 ps (func and capture; release 1.3 +43.4) | ECO 2 |
| hold, fast corner | WNS >= 0 | +11.1 ps (release 1.3 +11.2) | ECO 2 |
| loop, `time_error` ports, port groups | within 5 ps of release 1.3 | ports setup +0.3 ps, hold 0.0 ps; loop -0.1 ps, -0.0 ps; 14 rows within 5 ps | ECO 2, `make eco2-port-groups` |
| flat timing, whole block | WNS >= 0 | setup +40.86 ps slow, hold +8.47 ps fast | ECO 2 |
| port register skew; clock spread | 58.8 ps (cfg_clk 117.6 ps); 58.8 ps, 1.5 kohm | 13.2 / 12.5 ps (cfg_clk 76.0 ps); 38.8 / 17.3 ps, 1,250.4 ohm | ECO 2 |
| static IR drop; at 1.25 times peak power | 1.40%; 19 mV | VDD 1.216%, VSS 1.300% at 169.99 mW; 12.69 / 14.51 mV (estimates) | ECO 2 |
| scan shift | 36 chains, the used spare flop on its chain | 36 of 36; `spare_40_sdfh` flop 535 of 753 on chain 1 | ECO 2 |
| memory BIST on the final netlists | 48 macros | 48 | ECO 2 |
| bench | 12 runs within 40 s, on RTL and both netlists | 12 runs in 25.9 s; gate simulation 24 of 24 | ECO 2 |
| mutants and coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 20 of 20; lines 98.97%, branches 97.90%; eight hand-made hold mutants all caught | ECO 2 |
| monitor alone | a W = 10 window and the count's wrap at 2^16 windows, with hold | both pass in 103 s | ECO 2, `make monitor-bench` |
| one `make signoff` from a clean checkout | every configuration and project check passes | 86 of 86 steps in 118 min (seven configurations) | Sign-off 6 |
| releases 1.0 to 1.3 | databases byte for byte the same | routed databases and final DEFs of every earlier level, and release 1.3's final top database, equal before and after | Sign-off 6 |
| spare check | used spares as listed, unused ones as in release 1.3 with dont_touch | 22 used; 474 unused gates and tie cells and 39 tie nets keep dont_touch; 15 spoiled copies fail | ECO 2 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (171 of 851 windows), pins traced clean | ECO 2 |

## Release 1.3 targets and measured results

Release 1.3 is held to both levels' locked limits unchanged, to release 1.0's outline and pins at the
partition, and to the goal on the top's die area. Figures are from the run records Spare partition 1
and Spare top 1 (flow at commits d7c22b2 and 36ab97c, project checks at 0391e21) unless the row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off of both levels | SIGNOFF PASS, then `--release` | partition SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed (levels and goals among them); release runs SIGNOFF PASS for both, 29 and 30 passed, record 14 of 14 and 20 of 20, lock passed | Spare partition 1, Spare top 1, Sign-off 5 |
| one `make signoff` from a clean checkout | every configuration and project check passes | 58 of 58 steps in 100 min (six configurations) | Sign-off 5 |
| releases 1.0 to 1.2 | databases byte for byte the same | `5_2_route.odb` and `6_final.def` of the partition, release 1.0 and release 1.2, and release 1.1's `eco_4_route.odb` and `6_final.def`, equal before and after | Sign-off 5 |
| spare check | every synthesized logic cell in an area within 25 um of each kind; wiring, flops on chains | partition 12 groups, 11,635 cells, worst 21.1 um; top 45 groups, 22,155 cells, worst 23.4 um; every flop on a chain | Spare top 1 |
| partition outline and pins | release 1.0's | 63.45 x 95.04 um; the abstract's 235 pins (VDD and VSS among them) and 269 shapes equal to release 1.0's | Spare top 1, `make spares-partition-abstract` |
| die area of the top | at most 83,520 um2 | 83,516.4 um2 (370.00 x 225.72 um) | Spare top 1 |
| setup, slow corner | WNS >= 0 in every mode | partition +45.8 ps, top +43.4 ps (func and capture); shift +3.72 and +4.62 ns | Spare partition 1, Spare top 1 |
| hold, fast corner | WNS >= 0 | partition +8.0 ps, top +11.2 ps | Spare partition 1, Spare top 1 |
| flat timing, whole block | WNS >= 0 in every mode, slow and fast | setup +40.9 ps slow, hold +8.7 ps fast | Spare top 1, `make spares-top-flat-timing` |
| port register skew | 58.8 ps (cfg_clk 117.6 ps) | 13.2 ps slow, 12.6 ps fast (cfg_clk 76.0 ps) | Spare top 1 |
| clock spread, whole block | 58.8 ps from the block mean; 1.5 kohm driver to load | 38.9 ps slow, 17.3 ps fast; 1,250.4 ohm | Spare top 1 |
| static IR drop | partition 0.75%, top 1.40% | partition VDD 0.234%, VSS 0.358% at 20.11 mW; top VDD 1.216%, VSS 1.300% at 169.99 mW (estimates) | Spare partition 1, Spare top 1 |
| static IR drop at 1.25 times peak power | 19 mV per rail | VDD 12.69 mV, VSS 14.51 mV, top and partition added (estimate) | Spare top 1 |
| SLVT share | at most 25% | partition 0.8%, top 8.2% of placed cells | Spare top 1, floorplan and scan targets |
| signal and supply layers | partition M1 to M6; top signals to M7, M8 and M9 power only | MAX_ROUTING_LAYER M6 and M7, every signal pin at or below them; sign-off's routing check passes | Spare top 1 |
| scan shift | 36 chains, each flushed, with the spare flops | 36 of 36; chains 390, 391, 391, 391 in the partition and 752, 753, 753, 753 at the top | Spare top 1 |
| memory BIST on the final netlists | 48 macros | 48 | Spare top 1 |
| mutants and coverage | 26 of 30, 14 of 20; 90% | partition 29 of 30, 19 of 20, lines 98.9%, branches 99.0%; top 30 of 30, 20 of 20, lines 99.0%, branches 97.9% | Spare partition 1, Spare top 1 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (36 of 70 windows in the partition, 171 of 851 at the top), pins traced clean | Spare partition 1, Spare top 1 |
| throughput, latency | 1.7 GBd, at most 9 cycles | 1.7007 GBd, 8 cycles | Spare top 1 |

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| worst setup, top / partition | +15.6 / +69.9 ps | +43.4 / +45.8 ps |
| worst hold, top / partition | +10.8 / +10.8 ps | +11.2 / +8.0 ps |
| spare cells, top / each partition | 0 / 0 | 540 / 144 |
| top's standard cells | 4,503.2 um2 | 4,583.2 um2 |
| hold buffers, top / partition | 5,323 / 1,255 | 5,692 / 1,144 |
| top chains | 741, 742, 741, 742 in netlist order | 752, 753, 753, 753 by location |
| power at the workload | 170.43 mW | 169.99 mW |

## Release 1.2 targets and measured results

Release 1.2 is held to the top's locked limits unchanged and to its own goal on the die area. Figures
are from the run record Compact sign-off 1 (layout at commit a5c536d with the fix of 3663844, sign-off
configuration at ab89551) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the derivative | SIGNOFF PASS, then `--release` | SIGNOFF PASS, 29 passed (levels and goals among them); release run PASS, 29 passed, record 20 of 20 | Compact sign-off 1, Sign-off 4 |
| one `make signoff` from a clean checkout | every configuration and project check passes | 35 of 35 steps in 72 min (partition, releases 1.0, 1.1 and 1.2) | Sign-off 4 |
| die area | at most 83,520 um2 | 83,516.4 um2 (370.00 x 225.72 um), channels 11.88 um | Compact sign-off 1 |
| setup, slow corner | WNS >= 0 in every mode | +15.6 ps (func and capture), shift +4.59 ns, TNS 0 | Compact sign-off 1 |
| hold, fast corner | WNS >= 0 in every mode | +10.8 ps | Compact sign-off 1 |
| flat timing, whole block | WNS >= 0 in every mode, slow and fast | setup +15.3 ps slow, hold +9.8 ps fast | Compact sign-off 1, `make flat-timing` |
| port register skew | 58.8 ps (cfg_clk 117.6 ps) | 19.3 ps slow, 15.9 ps fast (cfg_clk 71.5 ps) | Compact sign-off 1 |
| clock spread, whole block | 58.8 ps from the block mean; 1.5 kohm driver to load | 26.2 ps slow, 22.3 ps fast; 1,252.6 ohm | Compact sign-off 1, `make clock-spread` |
| static IR drop, top | 1.40% | VDD 1.219%, VSS 1.303% at 170.43 mW (estimate) | Compact sign-off 1 |
| static IR drop at 1.25 times peak power | 19 mV per rail | VDD 12.60 mV, VSS 13.34 mV, top and partition added (estimate) | Compact sign-off 1, `make ir-maps` |
| SLVT share | at most 25% | 8.7% of the top's placed cells | Compact sign-off 1, floorplan and scan targets |
| signal and supply layers | signals at or below M7, M8 and M9 power only | MAX_ROUTING_LAYER M7 and every signal pin at or below M7 (floorplan targets); sign-off's routing check passes | Compact sign-off 1 |
| memory BIST on the final netlists | 48 macros | 48 | Compact sign-off 1, `make bist-final` |
| scan shift | 36 chains, each flushed | 36 of 36; top chains 741, 742, 741, 742 flops | Compact sign-off 1 |
| partition | release 1.0's views byte for byte | same files; the grid over every instance unchanged | Compact sign-off 1 |
| pins | release 1.0's edges, order and places (symbols with their fence) | every pin where the table generated from release 1.0's final DEF puts it, within half an M5 track; `symbols_*` 50 um west | Compact sign-off 1, `make compact-pins-check` |
| release 1.0's routed database | byte for byte the same | `5_2_route.odb` and `6_final.def` equal to commit f95bd6d's | Compact route 1 |
| mutants and coverage (the patched top's bench, locked) | 26 of 30, 14 of 20; 90% | 30 of 30, 20 of 20; lines 99.0%, branches 97.9% | Compact sign-off 1 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (171 of 851 windows), pins traced clean | Compact sign-off 1 |
| throughput, latency | 1.7 GBd, at most 9 cycles | 1.7007 GBd, 8 cycles | Compact sign-off 1 |

Area recovery against release 1.1 (run record Compact sign-off 1):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| die | 94,802.4 um2 | 83,516.4 um2 (-11,286 um2, -11.9%) |
| 32 copies on the chip | 3.034 mm2 | 2.673 mm2 |
| top's own standard cells | 4,601.4 um2 | 4,503.2 um2 |
| utilization of the core | 55.9% | 63.4% |
| utilization of the east region | 15.6% | 28.0% |
| hold buffers | 4,778 | 5,323 |
| power at the workload | 170.66 mW | 170.43 mW |
| worst setup, the loop | +27.9 ps | +15.6 ps |

## Release 1.1 targets and measured results

Release 1.1 is held to the top's locked limits unchanged and to the ECO's own goals. Figures are from
the run record ECO 1 (the ECO at commit a53224b, its sign-off configuration at 819432f, its sign-off and the project's checks on it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the changed top | SIGNOFF PASS | SIGNOFF PASS, 30 passed (frozen, goals and levels among them); release run PASS, 31 passed | ECO 1 |
| setup, slow corner, changed top | WNS >= 0 | +27.9 ps (func and capture), shift +4.62 ns, TNS 0 | ECO 1 |
| hold, fast corner, changed top | WNS >= 0 | +13.9 ps | ECO 1 |
| `time_error_*` ports and the loop against release 1.0 | at most 10 ps below, on sign-off's timer | ports setup +2.2 ps (123.3 to 125.4 slow), hold +1.9 ps (45.3 to 47.2 fast); loop setup +13.2 ps (14.6 to 27.9 slow), hold 0.0 ps (34.5 fast) | ECO 1, `make port-groups` |
| port register skew | 58.8 ps (cfg_clk 117.6 ps) | 27.8 ps slow, 10.0 ps fast (cfg_clk 73.4 ps) | ECO 1 |
| flat timing, whole block | WNS >= 0 in every mode, slow and fast | setup +27.6 ps slow, hold +10.8 ps fast | ECO 1, `make flat-timing` |
| clock spread, whole block | 58.8 ps from the block mean; 1.5 kohm driver to load | 36.9 ps slow, 9.7 ps fast; 1,252.6 ohm | ECO 1, `make clock-spread` |
| start registers' clock arrival (E1) | no existing leaf gains a sink | none does; arrivals move -1.4 to +6.4 ps slow, -0.8 to +3.1 ps fast (flow's extraction) | ECO 1 |
| scan shift | 36 chains, each flushed | 36 of 36; top chains 740, 742, 742, 742 flops (645 to 646 before) | ECO 1 |
| static IR drop, top | 1.40% | VDD 1.219%, VSS 1.296% at 170.66 mW (estimate; release 1.0 169.71 mW) | ECO 1 |
| static IR drop at 1.25 times peak power | 19 mV per rail | VDD 12.60 mV, VSS 13.29 mV, top and partition added (estimate) | ECO 1, `make ir-maps` |
| memory BIST on the final netlists | 48 macros | 48 | ECO 1, `make bist-final` |
| frozen start (ports, pins and their order, outline, placement) | unchanged but for listed removals | unchanged; 312 removed start cells listed | ECO 1 |
| cells added, moved, resized | at most 4,162 (1.5 times the monitor's 2,775), 0, 0 | 3,931, 0, 0; 312 removed, 5,130 nets rerouted | ECO 1 |
| first ECO synthesis (E2) | about 380 flops, 2,500 to 4,000 cells | 383 flops, 2,775 cells in the monitor's cones; top 22,541 cells | ECO 1 |
| mutants and coverage, patched top | 26 of 30, 14 of 20; 90% | 30 of 30, 20 of 20; lines 99.0%, branches 97.9%, none uncovered in the monitor | ECO 1 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations (194 of 966 windows), LVS clean | ECO 1 |
| throughput, latency | 1.7 GBd, at most 9 cycles | 1.7007 GBd, 8 cycles | ECO 1 |

## Release 1.0 targets and measured results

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
and coverage at both levels through the sign-off command, the patched top's bench with its mutants
and coverage, the partition's flow through placement with the floorplan and scan check, early
sign-off of both levels and of the ECO's synthesis, the compact derivative through placement with
its pin table, floorplan targets, region check and early sign-off (and each outline against the
other's targets), release 1.3's spare partition through placement with its floorplan targets, pin
table, spare check and its fault run and early sign-off, then through the rest of its flow to its
views, and the spare top through placement with its floorplan targets, pins, spare check and early
sign-off, release 1.4's patched top's bench with its mutants and coverage, its early sign-off and
the monitor's own bench, release 1.5's changed partition's bench with its mutants and coverage, its
early sign-off and the `cut_read` run on release 1.3's and release 1.5's RTL, the supply points' check of both bump arrays, and equivalence of the placed
partition netlist with its RTL. `.ci/run` installs what it needs and calls it.

Other targets: `make partition` (partition to GDS and views), `make top` (top to GDS),
`make eco-final` (release 1.1: the patch applied to a copy in `build/eco1/src`, its synthesis, and
the ECO's stages on release 1.0's routed top, each with its own database), `make compact`
(release 1.2: release 1.1's netlist laid out in the 370 um outline, to GDS and timing views in
`build/dogwood_dfe_compact`, with `compact-floorplan` to `compact-final` for each stage and
`compact-group-timing` for the worst slack by port group at a stage), `make spare-partition` and
`make spare-top` (release 1.3: both levels with spare cells, to GDS and views in
`build/butterfly_partition_spares` and `build/dogwood_dfe_spares`, with `spare-check` and
`spare-check-fault`, `project-checks-spare-partition`, `project-checks-spare-top`,
`spare-port-groups` and the group timing targets), `make eco2-final` (release 1.4: both patches
applied to a copy in `build/eco2/src`, its synthesis, and the metal-only stages on release 1.3's
final top in `build/eco2`, with `eco2-preroute-equiv`, `eco2-compare`, `eco2-reports`,
`monitor-bench`, `project-checks-eco2-layout` and `project-checks-eco2`), `make eco3-final` and
`make eco3-top` (release 1.5: the three patches applied to a copy in `build/eco3/src`, the patched
partition's synthesis, the metal-only stages on release 1.3's final partition in `build/eco3`, its
views, and release 1.4's top with its GDS merged again in `build/eco3/top`, with
`eco3-preroute-equiv`, `eco3-compare`, `eco3-reports`, `eco3-cut-bench`,
`project-checks-eco3-layout` and `project-checks-eco3`), `make signoff` (both
levels from the sources, the sign-off command on each, the project's own checks, then the ECO, its
sign-off and every project check on the changed top, then the derivative, its sign-off and every
project check on it, then release 1.3's two levels, each with its sign-off and every project check,
then release 1.4's change, its sign-off and every project check on the changed top, then release
1.5's change, the sign-off of both levels and every project check, each with its verdict in
`build/signoff/status`; `SIGNOFF_ARGS='--record'`
renews the recorded figures), `make flat-timing` and `make clock-spread` (both netlists with each instance's
parasitics, from the sign-off runs with `FLAT_SIGNOFF=build/signoff`), `make clock-extraction-compare`,
`make scan-shift`, `make bist-final`, `make ir-maps`, `make handoff` (the chip owner's views in
`build/handoff`, with their check), `make partition-equiv`, `make xcheck`, `make top-check`. Each
project check has a `-fault` target that shows it failing on a spoiled input.

Tools: the machine's `signoff` command is the sign-off, and only its SIGNOFF PASS counts. The
synthesis, layout, simulation and equivalence tools, their versions and which step each runs are
in `tools/README.rst`. OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and the
ASAP7 platform come with the machine. The ECO's register comparison calls the SMT solver `z3` (apt
package z3); CI does not run it.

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
| `signoff/`, `designs/` | sign-off configurations (release 1.1's is `dogwood_dfe_eco1`, release 1.2's `dogwood_dfe_compact`, release 1.3's `butterfly_partition_spares` and `dogwood_dfe_spares`, release 1.4's `dogwood_dfe_eco2`, release 1.5's `butterfly_partition_eco3` and `dogwood_dfe_eco3`), locked limits, the generated supply points of both bump arrays and frozen exceptions, design descriptions, pending list |
| `eco/` | release 1.1: the patch of RTL, model and bench, and the ECO's make include and scripts; release 1.4: the second patch, the change list, the metal-only stage's scripts (`hold_*`, `change_netlist.py`, `prune_wiring.py`), the monitor's bench and the make includes of the stage and its checks (`result_hold*.mk`, `monitor_bench.mk`); release 1.5: the third patch, the partition's change list and the make includes of its stages and checks (`tap_cut*.mk`) |
| `flow/dogwood_dfe_compact/`, `compact.mk` | release 1.2: the derivative's flow configuration, outline, partition and fence placement, pin table and its make include |
| `flow/butterfly_partition_spares/`, `flow/dogwood_dfe_spares/`, `spares*.mk` | release 1.3: the flow configurations of both levels with spare cells, the partition's pin table, and the make includes of their flows, spare check and project checks |
| `doc/` | plan, interface specification, design review, integration notes for the chip owner |
| `runs/` | run table, run records, layout pictures, report excerpts, recorded sign-off figures |
| `scripts/` | floorplan, flat timing, clock spread, hand-off and IR map scripts, cell composition, CI driver |

## Closed and open

RTL freeze: the RTL of release 1.0 is frozen at commit 0951f08. Release 1.1 changes it only through
the patch in `eco/`, for the error power monitor that the specification adds.

Closed in release 1.0: the specification, plan and review table (with the independent review of the
top's clock distribution and its disposition); the reference model and vector sets; the RTL of both
levels; the top's testbench and the partition's own bench, all passing; coverage and mutants at
both levels with each level's own bench; constraints by mode; synthesis, floorplan, placement, scan,
the top's clock distribution with one clock balance over the whole block, routing with a scripted
hold ECO, and GDS of both levels; the whole sign-off and the release run at both levels; flat timing
and the clock spread of the whole block; the memory test on the final netlists; the hand-off views;
CI.

Closed in release 1.1: the monitor's specification and plan section with their review (E1 to E5,
M1 to M9); the patch of RTL, reference model and bench, with the bench's `error_power` test passing
and the patched top's mutants and coverage at the release bars; the ECO as make stages on release
1.0's routed top (cones, port register buffers, placement in the east region, scan chains, the
monitor's clock branch, repair, routing, fill, GDS); its sign-off configuration with the frozen
table and goals; the sign-off and the release run of the changed top; every project check on the changed top (four-state check,
floorplan and scan targets, scan shift, flat timing, clock spread, port groups against release 1.0,
memory test, IR maps, hand-off views, frozen list, regions); CI with the patched top's bench.

Closed in release 1.2: the derivative's plan section with its outline rules and its review (F1 to
F5); the 370 um trial through global route before the outline was fixed, with the cause of Top
placement 1's 299 ps gap found and written down; the derivative's flow (outline, partition array and
fences, pin table, monitor in the east region) and its layout to GDS; the fix of the region step
that had moved registers to the clock pin, with release 1.0's database byte for byte the same; the
370 um bump array's supply points and their check; the derivative's sign-off configuration with the
die area goal and its recorded sign-off; every project check on the derivative (pin table, regions,
four-state check, floorplan and scan targets, scan shift, flat timing, clock spread, memory test, IR
maps, hand-off views) and each outline against the other's targets; `make signoff` with the
derivative after the three earlier configurations, run from a clean checkout with `--release` with
every step passing (Sign-off 4); CI with the derivative through placement; the synthesis tool's
message code moved into `tools/`.

Closed in release 1.3: the plan section on spare cells with its review (G1 to G6) and the
integration notes; the spare cell stage of both levels (groups over every area that holds logic,
planned inside the 25 um radius, gates and tie cells dont_touch, the flop on scan enable, the
ungated clock and a chain), with the stitch after global placement and buffers at the scan ports;
the spare partition on release 1.0's outline with its pins from a table of release 1.0's final DEF,
and the spare top on release 1.2's floorplan with the AXI and symbols fences' groups beside them and
the filter's clock tap at the fence's centroid; both levels to GDS and views and their sign-off
configurations, each with its recorded SIGNOFF PASS; the spare check with its fault run and the
spare lists of the hand-off; every project check on both levels, each asserting that it read the
spare partition, with a fault run given release 1.0's; `make signoff` with six configurations from
a clean checkout with every step passing (Sign-off 5); CI with the spare partition through its views
and the spare top through placement; the dead placement line `HOLD_SLACK_MARGIN = 10` dropped from
the top configurations, with their databases byte for byte the same.

Closed in release 1.4: the specification of `ERROR_POWER_HOLD` (interface, section Result hold)
with the firmware's sequence in the integration notes; the plan section with its review (H1 to H3);
the second patch of RTL, model, vectors and bench, with hold tests inside the bench's 12 runs and
the cut access under a `cfg_clk` reset, open since release 1.1; a bench of the monitor alone with a
W = 10 window and the count's wrap under hold; the change list of 100 pins on release 1.3's spares,
proved equal to the new synthesis before routing; the metal-only stage on release 1.3's final top
(dont_touch cleared on the used spares and tie nets only, 45 nets routed in a scratch session with
every other net special, two nets with M7 trunks pruned), the compare with its fault runs; the
sign-off configuration `dogwood_dfe_eco2` with its frozen table and goals, and its recorded SIGNOFF
PASS; every project check on the changed top, the spare check reading dont_touch from the final
database (open since release 1.3) and the hand-off marking the used spares; `make signoff` with
seven configurations; CI with the patched top's bench, its early check and the monitor's bench.

Closed in release 1.5: the `TAP` read that early block starts kept from its bin slot and that hung
the AXI port, now ended with SLVERR within 32 beats (interface, sections Tap readback, Register bus
and Errors and status at a glance; integration notes, Read latency), and twelve corrections of the
interface and integration notes; the plan section with its review (T1 to T7); the patch of the
partition's RTL; the partition bench's `cut_read` run, seen failing on release 1.3's RTL; the change
list of 21 pins on release 1.3's partition, proved equal to the patched RTL before routing; the
metal-only stage on release 1.3's final partition with its compare and fault runs, its views and the
abstract compare; release 1.4's top with the partition's GDS merged again, compared byte for byte;
both sign-off configurations with their recorded SIGNOFF PASS; every project check of the top on the
changed partition; `make signoff` with nine configurations from a clean checkout with every step
passing (Sign-off 7); CI with the changed partition's bench, its early
check and the `cut_read` run before and after.

Open:
- the spare check's spoiled copies of the changed partition are not run, because their fault list
  needs a used spare flop and release 1.5 uses none (ECO 3).
- the partition's mutant draw keeps two survivors, and no bench test kills them (ECO 3). Survivor 12
  stops the memory test's compare in its third element, whose reads a fault-free register file always
  passes; only a fault forced inside the partition shows it, which the sign-off refuses in a bench.
  Survivor 110 sticks the slot match of history slot 1's error timeout at 1; a proof of
  `update_control` alone, held to the interface's rule that `ERROR_OFFSET` changes only while no
  update is busy, found it equal to the design, and that proof is not in the repository.
- the partition bench's `cut_read` run and any other run added for release 1.5 live in
  `tb/partition_tb.sv` itself, the bench of releases 1.0 and 1.3, and are listed only in release
  1.5's design description (design review, finding T4).
- M6 and V5 are not frozen in release 1.4: the count's keep pins leave `net51731`, whose branch to
  them leaves its M7 trunk on M6, and pruning it takes off 5.6 um of M6 and two V5 cuts. No new wire
  is above M5, and M7 to M9 and V6 to V9 are unchanged (ECO 2).
- the change uses 21 gates against the plan's 10 to 20, because a net with wiring on M6 or above
  cannot take a load, and the positive request word bits, `reg_req_write` and the monitor's clear
  have M6 or M7 wiring. The monitor's inverted clear `_05552_` gained a 106.6 um branch on M4 and M5
  to reach the count (ECO 2).
- after release 1.4, 1,352 logic cells around the register access have no unused NAND2 within 25
  um, 914 no OR2, 883 no AND2 and 369 no NOR2; every other kind is still within 25 um everywhere
  (ECO 2).
- the project checks of release 1.4 hold the loop and port groups to at most 5 ps below release
  1.3, one-sided; every group moved by 0.3 ps at most.
- release 1.4's database is read from the spliced DEF, so it carries no route guides, and of the
  attributes that a DEF loses only dont_touch is put back; the layout stage's checks that no other
  pin moved and that the router kept the special shapes have not been seen to fail.
- the `cfg_clk` reset test cuts four writes, and all four took effect, so the bench's branch for a
  cut write that is dropped has not run. The monitor's bench shares the top bench's reference model
  of the monitor and does not check the module's reset.
- release 1.2's chains were stitched at the hook of the first global placement, which the flow skips
  when every pin is fixed, so they follow the netlist's order (its stitch report: west flops 2966,
  east flops 0) and cross the die many times. The layout passes every check and stays as it is.
  Release 1.3 stitches after global placement (Spare top 1).
- the spare partition's setup slack is 24 ps below release 1.0's (+45.8 against +69.9 ps), in the
  tap update's adder chains; that the fixed groups in the strip cause it, rather than another draw
  of the placer, is not shown (Spare partition 1).
- the top's AXI fence holds 97.7% of its area in release 1.3 (89.6% in release 1.2), so a later
  change in that fence has little room; its spare group stands beside it in the west region.
- the spare check reads DEFs, which do not carry dont_touch, so the spare gates' dont_touch is
  set by the flow but not checked; the reach is the Manhattan distance between cell centres, not a
  routed length.
- the hand-off's partition abstract is written with release 1.0's partition flow settings on a copy
  of the spare partition's database (the two configurations agree in every setting the abstract
  reads); the partition's parasitics carry no identity check of their own, and the netlist beside
  them is checked instead.
- the top's spare picture marks the top's own groups only; the partition's groups are inside its GDS.
- the start registers' clock arrivals moved by up to +6.4 ps (slow corner, flow's extraction), more
  than the plan's 1 ps for the new branch buffer's input alone, because the filter tap's net now
  reaches the branch at the middle of the monitor; the `time_error` ports and the loop kept their
  slack within the 10 ps bound (run record ECO 1).
- the ECO's own register comparison left 243 register inputs of the filter undecided within its
  solver's work limit and kept their release 1.0 logic; sign-off's equivalence of the final netlist
  with the new synthesis is the proof that covers them.
- releases 1.1 to 1.3 keep their bench: it simulates monitor windows up to W = 5, a W = 10 window
  and the count's wrap at 2^16 windows are checked in the model's self-tests only, and a `cfg_clk`
  reset between an access's acceptance and its access cycle is not simulated. Release 1.4's bench
  and the monitor's own bench cover them.
- finding B6 of the design review: a register's clock arrival on sign-off's extraction differs from
  the flow's by up to 5.6 ps on the rebuilt tree, against the plan's bound of 5 ps (25 ps on the old
  tree). It is nearly common to the block, and sign-off and flat timing pass on sign-off's own
  extraction (run record Top route 3).
- two limitations of the clock distribution script from the independent review (R-C7, R-C8): a clock
  gate in the west region and a partition view of the wrong corner would not be balanced; the clock
  spread check would fail such a layout.
- DRC runs on the sign-off command's sample of the top's windows: 194 of 966 in releases 1.0 and
  1.1, 171 of 851 in releases 1.2 and 1.3 (36 of 70 in the partition).
- the derivative's equivalence check proves all but 14 of its 10,667 compare points; those 14, in
  the monitor's square registers, rest on 20,000 random cycles (Compact sign-off 1).
- releases 1.0 to 1.2 place the filter's tap at the middle of the first box of the filter fence; in
  release 1.2 that fence is the east region less the access fence's notch, so the tap stands at the
  middle of its east part (347.5, 112.9 um). The trees met every bound (Compact route 1). Release 1.3
  places it at the centroid of the whole fence (341.3, 113.0 um), and the earlier releases keep theirs
  so that their databases stay the same.
- the cause of Top placement 1's gap rests on five placements at each setting; that the remaining
  mean difference of 127 ps follows the west fence's width is suggestive, not proven (Compact
  placement 1).
- CI takes release 1.2's derivative and release 1.3's spare top through placement with their checks,
  release 1.4's bench, early check and monitor bench, and release 1.5's bench, early check and
  `cut_read` run before and after (20 lanes, 15 min 55 s for all of CI on a clean clone of commit
  475eb4a with an empty home folder); their clock tree, routing, sign-off and project checks, and the layout stages of releases 1.4
  and 1.5, run only in `make signoff`, which takes 184 minutes from a clean checkout (Sign-off 7).
