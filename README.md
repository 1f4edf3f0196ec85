# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level routed, release 1.0](runs/rsq_route.png)

The design is **not signed off**. Release 1.0 is the hand-off: one `make signoff` from a clean checkout of commit 85fbfd9 rebuilt both levels from synthesis to GDS, wrote the views and ran `signoff` and the project's own checks, and `signoff run --release` then ran on each level (`runs/release_1_0.rst`). The commit that enters these figures is release 1.0 (tag `release-1.0`). Every check of function, equivalence, layout, DRC, LVS, power and static IR drop passes at both levels. Neither level ends in SIGNOFF PASS; the open items are small timing, slew and port-skew misses, each in `signoff/pending` with its figure and cause.

- `rsq_part`: setup -29.1 ps at SS on 8 outputs (`cell_valid`), hold -8.8 ps at FF on 121 input paths, `cell_valid_reg` 69.3 ps after the mean clock arrival against 58.8 ps, and 10 pins up to 220 ps of slew at SS against 200 ps. Clock-pin slew now passes.
- `rsq`: hold -13.3 ps at FF on 50 endpoints (the cell pipeline's input registers into the lane registers) and 8 pins up to 249 ps of slew at SS, besides the partition's own verdict. Setup (+62.1 ps at SS), clock-pin slew and port skew pass.
- Flat timing of both routed netlists, with the nets that cross a partition pin stitched from both levels' SPEF, meets the release loop (+140.8 ps at SS) and fails one of 28 boundary groups, hold at FF from `partition_reset_n[2]_reg` into `u_part2`, by 0.1 ps.

The table gives the figures of the release run; `runs/runs.rst` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part -29.1 ps (8 outputs); rsq +62.1 ps | `release-1.0` |
| hold at SS, TT and FF | no violation | rsq_part -8.8 ps at FF (121 input paths); rsq -13.3 ps at FF (50 endpoints); flat -0.1 ps at FF | `release-1.0` |
| clock-pin slew at TT | 60 ps | rsq_part 42.4 ps; rsq 36.4 ps | `release-1.0` |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 69.3 ps on 2 registers; rsq 49.8 ps | `release-1.0` |
| data pin slew | 200 ps | rsq_part 220.3 ps on 10 pins; rsq 249.3 ps on 8 | `release-1.0` |
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized | `release-1.0` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,273 synthesized | `release-1.0` |
| cells off the approved list | none | none in the synthesized or routed netlists; routed SLVT share 6.2% and 5.8% | `release-1.0` |
| partition utilization | 52% placed | 59.5% routed | `release-1.0` |
| hold buffers | | rsq_part 3,897; rsq 8,157 | `release-1.0` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `release-1.0` |
| static IR drop | 1.5% a level | rsq_part 0.63%; rsq 0.83% on VDD and 0.68% on VSS (estimates: typical-only SRAM views) | `release-1.0` |
| power on the workload at TT | | rsq_part 38.5 mW; rsq 211.7 mW with the four partitions (estimates: typical-only SRAM views) | `release-1.0` |
| DRC, LVS | clean | both levels clean | `release-1.0` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `release-1.0` |
| mutants | 85% of 30, 70% of 20 in control logic | rsq_part 86.7% and 95%; rsq 93.3% and 95%; every survivor is recorded in `runs/mutants.rst` | `release-1.0` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The later passes made no RTL change: the reset registers are kept apart by a synthesis setting, and every other change lies in the flow and the checks. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed in this pass: `make signoff` runs from a clean checkout (the first clean run stopped in the hold mender on an output port), the top's clock-pin slew and setup, the partition's clock-pin slew, and the boundary hold that flat timing had reported, which came from the check itself: it kept only one level's side of each net that crosses a partition pin (`runs/flat_stitch.rst`). Global routing now buffers far clock sinks on the routed parasitics, legalizes only new and resized cells, and repairs slew and hold once more after its incremental route (`runs/closure_3.rst`).

After the release, the flow reads the SDC again once each stage's parasitics exist, so that the port budgets count from a register at the mean arrival. A partition rebuilt with it (trial `part-reread`, `runs/closure_3.rst`) passes hold and ends OPEN on -6.9 ps of setup, 4 slew pins and 4 late port registers on one gated word; the top was not rebuilt, and the hand-off remains release 1.0.

Open in release 1.0, each in `signoff/pending`:

- the partition's `cell_valid_reg`, which the tree stage's port-register buffer made later instead of earlier, and its output's setup;
- hold at FF on the partition's input paths, because every stage read the SDC before its parasitics and so counted the input budgets from a register 29 ps after the mean at FF;
- slew on a few partition pins that detailed routing lengthened round the SRAMs, and on a few top nets;
- the top's hold at FF between the register tree and the gated lane trees (`doc/design_review.rst`, D4);
- flat timing's 0.1 ps hold miss into `u_part2`;
- the partition's gated words span the SRAMs, so some of their clock nets take long routes round the SRAMs (`runs/closure_3.rst`), which is behind the late port registers and the clock-net slew; the tree is about 380 ps deep and `axi_clk` meets `core_clk` through 21 buffers at its root.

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

`make signoff` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `6_final`), in about two hours on 15 cores, writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`make eco-rsq_part`, `flow/lib/eco_stage.tcl`) is not part of the hand-off in this pass.
