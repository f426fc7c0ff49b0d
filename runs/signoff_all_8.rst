Make signoff, run 10: the Vt ECO's budget pass crashed, and its repair on the run's database
==========================================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit ffcd891, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 06:34 to 11:23 UTC on 2026-12-23 (4 h 49 min, on a machine
that took about twice as long for each step as the one of run 9)::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2.1 \
      HANDOFF_RUN_sad_partition="partition route run 13" \
      HANDOFF_RUN_motion_stats="top route run 22 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 18" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 19"

Commit ffcd891 adds a second pass to the Vt ECO, which brings the top's share of each partition output under the
partition's budget less 5 ps, after make signoff run 9 had failed ``make check-targets`` on ``bcast_ready``
(``runs/signoff_all_7.rst``). The summary log is ``runs/signoff_all_8.log``. 15 of 17 steps passed, and 2 failed::

    eco-vt-motion_stats          FAIL     145 s
    check-targets                FAIL      90 s
    15 passed, 0 open, 2 failed: eco-vt-motion_stats check-targets

So this run made no release.

Cause
-----

The Vt ECO's setup pass swapped the same 7 cells as in run 9. Its budget pass then listed the outputs over their
share and stopped with a segmentation fault in OpenSTA::

    eco_vt budget: round 1, u_sad0/bcast_ready takes 667.1 ps of 660
    eco_vt budget: round 1, u_sad1/bcast_ready takes 683.5 ps of 660
    Signal 11 received
     3# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin

The pass kept each over-budget path object and read its cells later, after further ``find_timing_paths`` calls,
and a path object does not outlive the next call. The pass now takes a path's cells at once, and the hold undo of
both passes lists its cells before it swaps any. The later steps ran on the routed database without the ECO.

Figures
-------

Partition route run 13 is the same file as in every release (sha256 26056f97...), and partition sign-off run 18
gives the figures of run 17. Top route run 22 is equal byte for byte, at ``5_3_fillcell.odb`` (sha256
0fe55cbe...), to top route runs 20 and 21. Without the ECO, top sign-off run 19 still ends in SIGNOFF PASS with the
release bars (30 passed): setup +0.8 ps at SS, hold +0.3 ps at FF, power 278.8 mW. Flat timing, scan, the
exception checks, the mutant proofs and the hand-off passed. ``make check-targets`` failed as in run 9 (top takes
689 ps after ``u_sad2/bcast_ready``, budget 660).

The repaired stage ran in the working checkout on a copy of this run's build (``make eco-vt-motion_stats``, 10
min), and ``make check-targets`` then passed every target:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before the ECO (top route run 22)
     - after the repaired ECO (trial)
   * - cells swapped
     - 
     - 7 in the setup pass, 6 in the budget pass (``u_broadcast`` buffers on the ``bcast_ready`` fan-out)
   * - setup at SS, hold at FF, as the stage reads them
     - +0.84 ps, +0.49 ps
     - +12.31 ps, +0.49 ps
   * - top's share after ``bcast_ready`` (``make check-targets``)
     - 689 ps (``u_sad2``), budget 660
     - 622 ps (``u_sad2``)
   * - SLVT at the top
     - 17.7% (6,148 of 34,775 cells)
     - 17.7% (6,155)

The budget pass needed one round: the six buffers are shared by the paths from all four copies. The stage's
share agreed with ``make check-targets`` within 0.3 ps, with either set of parasitics.

Not run
-------

- Sign-off, flat timing and the other own checks were not run on the trial database. Release 1.2.1 needs a new
  ``make signoff SIGNOFF_FLAGS=--release`` run on the commit that holds the repair.
