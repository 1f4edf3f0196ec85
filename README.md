# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level routed, release 1.0](runs/rsq_route.png)

![partition after its ECO stage, clean-4](runs/rsq_part_eco.png)

The design is **not signed off as a whole**. The partition is: `rsq_part` ends in **SIGNOFF PASS** on the build of `clean-4`, a `make signoff THREADS=8` from a clean checkout of commit 85d48c0 whose partition stages, synthesis to the ECO stage, ran at that commit; the run was stopped at the top's tree stage, where the timing views of the ECO stage were found written with ideal clocks, and continued in the same build folder at commit b2b458b, which changes only the view script (`runs/closure_4.rst`). The top is open: its ECO stage, now the hand-off stage of both levels, stopped on a pin without access points (`DRT-1231`) in the top's detailed route, and its retry in the same session stayed at 482 violations, so `make signoff` ended before any `signoff` run. The partition's run was started by hand on that build (`runs/signoff_rsq_part.txt`); the top's figures below come from its routed `6_final` and are the flow's own or a `signoff --only timing` run, not a full sign-off.

- `rsq_part`: SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt, levels and faults not applicable). Setup +10.7 ps at SS, hold +0.6 ps at FF, port registers within 46.8 ps of the mean clock arrival against 58.8 ps, clock-pin slew 46.4 ps, no slew violation, static drop 0.62%, power 38.8 mW.
- `rsq`: open. `signoff run --only timing` (also clocks and sdc) on its routed `6_final` of `clean-4`: setup -90.7 ps at SS in `func` on one path, `scan_in[26]` into `u_part3/scan_in[2]`, since the partition's view carries the scan input's setup arc in every mode; hold -1.4 ps at FF on 2 endpoints (`u_xbar.input_data` into `lane_data`); slew over 200 ps on 4 pins up to 226.7 ps; clocks pass. The trial top `eco-top-a`, on the `part-reread` partition's views, passed sign-off's slack, electrical and clocks checks after its ECO stage.
- Own checks (cell list, floorplan, scan shift, four-state, views, flat timing) were not run on `clean-4`; their last figures are those of release 1.0.

Release 1.0 (tag `release-1.0`, `runs/release_1_0.rst`) remains the last release and the last complete run of both levels; its figures are in `runs/release_1_0.rst` and `doc/integration.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part +10.7 ps; rsq +62.1 ps in release 1.0 | `clean-4`, `release-1.0` |
| hold at SS, TT and FF | no violation | rsq_part +0.6 ps at FF; rsq -1.4 ps at FF (flow, `6_final`) | `clean-4` |
| clock-pin slew at TT | 60 ps | rsq_part 46.4 ps; rsq 36.4 ps in release 1.0 | `clean-4`, `release-1.0` |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 46.8 ps; rsq 49.8 ps in release 1.0 | `clean-4`, `release-1.0` |
| data pin slew | 200 ps | rsq_part passes; rsq 249.3 ps on 8 pins in release 1.0 | `clean-4`, `release-1.0` |
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized | `clean-4` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,273 synthesized | `release-1.0` |
| cells off the approved list | none | none in release 1.0's netlists; not run on `clean-4` | `release-1.0` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `clean-4`, `release-1.0` |
| static IR drop | 1.5% a level | rsq_part 0.62%; rsq 0.83% on VDD and 0.68% on VSS in release 1.0 (estimates: typical-only SRAM views) | `clean-4`, `release-1.0` |
| power on the workload at TT | | rsq_part 38.8 mW; rsq 211.7 mW with the four partitions in release 1.0 (estimates: typical-only SRAM views) | `clean-4`, `release-1.0` |
| DRC, LVS | clean | rsq_part clean; rsq clean in release 1.0 | `clean-4`, `release-1.0` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `clean-4`, `release-1.0` |
| mutants | 85% of 30, 70% of 20 in control logic | rsq_part 86.7% and 95%; rsq 93.3% and 95%; every survivor is recorded in `runs/mutants.rst` | `clean-4`, `release-1.0` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The later passes made no RTL change: the reset registers are kept apart by a synthesis setting, and every other change lies in the flow and the checks. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed in this pass, on the partition: every miss of release 1.0 and of the trial `part-reread` (setup, output setup, input hold, slew and port skew). The scripted ECO stage is now the last stage of both levels and mends on the extracted wires of the routed database: slew by a buffer halfway along a net, late port registers by a clock buffer of their own fed from the net of their path nearest the mean arrival, hold one buffer at a time, and setup by `repair_timing` on the extracted parasitics, and it routes only the nets that it changed (`runs/closure_4.rst`, `doc/plan.rst`). The timing views of a `7_eco` database are written with propagated clocks (they were ideal at first, which `clean-4` showed at the top's tree stage).

Open:

- `rsq`: the top's ECO stage stopped on a pin without access points (`DRT-1231`, `u_xbar.gen_lane[1].lane_data[145]_reg/SI`) on a net that it had not touched; taking up that cell's nets and routing again in the same session left 482 violations. The retry in a fresh session from a saved database, as the tool's notes advise, is not built. Until it is, the top has no hand-off database and no sign-off run on this commit (`signoff/pending`).
- Own checks and the views were not run on `clean-4`.
- The partition's gated buffer words span the SRAM row, because their registers follow the SRAM's read-data pins, and the tree builder moves each word's clock gate to the centre of its registers, beside the SRAMs; their late port registers are mended at the ECO stage, not by the tree's structure (`runs/closure_4.rst`).
- The partition's hold at FF ends 0.6 ps above zero in sign-off, on a scan hop; flat timing counted hold inside a block a few picoseconds worse than the block alone.
- The top's `scan_in[26]` path into `u_part3/scan_in[2]` misses setup by 90.7 ps at SS in `func` with the `7_eco` partition views, where release 1.0 met top setup by 62.1 ps; not analysed.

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

## Build and hand-off

`make signoff` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `7_eco`: the routed database after the scripted ECO stage), in about two hours and a half on 15 cores, writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`flow/lib/eco_stage.tcl`, `doc/plan.rst`) mends, on the extracted wires of `6_final`, the last slew, port-clock, hold and setup misses, and routes only the nets that it changed.
