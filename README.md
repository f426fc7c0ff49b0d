# Motion and sharpness statistics engine

This repository holds one block of a phone ISP: the engine that turns decimated luma (240 x 135 pixels a frame) into
a motion vector for every 8x8 block, the mean vector of each block row with its capture timestamp for gyro fusion,
and the gradient energy of each tile of an 8x8 grid. It keeps the previous frame in a ring of five SRAMs and
searches it in full (64 x 32 offsets) for each block. The top level `motion_stats` holds the ports, the frame
store, the gradient unit, the scheduler, the result merge, the AHB-Lite registers and the droop and temperature
sensor; four copies of the hardened partition `sad_partition` do the search. The kit is ASAP7, the core clock
1.125 GHz (888.9 ps) and the AHB clock 400 MHz.

![Routed top level](runs/motion_stats_route.png)

The picture is the routed top of release 1.2 (top route run 19, which its Vt ECO left unchanged, `make
picture-motion_stats PICTURE_DATABASE=6_final.odb PICTURE_FILE=runs/motion_stats_route.png`), with each standard
cell coloured by the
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
release 1.1.1 is commit ae2a1dd, and release 1.2 is commit f4bfa18.

**Since release 1.2 (not yet released).** This commit holds a repair of the config crossing: after a core reset
the core took CTRL and THRESHOLD from before the reset for one handshake, and a THRESHOLD written during the reset
could raise a false alarm rise. The config receiver now acknowledges in reset, and bench run `alarm_reset` ends
with eight core resets that write THRESHOLD during the reset (`runs/config_crossing_1.rst`; the specification,
the interface notes and design review rows 7, 14 and 16 describe the repaired design). The top was laid out again
on it. Two `make signoff SIGNOFF_FLAGS=--release` runs from clean checkouts made no release:

- make signoff run 9 (commit 2027b4e, `runs/signoff_all_7.rst`): both levels SIGNOFF PASS with the release bars
  (partition sign-off run 17, top sign-off run 18: setup +12.3 ps at SS, hold +0.3 ps at FF), and 16 of 17 steps
  passed. `make check-targets` failed: the top takes 689 ps after `u_sad2/bcast_ready`, against the partition's
  budget of 660 ps (628 ps in release 1.2). Flat timing passed those paths with +49.9 ps of setup.
- make signoff run 10 (commit ffcd891, `runs/signoff_all_8.rst`, summary log `runs/signoff_all_8.log`): the Vt
  ECO's new pass for the partition outputs' budgets stopped with a crash, so the later steps ran on top route run
  22 without the ECO. Both levels still ended in SIGNOFF PASS (top sign-off run 19: setup +0.8 ps, hold +0.3 ps),
  and 15 of 17 steps passed; the ECO and `make check-targets` failed.

The crash is repaired in this commit. On a copy of run 10's build, the repaired stage swapped 6 more buffers on
the `bcast_ready` fan-out, and `make check-targets` then passed every target, with 622 ps after `bcast_ready`
(trial, not signed off). The budget miss stays on the pending list (`signoff/pending`) until a release run on this
commit passes. Every figure below is still release 1.2's.

**Release 1.2: both levels are signed off with the release bars from one `make signoff` run on a clean
checkout.** `make signoff SIGNOFF_FLAGS=--release` ran whole from a fresh clone of commit 91efd1e, with `build/`
an empty link and an empty `HOME` (make signoff run 8, 2 h 29 min, `runs/signoff_all_6.rst`, summary log
`runs/signoff_all_6.log`). It built partition route run 11 and top route run 19 with its Vt ECO, and all 17 steps
passed: partition sign-off run 16 and top sign-off run 14 both end in SIGNOFF PASS (29 and 30 checks passed), and
flat timing, scan shift, the four-state run, the targets, the summed IR drop, the exception checks, the alarm stop
on the final netlists, the mutant proofs and the hand-off of both levels pass. The partition's routed database is
the same file as in every earlier release; the top was laid out again, because its RTL changed. `.ci/run` passed 9
of 9 steps on a clone of the same commit beside it (16.7 min). Earlier releases stay buildable from their commits.

Release 1.2 changes the top's RTL, the bench, CI and the documents:

- **Status crossing.** Events while `hresetn` alone was low never set IRQ_STATUS, because the `hclk` receiver
  acknowledged and dropped every snapshot sent during its reset; and a snapshot could flag an event one pass before
  its counts (or carry the alarm level one rise ahead of its count). A receiver's acknowledge is now a flop held low
  in reset, so a request waits for the release, and a snapshot carries the flags of exactly the events that its
  counts include. The specification's section Clock-domain crossings and its resets tables state this
  (`runs/status_crossing_1.rst`, design review row 15).
- **Two bench runs**, twelve in all: `reset_ahb_events` (an input error, a frame start and an alarm rise inside an
  AHB reset, read back after the release, IRQ_STATUS within 12.0 `hclk` cycles of it at most) and `status_events`
  (96 events swept across the snapshot loop, flag and count checked to arrive in one pass, and both within 13.1
  `hclk` cycles of the event at most). Both fail on release 1.1.1's RTL and pass now.
- **CI runs the partition's mutants** as well as the top's (165 s in the CI run above).
- **Documents.** ROW_MEAN is always sent after the 59th VECTOR record of its row; the full list of when `pix_ready`
  is low; the AHB wait state after a reset; when the 20 `hclk` cycles of the status registers start; what an event
  just before an AHB reset does; and that a core reset under an alarm held by a low THRESHOLD ends in an alarm rise.
- **New layout of the top.** The changed netlist moved the placement and the tree. The Vt ECO found nothing under
  its 2 ps margin. Every limit is met, with less room than in release 1.1.1 in three places: setup at SS (+2.9 ps,
  was +5.3), the `clk` port-register skew (42.5 ps of 44.4, was 11.8) and flat hold out of the copies (+1.3 ps, was
  +3.3).

Before and after, worst paths at SS (setup) and FF (hold), sign-off's parasitics:

| check | release 1.1.1 (make signoff run 7: top route run 17, top sign-off run 13) | release 1.2 (make signoff run 8: top route run 19, top sign-off run 14) |
|---|---|---|
| partition setup / hold | +31.7 ps / +9.6 ps (partition sign-off run 15) | +31.7 ps / +9.6 ps (partition sign-off run 16, same database) |
| top setup | +5.3 ps, `pix_data[22]` to `u_west/skid_beat[22]` | +2.9 ps, `u_ring/read_macro_q[0]` to `u_broadcast/queue[2][26]` |
| top hold | +1.3 ps, `pix_data[3]` to `u_west/skid_beat[3]` | +2.1 ps, `u_east/skid_valid` to the scan input of `u_east/res_valid` |
| flat timing func setup / hold | +5.3 ps / +1.3 ps | +2.9 ps / +1.3 ps (`u_sad0/u_link/rslt_data[8]` into `u_merge`) |
| flat timing shift setup / hold | +2,375.0 ps / +1.3 ps | +2,367.8 ps / +1.3 ps |
| port-register skew, `clk` at SS | 11.8 ps | 42.5 ps (`u_east/res_data[57]`), limit 44.4 ps |
| Vt ECO | 29 cells at a 2 ps margin | none at a 2 ps margin |

What releases 1.0, 1.1 and 1.1.1 changed is in `doc/releases.rst`, with their records
(`runs/signoff_all_3.rst` to `runs/signoff_all_5.rst`).

Figures come from the runs named in the right-hand column (records in `runs/`, rows in `runs/runs.csv`). All of
them come from make signoff run 8 at commit 91efd1e: partition route run 11, partition sign-off run 16, top route
run 19 after its Vt ECO, top sign-off run 14 and the own checks of that run.

| target (from the requirements) | measured | run |
|---|---|---|
| 64 cycles per column group | 384 cycles per block, 6 groups at `SAD_COLUMNS` = 12 | bench workload, every sign-off run |
| partition cells (22,000 planned; the specification's 44,000, which sign-off passes up to 1.5 times) | 28,992 at synthesis without buffers and ties (30,994 with them), 32,594 placed | partition sign-off run 16 |
| top cells (14,000 planned; the specification's 28,000, which sign-off passes up to 42,000) | 28,876 at synthesis without buffers and ties (30,938 with them), 876 over 28,000 and within the size check; 34,891 placed | top sign-off run 14 |
| bench on RTL, twelve runs | all pass | `make sim`, CI, every sign-off run |
| RTL against the netlists | pass at both levels | partition sign-off run 16, top sign-off run 14 |
| mutants (release bars) | partition 29 of 30 and 17 of 20 by its bench (the top bench's twelve runs), which is what a release counts, 29 and 19 with the unit bench added; survivors 18 and 90 proved equivalent by `make mutants-prove`, control 94 and 104 caught by the unit bench only; top 28 of 30 and 16 of 20; the top's six survivors: five proved equivalent, mutant 12 reorders TILE records against VECTOR and ROW_MEAN records, whose order the specification leaves free | sign-off runs 16 and 14, `runs/sad_partition_mutants.rst`, `runs/motion_stats_mutants.rst` |
| coverage (90% lines and branches) | partition 97.8% and 97.5%, top 98.5% and 97.9% | sign-off runs 16 and 14 |
| partition setup and hold, extracted, both modes, SS and FF | +31.7 ps setup at SS, +9.6 ps hold at FF | partition sign-off run 16 |
| top setup and hold, extracted, both modes, SS and FF | +2.9 ps setup at SS (`u_ring` to `u_broadcast`), +2.1 ps hold at FF (`u_east` scan input) | top sign-off run 14 |
| flat timing across both levels | pass in func and shift: +2.9 ps setup at SS and +1.3 ps hold at FF (func), +2,367.8 and +1.3 ps (shift); into the copies +34.7 ps of setup and +41.3 ps of hold or more, out of them +109.3 and +1.3 ps or more | `make flat-timing` in make signoff run 8 |
| alarm stop in flat timing | the three hops and the four gate enables timed: +400.1 ps or more of setup at SS, +26.1 ps or more of hold at FF | `make flat-timing` in make signoff run 8 |
| alarm stop on the final netlists | 3 edges to the last array edge after the rise, 4 to the first after the fall, every copy, 7 alarms each | `make alarm-latency-gates` in make signoff run 8 |
| static IR drop, 1% per partition | 0.54% VDD, 0.60% VSS | partition sign-off run 16 |
| static IR drop, 2% top (VDD, VDDS) | 1.32% VDD, 1.34% VSS, 0.15% VDDS | top sign-off run 14 |
| summed drop to the partitions' cells, 3% | 1.94% at most (`u_sad1`, VSS: 9.40 plus 4.21 mV); each copy carried 50.47 mW in the top's IR run | `make ir-sum` in make signoff run 8 |
| slew and capacitance | partition pass; top pass, worst 251.8 ps of 320 at SS and 10.5 fF of 15, the copies' pins included (worst 206.8 ps and 18.62 fF in the flow's final report) | sign-off runs 16 and 14 |
| clock slew, 60 ps at TT | partition 23.3 ps; top 32.6 ps | sign-off runs 16 and 14 |
| port-register skew (5% of the period) | partition 24.9 ps, top 42.5 ps (`clk`) and 3.9 ps (`hclk`), against 44.4 ps | sign-off runs 16 and 14 |
| DRC (a sample of windows) and LVS | pass at both levels (the top on the flat GDS); DRC on 36 of the partition's 121 windows and 208 of the top's 1,036 a run; on the partition's database, unchanged since release 1.0, 102 of 121 windows checked by the runs of the DRC sample record, every run clean; on the top's new database only this run's 208 | sign-off runs 16 and 14, `runs/drc_sample_1.rst` |
| router markers | 0 at both levels | sign-off runs 16 and 14 |
| power on the workload | 278.7 mW (each partition 50.5 mW) | top sign-off run 14 and partition sign-off run 16 |
| SLVT at most 28% | partition 0.6%, top 17.5% | `make check-targets` in make signoff run 8 |
| partition square at 54% | 100.449 um square, 54.25% at the start | `make check-targets` |
| channels at most 12 um | 11.91 um | `make check-targets` |
| sensor within 20 um of each partition, 4 um halo, M1-M5 blockage | 2.14 to 2.21 um, halo and blockage present | `make check-targets` |
| port-register clocks across the levels (5% of the period) | copies' registers 34 to 35 ps before the top registers facing them, bound 44 ps (partition insertion 309 ps) | `make check-targets` in make signoff run 8 |
| scan shift through every chain | partition 2 chains (3,489 flops), top 11 chains (18,048 flops), pass | `make scan-sim-LEVEL`, make signoff run 8 |
| no unknown control output after reset | pass | `make xcheck`, make signoff run 8 |

Noticed and not acted on: the top's setup at SS (+2.9 ps), its hold at FF (+2.1 ps), flat hold out of the copies
(+1.3 ps) and the `clk` port-register skew (42.5 of 44.4 ps) leave little room, and a change of a few cells moved
all four, so the next change at the top may need its own closure work. The partition's views carry scalar setup and
hold constraints, written at the SDC's driving cell, so a slower input slew than that (up to 206.8 ps at the copies
now) is not priced in the top's timing; flat timing, which times the partition's netlist, reads +34.7 ps of setup
into the copies. The copies' registers are 34 to 35 ps ahead of the top registers facing them, against a bound of
44 ps. The partition's clock reaches its port registers about 305 ps after its pin at SS (328 ps counted with the buffer that
its own SDC puts on `clk`), and a tree trial cut it by 97 ps at global route (`runs/sad_partition_cts_1.rst`), but it
needs both levels built again and is not in the flow; the top's `PARTITION_INSERTION` (345 ps) is still the figure
of partition route run 4. The top's SDC bounds the sensor's asynchronous pins with a `set_max_delay` that sign-off
drops, because the sensor's views have no arc to those pins; flat timing applies it again. The flow writes
global route's u_ring derate into every later stage's SDC; the ECO stages clear it, and no other stage times after
global route. The routed ECO stages (`make eco-sad_partition`, `make eco-motion_stats`) stay in the tree outside
`make signoff` and CI, and no release's layout uses them. The partition's ran on partition route run 5 in a
checkout of commit d0c9006 with the stage's files of commit 84c12c8 (`runs/sad_partition_eco_1.rst`), and was not
run again after it came to constrain as the top's does; the top's trials are in `runs/eco_1.rst`. The size of the
top (876 cells over the specification's 28,000 at synthesis) passes only by sign-off's 1.5 times allowance.
`make -n test` stops at `signoff-tally-test`, because a dry run does not run the tally's stand-in steps;
the real run passes. The flow was shown to repeat at its fixed thread counts on this machine only. Partition control
mutants 94 and 104 (the link's reset-pending logic) are caught only by the partition's unit bench, which sign-off
counts but a release does not; a longer alarm stop after the core reset did not show them at the top's ports.
The bench cannot see a snapshot load, so `status_events` does not count how many of its 96 events fell in a load
cycle; that some did is shown only by its failures on release 1.1.1's RTL. On the repaired config crossing, the top laid out
again has +0.3 ps of hold at FF (top sign-off runs 18 and 19), a worst slew of 307.4 of 320 ps (run 18) and +2.7
ps of flat hold out of the copies (make signoff run 9). No bench run writes CTRL or THRESHOLD in the last handshake
before a core reset's release, which reaches the core one handshake later, and `alarm_reset` checks THRESHOLD at
the sensor but not CTRL, which `reset_core` reads back after a core reset.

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
| `make test` | the CI checks: lock, design, bench, mutants and coverage of both levels, the exception checks, model tests, the partition flow through global placement with its checks, the early `signoff` runs of both levels, the floorplan check, the tally test and the hand-off names' stop |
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
| `make handoff` | GDS, LEF, Liberty, netlist, sign-off's SPEF and SDC of each level, timing reports, budgets, flat timing logs and the flat GDS under `build/handoff/`, with a checked manifest; needs `HANDOFF_RELEASE` and the run names of `mk/handoff.mk` (`make handoff-names-bad` shows the stop without them) |
| `make partition-pins-bad` | the report of the copies' pin slews and loads, which the top's flow prints at placement, global route and the final report, on a view without limits, which it must refuse |
| `make unit-cells-sad_partition`, `make unit-cells-motion_stats` | cells by unit in a level's database (`UNIT_STAGE`, default `6_final`), as the specification's cell table counts them |
| `make signoff` | every level from a clean checkout to GDS, the top's Vt ECO, `signoff run` on each level, and the project's own checks, with a tally in `build/signoff_all/signoff.log`; 2 h 29 min in make signoff run 8. `SIGNOFF_FLAGS=--release` applies the release bars; `SIGNOFF_FROM=STEP` starts at a step, on the databases already built; `make signoff-tally-test` checks the tally. It refuses to start without the hand-off names, for example `make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2 HANDOFF_RUN_sad_partition="partition route run 11" HANDOFF_RUN_motion_stats="top route run 19 with its Vt ECO" HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 16" HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 14"` |

Each own check has a `-bad` target that feeds it a broken input and passes only when the check fails for the
right reason. `scripts/drc_windows.py` lists the windows that sampled DRC runs have checked, from their window
clips; it counts and judges nothing. The CI entry point is `.ci/run`, which calls `make test`.
