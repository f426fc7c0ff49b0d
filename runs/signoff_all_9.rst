Make signoff, runs 11 and 12: the release 1.2.1 run
===================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit f89a814, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 16:41 to 19:29 UTC on 2026-12-23 (2 h 48 min)::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2.1 \
      HANDOFF_RUN_sad_partition="partition route run 15" \
      HANDOFF_RUN_motion_stats="top route run 23 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 20" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 20"

This is make signoff run 12. Commit f89a814 holds the config crossing's repair (commit 2027b4e,
``runs/config_crossing_1.rst``) and the Vt ECO's pass for the partition outputs' budgets with its crash repaired
(commits ffcd891 and 6084ebd, ``runs/signoff_all_8.rst``). The summary log is ``runs/signoff_all_9.log``; it
ended::

    === tally
    abstract-sad_partition       PASS    2460 s
    signoff-run-sad_partition    PASS     736 s
    gds-motion_stats             PASS    3131 s
    eco-vt-motion_stats          PASS     414 s
    flat-gds                     PASS      12 s
    signoff-run-motion_stats     PASS    1617 s
    flat-timing                  PASS     611 s
    scan-sim-sad_partition       PASS      49 s
    scan-sim-motion_stats        PASS     205 s
    xcheck                       PASS       5 s
    check-targets                PASS      74 s
    ir-sum                       PASS       2 s
    exceptions                   PASS      80 s
    alarm-latency-gates          PASS      42 s
    mutants-prove                PASS     186 s
    handoff-sad_partition        PASS     192 s
    handoff-motion_stats         PASS     212 s
    17 passed, 0 open, 0 failed
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels end in SIGNOFF PASS with the release bars, and every own check passes, ``make check-targets``
included::

    motion_stats   port_budget_bcast_ready            top takes 622 ps (u_sad2/bcast_ready), budget 660            PASS

Make signoff run 11 came first, with the same command and the names of partition route run 14 and partition
sign-off run 19, from a clone in a cache folder with no locked limits beside it. Its partition sign-off ended in
SIGNOFF PASS with 28 checks, ``lock`` not applicable ("there is no ../shared/lock, so nothing was compared"). A
release run must compare the lock, so run 11 was stopped one minute into the top's flow, and run 12 was started
from a clone beside the locked limits, where the partition's run counts 29 checks with ``lock``. A start of run 12
with run 11's names was stopped after a few seconds, and its build folder emptied, before the command above.

Figures
-------

Partition route run 15 is the same file as in every release (sha256 26056f97...), and partition sign-off run 20
gives the figures of runs 16 to 19: setup +31.7 ps at SS, hold +9.6 ps at FF, IR 0.60%, power 50.47 mW.

Top route run 23 is equal byte for byte, at ``5_3_fillcell.odb`` (sha256 0fe55cbe...), to top route runs 20 to
22. Its Vt ECO made the swaps of the trial on route run 22: 7 cells in its setup pass (+0.84 ps before and +12.31
ps after at SS, as the stage reads it) and 6 buffers on the ``bcast_ready`` fan-out in ``u_broadcast`` in its
budget pass, which found three copies over their share::

    eco_vt budget: round 1, u_sad0/bcast_ready takes 667.1 ps of 660
    eco_vt budget: round 1, u_sad1/bcast_ready takes 683.5 ps of 660
    eco_vt budget: round 1, u_sad2/bcast_ready takes 688.8 ps of 660
    eco_vt budget: 6 cells swapped for the partition's output budgets

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2 (top route run 19, top sign-off run 14)
     - release 1.2.1 (top route run 23, top sign-off run 20)
   * - Vt ECO
     - none swapped at a 2 ps margin
     - 7 cells for setup, 6 for the ``bcast_ready`` budget
   * - setup at SS
     - +2.9 ps, ``u_ring/read_macro_q[0]`` to ``u_broadcast/queue[2][26]``
     - +12.3 ps, ``u_scheduler/timestamp_slot[2]`` to ``u_merge/row_queue[1][22]``
   * - hold at FF
     - +2.1 ps, inside ``u_east``
     - +0.3 ps, ``scan_in[9]`` to the scan input of ``u_gradient/accumulator[2][23]``
   * - flat timing, func setup / hold
     - +2.9 / +1.3 ps
     - +12.3 / +0.3 ps; shift +2,374.4 / +0.3 ps
   * - flat timing, into the copies, setup / hold
     - +34.7 / +41.3 ps or more
     - +103.0 ps (``u_sad3`` core reset) / +45.6 ps (``u_sad2``) or more
   * - flat timing, out of the copies, setup / hold
     - +109.3 / +1.3 ps or more
     - +116.8 ps (``u_sad2/bcast_ready``) / +2.7 ps (``u_sad2/rslt_data[16]``) or more
   * - top's share after ``bcast_ready`` (budget 660 ps)
     - 628 ps
     - 622 ps (``u_sad2``)
   * - copies' port registers before the top's facing them (bound 44 ps)
     - 34 to 35 ps
     - 37 to 39 ps
   * - port-register skew, ``clk`` at SS
     - 42.5 ps (limit 44.4)
     - 17.3 ps, ``u_east/res_data[8]``; ``hclk`` 3.8 ps
   * - clock slew at TT
     - 32.6 ps
     - 35.2 ps
   * - worst slew at SS
     - 251.8 of 320 ps
     - 307.4 of 320 ps (``wire9298/A``)
   * - cells at synthesis without buffers and ties, placed cells, cell area
     - 28,876, 34,891, 4,562.0 um2
     - 28,875, 34,775, 4,557.5 um2
   * - SLVT at the top
     - 17.5%
     - 17.7% (6,155 of 34,775)
   * - wire
     - 369,568 um
     - 372,296 um
   * - IR drop VDD / VSS / VDDS
     - 1.32% / 1.34% / 0.15%
     - 1.32% / 1.34% / 0.15%
   * - power on the workload
     - 278.7 mW
     - 278.8 mW
   * - mutants, top
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same survivors (0, 12, 98, 102, 103, 111)

Top sign-off run 20 gives the worst figures of top sign-off run 18 (make signoff run 9, on the same layout without
the budget pass): the six swapped buffers moved none of sign-off's worst paths. The new layout leaves little room at
three places: hold at FF (+0.3 ps, a scan input), flat hold out of the copies (+2.7 ps) and the worst slew (307.4
of 320 ps).

Files that this record brings up to date
----------------------------------------

- ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``, copied by ``make handoff-record
  HANDOFF_RELEASE=1.2.1`` from this run's package; both name release 1.2.1 and this run's names. The top's
  manifest says "at commit f89a814 with uncommitted changes": the clone's ``runs/signoff.csv`` had been rewritten
  at 19:26 by the record run below, which was started beside this run's flat timing. No step of ``make signoff``
  reads that file after the top's sign-off run (its record check ran at 19:00, against release 1.2's figures, and
  passed), and the partition's manifest, written at 19:25, names the clean commit.
- ``runs/signoff.csv``, written by ``signoff run signoff/motion_stats.toml --record --out
  build/signoff_record/motion_stats`` on this run's build (top sign-off run 21, SIGNOFF PASS with 29 checks, its
  record check not applicable while it writes). The top's figures moved within the record check's bounds (setup
  +2.9 to +12.3 ps, hold +2.1 to +0.3 ps, cell area -0.10%, wire +0.74%, power +0.04%, 3 more cells at
  synthesis); the partition's are unchanged.
- ``runs/runs.csv``: rows for partition route runs 14 and 15, partition sign-off runs 19 and 20, top route run 23
  with its Vt ECO and top sign-off runs 20 and 21.
- ``runs/motion_stats_route.png`` and ``runs/motion_stats_route_mesh.png``, drawn from top route run 23's
  ``6_final.odb`` after its Vt ECO.

What is not shown
-----------------

- The run repeats the flow at these thread counts on this machine; it was not repeated at another thread count.
- DRC in each sign-off run is a sample of windows (36 of the partition's 121, 208 of the top's 1,036). The further
  seeds of ``runs/drc_sample_1.rst`` ran on release 1.1's top database and not on this one.
- ``make scan-sim-motion_stats`` builds the partition's scan netlist again and empties ``build/scan_sim/sad_partition``,
  so the partition's shift log of this run survives only in its step log.
- The Vt ECO's budget pass prints no share after its swaps; the 622 ps comes from ``make check-targets``.
- Control mutants 94 and 104 are caught only by the partition's unit bench, which a release does not count.
