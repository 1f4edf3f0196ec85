# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level routed, run route-top-4](runs/rsq_route.png)

The design is **not signed off**. Both levels were routed again in a second pass with the clock distribution, scan stitching, hold repair, reset registers and top power grid reworked (`runs/closure_part.rst`, `runs/closure_top.rst`), streamed to GDS and run through `signoff`. Neither level ends in SIGNOFF PASS; every miss stands in `signoff/pending` with its figure. The partition is handed off from `6_final` of run `final-part-3` and the top from `6_final` of run `route-top-4`, both made with the flow of commit f5a68b1 (the top's grid from a3a255b), and the sign-off configuration of the commit that enters these figures.

- `rsq_part` (run `signoff-part-4`): `signoff` ends OPEN with every other check passing (DRC, LVS, equivalence, gate-level simulation, coverage, mutants, sdc, IR drop, record among them). Open: setup -0.4 ps at SS on one endpoint, hold -10.3 ps at FF on one scan hop, 13 port registers up to 79.9 ps after the mean clock arrival against 58.8 ps, 3 clock pins up to 143.9 ps of slew at TT against 60 ps, and 24 data pins over the slew limit (worst 531 ps, the output buffer of `scan_out[2]`). Five tries of the incremental ECO stage did not beat these figures.
- `rsq` (run `signoff-top-4`): `signoff` ends OPEN with 25 checks passing (DRC, LVS, equivalence, gate-level simulation, coverage, mutants, routing, IR drop, port skew among them). Routing (the spacing at the table banks) and static IR drop (new grid) now pass. Open: setup -13.8 ps at SS on 10 endpoints, hold -6.9 ps at FF on 7 endpoints, 15 pins up to 206.5 ps of slew at SS, one clock pin at 74.5 ps at TT, and the partition's own OPEN verdict. The top's ECO stage stopped on a pin without access points in all three tries.
- Flat timing of both routed netlists (`make check-flat-timing STAGE=6_final`) meets the release loop (+175.3 ps at SS) and fails hold from the partitions' cell registers into the top by up to 78.3 ps at SS, which the hierarchical sign-off finds met: the partition's Liberty view has one clock-to-output arc a pin, taken on the late path (`runs/closure_top.rst`). Scan shift and cell compliance pass on both routed netlists.

The table gives the figures of those runs; `runs/runs.rst` lists every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part -0.4 ps (1 endpoint); rsq -13.8 ps (10 endpoints) | `signoff-part-4`, `signoff-top-4` |
| hold at SS, TT and FF | no violation | rsq_part -10.3 ps at FF (1 scan hop); rsq -6.9 ps at FF (7 endpoints); flat -78.3 ps at SS on the cell bus | `signoff-part-4`, `signoff-top-4`, flat timing |
| clock-pin slew at TT | 60 ps | rsq_part 143.9 ps on 3 registers; rsq 74.5 ps on 1 | `signoff-part-4`, `signoff-top-4` |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 79.9 ps on 13 registers; rsq passes | `signoff-part-4`, `signoff-top-4` |
| data pin slew | 200 ps | rsq_part 531 ps on 24 pins; rsq 206.5 ps on 15 | `signoff-part-4`, `signoff-top-4` |
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized | `synth-part-skid2` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,285 synthesized | `synth-top-3` |
| cells off the approved list | none | none in the synthesized or routed netlists | `make check-cells` |
| partition utilization | 52% placed | 53.1% placed, 60.0% routed (65.2% in the first pass) | `place-part`, `final-part-3` |
| hold buffers | | rsq_part 4,073 (10,147 in the first pass); rsq 4,937 (about 10,000 at the tree in the first pass) | `final-part-3`, `route-top-4` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `signoff-part-4`, `signoff-top-4` |
| static IR drop | 1.5% a level | rsq_part 0.50%; rsq 1.02% on VDD and 0.68% on VSS (estimates: typical-only SRAM views) | `signoff-part-4`, `signoff-top-4` |
| DRC, LVS | clean | both levels clean | `signoff-part-4`, `signoff-top-4` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `signoff-part-4`, `signoff-top-4` |
| mutants | 26 of 30, 14 of 20 in control logic | rsq_part 26 and 19; rsq 28 and 19; every survivor is recorded in `runs/mutants.rst` | `signoff-part-4`, `signoff-top-4` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The second pass made no RTL change: the reset registers are kept apart by a synthesis setting, and every other change lies in the flow. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed in the second pass: the top's clock groups are balanced against the partitions' registers (2,600 hold buffers at the tree where the first pass needed about 10,000), the scan chains follow the clock tree (the partition's scan-hop hold buffers fell from 7,346 to 993), the four partition reset registers are apart (the -163 ps reset path is gone), the table banks route clean, and the top's static drop passes on the derived grid. The partition's port budgets were re-split from the flat figures (`doc/plan.rst`).

Open, each in `signoff/pending`:

- the few slack, slew and clock misses of both levels above, which the ECO stage was meant to mend; its incremental route either stopped on a pin without access points (`DRT-1231`) or lost hold when clock leaves changed (`runs/closure_part.rst`, `runs/closure_top.rst`);
- the boundary hold that only flat timing sees, caused by the partition view's single clock-to-output arc;
- the partition's tree is about 360 ps deep, so little of the clock path is common to both levels (`doc/plan.rst`, Clock distribution), and `axi_clk` still meets `core_clk` through 21 buffers at its root;
- release 1.0: `make signoff` from a clean checkout has not been run; every stage that it calls ran in this pass, some by hand with the same scripts.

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

`make signoff` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `6_final`), writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`make eco-rsq_part`, `flow/lib/eco_stage.tcl`) is not part of the hand-off in this pass.
