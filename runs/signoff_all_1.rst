make signoff, run 1
===================

``make signoff`` ran whole for the first time, from a fresh clone of commit 9f8c536 with ``build/`` an empty link
to a cache folder and a fresh ``HOME``. It rebuilt the partition (partition route run 5) and the top (route run
11) to GDS with eight threads for the top and six for the partition, ran ``signoff run`` on each level, and then the
project's own checks. The machine was shared with other runs (load 15 to 29 on 15 cores for the first two hours),
so the step times are longer than on an idle machine. The summary log ended::

    === tally
    abstract-sad_partition       PASS    5230 s
    signoff-run-sad_partition    FAIL     566 s
    gds-motion_stats             PASS    3868 s
    flat-gds                     PASS      19 s
    signoff-run-motion_stats     FAIL    2379 s
    flat-timing                  FAIL     852 s
    scan-sim-sad_partition       PASS      48 s
    scan-sim-motion_stats        PASS     175 s
    xcheck                       PASS       6 s
    check-targets                PASS     103 s
    ir-sum                       PASS       2 s
    exceptions                   PASS      53 s
    alarm-latency-gates          PASS      50 s
    handoff-sad_partition        PASS      73 s
    handoff-motion_stats         PASS     108 s
    12 passed, 0 open, 3 failed: signoff-run-sad_partition signoff-run-motion_stats flat-timing
    signoff/sad_partition.toml: SIGNOFF FAIL sad_partition (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff/motion_stats.toml: SIGNOFF FAIL motion_stats (not signed off): 24 passed; failed: routing, clocks, electrical, levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

The whole run took 3 hours 45 minutes.

The misses
----------

- The partition missed hold at FF by 0.4 ps on one scan path, ``u_align/row_read[10]`` to
  ``u_link/block_rows[0][192]/SI``. This partition is not the layout of partition run 4 that earlier sign-off runs
  passed (+3.6 ps): its outline comes from ``DIE_AREA`` and ``CORE_AREA`` since commit 5fbe1e5, and run 4 was
  placed from ``CORE_UTILIZATION`` before that, so the rebuild placed and routed differently.
- The top missed setup at SS by 22.3 ps on 12 endpoints, the ring's select paths (``runs/motion_stats_route_3.rst``,
  run 11). Its levels check failed on the partition's report, and its record check on the cell area, which came
  out 2.9% above the recorded figure. Its electrical, clocks and routing checks failed only because their pending
  rows had nothing left under them: slew, clock slew and the router markers passed.
- Flat timing failed on the top's setup miss and on hold at FF at the pixel inputs (-8.7 ps). Commit 9f8c536
  predates the flat check's corrections (``runs/flat_timing_3.rst``), so this run still took the pixel inputs'
  budget reference from a mean that included the partitions' registers. The top's own sign-off read +1.9 ps of
  hold there.

The same commit also predates the mutant proofs (``make mutants-prove``) and the check-targets correction of the
partition's insertion, so neither ran here. The alarm's gate-level run counted 3 edges to the last array edge after
the rise and 4 to the first after the fall on every copy, on this run's final netlists.

What followed
-------------

The partition's hold miss was mended by the routed ECO (``runs/sad_partition_eco_1.rst``) and the top's setup miss
by route run 12. Neither is part of this run, which stays the record of what the committed flow gave from a clean
checkout at 9f8c536.
