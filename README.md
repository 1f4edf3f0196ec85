# RSQ, egress barrier resequencer

RSQ queues the cells of the 16 fabric links of an 800 Gb/s fabric interface chip in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while an older one is still queued or in flight on any link. It is built on ASAP7 with an approved cell list at 850 MHz, from four copies of one hardened partition (`rsq_part`, four links and four 256x128 SRAMs each) and a top level (`rsq`, the epoch unit, the release scheduler, the group table in eight 256x64 SRAMs, the crossbar and the AXI4-Lite registers).

![placed top level](runs/rsq_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size, the partition is going through its first clock tree and route, and no level has been through a whole `signoff` run yet. The figures below come from commit 0f809f0 and the runs named in `runs/runs.rst`, unless the table says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), SS | rsq_part -0.3 ps placed, rsq +67.7 ps placed (partition paths not included) | `place-part`, `place-top` |
| hold at SS and FF | no violation | not met: hold not yet closed after the partition's clock tree | not yet recorded |
| throughput | 1.99 cells a cycle | 2.00 | bench `workload` |
| dropped cells in the workload | 0 | 0 | bench `workload` |
| last marker to first newer cell | 16 cycles | 13 | bench `versions` |
| partition size | about 26,000 cells | 25,340 | `synth-part-skid2` |
| top size | about 17,000 cells | 22,274 (31% over) | `synth-top` |
| cells off the approved list | none | none in either synthesized netlist | `make check-cells` |
| SLVT share | 28% of cells per level | rsq_part 13.5%, rsq 12.3% (synthesis) | `make check-cells` |
| partition utilization | 52% | 53.1% placed | `place-part` |
| outline | about 3:1, long edge north | 570.24 x 184.14 um, 3.10:1 | `place-top` |
| top channels | at most 12 um | 8.64 um | `place-top` |
| static IR drop | 1.5% a level | partition 0.98% (estimate, vectorless, placed), top not analysed | flow report |
| RTL coverage | 90% lines and branches | passed at `rsq` | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 at `rsq`; control passed | `signoff --only mutants` |

## What is open

- Hold closure after the clock tree, routing, GDS and every layout, timing and deck check of `signoff`, at both levels.
- Global-route overflow in the top region east of the table columns (39,254 at placement).
- The top is 31% over its planned size (`runs/sizing.rst`).
- One mutant short of the bar at the top level (`tb/pending`).
- The project's own flat timing and the top's scan shift check wait for the placed and routed top.

Open items stand in `signoff/pending` and `tb/pending`, each with its figure.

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
