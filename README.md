# Motion and sharpness statistics engine

This repository holds one block of a phone ISP: the engine that turns decimated luma (240 x 135 pixels a frame) into
a motion vector for every 8x8 block, the mean vector of each block row with its capture timestamp for gyro fusion,
and the gradient energy of each tile of an 8x8 grid. It keeps the previous frame in a ring of five SRAMs and
searches it in full (64 x 32 offsets) for each block. The top level `motion_stats` holds the ports, the frame
store, the gradient unit, the scheduler, the result merge, the AHB-Lite registers and the droop and temperature
sensor; four copies of the hardened partition `sad_partition` do the search. The kit is ASAP7, the core clock
1.125 GHz (888.9 ps) and the AHB clock 400 MHz.

![Routed top level](runs/motion_stats_route.png)

The picture is the routed top (`motion_stats` route run 13 after its Vt ECO, `make picture-motion_stats
PICTURE_DATABASE=6_final.odb`): the ring in two upright columns of SRAMs 1.08 um apart, the row buffers at the west
pins, the four 100.449 um partitions in a mirrored 2x2 cluster with the sensor at the channel crossing, and the M8
and M9 mesh. `runs/sad_partition_route.png` draws partition route run 6 by unit. Both databases are equal byte
for byte to the released ones (top route run 14 after its Vt ECO, partition route run 7).

## Status

**Release 1.0 (tag `v1.0`): both levels are signed off with the release bars from one `make signoff` run on a
clean checkout.** `make signoff SIGNOFF_FLAGS=--release` ran whole from a fresh clone of commit 3c38702, with
`build/` an empty link and an empty `HOME` (make signoff run 5, 3 h 08 min, `runs/signoff_all_3.rst`). It built
partition route run 7 and top route run 14 with its Vt ECO, and all 17 steps passed: partition sign-off run 12
and top sign-off run 10 both end in SIGNOFF PASS (29 and 30 checks passed), and flat timing, scan shift, the
four-state run, the targets, the summed IR drop, the exception checks, the alarm stop on the final netlists, the
mutant proofs and the hand-off of both levels pass. The tag `v1.0` is on the commit that records that run; it
differs from commit 3c38702 only in `runs/`, `doc/` and this README.

The run repeats the earlier ones exactly: both routed databases are equal byte for byte to those of make signoff
runs 2 to 4 (partition route run 6, top route run 13 after its Vt ECO), and every sign-off figure equals those of
partition sign-off run 10 and top sign-off run 8 except the bench's wall time. How the design got there:

- make signoff run 2 (commit c449384, `runs/signoff_all_2.rst`) built partition route run 6, whose hold repair holds
  the paths from the array's gated clock branch to its free branch 20 ps over their hold check
  (`runs/sad_partition_hold_1.rst`), and signed it off; top route run 13 missed setup at SS by 3.9 ps on two
  endpoints (`u_scheduler/timestamp_slot[0]` to `u_merge/row_queue[1][24]`).
- The Vt ECO stage (`make eco-vt-motion_stats`, a step of `make signoff` after the top's finishing stage) swaps the
  cells of every path under 10 ps at SS one Vt flavour faster on the routed database, which moves no wire. On
  route run 13 (and run 14) it swaps 260 cells from RVT to LVT; make signoff runs 3 and 4 ran it and every later
  step on run 2's databases and passed.
- The tally of runs 2 and 3 counted a passing sign-off run as failed; commit ec69294 fixes that, and
  `make signoff-tally-test`, which CI runs, shows it.

**Not used**: the ECO stages that route (`make eco-sad_partition`, `make eco-motion_stats`): the partition's left
four corner-spacing markers that the router does not see (`runs/sad_partition_eco_1.rst`), and the top's was never
run through its router. No level needs them.

**RTL freeze is declared at commit 9bd71c6** (`runs/rtl_freeze.rst`). Since then `rtl/` has not changed, and a
change to it must come as an ECO. Outlines: the partition is a 100.449 um square (core 1.026 to 99.414 by 1.08 to
99.36 um), and the top die is 362.664 x 278.91 um (core 1.08 to 361.584 by 1.08 to 277.83 um), both fixed in
their flow configurations and held by the locked die-area goals. The partition's port budgets, set from the top
floorplan, are half the period at every port except `bcast_ready` (660 ps for the top) and `array_stop` (622 ps
for the top).

Figures come from the runs named in the right-hand column (records in `runs/`, rows in `runs/runs.csv` and
`runs/signoff.csv`), all of make signoff run 5 at commit 3c38702: partition route run 7, partition sign-off run
12, top route run 14 after its Vt ECO, top sign-off run 10 and the own checks of that run.

| target (from the requirements) | measured | run |
|---|---|---|
| 64 cycles per column group | 384 cycles per block, 6 groups at `SAD_COLUMNS` = 12 | bench workload, every sign-off run |
| partition cells (22,000 planned, limit 44,000) | 30,994 at synthesis | partition sign-off run 12 |
| top cells (14,000 planned, limit 28,000) | 30,908 at synthesis, within the size check; 144,805 placed cells over both levels | top sign-off run 10 |
| bench on RTL, nine runs | all pass | `make sim`, CI, every sign-off run |
| RTL against the netlists | pass at both levels | partition sign-off run 12, top sign-off run 10 |
| mutants (release bars) | partition 27 of 30 and 17 of 20 by its bench (the top bench's nine tests), which is what a release counts, 29 and 19 with the unit bench added; top 28 of 30 and 16 of 20; the top's six earlier survivors: five proved equivalent (`make mutants-prove`), mutant 12 reorders record kinds, whose order the specification leaves free | sign-off runs 12 and 10, `runs/sad_partition_mutants.rst`, `runs/motion_stats_mutants.rst` |
| coverage (90% lines and branches) | partition 97.8% and 97.5%, top 98.5% and 97.9% | sign-off runs 12 and 10 |
| partition setup and hold, extracted, both modes, SS and FF | +31.7 ps setup at SS, +9.6 ps hold at FF | partition sign-off run 12 |
| top setup and hold, extracted, both modes, SS and FF | +18.9 ps setup at SS (pixel inputs), +1.6 ps hold at FF (`u_gradient` scan input) | top sign-off run 10 |
| flat timing across both levels | pass in func and shift: +18.9 ps setup at SS and +1.6 ps hold at FF (func), +2,370.3 and +1.6 ps (shift); out of the copies +4.2 ps of hold and more | `make flat-timing`, make signoff run 5 |
| alarm stop in flat timing | the three hops and the four gate enables timed: +400.0 ps or more of setup at SS, +23.8 ps or more of hold at FF | `make flat-timing`, make signoff run 5 |
| alarm stop on the final netlists | 3 edges to the last array edge after the rise, 4 to the first after the fall, every copy, 7 alarms each | `make alarm-latency-gates`, make signoff run 5 |
| static IR drop, 1% per partition | 0.54% VDD, 0.60% VSS | partition sign-off run 12 |
| static IR drop, 2% top (VDD, VDDS) | 1.32% VDD, 1.34% VSS, 0.15% VDDS | top sign-off run 10 |
| summed drop to the partitions' cells, 3% | 1.94% at most (`u_sad1`, VSS: 9.40 plus 4.21 mV); each copy carried 50.47 mW in the top's IR run | `make ir-sum`, make signoff run 5 |
| slew and capacitance | partition pass; top pass, worst 264.3 ps of 320 at SS and 10.2 fF of 15 | sign-off runs 12 and 10 |
| clock slew, 60 ps at TT | partition 23.3 ps; top 23.9 ps | sign-off runs 12 and 10 |
| port-register skew (5% of the period) | partition 24.9 ps, top 21.4 ps, against 44.4 ps | sign-off runs 12 and 10 |
| DRC and LVS | pass at both levels (the top on the flat GDS) | sign-off runs 12 and 10 |
| router markers | 0 at both levels | sign-off runs 12 and 10 |
| power on the workload | 278.9 mW (each partition 50.5 mW) | top sign-off run 10 and partition sign-off run 12 |
| SLVT at most 28% | partition 0.6%, top 17.8% | `make check-targets`, make signoff run 5 |
| partition square at 54% | 100.449 um square, 54.25% at the start | `make check-targets` |
| channels at most 12 um | 11.91 um | `make check-targets` |
| sensor within 20 um of each partition, 4 um halo, M1-M5 blockage | 2.14 to 2.21 um, halo and blockage present | `make check-targets` |
| port-register clocks across the levels (5% of the period) | copies' registers 37 to 38 ps before the top registers facing them, bound 44 ps (partition insertion 309 ps) | `make check-targets`, make signoff run 5 |
| scan shift through every chain | partition 2 chains (3,489 flops), top 11 chains (18,048 flops), pass | `make scan-sim-LEVEL`, make signoff run 5 |
| no unknown control output after reset | pass | `make xcheck` |

Noticed and not acted on: the top's hold at FF is +1.6 ps, on a scan input inside `u_gradient`, and its setup
at SS +18.9 ps at the pixel inputs, which leaves little room for a change at the top. The partition's clock
reaches its port registers about 305 ps after its pin at SS (328 ps counted with the buffer that its own SDC puts
on `clk`), and a tree trial cut it by 97 ps at global route (`runs/sad_partition_cts_1.rst`), but it needs both
levels built again and is not in the flow. The Vt ECO's own extraction read the top's setup 17 ps worse than
sign-off did (-20.7 against -3.9 ps), so its 10 ps margin left 18.9 ps at sign-off. The top's SDC bounds the
sensor's asynchronous pins with a `set_max_delay` that sign-off drops, because the sensor's views have no arc to
those pins; flat timing applies it again. The partition's inputs are not slew-limited by its views (386 ps seen in
route run 9). Two partition mutants survive every bench (`runs/sad_partition_mutants.rst`), without a test or a
proof. The hand-off manifests in `runs/` are those of make signoff run 5, whose run names were given on its
command line (the defaults in `mk/handoff.mk` still name the runs of commit f7e5d1c). `runs/signoff.csv` holds the
figures of partition sign-off run 12 and top sign-off run 10. `make -n test` stops at `signoff-tally-test`,
because a dry run does not run the tally's stand-in steps; the real run passes. The flow was shown to repeat at
its fixed thread counts on this machine only.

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
| `make eco-vt-motion_stats` | the top's Vt ECO on the routed database: every path under 10 ps at SS one Vt flavour faster, no wire moved, then fill, final report and GDS; a step of `make signoff` |
| `make picture-motion_stats`, `make picture-sad_partition` | the layout pictures in `runs/` |
| `make bump-sources` | rewrite `signoff/motion_stats.power.toml` from the top floorplan's bump map |
| `make flat-gds` | the flat GDS, with the partition's layout in each copy and the sensor and SRAMs as black boxes |
| `make flat-timing` | both levels' sign-off netlists and parasitics timed together, func and shift, SS setup and FF hold, with the alarm stop's hops |
| `make scan-sim-sad_partition`, `make scan-sim-motion_stats` | a shift through every scan chain of the placed or routed netlist |
| `make xcheck` | the four-state Icarus run, in which no control output may be unknown after reset |
| `make alarm-latency-gates` | the alarm's stop and release edges counted on the final netlists of both levels joined |
| `make mutants-prove` | the equivalence proofs of the top's surviving mutants; an undecided proof fails |
| `make check-targets` | the targets that `signoff` does not measure (SLVT share, start utilization, channels, sensor distance and halo, port-register clocks and port budgets across the levels) |
| `make ir-sum` | the top's drop at each partition's supply pins plus the partition's own drop, against 3%; fails when the top's IR run did not carry each copy at the partition's sign-off power (`make ir-sum-bad-power`) |
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF and SDC of each level, timing reports, budgets, flat timing logs and the flat GDS under `build/handoff/`, with a checked manifest |
| `make signoff` | every level from a clean checkout to GDS, the top's Vt ECO, `signoff run` on each level, and the project's own checks, with a tally in `build/signoff_all/signoff.log`; 3 h 08 min in make signoff run 5. `SIGNOFF_FLAGS=--release` applies the release bars; `SIGNOFF_FROM=STEP` starts at a step, on the databases already built; `make signoff-tally-test` checks the tally |

Each own check has a `-bad` target that feeds it a broken input and passes only when the check fails for the
right reason. The CI entry point is `.ci/run`, which calls `make test`.
