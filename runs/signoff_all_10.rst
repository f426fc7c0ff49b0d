Make signoff, runs 13 and 14: the release 1.2.2 run and a run without variables
===============================================================================

What changed
------------

Until commit 0319dd0, ``make signoff`` from a clean checkout stopped at once, with exit status 2 and one line for
each hand-off name that was not given (``HANDOFF_RELEASE``, ``HANDOFF_RUN_*``, ``HANDOFF_SIGNOFF_RUN_*``), so it
signed off neither level. Commit 0319dd0 makes the names optional: the hand-off writes a name that is not given as
not named, with the variable that would give it, and the manifest's paths and checksums still say what the package
was made from. ``make handoff-record`` still needs ``HANDOFF_RELEASE`` and refuses a package that names another
release or none. ``make handoff-names-test``, a step of ``make test``, runs ``make signoff`` without names on
stand-in steps and checks both refusals of ``make handoff-record``; it failed when a refusal was put back into
``make signoff``. No design, constraint, flow or sign-off configuration file changed.

What ran
--------

Both runs started from fresh clones of commit 0319dd0 beside the locked limits, each with ``build/`` an empty link
to a new cache folder and an empty ``HOME``, on 2026-12-24. They ran side by side, the second started 22 minutes
after the first.

Make signoff run 13, the release run, from 06:07 to 08:42 UTC (2 h 34 min), summary log
``runs/signoff_all_10.log``::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2.2 \
      HANDOFF_RUN_sad_partition="partition route run 16" \
      HANDOFF_RUN_motion_stats="top route run 24 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 21" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 22"

Make signoff run 14, the command that had stopped, with no variables, from 06:29 to 09:02 UTC (2 h 32 min),
summary log ``runs/signoff_all_10_plain.log``::

    make signoff

Each ended::

    17 passed, 0 open, 0 failed
    signoff/sad_partition.toml: SIGNOFF PASS sad_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF PASS motion_stats: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 13's sign-off runs applied the release bars; run 14's applied sign-off's default bars.

Figures
-------

Both runs built the same routed databases as release 1.2.1, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - file
     - release 1.2.1 (run 12)
     - run 13
     - run 14
   * - partition ``6_final.odb``
     - 26056f97... (route run 15)
     - 26056f97... (route run 16)
     - 26056f97... (route run 17)
   * - top ``5_3_fillcell.odb``
     - 0fe55cbe... (route run 23)
     - 0fe55cbe... (route run 24)
     - 0fe55cbe... (route run 25)
   * - top ``6_final.odb`` after the Vt ECO
     - 293fe032...
     - 293fe032...
     - 293fe032...

The Vt ECO made the same swaps in both runs as in release 1.2.1 (7 cells for setup, 6 buffers for the
``bcast_ready`` budget). The sign-off figures of partition sign-off runs 21 and 22 and top sign-off runs 22 and 23
equal those in ``runs/signoff.csv`` (top sign-off run 21 of release 1.2.1) to the file's rounding: partition setup
+31.7 ps at SS and hold +9.6 ps at FF, IR 0.60%, power 50.47 mW; top setup +12.3 ps at SS and hold +0.3 ps at FF,
IR 1.32% / 1.34% / 0.15%, power 278.8 mW, 28,875 cells at synthesis without buffers and ties, 34,775 placed. Run
13's ``make check-targets`` reads 622 of 660 ps after ``u_sad2/bcast_ready`` and 431 of 444 ps before
``bcast_data``, SLVT 17.7% at the top; its flat timing passes in both modes at both corners, with +103.0 ps of
setup and +45.6 ps of hold or more into the copies; ``make ir-sum`` reads 1.94% at most
(``u_sad1``, VSS). Run 14's figures of these checks are the same, and its flat timing figures equal run 13's line
for line. Of the items of the two levels' sign-off reports (295 at the top, 259 in the partition), one differs
between runs 13 and 14: the partition's control mutants, 17 of 20 caught in run 13 and 19 of 20 in run 14, because
without the release bars sign-off also counts the partition's unit bench, which catches mutants 94 and 104.

The manifests of run 13's package name release 1.2.2, its four run names and commit 0319dd0 with no uncommitted
change. Run 14's manifests begin::

    Release: not named (no HANDOFF_RELEASE)
    Written by make handoff-sad_partition (scripts/handoff_manifest.py) at commit 0319dd0, 2026-12-24 08:58 UTC.
    Routed database: build/flow/sad_partition/results/asap7/sad_partition/base/6_final.odb (run not named (no HANDOFF_RUN_sad_partition)), sha256 26056f97...
    Sign-off: sign-off run not named (no HANDOFF_SIGNOFF_RUN_sad_partition), build/signoff/sad_partition/report.json, signoff 1.6d, SIGNOFF PASS: signed off.

and its timing reports are headed ``release not named (no HANDOFF_RELEASE)``.

Files that this record brings up to date
----------------------------------------

- ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``, copied by ``make handoff-record
  HANDOFF_RELEASE=1.2.2`` from run 13's package once run 13 had ended. The GDS files in them differ from release
  1.2.1's checksums only by the date that the GDS writer stamps, and the SPEF files by the date in their header.
- ``runs/runs.csv``: rows for partition route runs 16 and 17, partition sign-off runs 21 and 22, top route runs 24
  and 25 with their Vt ECO, and top sign-off runs 22 and 23.
- ``runs/motion_stats_route.png`` and ``runs/motion_stats_route_mesh.png`` were drawn again from top route run
  24's ``6_final.odb`` in run 13's clone and came out byte for byte the same as the committed files, so they stay.
- ``runs/signoff.csv`` was not written again, since every figure equals the one it holds.

What is not shown
-----------------

- The two runs share one machine and repeat the flow at its fixed thread counts; neither was repeated at another
  thread count.
- DRC in each sign-off run is a sample of windows (36 of the partition's 121, 208 of the top's 1,036).
- ``make scan-sim-motion_stats`` builds the partition's scan netlist again and empties ``build/scan_sim/sad_partition``,
  so the partition's shift log of each run survives only in its step log.
- The Vt ECO's budget pass prints no share after its swaps; the 622 ps comes from ``make check-targets``.
- Control mutants 94 and 104 are caught only by the partition's unit bench, which a release does not count.
