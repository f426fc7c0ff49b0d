sad_partition: mutants at a release
===================================

A release does not count an extra bench toward the mutant bars. The partition is tested where it stands, by the
top's bench (``designs/sad_partition.json``), and until commit c449384 that bench ran only its workload test for the
partition; the partition's own unit bench (``tests/unit/sad_partition_unit_tb.sv``) is an extra bench.

Runs of ``signoff run ... --only mutants`` (4 cores), each on the same draw (sign-off's default seed):

.. list-table::
   :header-rows: 1

   * - partition bench
     - all (bar 85%)
     - control
     - survivors
   * - top bench, workload test only, no extra bench
     - 20 of 30 caught, 3 proved equivalent: 66.7%, fails
     - 16 of 20 (80%)
     - 1, 3, 6, 10, 15, 16, 18, 24, 30, 32; control 90, 94, 101, 104
   * - top bench, all nine tests, no extra bench
     - 27 of 30, 3 equivalent: 90%
     - 17 of 20, 2 equivalent (85%)
     - 10, 18, 30; control 90, 94, 104
   * - top bench, all nine tests, with the unit bench (the committed configuration)
     - 29 of 30 (90.0% by the design's bench alone, as sign-off notes)
     - 19 of 20 (85.0% by the design's bench alone)
     - 18; control 90

The first row was run on a scratch copy of the configuration without ``[[extra_bench]]``, the second also with the
nine tests in the design file. Since commit c449384 the partition's bench runs all nine tests of the top's bench,
as the top's own configuration does, and power still comes from the workload run.

Survivors
---------

- 18: ``u_minimum.row_last`` inverted as the load condition of column 10's ``candidate_l1``. The register then loads
  on the cycles before a row's last one instead of on it. Read from the RTL (not proved): the distance ``l1``
  depends only on the search group and the row's vertical offset, so the mutant shows only where those change on a
  row's last cycle, and then only in which of several equal sums wins. Sign-off's proof, which starts from zeros,
  does not decide it, and no bench run catches it: it stays a survivor.
- 90 (control): ``best_valid`` stuck at 1 as the load condition of ``running_key``. With it, the running minimum
  also takes ``min(best_key, running_key)`` in cycles without a valid key, where ``best_key`` still holds the last
  key already taken, so the minimum does not change, unless ``best_first`` is also high in such a cycle. This too is
  read from the RTL and not proved; it stays a survivor.
- 10 and 30 (caught only by the unit bench): column 5's ``candidate_l1`` bit 4 stuck at 1, and column 6's distance
  taken from the wrong side. Both change only which of several equal sums wins, which the unit bench's flat and
  two-level textures test and the top's frames do not. Control 94 and 104 (``u_link``'s reset-pending logic) are
  likewise caught only by the unit bench, which resets the core while the array is stopped.

Neither 18 nor 90 has a test or a proof yet. The bars are met at a release without them.
