Make signoff, run 7: the release 1.1.1 run
==========================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit a95ab5f, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 09:12 to 11:46 UTC on 2026-12-22 (2 h 34 min)::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.1.1 \
      HANDOFF_RUN_sad_partition="partition route run 9" \
      HANDOFF_RUN_motion_stats="top route run 17 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 15" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 13"

It built the partition (partition route run 9, six threads) and signed it off (partition sign-off run 15), built the
top on that partition's views (top route run 17, eight threads), ran the Vt ECO on it, merged the flat GDS, signed
the top off (top sign-off run 13) and ran every own check and the hand-off. The CI entry point (``.ci/run`` on a
clone of the same commit, with an empty ``HOME``) ran beside it from 09:14 to 09:28 and passed 9 of 9 steps, which
changes the times and nothing else. No earlier build folder was on the machine. The summary log is
``runs/signoff_all_5.log``; it ended::

    === tally
    abstract-sad_partition       PASS    2941 s
    signoff-run-sad_partition    PASS     847 s
    gds-motion_stats             PASS    2636 s
    eco-vt-motion_stats          PASS     280 s
    flat-gds                     PASS      13 s
    signoff-run-motion_stats     PASS    1293 s
    flat-timing                  PASS     471 s
    scan-sim-sad_partition       PASS      33 s
    scan-sim-motion_stats        PASS     126 s
    xcheck                       PASS       3 s
    check-targets                PASS      58 s
    ir-sum                       PASS       1 s
    exceptions                   PASS      33 s
    alarm-latency-gates          PASS      36 s
    mutants-prove                PASS     145 s
    handoff-sad_partition        PASS     138 s
    handoff-motion_stats         PASS     179 s
    17 passed, 0 open, 0 failed
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels end in SIGNOFF PASS with the release bars, and every own check passes.

An earlier run of the same command, on commit 5a6a3bc, which differs from a95ab5f only in the mutants record, was
not kept: its build folder was lost with the machine before its records were written, so none of its figures is
used here.

Against release 1.1
-------------------

Release 1.1.1 changes no design, constraint or flow file; it adds the bench's tenth run (``ties``) with its case,
model scene and mutant patches, and corrects records. The run shows:

- The routed databases are the same files as release 1.1's: ``6_final.odb`` sha256 26056f97... for partition route
  run 9, as for partition route run 8 (and release 1.0's run 7), and ce8a7951... for top route run 17 after its Vt
  ECO, as for top route run 16. The Vt ECO swapped the same 29 cells at its 2 ps margin and read +5.46 ps of setup
  at SS and +1.14 ps of hold at FF after them, as in release 1.1. The partition's three Liberty views, its LEF and
  netlist and the top's netlist in the package are equal byte for byte to release 1.1's.
- The figures line of partition sign-off run 15 and of top sign-off run 13 equals release 1.1's
  (``runs/signoff.csv``), and coverage is unchanged (partition 97.8% of lines and 97.5% of branches, top 98.5% and
  97.9%). The bench took 16.4 s at the partition and 12.6 s at the top.
- The summary log equals release 1.1's (``runs/signoff_all_4.log``) line for line except in paths, times, the run
  names, and the exceptions step, whose tenth run is ``ties`` and whose assertion trigger counts grow with it. The
  worst slacks of the hand-off timing are the same: partition +31.7 ps setup at SS and +9.6 ps hold at FF, shift
  +2,093.3 ps; top +5.3 and +1.3 ps, shift +2,375.0 ps.
- The package's GDS, SPEF files, timing reports and flat timing logs differ in sha256 from release 1.1's, as they
  did between releases 1.0 and 1.1: the GDS header and the SPEF carry the time of writing, the flat timing logs
  their date, and the reports the release name. The routed databases they come from are the same files.
- Partition sign-off run 15 counts 29 of 30 mutants caught by the design's bench alone (96.7%, 3 proved equivalent
  by sign-off; 90.0% in release 1.1) and 17 of 20 control mutants (85.0%, 2 equivalent; unchanged). Sign-off's table
  names run ``test=ties`` as the catch of mutants 3, 10, 15 and 30; 10 and 30 had been caught only by the unit
  bench. The survivors are 18 and 90, which ``make mutants-prove`` proves equivalent in this run, and control 94 and
  104. The top's count is unchanged: 28 of 30 (93.3%) and 16 of 20 (80.0%), survivors 0, 12, 98, 102, 103 and 111.

Files that this record brings up to date
----------------------------------------

- ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``, copied by ``make handoff-record
  HANDOFF_RELEASE=1.1.1`` from this run's package; both name release 1.1.1 and this run's names.
- ``runs/runs.csv``: rows for partition route run 9 and sign-off run 15, top route run 17, its Vt ECO and top
  sign-off run 13.
- ``runs/signoff.csv`` is unchanged: its figures are the same.

What is not shown
-----------------

- The run repeats the flow at these thread counts on this machine; it was not repeated at another thread count.
- DRC in each sign-off run is a sample of windows; ``runs/drc_sample_1.rst`` records the further seeds of release
  1.1, which were not run again on these (identical) databases.
- Control mutants 94 and 104 are caught only by the partition's unit bench, which a release does not count.
