Make signoff, run 8: the release 1.2 run
========================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit 91efd1e, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 22:58 on 2026-12-22 to 01:27 UTC on 2026-12-23
(2 h 29 min)::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2 \
      HANDOFF_RUN_sad_partition="partition route run 11" \
      HANDOFF_RUN_motion_stats="top route run 19 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 16" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 14"

Release 1.2 repairs the status crossing (``runs/status_crossing_1.rst``), so the top's RTL changed and the top was
laid out again; the partition's RTL and flow did not change. The run built the partition (partition route run 11,
six threads) and signed it off (partition sign-off run 16), built the top on its views (top route run 19, eight
threads), ran the Vt ECO, merged the flat GDS, signed the top off (top sign-off run 14) and ran every own check
and the hand-off. The summary log is ``runs/signoff_all_6.log``; it ended::

    === tally
    abstract-sad_partition       PASS    2431 s
    signoff-run-sad_partition    PASS     749 s
    gds-motion_stats             PASS    2763 s
    eco-vt-motion_stats          PASS     312 s
    flat-gds                     PASS      12 s
    signoff-run-motion_stats     PASS    1323 s
    flat-timing                  PASS     506 s
    scan-sim-sad_partition       PASS      38 s
    scan-sim-motion_stats        PASS     119 s
    xcheck                       PASS       3 s
    check-targets                PASS      57 s
    ir-sum                       PASS       1 s
    exceptions                   PASS      65 s
    alarm-latency-gates          PASS      36 s
    mutants-prove                PASS     138 s
    handoff-sad_partition        PASS     144 s
    handoff-motion_stats         PASS     179 s
    17 passed, 0 open, 0 failed
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels end in SIGNOFF PASS with the release bars, and every own check passes.

A trial build of the same files ran beside it in the working checkout: partition route run 10 and top route run
18, whose ``6_final.odb`` files are equal byte for byte to those of partition route run 11 and top route run 19
(sha256 26056f97... and 0d6a1362...). Its sign-off (top sign-off run 15) ran without a partition report, so its
levels check failed and its power and IR runs lacked the copies' load; every other check passed. ``.ci/run`` on a
clone of commit 91efd1e, with an empty ``HOME``, passed 9 of 9 steps from 00:39 to 00:56 (16.7 min), the
partition's mutants included (165 s).

Against release 1.1.1
---------------------

The partition's routed database is the same file as in every release (sha256 26056f97...), and its LEF, its three
Liberty views, its netlist and its SDC files in the package are equal byte for byte to release 1.1.1's. Partition
sign-off run 16 gives the figures of run 15. The top was laid out again:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1.1 (top route run 17, top sign-off run 13)
     - release 1.2 (top route run 19, top sign-off run 14)
   * - Vt ECO
     - 29 cells swapped, -3.14 ps before and +5.46 ps after
     - none swapped, +2.90 ps at SS and +2.05 ps at FF as read
   * - setup at SS
     - +5.3 ps, ``pix_data[22]`` to ``u_west/skid_beat[22]``
     - +2.9 ps, ``u_ring/read_macro_q[0]`` to ``u_broadcast/queue[2][26]``
   * - hold at FF
     - +1.3 ps, ``pix_data[3]`` to ``u_west/skid_beat[3]``
     - +2.1 ps, ``u_east/skid_valid`` to ``u_east/res_valid`` (scan input)
   * - flat timing, func setup / hold
     - +5.3 / +1.3 ps
     - +2.9 / +1.3 ps (hold ``u_sad0/u_link/rslt_data[8]`` into ``u_merge``)
   * - flat timing, into the copies, setup / hold
     - +83.6 / +46.4 ps or more
     - +34.7 / +41.3 ps or more
   * - flat timing, out of the copies, setup / hold
     - +163.5 / +3.3 ps or more
     - +109.3 / +1.3 ps or more
   * - port-register skew, ``clk`` at SS
     - 11.8 ps (limit 44.4)
     - 42.5 ps, ``u_east/res_data[57]`` (limit 44.4)
   * - clock slew at TT
     - 25.7 ps
     - 32.6 ps
   * - cells (size check, synthesis without buffers and ties)
     - 28,837
     - 28,876
   * - placed cells, cell area
     - 34,682, 4,532.4 um2
     - 34,891, 4,562.0 um2
   * - wire
     - 370,437 um
     - 369,568 um
   * - IR drop VDD / VSS / VDDS
     - 1.32% / 1.34% / 0.15%
     - 1.32% / 1.34% / 0.15%
   * - power on the workload
     - 279.0 mW
     - 278.7 mW
   * - mutants, top
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same survivors (0, 12, 98, 102, 103, 111)

The new layout meets every limit with less room than release 1.1.1's in three places: setup at SS (+2.9 ps), the
``clk`` port-register skew (42.5 of 44.4 ps) and hold out of the copies in flat timing (+1.3 ps). The tree and the
placement moved with the changed netlist; the flow's settings are those of release 1.1.1.

Files that this record brings up to date
----------------------------------------

- ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``, copied from this run's package; both
  name release 1.2 and this run's names.
- ``runs/runs.csv``: rows for partition route runs 10 and 11, partition sign-off run 16, top route runs 18 and 19
  with their Vt ECO stages, and top sign-off runs 14 to 16.
- ``runs/motion_stats_route.png`` and ``runs/motion_stats_route_mesh.png``, drawn from top route run 19's
  ``6_final.odb``.
- ``runs/signoff.csv``, written by ``signoff run signoff/motion_stats.toml --record`` on this run's build (top
  sign-off run 16, SIGNOFF PASS with 29 checks, its record check not applicable while it writes). The top's
  figures moved within the record check's bounds (setup +5.3 to +2.9 ps, hold +1.3 to +2.1 ps, cell area +0.65%,
  wire -0.23%, power -0.09%, 30 more cells at synthesis); the partition's are unchanged.

What is not shown
-----------------

- The run repeats the flow at these thread counts on this machine; it was not repeated at another thread count.
- DRC in each sign-off run is a sample of windows (36 of the partition's 121, 208 of the top's 1,036). The further
  seeds of release 1.1 (``runs/drc_sample_1.rst``) were run on the old top database and not on this one.
- Control mutants 94 and 104 are caught only by the partition's unit bench, which a release does not count.
