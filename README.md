# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![top level after its clock tree, run cts-top](runs/rsq_place.png)

The design is **not signed off**. The partition is routed and streamed to GDS and has been through a whole `signoff` run, which passed 24 checks (DRC, LVS, equivalence, gate-level simulation, coverage, mutants and IR drop among them) and failed three (slack, clock slew and scan-enable slew). A first scripted ECO round on the routed partition did not converge (`runs/eco_part.rst`). The top is placed, has its clock tree and routes globally with no overflow, but its hold repair after global routing was stopped and it has no detailed route yet. The figures below come from the runs named in `runs/runs.rst`, made at commits afbff69 and earlier as that table gives, and the bench figures from commit 51c827d.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1.176 ns) | rsq_part -44.9 ps routed (output `head_valid[0]`); rsq +12.4 ps after its clock tree, estimated wires | `signoff rsq_part`, `cts-top` |
| hold at SS and FF | no violation | rsq_part -14.3 ps at FF routed (45 scan hops); rsq -44.6 ps at FF after its clock tree, -244 ps after global route | `signoff rsq_part`, `cts-top` |
| clock-pin slew at TT | 60 ps | rsq_part 106 ps on 43 gated flops | `signoff rsq_part` |
| throughput | 1.99 cells a cycle | 2.00 | bench `workload` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 synthesized, 23,022 logic cells after layout | `synth-part-skid2`, `signoff rsq_part` |
| top size | about 17,000 cells | 22,274 (31% over) | `synth-top` |
| cells off the approved list | none | none in either synthesized netlist or the routed partition | `make check-cells` |
| SLVT share | 28% of cells per level | rsq_part 6.1% routed, rsq 12.3% synthesized | `make check-cells` |
| partition utilization | 52% | 53.1% placed | `place-part` |
| outline | about 3:1, long edge north | 565.06 x 172.53 um, 3.28:1 | `place-top` |
| top channels | at most 12 um | 8.64 um | `place-top` |
| static IR drop | 1.5% a level | rsq_part 0.57% (estimate: typical-only SRAM views); top not analysed | `signoff rsq_part` |
| DRC, LVS | clean | rsq_part clean; top not streamed | `signoff rsq_part` |
| RTL coverage | 90% lines and branches | 100% and 100% | `signoff rsq_part` |
| mutants | 26 of 30, 14 of 20 in control logic | rsq_part 26 and 19, rsq 28 and 19 | `signoff --only mutants` |

## What is open

- The partition's last setup, hold, clock-slew and scan-enable slew misses; the first ECO round did not converge.
- The top's hold after global route (-244 ps at the input registers of the partition buses), its detailed route, GDS and whole sign-off run, and the project's flat timing on routed netlists.
- The release loop meets at placement in flat timing (+281 ps at SS, ideal clocks), which is not yet a routed figure.
- The top is 31% over its planned size (`runs/sizing.rst`).
- RTL freeze is not declared.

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
