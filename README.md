# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level routed, run route-top-1](runs/rsq_route.png)

The design is **not signed off**. Both levels are routed, streamed to GDS and have been through a whole `signoff` run, the partition's on its routed database and the top's on its first routed pass. Neither run ends in SIGNOFF PASS.

- `rsq_part` (run `final-part-2`, commit 889f3ff): `signoff` ends OPEN, 24 checks pass (DRC, LVS, equivalence, gate-level simulation, coverage, mutants, IR drop 0.50% among them), and slack, clocks and electrical fail by small margins: output setup -5.5 ps at SS, hold -19.8 ps at FF on 61 scan hops, clock-pin slew 88 ps at TT on 2 registers, 3 port registers up to 67.9 ps from the mean clock arrival, and 13 data pins over the slew limit. Three rounds of the scripted ECO stage (`make eco-rsq_part`) routed clean but none beat these figures (`runs/eco_part.rst`), so the partition is handed off from `6_final`.
- `rsq` (run `route-top-1`, commit 889f3ff): routed with no timing repair after global routing, on purpose, to see every class of violation. `signoff` ends FAIL with 22 checks passing (DRC deck, LVS, equivalence, gate-level simulation, coverage, mutants, clocks among them): setup -163 ps at SS (the reset fan-out to `u_part0`), hold down to -104 ps at TT on 2,333 endpoints, mostly the partition cell buses into `u_xbar.input_data`, 4 M4 spacing violations that the router reports between the stacked table SRAMs (the DRC deck passes), static drop 1.86% against 1.5%, and 5 pins over the slew limit. Its structure and crossings checks failed on two configuration entries, the ignored write strobes and the reset synchronizers, which are now listed; a run of those two checks alone then passed. Its clock tree puts the top's registers 683 ps into the tree at SS, behind the partitions' 350 ps, which is the cause of most of the hold misses (`runs/route_top.rst`).
- The project's flat timing of both routed netlists (`make check-flat-timing`, run at 889f3ff) meets the release loop (+270 ps at SS) and fails hold from the partitions' cell registers to the top (-161.5 ps at SS) and setup of the reset fan-out to the partitions (-191 ps at SS).

The figures below come from the runs named in `runs/runs.rst`; the bench figures from the `signoff` runs of both levels at commit 889f3ff.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part -5.5 ps routed (output `head_version[1]`); rsq -163.3 ps routed, no repair | `signoff rsq_part`, `signoff rsq` |
| hold at SS, TT and FF | no violation | rsq_part -19.8 ps at FF (61 scan hops); rsq -104 ps at TT (2,333 endpoints) | `signoff rsq_part`, `signoff rsq` |
| clock-pin slew at TT | 60 ps | rsq_part 88 ps on 2 registers; rsq passes | `signoff rsq_part`, `signoff rsq` |
| throughput | 1.99 cells a cycle | 2.00 | bench `workload` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized, 23,022 logic cells after layout | `synth-part-skid2`, `signoff rsq_part` |
| top size | about 17,000 cells | 22,274 synthesized (31% over), 19,763 logic cells after layout | `synth-top`, `signoff rsq` |
| cells off the approved list | none | none in either synthesized or routed netlist | `make check-cells` |
| SLVT share | 28% of cells per level | rsq_part 5.4% and rsq 5.7% of logic cells, routed | `make check-cells` at 889f3ff |
| partition utilization | 52% | 53.1% placed, 65.2% routed with the hold buffers | `place-part`, `final-part-2` |
| outline | about 3:1, long edge north | 565.06 x 172.53 um, 3.28:1 | `place-top` |
| top channels | at most 12 um | 8.64 um | `place-top` |
| static IR drop | 1.5% a level | rsq_part 0.50%; rsq 1.86% (estimates: typical-only SRAM views) | `signoff rsq_part`, `signoff rsq` |
| DRC, LVS | clean | rsq_part clean; rsq DRC deck and LVS clean, 4 spacing violations left by the router | `signoff rsq_part`, `signoff rsq` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `signoff rsq_part`, `signoff rsq` |
| mutants | 26 of 30, 14 of 20 in control logic | rsq_part 26 and 19; rsq 28 and 19 | `signoff rsq_part`, `signoff rsq` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The routed runs of both levels call for no RTL change: their misses lie in the clock trees, the hold repair, the top's floorplan and grid, and one synthesis result. Synthesis merged the four partition reset registers with `out_credit_ready_reg`, which hold the same value, and the merged register misses setup to the far partitions' reset pins; keeping them apart is a synthesis setting. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is open

- The top's clock tree: the top's `core_clk` registers sit 683 ps into the tree at SS behind partitions whose own insertion is 350 ps, so hold at the partition boundary needs about 50 ps of buffers on most paths, and the top's first pass is routed without timing repair. The flow now gives each table SRAM's clock pin a buffer of its own and repairs timing after global routing; a trial of that stopped at global route met hold at both corners (+1.4 ps at FF) with -18.4 ps of setup at SS (run `gr-top-2`, not routed in detail). A shallower partition tree and a stronger trunk to the partitions' pins remain to be done (`runs/route_top.rst`).
- The reset fan-out from the top to the partitions misses setup by 163 ps at SS: synthesis merged the four partition reset registers into one (`out_credit_ready_reg`).
- The top's static drop (1.86%) and its 4 spacing violations where the table SRAMs stand in pairs.
- The partition's last misses (above), which three ECO rounds have not beaten (`runs/eco_part.rst`).
- The top is 31% over its planned size (`runs/sizing.rst`), and the routed top adds about 10,000 hold buffers.

Open items stand in `signoff/pending`, each with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model and SRAM models |
| `model/` | Murphi models of the release order (`make model`) |
| `flow/` | cell list, synthesis, constraints by mode, scan, floorplan, power grid, placement, clock tree and routing scripts per block |
| `check/` | the project's own checks: cell list compliance, floorplan targets, four-state simulation, scan shift and flat timing |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs rumur from Debian's packages. Everything is rebuilt under `build/`, which starts empty.

## Test

The test command, which CI runs through `.ci/run`:

    make -j 2 ci THREADS=6

It runs `signoff` on the RTL and bench of both levels (lock, design, bench), places the partition through the floorplan and placement checks, rejects the bad inputs of the project's own checks, and runs `signoff --early` on the placed partition and the synthesized top. `make signoff` is the whole rebuild and sign-off run, outside CI.
