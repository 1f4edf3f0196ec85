# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level after its ECO stage, clean-7](runs/rsq_route.png)

![partition after its ECO stage, clean-7](runs/rsq_part_eco.png)

Both levels are at **SIGNOFF PASS**, and the project's own checks pass, on the build of `clean-7`: one `make signoff THREADS=8` from a clean checkout of commit 55d0329 with an empty `build/`, which ran uninterrupted in 157 minutes and ended with exit code 0 (`runs/closure_6.rst`). `rsq_part` passed 29 checks and `rsq` 30 (levels included). The later commits change only documents, records and the `pictures` target; no stage of the flow reads them.

- `rsq_part`: SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt, levels and faults not applicable). Setup +10.7 ps at SS, hold +0.6 ps at FF, port registers within 46.8 ps of the mean clock arrival against 58.8 ps, clock-pin slew 46.4 ps, no slew violation, static drop 0.62%, power 38.8 mW (`runs/signoff_rsq_part.txt`).
- `rsq`: SIGNOFF PASS, 30 checks pass (frozen, antenna, rebuilt and faults not applicable). Setup +44.0 ps at SS, hold +10.3 ps at FF, port registers within 23.5 ps of the mean, clock-pin slew 28.8 ps, no slew violation, DRC and LVS clean, static drop 0.86%, power 212.3 mW with the four partitions (`runs/signoff_rsq.txt`).
- Release 2.1 is this build: `signoff --release` on both levels gave SIGNOFF PASS with nothing open, and `signoff --record` wrote `runs/signoff.csv` (`runs/release_2_1.rst`). Release 2.0 was the build of `clean-6`, whose partition is the same (`runs/release_2_0.rst`).
- Own checks on `clean-7`, within the make run: cell list and SLVT share (6.2% and 6.3% routed), floorplan targets, scan shift through every chain of both levels, flat timing in both modes at SS and FF (28 group checks each), the partition views' early derate against flat timing's early figure (`check-view-derate`), four-state and the 13 view sessions pass.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part +10.7 ps; rsq +44.0 ps; flat timing +2.3 ps (top into the partitions) | `clean-7` |
| hold at SS, TT and FF | no violation | rsq_part +0.6 ps at FF; rsq +10.3 ps at FF; flat timing +11.1 ps at FF (`axi_clk` to `core_clk`) | `clean-7` |
| clock-pin slew at TT | 60 ps | rsq_part 46.4 ps; rsq 28.8 ps | `clean-7` |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 46.8 ps; rsq 23.5 ps | `clean-7` |
| data pin slew | 200 ps | both levels pass | `clean-7` |
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized | `clean-7` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,273 synthesized | `clean-7` |
| cells off the approved list | none | none | `clean-7` |
| SLVT share | 28% | rsq_part 11.4% synthesized, 6.2% routed; rsq 12.4% and 6.3% | `clean-7` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `clean-7` |
| static IR drop | 1.5% a level | rsq_part 0.62%; rsq 0.86% (estimates: typical-only SRAM views) | `clean-7` |
| power on the workload at TT | | rsq_part 38.8 mW; rsq 212.3 mW with the four partitions (estimates: typical-only SRAM views) | `clean-7` |
| DRC, LVS | clean | both levels clean | `clean-7` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `clean-7` |
| mutants | 85% of 30, 70% of 20 in control logic | rsq_part 86.7% and 95%; rsq 93.3% and 95%; every survivor is recorded in `runs/mutants.rst` | `clean-7` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The later passes made no RTL change: the reset registers are kept apart by a synthesis setting, and every other change lies in the flow and the checks. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed in this pass: the top's ECO stage routes only the nets that it changed, with those of the cells next to each changed cell, and keeps every other wire, as the partition's does. On the routed top of `clean-7` it routed 4,622 nets with no violation and no stop, mended slew from 185 ps instead of 170 ps, and ended with 10.3 ps of hold at FF, against 7.5 ps in `clean-6`, where it routed all 38,487 signal nets again (`runs/closure_6.rst`). Flat timing across the hierarchy was closed in the pass before: both top SDC files derate the partition views early by 0.88, and `make check-view-derate` measures that bound on the routed partition (`runs/view_derate.rst`, `doc/plan.rst`). `signoff/pending` is empty.

Open, with nothing of sign-off or of the project's checks failing:

- The views' setup and hold checks at the partition's inputs carry no derate of the partition's own clock tree. Flat timing gives the setup paths from the top's `epoch` registers into the partitions +2.3 ps at SS (`clean-7`; +3.9 ps in `clean-6`), the smallest margin of the design, where the top's sign-off on the views gives +44.0 ps as its worst setup; flat timing (`make check-flat-timing`) is the check of those paths, and a derate of the views' checks was not tried. The chip's views of `rsq` have the same property (`doc/integration.rst`).
- The partition's hold at FF ends 0.6 ps above zero in sign-off, on a scan hop from `g_link[0].u_queue.buffer_cell[546]_reg` to `buffer_cell[527]_reg`. The ECO stage put the capture register on a clock buffer of its own (slow far sinks of a leaf), and it mends hold on the extracted parasitics, in which the new buffer's nets count as ideal until they are routed; once they were routed the hop kept 0.6 ps, under the stage's 12 ps margin. Mending hold on estimated wires for the new nets was not tried. Flat timing counted hold inside a block a few picoseconds worse than the block alone, and passes on this build.
- The partition's gated buffer words span the SRAM row, because their registers follow the SRAM's read-data pins, and the tree builder moves each word's clock gate to the centre of its registers, beside the SRAMs; their late port registers are mended at the ECO stage, not by the tree's structure (`runs/closure_4.rst`). The chain head of `scan_in[2]`, a register of such a word, took 12 hold buffers in the flow and keeps 334 ps of hold at SS on the hand-off database; the over-repair is not removed.
- `axi_clk` meets `core_clk` through a chain of 21 buffers at its root (`clean-7`), not by the structure of its tree. The two clocks enter at separate pins and share no net inside RSQ, so the about 500 ps that `axi_clk` needs beyond its own tree is uncommon path however it is built; its mean arrival lies 15.4 ps before that of `core_clk` at SS and 17.4 ps at FF in sign-off, and a shorter chain needs a shorter partition tree (`doc/plan.rst`, Clock distribution).
- The top's stages do not repeat exactly from one clean run to the next at the same thread count: `clean-7` and `clean-6` gave the same figures after the clock tree, but not the same database, and figures a few picoseconds apart from global routing on. The partition's do.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model and SRAM models |
| `model/` | Murphi models of the release order (`make model`) |
| `flow/` | cell list, synthesis, constraints by mode, scan, floorplan, power grid, placement, clock tree and routing scripts per block |
| `check/` | the project's own checks: cell list compliance, floorplan targets, four-state simulation, scan shift, flat timing and the partition views' derate |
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

`make signoff` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `7_eco`: the routed database after the scripted ECO stage), in about two hours and a half on 15 cores, writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`flow/lib/eco_stage.tcl`, `doc/plan.rst`) mends, on the extracted wires of `6_final`, the last slew, port-clock, hold and setup misses; at both levels it routes only the nets that it changed and those of the cells next to them, and falls back to routing every signal net again if the router stops on a pin without access points or leaves violations.
