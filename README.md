# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level after its ECO stage, clean-8](runs/rsq_route.png)

![partition after its ECO stage, clean-8](runs/rsq_part_eco.png)

**The build to hand off is release 2.1, the build of `clean-7`** (commit 55d0329): both levels at SIGNOFF PASS, `signoff --release` passed with nothing open, and every project check passed (`runs/closure_6.rst`, `runs/release_2_1.rst`).

**The flow on this branch does not yet reproduce a build that passes every check.** The latest whole clean run that reached sign-off, `clean-8` (one `make signoff THREADS=8` from a clean checkout of commit 6cec4df with an empty `build/`, 167 minutes, exit code 2, `runs/closure_7.rst`), gives SIGNOFF PASS at both levels, but the project's flat timing check fails one group: setup from the top's registers into the partitions, -39.1 ps at SS (`epoch[3]_reg` to `u_part0/g_link[2].u_queue.pop_reg`). `clean-8` is therefore not released. Commit 3ea3b31 gives the partitions' input checks 80 ps more setup uncertainty in every repairing session of the top's flow, from placement on. Its clean run, `clean-9`, stopped in the top's ECO data round, where the router stopped on a pin without access points and the fall-back route of every signal net kept 370 violations (`runs/closure_8.rst`). The same top stages run by hand on the partition and floorplan of `clean-8`, with the ECO rounds of commit b2f05d5, passed flat timing in both modes, top to partitions +61.5 ps at SS, and failed sign-off on one port register, the reset register of `u_part0`, whose clock comes over a 110 um wire across a partition: port skew 82.7 ps against 58.8 ps and 200.1 ps of slew against 200 ps (trials `eco-top-flow-margin` and `eco-top-clock-slew`). The clean run of commit b2f05d5, `clean-10` (206 minutes, exit code 2), repeated that trial byte for byte: `rsq_part` SIGNOFF PASS (29 checks, the partition of `clean-8`), `rsq` SIGNOFF FAIL on those two checks of that one register (28 checks pass, setup +54.8 ps at SS, hold +11.2 ps at FF), and every own check passed, flat timing in both modes included (`runs/closure_8.rst`). `clean-10` is not released. The figures below are those of `clean-8` and `clean-7`.

- `rsq_part` in `clean-8`: SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt, levels and faults not applicable). Setup +12.1 ps at SS, hold +12.3 ps at FF, port registers within 49.3 ps of the mean clock arrival against 58.8 ps, clock-pin slew 44.7 ps, no slew violation, static drop 0.61%, power 38.8 mW (`runs/signoff_rsq_part.txt`).
- `rsq` in `clean-8`: SIGNOFF PASS, 30 checks pass (frozen, antenna, rebuilt and faults not applicable). Setup +31.8 ps at SS, hold +7.6 ps at FF, port registers within 24.0 ps of the mean, clock-pin slew 23.6 ps, no slew violation, DRC and LVS clean, static drop 0.85%, power 212.2 mW with the four partitions (`runs/signoff_rsq.txt`).
- Own checks on `clean-8`, within the make run: cell list and SLVT share (6.2% and 6.3% routed), floorplan targets, scan shift through every chain of both levels, the partition views' early derate, four-state and the 13 view sessions pass; flat timing passes its 36 group checks in shift mode and fails 1 of 36 in functional mode (above). `runs/signoff.csv` holds the figures of the record runs of `clean-8`.

| target | limit | `clean-8` (flow of 6cec4df) | `clean-7` (release 2.1, 55d0329) |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part +12.1 ps; rsq +31.8 ps; **flat timing -39.1 ps** (top into the partitions) | rsq_part +10.7 ps; rsq +44.0 ps; flat timing +2.3 ps |
| hold at SS, TT and FF | no violation | rsq_part +12.3 ps at FF; rsq +7.6 ps at FF; flat timing +6.2 ps at FF (inside the top) | rsq_part +0.6 ps at FF; rsq +10.3 ps at FF; flat timing +0.1 ps at FF (inside the partitions) |
| clock-pin slew at TT | 60 ps | rsq_part 44.7 ps; rsq 23.6 ps | rsq_part 46.4 ps; rsq 28.8 ps |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 49.3 ps; rsq 24.0 ps | rsq_part 46.8 ps; rsq 23.5 ps |
| data pin slew | 200 ps | both levels pass | both levels pass |
| static IR drop | 1.5% a level | rsq_part 0.61%; rsq 0.85% (estimates: typical-only SRAM views) | rsq_part 0.62%; rsq 0.86% |
| power on the workload at TT | | rsq_part 38.8 mW; rsq 212.2 mW with the four partitions (estimates: typical-only SRAM views) | 38.8 mW; 212.3 mW |
| DRC, LVS | clean | both levels clean | both levels clean |

The flat timing figures of `clean-7` inside each level come from the later check (commit 68e9110) run on that build (`runs/closure_7.rst`). The targets below are the same in both builds, whose netlists come from the same RTL and synthesis.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized | `clean-7` and `clean-8` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,273 synthesized | `clean-7` and `clean-8` |
| cells off the approved list | none | none | `clean-7` and `clean-8` |
| SLVT share | 28% | rsq_part 11.4% synthesized, 6.2% routed; rsq 12.4% and 6.3% | `clean-7` and `clean-8` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `clean-7` and `clean-8` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `clean-7` and `clean-8` |
| mutants | 85% of 30, 70% of 20 in control logic | rsq_part 86.7% and 95%; rsq 93.3% and 95%; every survivor is recorded in `runs/mutants.rst` | `clean-7` and `clean-8` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The later passes made no RTL change: the reset registers are kept apart by a synthesis setting, and every other change lies in the flow and the checks. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed in this pass, in the flow of `clean-8`:

- The ECO stage runs as two rounds: the clock round routes and extracts its clock edits before the data round mends slew, hold and setup on the extracted wires (`flow/lib/eco_stage.tcl`, `doc/plan.rst`). In one session the new clock nets counted as ideal while hold was mended, and a scan hop of the partition read 13.8 ps at FF there and kept 0.6 ps routed (`clean-7`). The partition now ends with 12.3 ps of hold at FF in sign-off, and 9.1 ps inside the partitions in flat timing.
- A slew buffer of the ECO stage is never weaker than the buffer that drove the net; a `BUFx4` after a `BUFx16f` had left 10 scan-enable pins at 216.5 ps (trial `eco-part-2r`).
- Flat timing also times the paths inside the partitions and inside the top (36 group checks a mode), and is seen to fail on slowed cells of either level (`make check-flat-timing-bad`).

`signoff/pending` is empty: both levels pass `signoff` in `clean-8` and in `clean-7`.

Open:

- **Flat timing into the partitions** fails in `clean-8` (-39.1 ps at SS, `runs/closure_7.rst`): the top's flow and sign-off read the partitions' inputs through views that are up to 77 ps optimistic there. Two attempts at the cause: 80 ps more setup uncertainty at those inputs in the ECO stage alone reached -9.3 ps (trial `eco-top-margin`), and the same margin from placement on, with 27 ps more in the ECO data round for the route's loss, reached +61.5 ps (trial `eco-top-clock-slew`, `runs/closure_8.rst`). `clean-10` passes it in both modes, but fails sign-off at the top on the item below, so the flat figure is not yet that of a build that passes everything.
- **The reset register of `u_part0`** stands in the channel between `u_part0` and `u_part1`, by the partition's pin, and in the trials' top its clock leaf lies on the far side of `u_part1`: its clock wire runs 110 um over the partition, where no buffer can stand. Sign-off of trial `eco-top-clock-slew` fails port skew (82.7 ps at SS against 58.8 ps) and slew (200.1 ps against 200 ps) there; in `clean-8` the top's port skew was 24.0 ps and no pin broke the slew limit. Neither the ECO stage's slew buffer in the data round nor the split of the clock net in the clock round (commit b2f05d5) mends it; the register needs a clock from its own side of the partitions by the tree's structure, or a place on the side of its leaf.
- **The ECO stage's route fall-back** after a stop on a pin without access points (`DRT-1231`) kept 370 violations at the top of `clean-9`, in the crossbar's centre; as the first route it had routed clean up to `clean-6`.
- The views' setup and hold checks at a partition's inputs carry no derate of the partition's own tree and data path. On the build of `clean-7`, the inputs with a register behind them read 31 to 77 ps better at SS through the views than in flat timing, and the feedthrough inputs up to 20 ps worse (`runs/closure_7.rst`). Flat timing (`make check-flat-timing`) is the check of those paths. The chip's views of `rsq` are written the same way (`doc/integration.rst`).
- The partition's gated buffer words span the SRAM row, because their registers follow the SRAM's read-data pins, and the tree builder moves each word's clock gate to the centre of its registers, beside the SRAMs; their late port registers are mended at the ECO stage, not by the tree's structure (`runs/closure_4.rst`). The chain head of `scan_in[2]`, a register of such a word, took 12 hold buffers in the flow and keeps 334 ps of hold at SS on the hand-off database of `clean-7`; the over-repair is not removed.
- `axi_clk` meets `core_clk` through a chain of 21 buffers at its root (`clean-7`), not by the structure of its tree. The two clocks enter at separate pins and share no net inside RSQ, so the about 500 ps that `axi_clk` needs beyond its own tree is uncommon path however it is built; its mean arrival lies 15.4 ps before that of `core_clk` at SS and 17.4 ps at FF in sign-off of `clean-7`, and a shorter chain needs a shorter partition tree (`doc/plan.rst`, Clock distribution).
- The top's stages do not repeat exactly from one clean run to the next at the same thread count: `clean-7` and `clean-6` gave the same figures after the clock tree, but not the same database, and figures a few picoseconds apart from global routing on. Of three runs of the top of commit 3ea3b31 or later on the same inputs, `clean-10` repeated trial `eco-top-flow-margin` byte for byte through `6_final`, and `clean-9` parted from both after the clock tree (`runs/closure_8.rst`). The partition's stages do repeat.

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

`make signoff` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `7_eco`: the routed database after the scripted ECO stage), in about two hours and a half on 15 cores, writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`flow/lib/eco_stage.tcl`, `doc/plan.rst`) mends the last misses in two rounds: the clock round buffers far clock sinks and late port registers on the extracted wires of `6_final` and routes and extracts them (`7_eco_clock`), and the data round mends slew, hold and setup on those wires (`7_eco`); at both levels it routes only the nets that it changed and those of the cells next to them, and falls back to routing every signal net again if the router stops on a pin without access points or leaves violations.
