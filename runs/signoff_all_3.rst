Make signoff, run 5: the release run
====================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit 3c38702, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 18:17 to 21:25 UTC on 2026-12-21 (3 h 08 min; no other job
ran on the machine meanwhile). The run names of the hand-off package were given on its command line::

    make signoff SIGNOFF_FLAGS=--release \
      HANDOFF_RUN_sad_partition="partition route run 7" \
      HANDOFF_RUN_motion_stats="top route run 14 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 12" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 10"

It built the partition (partition route run 7, six threads) and signed it off (partition sign-off run 12), built
the top on that partition (top route run 14, eight threads), ran the Vt ECO stage on it, merged the flat GDS,
signed the top off (top sign-off run 10) and ran every own check and the hand-off. This is the first whole run
with every step in it, the Vt ECO included. The summary log ended::

    === tally
    abstract-sad_partition       PASS    3383 s
    signoff-run-sad_partition    PASS     976 s
    gds-motion_stats             PASS    4120 s
    eco-vt-motion_stats          PASS     374 s
    flat-gds                     PASS      15 s
    signoff-run-motion_stats     PASS    1189 s
    flat-timing                  PASS     507 s
    scan-sim-sad_partition       PASS      43 s
    scan-sim-motion_stats        PASS     132 s
    xcheck                       PASS       3 s
    check-targets                PASS      65 s
    ir-sum                       PASS       1 s
    exceptions                   PASS      30 s
    alarm-latency-gates          PASS      38 s
    mutants-prove                PASS      64 s
    handoff-sad_partition        PASS     172 s
    handoff-motion_stats         PASS     202 s
    17 passed, 0 open, 0 failed
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels end in SIGNOFF PASS with the release bars, and every own check passes.

The same databases as before
----------------------------

The flow runs at fixed thread counts, and this run gave the same results as make signoff runs 2 to 4, which had
built the databases in two parts (the whole flow at commit c449384, then the Vt ECO at commits a47e09c and
f7e5d1c):

- The routed databases are the same files. The hand-off manifests give the sha256 of each level's
  ``6_final.odb``: 26056f97... for partition route run 7, as for partition route run 6, and 1ac743a0... for top
  route run 14 after its Vt ECO, as for top route run 13 after its Vt ECO. The partition's views for the top
  (``sad_partition_{slow,typical,fast}.lib``) and both final netlists are equal byte for byte to those of run 4's
  cache folder. The Vt ECO swapped the same 260 cells from RVT to LVT.
- Every figure in the two sign-off reports (``report.json``) equals those of partition sign-off run 11 and top
  sign-off run 9 (which equalled runs 10 and 8), except the bench's wall time (``rtl_simulation_s``). Partition:
  +31.7 ps setup at SS, +9.6 ps hold at FF, 50.47 mW, IR 0.60%, mutants 27 of 30 and 17 of 20, 0 router markers.
  Top: +18.9 ps setup at SS (``pix_data[61]``), +1.6 ps hold at FF, 278.9 mW, IR 1.34%, mutants 28 of 30 and 16
  of 20, 0 router markers, 370,344 um of wire.
- The FIGURE lines of ``make flat-timing`` and the logs of ``make check-targets``, ``make ir-sum``,
  ``make scan-sim-motion_stats`` and ``make alarm-latency-gates`` equal those of run 4, apart from times.

Only the files that carry a date differ: the GDS files (the stream's header), the SPEF headers, and the hand-off
reports, whose header names the run.

Views written one corner a session
----------------------------------

The sign-off tool's closing notes (version 1.6d) warn that a block's timing views written with several corners
loaded give the fast view the slow clock-to-output and so hide hold misses at the top. The flow already writes
each view in a session of its own (``flow/sad_partition/abstract.tcl``, one ``VIEW_CORNER`` a session, and the
SDC's driving cell is left out of the views). Read in this run's views: ``array_stop`` clock-to-output at the
smallest load is 430.9 ps slow, 320.7 ps typical and 258.5 ps fast, so the fast view does not carry slow delays.

Files that this record brings up to date
----------------------------------------

- ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``, copied by ``make handoff-record`` from
  this run's package (written at commit 3c38702).
- ``runs/signoff.csv``: the wire lengths now come from this run (147,088 and 370,344 um); every other figure there
  was already equal.
- ``runs/runs.csv``: rows for partition route run 7 and sign-off run 12, top route run 14, its Vt ECO and top
  sign-off run 10.

What is not shown
-----------------

- The run proves that the flow repeats on this machine at these thread counts; it was not repeated at another
  thread count or on another machine.
- Everything listed as open in the README stands as before: no figure moved.
