# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level after its ECO stage, clean-5](runs/rsq_route.png)

![partition after its ECO stage, clean-4 and clean-5](runs/rsq_part_eco.png)

Both levels are at **SIGNOFF PASS** on the build of `clean-5`: `rsq_part` with 29 checks passed and `rsq` with 30 (levels included). `clean-5` is a `make signoff THREADS=8` from a clean checkout of commit f473379. Two later commits came into that checkout before the stage that reads them, and no stage that had run reads either: 32c6b7a (the top's ECO stage mends slew from 170 ps) before the top's ECO stage, and 83cfcfe (a net of more than 32 loads gets a `BUFx12f` in the slew mend) after the top's first ECO stage, which then ran again by hand on the same `6_final`; the top's views, both sign-off runs and the project's own checks then ran on that build at 83cfcfe (`runs/closure_4.rst`). The partition's ECO stage at 83cfcfe gives the same database, compared file by file. The project's own checks pass but one: flat timing misses hold on one boundary path (below).

- `rsq_part`: SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt, levels and faults not applicable). Setup +10.7 ps at SS, hold +0.6 ps at FF, port registers within 46.8 ps of the mean clock arrival against 58.8 ps, clock-pin slew 46.4 ps, no slew violation, static drop 0.62%, power 38.8 mW (`runs/signoff_rsq_part.txt`).
- `rsq`: SIGNOFF PASS, 30 checks pass (frozen, antenna, rebuilt and faults not applicable). Setup +52.9 ps at SS, hold +7.6 ps at FF, port registers within 27.0 ps of the mean, clock-pin slew 28.1 ps, no slew violation, DRC and LVS clean, static drop 0.82%, power 212.1 mW with the four partitions (`runs/signoff_rsq.txt`).
- Own checks on `clean-5`: cell list and SLVT share (6.2% and 6.6% routed), floorplan targets, scan shift through every chain of both levels, four-state and the 13 view sessions pass; flat timing passes in shift mode and fails in functional mode on one path (`signoff/pending`, row `flat_timing`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part +10.7 ps; rsq +52.9 ps | `clean-5` |
| hold at SS, TT and FF | no violation | rsq_part +0.6 ps at FF; rsq +7.6 ps at FF; flat timing -12.6 ps at SS and -3.9 ps at FF on one boundary path | `clean-5` |
| clock-pin slew at TT | 60 ps | rsq_part 46.4 ps; rsq 28.1 ps | `clean-5` |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 46.8 ps; rsq 27.0 ps | `clean-5` |
| data pin slew | 200 ps | both levels pass | `clean-5` |
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized | `clean-5` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,273 synthesized | `clean-5` |
| cells off the approved list | none | none | `clean-5` |
| SLVT share | 28% | rsq_part 11.4% synthesized, 6.2% routed; rsq 12.4% and 6.6% | `clean-5` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `clean-5` |
| static IR drop | 1.5% a level | rsq_part 0.62%; rsq 0.82% (estimates: typical-only SRAM views) | `clean-5` |
| power on the workload at TT | | rsq_part 38.8 mW; rsq 212.1 mW with the four partitions (estimates: typical-only SRAM views) | `clean-5` |
| DRC, LVS | clean | both levels clean | `clean-5` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `clean-5` |
| mutants | 85% of 30, 70% of 20 in control logic | rsq_part 86.7% and 95%; rsq 93.3% and 95%; every survivor is recorded in `runs/mutants.rst` | `clean-5` |

## RTL freeze

The RTL is frozen at commit d86278f (`Set SKID_BEATS to 2`), the last change to `rtl/`. The later passes made no RTL change: the reset registers are kept apart by a synthesis setting, and every other change lies in the flow and the checks. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed in this pass: the top. Its ECO stage routes every signal net again on its global route (`eco_route_scope signal`), since routing only the changed nets stopped on a pin without access points (`DRT-1231`) in the crossbar's dense centre and a second route in the same session kept 482 violations (`clean-4`); the partition's stage routes only the nets that it changed, and falls back to the same full route on such a stop. The top's functional scan budget is 200 ps, within the partition's 500 ps with the top's route to the far partition, as the shift budgets already were (`scan_in[26]` missed setup into `u_part3` by 90.7 ps with 500 ps). The slew mend gives a net of more than 32 loads a `BUFx12f`, since the mend's own buffer drives a net that is ideal until the route, and the top mends from 170 ps, since the full route moved a pin from 183.1 to 202.8 ps (`runs/closure_4.rst`, `doc/plan.rst`).

Open:

- Flat timing, functional mode: hold from `u_part1/cell_data[471]_reg` to `u_xbar.input_data[1][471]_reg` misses by 12.6 ps at SS and 3.9 ps at FF, where the top's sign-off on the partition's views passes hold. The top's register is clocked 100 ps after the partition's (660.8 against 560.6 ps at SS), on a leaf of the top's register tree 60 ps after the top's mean, and the data path is two cells. On the top's hand-off database the views give that endpoint +10.3 ps at SS and +11.0 ps at FF, so flat timing reads it 22.9 and 14.9 ps worse, about 5% of the partition's clock and data path (383 ps at SS): the views appear to carry no on-chip variation inside the partition, which is not confirmed. A hold margin of 30 ps on every endpoint that a partition drives would take 371 endpoints at SS and 959 at FF. The other 26 functional and all 28 shift group checks pass (`signoff/pending`, row `flat_timing`).
- The partition's hold at FF ends 0.6 ps above zero in sign-off, on a scan hop; flat timing counted hold inside a block a few picoseconds worse than the block alone.
- The partition's gated buffer words span the SRAM row, because their registers follow the SRAM's read-data pins, and the tree builder moves each word's clock gate to the centre of its registers, beside the SRAMs; their late port registers are mended at the ECO stage, not by the tree's structure (`runs/closure_4.rst`). The chain head of `scan_in[2]`, a register of such a word, took 12 hold buffers in the flow and keeps 334 ps of hold at SS on the hand-off database; the over-repair is not removed.
- `axi_clk` still meets `core_clk` through a chain of 21 buffers at its root, not by the structure of its tree.
- No release run (`--release`) was made of `clean-5`; release 1.0 (tag `release-1.0`, `runs/release_1_0.rst`) remains the last release. `doc/integration.rst` still gives release 1.0's clock arrivals.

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

`make signoff` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `7_eco`: the routed database after the scripted ECO stage), in about two hours and a half on 15 cores, writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`flow/lib/eco_stage.tcl`, `doc/plan.rst`) mends, on the extracted wires of `6_final`, the last slew, port-clock, hold and setup misses; the partition's routes only the nets that it changed, and the top's routes every signal net again on its global route.
