# Motion and sharpness statistics engine

This repository holds one block of a phone ISP: the engine that turns decimated luma (240 x 135 pixels a frame) into
a motion vector for every 8x8 block, the mean vector of each block row with its capture timestamp for gyro fusion,
and the gradient energy of each tile of an 8x8 grid. It keeps the previous frame in a ring of five SRAMs and
searches it in full (64 x 32 offsets) for each block. The top level `motion_stats` holds the ports, the frame
store, the gradient unit, the scheduler, the result merge, the AHB-Lite registers and the droop and temperature
sensor; four copies of the hardened partition `sad_partition` do the search. The kit is ASAP7, the core clock
1.125 GHz (888.9 ps) and the AHB clock 400 MHz.

![Routed top level](runs/motion_stats_route.png)

The picture is the routed top (`motion_stats` route run 12, `make picture-motion_stats`): the ring in two upright
columns of SRAMs 1.08 um apart, the row buffers at the west pins, the four 100.449 um partitions in a mirrored 2x2
cluster with the sensor at the channel crossing, and the M8 and M9 mesh.

## Status

The design is **not signed off**. Both levels are routed to GDS, and `make signoff` has run whole once, from a
clean checkout of commit 9f8c536 (`runs/signoff_all_1.rst`): 12 of its 15 steps passed, and both levels' sign-off
runs and flat timing failed. Two runs on its databases then closed most of what it found:

- The partition that `make signoff` built (partition route run 5) missed hold at FF by 0.4 ps on one scan path.
  The routed ECO (`make eco-sad_partition`) took hold to +11.4 ps with setup at +28.1 ps, but sign-off's routing
  check finds four corner-spacing markers beside the nets that it routed again, and a second round that routed
  the nets named in them again left the same four (`runs/sad_partition_eco_1.rst`). They are listed in
  `signoff/pending`, so partition sign-off run 9 ends in SIGNOFF OPEN.
- The top's setup miss at SS (-22.3 ps on 12 endpoints in route run 11) came from the ring's read select, whose
  paths lost about 27 ps between global and detailed routing. Route run 12 routed run 11's tree database again with
  the ring's wire delay derated in global-route repair, and meets setup at SS and hold at FF
  (`runs/motion_stats_route_3.rst`). Its sign-off run (top sign-off run 6) ends in SIGNOFF OPEN: 28 checks pass, and only the levels check is open, on the partition's open routing row.

Slew, capacitance, clock slew and the router markers are closed at the top since route run 11. Flat timing,
corrected so that it defines the array clocks and the port-budget reference as the levels' own sign-off does
(`runs/flat_timing_3.rst`), passes in every mode and corner on route run 12, with the alarm stop's three hops and
the four gate enables timed (+389.4 ps or more at SS). On route run 12 the scan shift, four-state, targets, IR
sum, exception, gate-level alarm and mutant-proof checks pass as well; the hand-off package was not rebuilt on it.

**RTL freeze is declared at commit 9bd71c6** (`runs/rtl_freeze.rst`). Since then `rtl/` has not changed, and a
change to it must come as an ECO. Outlines: the partition is a 100.449 um square (core 1.026 to 99.414 by 1.08 to
99.36 um), and the top die is 362.664 x 278.91 um (core 1.08 to 361.584 by 1.08 to 277.83 um), both fixed in
their flow configurations and held by the locked die-area goals. The partition's port budgets, set from the top
floorplan, are half the period at every port except `bcast_ready` (660 ps for the top) and `array_stop` (622 ps
for the top).

Figures come from the runs named in the right-hand column (records in `runs/`, rows in `runs/runs.csv` and
`runs/signoff.csv`). Route run 11 and partition route run 5 were built by `make signoff` at commit 9f8c536. Route
run 12 is run 11's tree database routed again at commit d0c9006. The partition ECO ran on partition run 5 with the
stage of commit 78a5f90. Their sign-off runs and the own checks on them ran from a checkout of commit d0c9006 with
the ECO files of commit 78a5f90 added. `make signoff` has not run whole on those changes, and its ECO targets are
not yet among its steps. Records were added up to this commit.

| target (from the requirements) | measured | run |
|---|---|---|
| 64 cycles per column group | 384 cycles per block, 6 groups at `SAD_COLUMNS` = 12 | bench workload, every sign-off run |
| partition cells (22,000 planned, limit 44,000) | 30,994 at synthesis | partition sign-off run 9 |
| top cells (14,000 planned, limit 28,000) | 30,908 at synthesis, within the size check | top sign-off run 6 |
| bench on RTL, nine runs | all pass | `make sim`, CI, every sign-off run |
| RTL against the netlists | pass at both levels | partition sign-off run 9, top sign-off run 6 |
| mutants | pass at both levels; the top's six survivors: five proved equivalent (`make mutants-prove`), and mutant 12 reorders record kinds, whose order the specification leaves free | sign-off runs, `runs/motion_stats_mutants.rst` |
| coverage (90% lines and branches) | partition 97.8% and 97.5%, top 98.5% and 97.9% | sign-off runs, CI |
| partition setup and hold, extracted, both modes, SS and FF | +28.1 ps setup, +11.4 ps hold after the ECO (-0.4 ps hold before it, partition sign-off run 7) | partition sign-off run 9 |
| top setup and hold, extracted, both modes, SS and FF | +10.2 ps setup at SS (pixel inputs), +1.8 ps hold at FF (pixel inputs) | top sign-off run 6 on route run 12 |
| flat timing across both levels | pass: func +10.2 ps setup at SS and +1.8 ps hold at FF (pixel inputs), shift +1.8 ps hold at FF | `make flat-timing` on route run 12 |
| alarm stop in flat timing | three hops and the four gate enables timed, +389.4 ps or more at SS | `make flat-timing` on route run 12 |
| alarm stop on the final netlists | 3 edges to the last array edge after the rise, 4 to the first after the fall, every copy | `make alarm-latency-gates` on route run 12 |
| static IR drop, 1% per partition | 0.54% VDD, 0.60% VSS | partition sign-off run 9 |
| static IR drop, 2% top (VDD, VDDS) | 1.32% VDD, 1.34% VSS, 0.15% VDDS | top sign-off run 6 |
| summed drop to the partitions' cells, 3% | 1.94% at most (`u_sad1`, VSS) | `make ir-sum` |
| slew and capacitance | partition pass; top pass, worst 264.0 ps of 320 at SS and 11.3 fF of 15 | sign-off runs |
| clock slew, 60 ps at TT | partition pass; top 25.2 ps | sign-off runs |
| port-register skew (5% of the period) | top 10.4 ps against 44.4 ps | top sign-off run 6 |
| DRC and LVS | pass at both levels (the top on the flat GDS) | sign-off runs |
| router markers | top 0; partition 0 from the router, **4 corner-spacing markers** in sign-off's routing check after the ECO | sign-off runs |
| power on the workload | 278.8 mW (each partition 50.4 mW) | sign-off runs |
| SLVT at most 28% | partition 0.6%, top 17.7% | `make check-targets` on route run 12 |
| partition square at 54% | 100.449 um square, 54.25% at the start | `make check-targets` |
| channels at most 12 um | 11.91 um | `make check-targets` |
| sensor within 20 um of each partition, 4 um halo, M1-M5 blockage | 2.14 to 2.21 um, halo and blockage present | `make check-targets` |
| port-register clocks across the levels (5% of the period) | copies' registers 41 to 42 ps before the top registers facing them, bound 44 ps | `make check-targets` on route run 12 |
| scan shift through every chain | partition 2 chains, top 11 chains (18,048 flops) pass | `make scan-sim-LEVEL` on route run 12 |
| no unknown control output after reset | pass | `make xcheck` |

Open: the partition's four corner-spacing markers after the ECO (in `signoff/pending`), and with them the top's
levels check; `make signoff` once more from a clean checkout with the ECO stages and the global-route derate in
it, which the requirements' definition of signed off needs. The hand-off package and the integration notes
(`doc/integration.rst`) still carry the figures of route run 9, and release 1.0 has not been made.

Noticed and not acted on: the partition's clock reaches its port registers about 305 ps after its pin at SS (345 ps
counted with the buffer that its own SDC puts on `clk`), and a tree trial cut it by 97 ps at global route
(`runs/sad_partition_cts_1.rst`), but it needs both levels built again and is not in the flow. The top's
`PARTITION_INSERTION` of 345 ps still counts that buffer, so the copies' registers sit 41 to 42 ps before the top
registers facing them, inside the 44 ps bound but close to it. The top's SDC bounds the sensor's asynchronous pins
with a `set_max_delay` that sign-off drops, because the sensor's views have no arc to those pins; flat timing
applies it again. In route run 9 the partitions' inputs saw up to 386 ps of slew at SS, which no limit covers,
since the partition's views carry no `max_transition`; route run 12 was not measured for it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ms_pkg.sv` holds the sizes |
| `models/` | simulation models of the SRAM macros, the clock gate cell and the sensor |
| `views/` | the sensor's LEF and Liberty (slow, typical, fast) |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases (`tests/cases/`, by `model/ms_model.py`), the partition unit bench, own checks |
| `model/` | the bit-exact reference model and the Murphi model of the band protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid, scan and clock scripts (ORFS) |
| `signoff/`, `designs/` | the `signoff` configurations (limits are the specification's) and design descriptions |
| `doc/` | specification, interface, design review, integration notes, band protocol and reference model notes |
| `runs/` | the run table `runs.csv`, run records and pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA and Yosys (slang front end), KLayout, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and `rumur` (Debian package) for `make model`. `build/` is where everything
is built; it may be a link to a cache folder.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, mutants and coverage, the exception checks, model tests, the partition flow through global placement with its checks, the early `signoff` runs of both levels, the floorplan check |
| `make sim` | all bench runs with Verilator; `make sim-c13 sim-c16 sim-c20` run the workload at other sizes |
| `make unit-sim` | the partition unit bench at C = 12, 13, 16 and 20 |
| `make alarm-stop` | the four-cycle alarm stop and release on the array clocks |
| `make exceptions`, `make exceptions-bad` | the assertions and the proof behind each timing exception, and the bad copies they must catch |
| `make model`, `make model-bad` | the band protocol model, and the three broken protocols it must reject |
| `make cases`, `make model-check` | regenerate the cases, or check the committed ones against the model |
| `make abstract-sad_partition` | the partition to GDS (six threads), then its LEF and its Liberty, one corner a session |
| `make gds-motion_stats` | the top to GDS (eight threads), on the partition's views |
| `make eco-sad_partition`, `make eco-motion_stats` | the routed ECO of a level (extraction, repair of slew, setup and hold, routing of the changed nets with every other net held), then fill, final report and GDS; `ECO_REROUTE` names a sign-off routing report whose nets the partition's ECO routes again |
| `make picture-motion_stats`, `make picture-sad_partition` | the layout pictures in `runs/` |
| `make bump-sources` | rewrite `signoff/motion_stats.power.toml` from the top floorplan's bump map |
| `make flat-gds` | the flat GDS, with the partition's layout in each copy and the sensor and SRAMs as black boxes |
| `make flat-timing` | both levels' sign-off netlists and parasitics timed together, func and shift, SS setup and FF hold, with the alarm stop's hops |
| `make scan-sim-sad_partition`, `make scan-sim-motion_stats` | a shift through every scan chain of the placed or routed netlist |
| `make xcheck` | the four-state Icarus run, in which no control output may be unknown after reset |
| `make alarm-latency-gates` | the alarm's stop and release edges counted on the final netlists of both levels joined |
| `make mutants-prove` | the equivalence proofs of the top's surviving mutants; an undecided proof fails |
| `make check-targets` | the targets that `signoff` does not measure (SLVT share, start utilization, channels, sensor distance and halo, port-register clocks and port budgets across the levels) |
| `make ir-sum` | the top's drop at each partition's supply pins plus the partition's own drop, against 3% |
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF and SDC of each level, timing reports, budgets, flat timing logs and the flat GDS under `build/handoff/`, with a checked manifest |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own checks, with a tally in `build/signoff_all/signoff.log`; about four hours |

Each own check has a `-bad` target that feeds it a broken input and passes only when the check fails for the
right reason. The CI entry point is `.ci/run`, which calls `make test`.
