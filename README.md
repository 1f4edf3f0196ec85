# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level after its ECO stage, build b12](runs/rsq_route.png)

![partition after its ECO stage, build b12](runs/rsq_part_eco.png)

**Release 2.1, the build of `clean-7`** (commit 55d0329), is the last build at SIGNOFF PASS at both levels with `signoff --release` passed and every project check passed (`runs/closure_6.rst`, `runs/release_2_1.rst`). Its RTL has two faults of the link timeout that commit 08c2e8c mends (design review C6 and C7): a good data cell of the epoch judged in the cycle in which its link is forced could be left behind by the epoch and stop its link, and a `LINK_TIMEOUT` below 5 counted several timeout events for one forced link.

**On the mended RTL, build `b12` is signed off at both levels.** Build `b12` (`runs/closure_11.rst`, `runs/closure_12.rst`) holds both levels of the RTL of 08c2e8c. The partition's stages up to `6_final` are those of the clean run `clean-11` (flow of 4603223, whose inputs to those stages are unchanged since), and its ECO stage ran with the scripts of commit b8da9b0; the top's stages ran on the signed-off partition's views, up to `4_cts` with the flow of b8da9b0 and from its route stage on with that of commit 03540f2 (12 threads). The partition's record run `rec-part-12` gives **SIGNOFF PASS rsq_part**, 28 checks pass. The top's record run `rec-top-12` (`signoff run signoff/rsq.toml --record` at commit e7b75bd) gives **SIGNOFF PASS rsq**, 29 checks pass (levels included). `b12` was not one `make signoff` from a clean checkout (`runs/closure_12.rst` says which stages ran how), and `signoff --release` has not run on it. Flat timing, the project's check of the paths that the views leave out, misses hold by 1.4 ps at FF on one die input into a partition (`signoff/pending`).

**A clean `make signoff` has not yet given `b12`'s top.** A clean `make signoff` of commit 06158ec failed at the top on data pin slew (82 pins over 200 ps at SS, worst 326.8 ps) and on the record's setup figure (+57.5 ps against +94.7 ps); both items are listed in `signoff/pending`. At that commit the top's sessions took the Makefile's default of 8 threads, where `b12`'s ran at 12; from this commit they take 12 whatever `THREADS` is (`flow/rsq/setup.tcl`). The clean run `clean-12`, with this flow, repeated `b12`'s partition exactly: its sign-off run `part-c13` gives SIGNOFF PASS rsq_part, 29 checks, the record met with `rec-part-12`'s figures. Its top repeated `b12`'s placement and clock tree figures and parted from `b12` in the route stage's first repair; its `6_final` reads setup +69.0 ps at SS and 47 pins over the slew limit, its ECO data round stopped on `DRT-1231` and fell back to a whole new route, which was stopped unfinished, so its top has no sign-off run (`runs/closure_13.rst`).

- `rsq_part` in `b12` (`rec-part-12`): SIGNOFF PASS. Setup +13.9 ps at SS, hold +12.0 ps at FF, port registers within 43.6 ps of the mean clock arrival against 58.8 ps, clock-pin slew 38.2 ps, data pin slew at most 189.4 ps, static drop 0.48%, power 38.6 mW, DRC and LVS clean (`runs/signoff_rsq_part.txt`).
- `rsq` in `b12` (`rec-top-12`): SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt and faults not applicable). Setup +94.7 ps at SS (the enable of the crossbar lane gate `u_xbar.gen_lane[0].u_lane_gate.u_icg`), hold +12.0 ps at FF, port registers within 34.3 ps of the mean, clock-pin slew 23.0 ps, data pin slew at most 185.3 ps, DRC and LVS clean, static drop 1.26% (VDD) and 0.80%, power 212.7 mW with the four partitions (`runs/signoff_rsq.txt`).
- Own checks on `b12`: cell list and SLVT share (5.9% and 6.6% routed), floorplan targets, scan shift through every chain of both levels, the partition views' early derate, four-state and the 12 view sessions pass; flat timing passes its 44 group checks in shift mode and fails 1 of 44 in functional mode (hold -1.4 ps at FF from `link_data[256]` into `u_part1`).
- `rsq_part` in `clean-8`: SIGNOFF PASS, 29 checks pass. Setup +12.1 ps at SS, hold +12.3 ps at FF, port registers within 49.3 ps of the mean clock arrival, clock-pin slew 44.7 ps, static drop 0.61%, power 38.8 mW.
- `rsq` in `clean-8`: SIGNOFF PASS, 30 checks pass (frozen, antenna, rebuilt and faults not applicable). Setup +31.8 ps at SS, hold +7.6 ps at FF, port registers within 24.0 ps of the mean, clock-pin slew 23.6 ps, no slew violation, DRC and LVS clean, static drop 0.85%, power 212.2 mW with the four partitions (`runs/closure_7.rst`).
- Own checks on `clean-8`, within the make run: cell list and SLVT share (6.2% and 6.3% routed), floorplan targets, scan shift through every chain of both levels, the partition views' early derate, four-state and the 13 view sessions pass; flat timing passes its 36 group checks in shift mode and fails 1 of 36 in functional mode (setup -39.1 ps at SS from the top into the partitions).

| target | limit | `b12` (RTL of 08c2e8c) | `clean-8` (flow of 6cec4df) | `clean-7` (release 2.1, 55d0329) |
|---|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part +13.9 ps; rsq +94.7 ps; flat timing +72.2 ps (top into the partitions) | rsq_part +12.1 ps; rsq +31.8 ps; **flat timing -39.1 ps** (top into the partitions) | rsq_part +10.7 ps; rsq +44.0 ps; flat timing +2.3 ps |
| hold at SS, TT and FF | no violation | rsq_part +12.0 ps at FF; rsq +12.0 ps at FF; **flat timing -1.4 ps at FF** (die input into a partition) | rsq_part +12.3 ps at FF; rsq +7.6 ps at FF; flat timing +6.2 ps at FF (inside the top) | rsq_part +0.6 ps at FF; rsq +10.3 ps at FF; flat timing +0.1 ps at FF (inside the partitions) |
| clock-pin slew at TT | 60 ps | rsq_part 38.2 ps; rsq 23.0 ps | rsq_part 44.7 ps; rsq 23.6 ps | rsq_part 46.4 ps; rsq 28.8 ps |
| port registers from the mean clock arrival | 58.8 ps | rsq_part 43.6 ps; rsq 34.3 ps | rsq_part 49.3 ps; rsq 24.0 ps | rsq_part 46.8 ps; rsq 23.5 ps |
| data pin slew | 200 ps | both levels pass | both levels pass | both levels pass |
| static IR drop | 1.5% a level | rsq_part 0.48%; rsq 1.26% (estimates) | rsq_part 0.61%; rsq 0.85% (estimates: typical-only SRAM views) | rsq_part 0.62%; rsq 0.86% |
| power on the workload at TT | | rsq_part 38.6 mW; rsq 212.7 mW with the four partitions (estimates) | rsq_part 38.8 mW; rsq 212.2 mW with the four partitions (estimates: typical-only SRAM views) | 38.8 mW; 212.3 mW |
| DRC, LVS | clean | both levels clean | both levels clean | both levels clean |

The flat timing figures of `clean-7` inside each level come from the later check (commit 68e9110) run on that build (`runs/closure_7.rst`). The targets below are measured on the RTL of 08c2e8c where a `b12` or `clean-11` figure is given, and are the same in `clean-7` and `clean-8`, whose netlists come from the earlier RTL.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1.99 cells a cycle | 2.00, and 2.00 at `SKID_BEATS` 2, 3, 4, 6 and 8 | bench `workload`, `make sweep-skid` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13, and 13 when the last link passes on a data cell after a lost marker | bench `versions` |
| partition size | about 26,000 cells | 25,335 synthesized (25,340 in `clean-7` and `clean-8`) | `rec-part-12` |
| top size | about 22,300 cells (estimate corrected, `doc/plan.rst`) | 22,376 synthesized (22,273 in `clean-7` and `clean-8`) | `clean-11` |
| cells off the approved list | none | none; both levels also in `b12` | `clean-7`, `clean-8` and `b12` |
| SLVT share | 28% | rsq_part 10.7% synthesized and 5.9% routed in `b12` (11.4% and 6.2% in `clean-7` and `clean-8`); rsq 11.9% and 6.6% in `b12` (12.4% and 6.3% before) | `b12`, `clean-7` and `clean-8` |
| outline | rsq_part 16,100 um2, rsq 97,500 um2 | 16,096 um2 and 97,489 um2 | `clean-7` and `clean-8` |
| RTL coverage | 90% lines and branches | rsq_part 100% and 100%; rsq 99.5% and 98.3% | `rec-part-12`, the bench runs of 7e084e2, and again with the reset rounds of `core_reset` (`runs/mutants.rst`) |
| mutants | 85% of 30, 70% of 20 in control logic | rsq_part 86.7% and 95%; rsq 96.7% and 95%; every survivor is recorded in `runs/mutants.rst` | `rec-part-12`, the bench runs of 7e084e2, and again with the reset rounds of `core_reset` (`runs/mutants.rst`) |

## RTL freeze

The RTL was frozen at commit d86278f (`Set SKID_BEATS to 2`). Commit 08c2e8c changed `rsq_version`, `rsq_queue` and `rsq_epoch` for the two failing cases C6 and C7 of `doc/design_review.rst`, which the bench tests `timeout_sweep` and `timeout_events` show: both fail on the RTL before it and pass on it. The change reaches the netlists of both levels, so both were rebuilt from synthesis in a new clean run (`clean-11`) rather than by an ECO on the routed databases of `clean-8`. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

The probe `runs/probes/reset_register_regions.tcl`, which placed the reset registers at the channels' south end by hand, runs on the flow of commit c2e8513, and the flow kept them there from commit 915bcfb to 9fe2093 (`clean-11`); from commit a2ffb23 the flow keeps them beside the reset registers of `u_part1` and `u_part2` instead (`register_regions` in `flow/rsq/setup.tcl`). The probe is kept outside the build and CI.

## What is closed and what is open

Closed so far on the mended RTL:

- The link timeout's RTL (C6, C7): `link_oldest` counts a good data cell that waits for its commit, and a forced link sends one strobe and counts one event at any `LINK_TIMEOUT`. `timeout_sweep` moves a good cell of the epoch across the force on every link at `SKID_BEATS` 2, 4 and 8, and `timeout_events` checks one event at `LINK_TIMEOUT` 0, 1, 2, 4 and 5. The bench passes at both levels in `rec-part-11` and in the bench runs of 7e084e2.
- `doc/interface.rst` gives the cycle figures a verifier needs for the AXI port's choice, register reads during traffic, the force at the pins, slot release, the first beats after a core reset, and credits; each was measured on the RTL of 08c2e8c.
- Flat timing also times the paths from die inputs into the partition registers and from those registers to die outputs, in both modes, counted from the mean clock arrival of the top's sign-off (design review D19). It is seen to fail on die ports with budgets of a whole cycle and on die ports without budgets (`make check-flat-timing-bad`, on the placed databases of `clean-11` and `b12`). On the hand-off databases of `b12` these groups pass in shift mode and all but one in functional mode (below).
- The partition of the mended RTL, build `b12`: SIGNOFF PASS in `rec-part-12` (above), with the cell list, floorplan targets and scan shift passing. The ECO stage's clock round feeds the head outputs' clock buffer from the clock port and gives far port registers buffers fed near them (port skew 114.3 ps in `clean-11`, 43.6 ps in `b12`); an ECO round whose route stops on a pin without access points routes every signal net again in a session of its own, which routed clean where the same route in the stopped session kept 91 violations; and a final round mends the slew misses that such a whole new route brings (32 pins up to 369 ps before it, none after) (`runs/closure_11.rst`).
- The top of the mended RTL, build `b12`: routed by the flow on the signed-off partition's views, with no fall-back route in its ECO stage; SIGNOFF PASS in `rec-top-12` (above), its levels check included. Every own check ran on `b12`: cell list, floorplan targets, scan shift of both levels, the views' early derate, four-state and the view sessions pass.
- A cell judged while the core reset is on its way to the partitions leaves no event after the reset: the bench's `core_reset` run ends with four core resets over back-to-back error cells of every kind, ending on every cycle of a cell, and checks that every counter reads zero after each. The reset of `judged_version_old` removed, `VERSION_OLD` reads 1 and the run fails (`make check-bench-bad`, in CI); so it does with any other judgement or event register's reset removed, but for `event_commit` (`runs/mutants.rst`).
- The cycle in which the link timeout's force takes effect at the pins (`doc/interface.rst`, Link timeout) is stated for a good cell of the link that ends in the five cycles before it, and was checked on the RTL of 08c2e8c at `LINK_TIMEOUT` 64, 5, 2, 1 and 0 and `SKID_BEATS` 2 and 8 by a case of the bench not kept in the tree (`runs/closure_11.rst`).
- The top's placement congestion estimate leaves out the unbuffered clock nets (`GRT-0229`), and the reset registers of `u_part0` and `u_part3` are kept beside those of `u_part1` and `u_part2` (`FLW-0091`); kept at the south end of their channels, as in `clean-11`, the one of `u_part3` came 73.6 ps after the mean on the routed top.

`signoff/pending` lists the one flat timing miss of `b12` and the two items of the top that a clean `make signoff` of 06158ec failed.

Open:

- **Flat timing on `b12`** misses hold at FF by 1.4 ps from the die input `link_data[256]` (bit 0 of link 4) to `u_part1/g_link[0].push_data[0]_reg/D`, +72.7 ps at SS; the top's sign-off sees that input only through the partition view's hold arc, which passes. The path has not been mended. The figure lies within the check's few picoseconds of weakness at FF (the item on flat timing's SPEF reads below), so it is listed rather than judged either way (`runs/closure_12.rst`).
- In shift mode, 3,202 of the top's 6,357 registers sit behind the crossbar lane gates, whose test enable the shift SDC holds at 1. OpenSTA passes no rising edge through such a gate, so flat timing leaves those registers out of the die ports' mean and does not time their paths in that mode (commit e7b75bd). `signoff` times them.
- The top's route stage legalizes its repaired cells with no padding: with one site of padding, the placer stopped with signal 11 in its padding check on `b12`'s top, whatever the session, and legalized cleanly without it (`runs/closure_12.rst`). The route stage's full detailed route finds access points for every cell, and the ECO stage still pads every changed cell.
- **A clean `make signoff` at the top** (`signoff/pending`: `rsq:electrical`, `rsq:record`): the clean run of 06158ec missed the slew limit on 82 data pins at SS and read setup 37.2 ps below the record. Whether its thread count alone explains it is not shown: `clean-12`'s top, at 12 threads, parted from `b12`'s in the route stage's first repair (913 slew buffers and 326 resized cells against 942 and 297), so the top's stages do not repeat between clean runs even at one thread count, and the record of a top laid out once may not be met by the next clean run (`runs/closure_13.rst`).
- `b12` is not the output of one `make signoff` from a clean checkout: the partition's stages up to `6_final` are `clean-11`'s, the partition's final ECO round is trial `eco-part-final-round`, and the top's route stage was started again by hand from its saved repaired database after the change of commit 03540f2. `signoff --release` has not run on `b12`, so the last release stays 2.1.
- The partition's route stage legalizes its repaired cells with the padding lookup that misses cells whose names have escaped brackets (`STA-0349`), which then lose their placement padding; it is kept so that the partition's stage databases repeat, and the ECO stage pads every changed cell.
- Flat timing reads each SPEF file without `-corner`. Read so, the partition's worst FF slacks lay 4 to 5 ps from those of a session with the fast corner alone, so the check's FF figures may lie that far from sign-off's (`runs/closure_9.rst`). Reading every file for each corner (commit 115ae0a) is no cure: each read for a corner replaced the earlier ones, which left 167,957 drivers without parasitics, and it was taken back (`runs/closure_12.rst`).
- The bench's reference model allows a window around the link timer's expiry, which below a `LINK_TIMEOUT` of 8 marks a force as possible on every link; `timeout_sweep` and `timeout_events` turn the model's timer off and force its links in the design's cycle.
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

It runs `signoff` on the RTL and bench of both levels (lock, design, bench, coverage, mutants), places the partition through the floorplan and placement checks, rejects the bad inputs of the project's own checks (among them the bench's `core_reset` run on the RTL with the reset of `judged_version_old` removed, `make check-bench-bad`), and runs `signoff --early` on the placed partition and the synthesized top. `make signoff` is the whole rebuild and sign-off run, outside CI.

## Build and hand-off

`make signoff THREADS=12` rebuilds both levels from synthesis to the hand-off database of each (`HANDOFF_rsq_part` and `HANDOFF_rsq` in `flow/pnr.mk`, both `7_eco`: the routed database after the scripted ECO stage), on 15 cores (the partition's sessions take THREADS threads up to 6 and the top's 12 whatever THREADS is, since a level's layout repeats exactly only at the same count, and `b12` ran at 6 and 12; it has not run end to end at this commit; the top's route stage alone took about 75 minutes at 6 threads in `clean-11` and trial `top-route-pilot`, and an ECO round's fall-back route about 40 minutes at the partition), writes the views that integration receives (`make views`: GDS, LEF, Liberty at SS, TT and FF, Verilog, SPEF and the SDC of each mode, under `build/views/`), and runs `signoff` on both levels and the project's own checks. The views are described in `doc/integration.rst` and checked with `make check-views`. The ECO stage (`flow/lib/eco_stage.tcl`, `doc/plan.rst`) mends the last misses in three rounds: the clock round buffers far clock sinks, feeds the partition's head-output clock buffer from the clock port and gives port registers more than 45 ps from the mean a buffer fed near them, on the extracted wires of `6_final`, and routes and extracts them (`7_eco_clock`), the data round mends slew, hold and setup on those wires (`7_eco_data`), and the final round mends them again on the data round's wires (`7_eco`); each round routes only the nets that it changed and those of the cells next to them, and falls back to routing every signal net again on a new global route, in a session of its own, if the router stops on a pin without access points or leaves violations.
