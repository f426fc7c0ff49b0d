Make signoff, run 6: the release 1.1 run
========================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit 32ad8e0, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 01:27 to 03:58 UTC on 2026-12-22 (2 h 31 min). The
release and run names of the hand-off package were given on its command line, which ``make signoff`` now
requires::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.1 \
      HANDOFF_RUN_sad_partition="partition route run 8" \
      HANDOFF_RUN_motion_stats="top route run 16 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 14" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 12"

It built the partition (partition route run 8, six threads) and signed it off (partition sign-off run 14), built
the top on that partition's views (top route run 16, eight threads), ran the Vt ECO on it, merged the flat GDS,
signed the top off (top sign-off run 12) and ran every own check and the hand-off. Other jobs shared the machine
for the whole run (the sampled DRC runs of ``runs/drc_sample_1.rst`` and, until 02:45, the validation build),
which changes the times and nothing else. The summary log is ``runs/signoff_all_4.log``; it ended::

    === tally
    abstract-sad_partition       PASS    2362 s
    signoff-run-sad_partition    PASS     859 s
    gds-motion_stats             PASS    2989 s
    eco-vt-motion_stats          PASS     276 s
    flat-gds                     PASS      12 s
    signoff-run-motion_stats     PASS    1296 s
    flat-timing                  PASS     499 s
    scan-sim-sad_partition       PASS      37 s
    scan-sim-motion_stats        PASS     109 s
    xcheck                       PASS       3 s
    check-targets                PASS      58 s
    ir-sum                       PASS       1 s
    exceptions                   PASS      37 s
    alarm-latency-gates          PASS      43 s
    mutants-prove                PASS     148 s
    handoff-sad_partition        PASS     140 s
    handoff-motion_stats         PASS     180 s
    17 passed, 0 open, 0 failed
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels end in SIGNOFF PASS with the release bars, and every own check passes.

The validation build before it
------------------------------

The top had been built once already on the same files, in the working folder (top route run 15 with its Vt ECO,
partition sign-off run 13, top sign-off run 11, then flat timing, the targets, the summed drop, the hand-off, the
top's scan shift and the alarm count). The release run repeats it exactly:

- The routed databases are the same files: ``6_final.odb`` sha256 ce8a7951... for top route run 16 after its Vt
  ECO, as for run 15, and 26056f97... for partition route run 8, as for partition route runs 6 and 7 (release
  1.0). The partition's three views and the top's final netlist are equal byte for byte. The Vt ECO read -3.14 ps
  at SS before and +5.46 ps after, and swapped the same 29 cells.
- Every figure of top sign-off run 12 equals run 11, and every figure of partition sign-off run 14 equals run 13
  (and release 1.0's run 12), except the bench's wall time.
- The FIGURE lines of ``make flat-timing`` and the lines of ``make check-targets`` equal the validation build's.

What the run shows against release 1.0
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (make signoff run 5)
     - release 1.1 (make signoff run 6)
   * - partition setup at SS / hold at FF
     - +31.7 / +9.6 ps
     - +31.7 / +9.6 ps (same database)
   * - top setup at SS
     - +18.9 ps (``pix_data[61]``)
     - +5.3 ps (``pix_data[22]`` to ``u_west/skid_beat[22]``)
   * - top hold at FF
     - +1.6 ps (``u_gradient`` scan input)
     - +1.3 ps (``pix_data[3]`` to ``u_west/skid_beat[3]``)
   * - flat timing func, setup / hold
     - +18.9 / +1.6 ps
     - +5.3 / +1.3 ps
   * - flat timing, hold out of the copies
     - +4.2 ps
     - +3.3 ps (``u_sad2/rslt_data[0]``)
   * - flat timing shift, setup / hold
     - +2,370.3 / +1.6 ps
     - +2,375.0 / +1.3 ps
   * - top slew at SS (sign-off)
     - 264.3 ps, the copies' pins not judged
     - 275.3 ps, the copies' pins judged against 320 ps
   * - Vt ECO
     - 260 cells at 10 ps
     - 29 cells at 2 ps
   * - top placed cells, power
     - 34,472, 278.9 mW
     - 34,682, 279.0 mW

The two timing changes have their own records: the views' limits (``runs/sad_partition_views_1.rst``) and the
ECO's timing (``runs/motion_stats_timing_compare_1.rst``).

Files that this record brings up to date
----------------------------------------

- ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``, copied by ``make handoff-record
  HANDOFF_RELEASE=1.1`` from this run's package; both name release 1.1.
- ``runs/signoff.csv``: the figures of partition sign-off run 14 and top sign-off run 12.
- ``runs/runs.csv``: rows for partition route run 8 and sign-off run 14, top route run 16, its Vt ECO and top
  sign-off run 12.

What is not shown
-----------------

- The run proves that the flow repeats on this machine at these thread counts, under load; it was not repeated at
  another thread count or on another machine.
- DRC in each sign-off run is a sample of windows; ``runs/drc_sample_1.rst`` records the further seeds.
