# Motion and sharpness statistics engine

This repository holds one block of a phone ISP: the engine that turns decimated luma (240 x 135 pixels a frame) into
a motion vector for every 8x8 block, the mean vector of each block row with its capture timestamp for gyro fusion,
and the gradient energy of each tile of an 8x8 grid. It keeps the previous frame in a ring of five SRAMs and
searches it in full (64 x 32 offsets) for each block. The top level `motion_stats` holds the ports, the frame
store, the gradient unit, the scheduler, the result merge, the AHB-Lite registers and the droop and temperature
sensor; four copies of the hardened partition `sad_partition` do the search. The kit is ASAP7, the core clock
1.125 GHz (888.9 ps) and the AHB clock 400 MHz.

![Routed top level](runs/motion_stats_route.png)

The picture is the routed top of release 1.2.2 (top route run 24 after its Vt ECO, `make picture-motion_stats
PICTURE_DATABASE=6_final.odb PICTURE_FILE=runs/motion_stats_route.png`; the same database and the same picture, byte
for byte, as release 1.2.1's top route run 23), with each standard cell coloured by the
top-level unit that holds it. Rings 3 and 4 stand at the west with the three row buffers against them near the pixel
pins, and rings 0 to 2 form a column further east. The gradient unit fills the space around the west column, and
the scheduler and ring logic lie between the two columns. The four 100.449 um partitions form a mirrored 2x2
cluster (R0, MY, MX, R180) with the sensor and its 4 um halo at the channel crossing, and the broadcast, result
merge and east port run along the channels. Pins are drawn as stubs: pixels west, results east, AHB-Lite, interrupt,
clock and reset north, scan south. The M8 and M9 mesh is left out; `PICTURE_MESH=yes` draws it over the same
picture (`runs/motion_stats_route_mesh.png`). `runs/sad_partition_route.png` draws partition route run 6 by unit.

## Status

Releases are listed in `doc/releases.rst` (version, commit, make signoff run, what changed). A clone holds no
tags, so the table names each release's commit: release 1.0 is commit 27d4a33, release 1.1 is commit a53ab6c,
release 1.1.1 is commit ae2a1dd, release 1.2 is commit f4bfa18, release 1.2.1 is commit 1553b72, and release
1.2.2 is commit 93f6d9e.

**Release 1.2.2: both levels are signed off with the release bars from one `make signoff` run on a clean
checkout, and `make signoff` with no variables runs whole.** `make signoff SIGNOFF_FLAGS=--release` ran whole from
a fresh clone of commit 0319dd0, with `build/` an empty link and an empty `HOME` (make signoff run 13, 2 h 34 min,
`runs/signoff_all_10.rst`, summary log `runs/signoff_all_10.log`). It built partition route run 16 and top route
run 24 with its Vt ECO, the same routed databases as release 1.2.1 byte for byte, and all 17 steps passed:
partition sign-off run 21 and top sign-off run 22 both end in SIGNOFF PASS (29 and 30 checks passed), and flat
timing, scan shift, the four-state run, the targets (the top's share after `bcast_ready` among them), the summed
IR drop, the exception checks, the alarm stop on the final netlists, the mutant proofs and the hand-off of both
levels pass. A plain `make signoff`, with no variables, ran whole beside it from another fresh clone (make signoff
run 14, 2 h 32 min, summary log `runs/signoff_all_10_plain.log`): 17 of 17 steps passed, both levels SIGNOFF PASS
with sign-off's default bars. The pending list (`signoff/pending`) is empty. Earlier releases stay buildable from
their commits.

Release 1.2.2 changes only the make files, the documents and the records:

- **Hand-off names.** `make signoff` from a clean checkout stopped at once in release 1.2.1, because its hand-off
  steps wanted the release and run names. The names are now optional: a name that is not given is written in
  the manifest and the timing reports as not named, with the variable that would give it, and the manifest's paths
  and checksums say what the package was made from. `make handoff-record` still needs `HANDOFF_RELEASE` and
  refuses a package that names another release or none. `make handoff-names-test`, in `make test`, checks both;
  it replaces `make handoff-names-bad`, which checked the stop.

Release 1.2.1 changed the top's RTL, the bench, the Vt ECO stage and the documents:

- **Config crossing.** After a core reset the core took CTRL and THRESHOLD from before the reset for one
  handshake, and a THRESHOLD written during the reset never reached it before that, so a false alarm rise could be
  counted. The config crossing's receiver now acknowledges while its side is in reset, and the status crossing
  keeps release 1.2's repair (`runs/config_crossing_1.rst`; the specification's section Clock-domain crossings and
  its resets tables, the interface notes and design review rows 7, 14, 15 and 16 describe the repaired design).
- **Bench.** `alarm_reset` ends with eight core resets that write THRESHOLD during the reset, with values on both
  sides of the droop code before and during it, and checks ALARM's level and rise count and `alarm_rise` after
  each release. It fails on release 1.2's RTL.
- **Vt ECO.** A second pass swaps the cells behind each partition output where the top takes more than the
  partition's budget less 5 ps (`make eco-vt-motion_stats`). Three release runs on the way made no release: make
  signoff run 9 (commit 2027b4e, `runs/signoff_all_7.rst`) failed `make check-targets` with 689 ps after
  `u_sad2/bcast_ready` against the budget of 660 ps; run 10 (commit ffcd891, `runs/signoff_all_8.rst`) crashed in
  the new pass; run 11 was stopped after the partition, because its clone had no locked limits beside it to
  compare (`runs/signoff_all_9.rst`).
- **New layout of the top.** The changed netlist moved the placement and the tree. The Vt ECO swapped 7 cells for
  setup and 6 buffers on the `bcast_ready` fan-out in `u_broadcast`. Every limit is met, with more room than in
  release 1.2 at setup and the `clk` port-register skew, and less at hold (+0.3 ps at FF, was +2.1) and at the
  worst slew (307.4 of 320 ps, was 251.8).

Release 1.2.1 against release 1.2, worst paths at SS (setup) and FF (hold), sign-off's parasitics:

| check | release 1.2 (make signoff run 8: top route run 19, top sign-off run 14) | release 1.2.1 (make signoff run 12: top route run 23, top sign-off run 20) |
|---|---|---|
| partition setup / hold | +31.7 ps / +9.6 ps (partition sign-off run 16) | +31.7 ps / +9.6 ps (partition sign-off run 20, same database) |
| top setup | +2.9 ps, `u_ring/read_macro_q[0]` to `u_broadcast/queue[2][26]` | +12.3 ps, `u_scheduler/timestamp_slot[2]` to `u_merge/row_queue[1][22]` |
| top hold | +2.1 ps, `u_east/skid_valid` to the scan input of `u_east/res_valid` | +0.3 ps, `scan_in[9]` to the scan input of `u_gradient/accumulator[2][23]` |
| flat timing func setup / hold | +2.9 ps / +1.3 ps | +12.3 ps / +0.3 ps |
| flat timing shift setup / hold | +2,367.8 ps / +1.3 ps | +2,374.4 ps / +0.3 ps |
| flat hold out of the copies | +1.3 ps (`u_sad0/rslt_data[8]`) | +2.7 ps (`u_sad2/rslt_data[16]`) |
| top's share after `bcast_ready` (budget 660 ps) | 628 ps | 622 ps |
| port-register skew, `clk` at SS | 42.5 ps (`u_east/res_data[57]`), limit 44.4 ps | 17.3 ps (`u_east/res_data[8]`) |
| worst slew at SS | 251.8 of 320 ps | 307.4 of 320 ps (`wire9298/A`) |
| Vt ECO | none at a 2 ps margin | 7 cells at a 2 ps margin, 6 for the `bcast_ready` budget |

What releases 1.0 to 1.2 changed is in `doc/releases.rst`, with their records (`runs/signoff_all_3.rst` to
`runs/signoff_all_6.rst`).

Figures come from the runs named in the right-hand column (records in `runs/`, rows in `runs/runs.csv`). All of
them come from make signoff run 13 at commit 0319dd0 (release 1.2.2): partition route run 16, partition sign-off run
21, top route run 24 after its Vt ECO, top sign-off run 22 and the own checks of that run. Make signoff run 14 read
the same figures, except the partition's control mutants: 19 of 20 caught, since without the release bars sign-off
also counts the partition's unit bench (`runs/signoff_all_10.rst`).

| target (from the requirements) | measured | run |
|---|---|---|
| 64 cycles per column group | 384 cycles per block, 6 groups at `SAD_COLUMNS` = 12 | bench workload, every sign-off run |
| partition cells (22,000 planned; the specification's 44,000, which sign-off passes up to 1.5 times) | 28,992 at synthesis without buffers and ties (30,994 with them), 32,594 placed | partition sign-off run 21 |
| top cells (14,000 planned; the specification's 28,000, which sign-off passes up to 42,000) | 28,875 at synthesis without buffers and ties (30,941 with them), 875 over 28,000 and within the size check; 34,775 placed | top sign-off run 22 |
| bench on RTL, twelve runs | all pass | `make sim`, CI, every sign-off run |
| RTL against the netlists | pass at both levels | partition sign-off run 21, top sign-off run 22 |
| mutants (release bars) | partition 29 of 30 and 17 of 20 by its bench (the top bench's twelve runs), which is what a release counts, 29 and 19 with the unit bench added; survivors 18 and 90 proved equivalent by `make mutants-prove`, control 94 and 104 caught by the unit bench only; top 28 of 30 and 16 of 20; the top's six survivors: five proved equivalent, mutant 12 reorders TILE records against VECTOR and ROW_MEAN records, whose order the specification leaves free | sign-off runs 21 and 22, `runs/sad_partition_mutants.rst`, `runs/motion_stats_mutants.rst` |
| coverage (90% lines and branches) | partition 97.8% and 97.5%, top 98.5% and 97.9% | sign-off runs 21 and 22 |
| partition setup and hold, extracted, both modes, SS and FF | +31.7 ps setup at SS, +9.6 ps hold at FF | partition sign-off run 21 |
| top setup and hold, extracted, both modes, SS and FF | +12.3 ps setup at SS (`u_scheduler` to `u_merge`), +0.3 ps hold at FF (`scan_in[9]` to a `u_gradient` scan input) | top sign-off run 22 |
| flat timing across both levels | pass in func and shift: +12.3 ps setup at SS and +0.3 ps hold at FF (func), +2,374.4 and +0.3 ps (shift); into the copies +103.0 ps of setup and +45.6 ps of hold or more, out of them +116.8 and +2.7 ps or more | `make flat-timing` in make signoff run 13 |
| alarm stop in flat timing | the three hops and the four gate enables timed: +400.0 ps or more of setup at SS, +13.8 ps or more of hold at FF | `make flat-timing` in make signoff run 13 |
| alarm stop on the final netlists | 3 edges to the last array edge after the rise, 4 to the first after the fall, every copy, 7 alarms each | `make alarm-latency-gates` in make signoff run 13 |
| static IR drop, 1% per partition | 0.54% VDD, 0.60% VSS | partition sign-off run 21 |
| static IR drop, 2% top (VDD, VDDS) | 1.32% VDD, 1.34% VSS, 0.15% VDDS | top sign-off run 22 |
| summed drop to the partitions' cells, 3% | 1.94% at most (`u_sad1`, VSS: 9.40 plus 4.21 mV); each copy carried 50.47 mW in the top's IR run | `make ir-sum` in make signoff run 13 |
| slew and capacitance | partition pass; top pass, worst 307.4 ps of 320 and 16.8 fF of 23.04 at SS, the copies' pins included (worst 206.7 ps and 18.25 fF at the copies in the flow's final report) | sign-off runs 21 and 22 |
| clock slew, 60 ps at TT | partition 23.3 ps; top 35.2 ps | sign-off runs 21 and 22 |
| port-register skew (5% of the period) | partition 24.9 ps, top 17.3 ps (`clk`) and 3.8 ps (`hclk`), against 44.4 ps | sign-off runs 21 and 22 |
| DRC (a sample of windows) and LVS | pass at both levels (the top on the flat GDS); DRC on 36 of the partition's 121 windows and 208 of the top's 1,036 a run; on the partition's database, unchanged since release 1.0, 102 of 121 windows checked by the runs of the DRC sample record, every run clean; on the top's new database only this run's 208 | sign-off runs 21 and 22, `runs/drc_sample_1.rst` |
| router markers | 0 at both levels | sign-off runs 21 and 22 |
| power on the workload | 278.8 mW (each partition 50.5 mW) | top sign-off run 22 and partition sign-off run 21 |
| SLVT at most 28% | partition 0.6%, top 17.7% | `make check-targets` in make signoff run 13 |
| partition square at 54% | 100.449 um square, 54.25% at the start | `make check-targets` |
| channels at most 12 um | 11.91 um | `make check-targets` |
| sensor within 20 um of each partition, 4 um halo, M1-M5 blockage | 2.14 to 2.21 um, halo and blockage present | `make check-targets` |
| port-register clocks across the levels (5% of the period) | copies' registers 37 to 39 ps before the top registers facing them, bound 44 ps (partition insertion 309 ps) | `make check-targets` in make signoff run 13 |
| partition port budgets at the top | every share within its budget; 622 of 660 ps after `bcast_ready`, 431 of 444 ps before `bcast_data` | `make check-targets` in make signoff run 13 |
| scan shift through every chain | partition 2 chains (3,489 flops), top 11 chains (18,048 flops), pass | `make scan-sim-LEVEL`, make signoff run 13 |
| no unknown control output after reset | pass | `make xcheck`, make signoff run 13 |

Noticed and not acted on: the top's hold at FF (+0.3 ps, `scan_in[9]` into `u_gradient`, in func and shift), its
worst slew (307.4 of 320 ps at `wire9298/A`), flat hold out of the copies (+2.7 ps) and the pixel port's hold (+2.4
ps) leave little room, and a change of a few cells moved them between releases, so the next change at the top may
need its own closure work. The top's share before `bcast_data` is 431 of 444 ps. The partition's views carry
scalar setup and hold constraints, written at the SDC's driving cell, so a slower input slew than that (up to
206.7 ps at the copies now) is not priced in the top's timing; flat timing, which times the partition's netlist,
reads +103.0 ps of setup into the copies. The copies' registers are 37 to 39 ps ahead of the top registers facing
them, against a bound of 44 ps. The partition's clock reaches its port registers about 305 ps after its pin at SS
(328 ps counted with the buffer that its own SDC puts on `clk`), and a tree trial cut it by 97 ps at global route
(`runs/sad_partition_cts_1.rst`), but it needs both levels built again and is not in the flow; the top's
`PARTITION_INSERTION` (345 ps) is still the figure of partition route run 4. The top's SDC bounds the sensor's
asynchronous pins with a `set_max_delay` that sign-off drops, because the sensor's views have no arc to those
pins; flat timing applies it again. The flow writes global route's u_ring derate into every later stage's SDC; the
ECO stages clear it, and no other stage times after global route. The routed ECO stages (`make eco-sad_partition`,
`make eco-motion_stats`) stay in the tree outside `make signoff` and CI, and no release's layout uses them. The
partition's ran on partition route run 5 in a checkout of commit d0c9006 with the stage's files of commit 84c12c8
(`runs/sad_partition_eco_1.rst`), and was not run again after it came to constrain as the top's does; the top's
trials are in `runs/eco_1.rst`. The size of the top (875 cells over the specification's 28,000 at synthesis)
passes only by sign-off's 1.5 times allowance. `make -n test` stops at `signoff-tally-test`, because a dry run
does not run the tally's stand-in steps; the real run passes. The flow was shown to repeat at its fixed thread
counts on this machine only. Partition control mutants 94 and 104 (the link's reset-pending logic) are caught only
by the partition's unit bench, which sign-off counts but a release does not; a longer alarm stop after the core
reset did not show them at the top's ports. The bench cannot see a snapshot load, so `status_events` does not
count how many of its 96 events fell in a load cycle; that some did is shown only by its failures on release
1.1.1's RTL. No bench run writes CTRL or THRESHOLD in the last handshake before a core reset's release, which
reaches the core one handshake later, and `alarm_reset` checks THRESHOLD at the sensor but not CTRL, which
`reset_core` reads back after a core reset. The specification's cell table
still gives release 1.1's counts, with their run. The Vt ECO's budget pass prints no share after its swaps, so the
stage's own log does not show that it met the budget; `make check-targets` does.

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
| `doc/` | specification, interface, design review, integration notes, release table, band protocol and reference model notes |
| `runs/` | the run table `runs.csv`, run records and pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA and Yosys (slang front end), KLayout, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and `rumur` (Debian package) for `make model`. `build/` is where everything
is built; it may be a link to a cache folder.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, mutants and coverage of both levels, the exception checks, model tests, the partition flow through global placement with its checks, the early `signoff` runs of both levels, the floorplan check, the tally test and the hand-off names test |
| `make sim` | all bench runs with Verilator; `make sim-c13 sim-c16 sim-c20` run the workload at other sizes |
| `make unit-sim` | the partition unit bench at C = 12, 13, 16 and 20 |
| `make alarm-stop` | the four-cycle alarm stop and release on the array clocks |
| `make exceptions`, `make exceptions-bad` | the assertions and the proof behind each timing exception, and the bad copies they must catch |
| `make model`, `make model-bad` | the band protocol model, and the three broken protocols it must reject |
| `make cases`, `make model-check` | regenerate the cases, or check the committed ones against the model |
| `make abstract-sad_partition` | the partition to GDS (six threads), then its LEF and its Liberty, one corner a session |
| `make gds-motion_stats` | the top to GDS (eight threads), on the partition's views |
| `make eco-sad_partition`, `make eco-motion_stats` | the routed ECO of a level (extraction, repair of slew, setup and hold, routing of the changed nets with every other net held), then fill, final report and GDS; `ECO_REROUTE` names a sign-off routing report whose nets the partition's ECO routes again |
| `make eco-vt-motion_stats` | the top's Vt ECO on the routed database: every path under 2 ps at SS one Vt flavour faster, then the cells behind each partition output where the top takes more than the partition's budget less 5 ps, no wire moved, then fill, final report and GDS; a step of `make signoff` |
| `make picture-motion_stats`, `make picture-sad_partition` | the layout pictures in `runs/` |
| `make bump-sources` | rewrite `signoff/motion_stats.power.toml` from the top floorplan's bump map |
| `make flat-gds` | the flat GDS, with the partition's layout in each copy and the sensor and SRAMs as black boxes |
| `make flat-timing` | both levels' sign-off netlists and parasitics timed together, func and shift, SS setup and FF hold, with the alarm stop's hops |
| `make scan-sim-sad_partition`, `make scan-sim-motion_stats` | a shift through every scan chain of the placed or routed netlist |
| `make xcheck` | the four-state Icarus run, in which no control output may be unknown after reset |
| `make alarm-latency-gates` | the alarm's stop and release edges counted on the final netlists of both levels joined |
| `make mutants-prove`, `make mutants-prove-bad` | the equivalence proofs of the surviving mutants of both levels, and the non-equivalent copies that must fail; an undecided proof fails |
| `make check-targets` | the targets that `signoff` does not measure (SLVT share, start utilization, channels, sensor distance and halo, port-register clocks and port budgets across the levels) |
| `make ir-sum` | the top's drop at each partition's supply pins plus the partition's own drop, against 3%; fails when the top's IR run did not carry each copy at the partition's sign-off power (`make ir-sum-bad-power`) |
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF and SDC of each level, timing reports, budgets, flat timing logs and the flat GDS under `build/handoff/`, with a checked manifest; `HANDOFF_RELEASE` and the run names of `mk/handoff.mk` go into the manifest when given, and are written as not named when not (`make handoff-names-test` checks both this and `make handoff-record`'s refusal of a package that names no release) |
| `make partition-pins-bad` | the report of the copies' pin slews and loads, which the top's flow prints at placement, global route and the final report, on a view without limits, which it must refuse |
| `make unit-cells-sad_partition`, `make unit-cells-motion_stats` | cells by unit in a level's database (`UNIT_STAGE`, default `6_final`), as the specification's cell table counts them |
| `make signoff` | every level from a clean checkout to GDS, the top's Vt ECO, `signoff run` on each level, and the project's own checks, with a tally in `build/signoff_all/signoff.log`; 2 h 34 min in make signoff run 13 (release 1.2.2) and 2 h 32 min in run 14, which gave no variables. `SIGNOFF_FLAGS=--release` applies the release bars; `SIGNOFF_FROM=STEP` starts at a step, on the databases already built; `make signoff-tally-test` checks the tally. It needs no variables. A release run adds the release and run names that the hand-off package records, for example `make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2.1 HANDOFF_RUN_sad_partition="partition route run 15" HANDOFF_RUN_motion_stats="top route run 23 with its Vt ECO" HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 20" HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 20"` |

Each own check has a `-bad` target that feeds it a broken input and passes only when the check fails for the
right reason. `scripts/drc_windows.py` lists the windows that sampled DRC runs have checked, from their window
clips; it counts and judges nothing. The CI entry point is `.ci/run`, which calls `make test`.
