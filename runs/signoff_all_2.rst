Make signoff, runs 2 and 3
==========================

Run 2: the whole flow from a clean checkout
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit c449384, with ``build/`` an empty
link to a cache folder and an empty ``HOME``, from 12:59 to 16:19 (3 h 20 min; other jobs of four to eight threads shared
the 15 cores in its first half hour and its last 40 minutes). It rebuilt the partition (partition route run 6, six threads) and the top (top route run 13,
eight threads), ran ``signoff run --release`` on each level (partition sign-off run 10, top sign-off run 7), then the
project's own checks. The summary log ended::

    === tally
    abstract-sad_partition       PASS    3474 s
    signoff-run-sad_partition    FAIL     915 s
    gds-motion_stats             PASS    3452 s
    flat-gds                     PASS      15 s
    signoff-run-motion_stats     FAIL    1956 s
    flat-timing                  FAIL     928 s
    scan-sim-sad_partition       PASS      60 s
    scan-sim-motion_stats        PASS     280 s
    xcheck                       PASS       7 s
    check-targets                PASS     104 s
    ir-sum                       PASS       2 s
    exceptions                   PASS      51 s
    alarm-latency-gates          PASS      58 s
    mutants-prove                PASS     123 s
    handoff-sad_partition        PASS     280 s
    handoff-motion_stats         PASS     299 s
    13 passed, 0 open, 3 failed: signoff-run-sad_partition signoff-run-motion_stats flat-timing
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF FAIL motion_stats (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The partition is signed off: its run ends in SIGNOFF PASS with exit 0. The tally listed it as failed because it
compared the whole verdict line with ``SIGNOFF PASS``; run 1 had not shown this, since both of its sign-off runs
failed. Commit ec69294 matches the line's start, and ``make signoff-tally-test`` (in CI) runs the tally on three
stand-in steps and fails on the old comparison.

The partition (``runs/sad_partition_hold_1.rst``): +31.7 ps setup at SS, +9.6 ps hold at FF, IR 0.54% VDD and
0.60% VSS, 50.47 mW, 0 router markers, DRC and LVS pass, mutants 27 of 30 and 17 of 20 by its own bench, which is
what the release bars count.

The top missed setup at SS by 3.9 ps on two endpoints, 6.6 ps in all, on ``u_scheduler/timestamp_slot[0]`` to
``u_merge/row_queue[1][24]``: the timestamp select runs through two fanout inverters (23 and 26 loads) and a
BUFx2 with 32 loads (128 ps of slew) in ``u_row_store``, four RVT gates, then about 170 ps of repeated wire to
``u_merge`` at the east port. Route run 12 of the same top RTL and flow had met setup with +10.2 ps; run 13 was
built on the partition views of route run 6, and the top's placement and repair came out differently. Every other
check of top sign-off run 7 passed: hold +1.6 ps at FF, slew worst 264.3 ps, clock slew 23.9 ps, IR 1.32% VDD,
1.34% VSS, 0.15% VDDS, 278.9 mW, 0 markers, DRC and LVS. Flat timing failed at func SS on the same miss and passed
at func FF and in shift.

Run 3: the Vt ECO and everything after it
-----------------------------------------

The fix is the last-violation ECO on the routed database, as a scripted stage (``make eco-vt-motion_stats``,
``flow/motion_stats/eco_vt.tcl`` and ``flow/lib/eco_vt.tcl``): extract in a session of its own, then swap every
combinational cell on each path under 10 ps at SS one Vt flavour faster (R to L, then L to SL in a later round),
undo any swap that takes hold at FF below where it was, and write ``5_route.odb``, from which the finishing stage
and the GDS merge run again. ASAP7's flavours of a cell share outline and pins, so no wire moves and the router
does not run. The stage is a step of ``make signoff`` after ``gds-motion_stats``.

On route run 13 it read -20.7 ps at SS in its own extraction (sign-off: -3.9 ps), took 107 paths under 10 ps,
swapped 260 cells from RVT to LVT in one round and ended at +10.6 ps, with hold at FF unchanged at +1.6 ps. The
swapped cells are listed in the run's ``reports/.../5_4_eco_vt_swaps.txt``.

``make signoff SIGNOFF_FROM=eco-vt-motion_stats SIGNOFF_FLAGS=--release`` then ran that step and every later one
on run 2's databases, copied with their dates into a second cache folder, from a checkout of commit a47e09c (make
signoff run 3). Top sign-off run 8 ends in SIGNOFF PASS with the release bars: 30 checks passed, setup +18.9 ps at
SS (now at the pixel inputs), hold +1.6 ps at FF, the partition's report read as PASS by the levels check.

Its summary log ended::

    === tally
    eco-vt-motion_stats          PASS     503 s
    flat-gds                     PASS      22 s
    signoff-run-motion_stats     FAIL    1983 s
    flat-timing                  PASS     702 s
    scan-sim-sad_partition       PASS      55 s
    scan-sim-motion_stats        PASS     193 s
    xcheck                       PASS       4 s
    check-targets                PASS      84 s
    ir-sum                       PASS       2 s
    exceptions                   PASS      55 s
    alarm-latency-gates          PASS      51 s
    mutants-prove                PASS      89 s
    handoff-sad_partition        PASS     236 s
    handoff-motion_stats         PASS     287 s
    13 passed, 0 open, 1 failed: signoff-run-motion_stats
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tally again lists the top's sign-off run as failed, for the reason above; the verdict line says SIGNOFF PASS
with exit 0. The Vt ECO step took 503 s, of which the finishing stage and the GDS merge are most. Every own check
passed on the signed-off databases:

- ``make flat-timing``: pass in func and shift at SS and FF (``runs/flat_timing_4.rst``), with the alarm's three
  hops and four gate enables timed.
- ``make scan-sim-sad_partition`` and ``make scan-sim-motion_stats``: 2 chains of 1,744 and 1,745 flops; 11 chains,
  18,048 flops, 2,314 shift cycles.
- ``make check-targets``: SLVT 0.6% and 17.8%; partition insertion 309 ps at its port registers (extracted);
  copies' port registers 37 to 38 ps before the top registers facing them (bound 44 ps); the top takes at most
  463 ps after ``bcast_ready`` (budget 660) and 391 ps at any other partition port (budget 444).
- ``make ir-sum``: 1.94% at most (``u_sad1``, VSS), each copy at 50.47 mW in the top's IR run.
- ``make alarm-latency-gates``: 3 edges to the last array edge after the rise and 4 to the first after the fall,
  on every copy and alarm (``runs/alarm_latency_gates.rst``).
- ``make xcheck``, ``make exceptions``, ``make mutants-prove``: pass (RTL, unchanged since the freeze).
- ``make handoff``: both packages written with their manifests. Their run names were those of commit a47e09c, so
  ``make handoff`` ran once more in the same checkout with the names of commit f7e5d1c given on its command line,
  and ``make handoff-record`` copied those manifests to ``runs/handoff_sad_partition.txt`` and
  ``runs/handoff_motion_stats.txt``.

What is not shown
-----------------

- ``make signoff`` has not run whole from a clean checkout with the Vt ECO step in it. Run 3 started at that step
  on run 2's databases, which is what ``SIGNOFF_FROM`` is for; the steps before it read nothing that changed.

Run 4: the same from the code of the final commit
-------------------------------------------------

``make signoff SIGNOFF_FROM=eco-vt-motion_stats SIGNOFF_FLAGS=--release`` ran once more, from a checkout of commit
f7e5d1c with run 3's databases copied with their dates into a third cache folder (make signoff run 4, 16:28 to
17:57). Commit f7e5d1c holds the tally fix and the hand-off run names; the commits after it change only
``runs/``, ``doc/`` and the README. A file under ``tests/`` (the tally test's stand-in steps) was newer than the
partition's report, so the top's sign-off step first ran the partition's sign-off again (partition sign-off run
11, ``SIGNOFF PASS sad_partition: 29 passed``), then top sign-off run 9. The summary log ended::

    === tally
    eco-vt-motion_stats          PASS     382 s
    flat-gds                     PASS      15 s
    signoff-run-motion_stats     PASS    2882 s
    flat-timing                  PASS     801 s
    scan-sim-sad_partition       PASS      64 s
    scan-sim-motion_stats        PASS     258 s
    xcheck                       PASS       6 s
    check-targets                PASS      88 s
    ir-sum                       PASS       1 s
    exceptions                   PASS      45 s
    alarm-latency-gates          PASS      53 s
    mutants-prove                PASS      88 s
    handoff-sad_partition        PASS     187 s
    handoff-motion_stats         PASS     258 s
    14 passed, 0 open, 0 failed
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both sign-off runs gave the same figures as partition sign-off run 10 and top sign-off run 8 (every figure in
their reports equal), and every own check passed again. This is the run whose summary belongs to the code of the
final commit; like run 3, it started at the Vt ECO step on the databases of whole run 2.
