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

At the release neither 18 nor 90 had a test or a proof, and the bars were met without them.

Survivors 18 and 90 proved equivalent
-------------------------------------

We read both mutants from sign-off's own mutated netlist of the release run (``mutants/mutated.v``, where the
mutant select bits 18 and 90 reach one enable each) and wrote each as the same edit on ``rtl/sad_minimum.sv``:
mutant 18 loads only column 10's ``candidate_l1`` on ``!row_last`` (``candidate_valid`` keeps its enable), and
mutant 90 loads only ``running_key`` in every cycle (``running_offset`` keeps ``best_valid``). Neither can be shown
at a port, so neither got a bench scene, and both are now proved equivalent by ``make mutants-prove``.

- 18: the sequencer's counters move only while a block is active, and group and offset change only after row 7.
  So the address cycle before a row 7 is always row 6 of the same group, offset and ``block_dy_base``, and the
  distance that the mutant loads there is the one that the RTL loads on row 7. No frame or texture makes them
  differ, so no tie of sums across a group or offset change can reach the key. The observers
  (``tests/mutants/mutant_18.sv``) state that row 6 and row 7 agree in every pipeline stage and that column 10's
  distance agrees whenever ``score_valid`` is high. PDR proves it as for mutant 102.
- 90: in a cycle without a valid key, ``best_key`` holds a key that the running minimum has already taken, so the
  extra load keeps ``running_key``. Only the reset cycle can leave an untaken key in ``best_key``, and after a
  reset the first key taken is a block's first, which replaces ``running_key``. The observers
  (``tests/mutants/mutant_90.sv``) state this with two flags (``block_open``, ``first_taken``). PDR leaves it
  undecided after 300 s, because one observer compares ``best_key`` with ``running_key`` by magnitude, so
  ``tests/mutants/prove.sh`` gained an induction mode (``PROOF_INDUCTION``): no trace in the first 32 cycles from
  the all-zero start, then an induction step over two cycles. Other mutants still go to PDR alone.

Each has a bad copy that must fail in ``make mutants-prove-bad``: ``mutant_18_bad.patch`` loads column 10's
distance only while the score stage idles, and ``mutant_90_bad.patch`` loads ``best_key`` itself into
``running_key`` in cycles without a valid key. With a base of 8 cycles the second was left undecided (its trace
first shows in cycle 26), so the base is 32 cycles.

Runs, all with ``BUILD=/var/cache/ms_h1``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/sad_partition.toml --only mutants -j 3`` on the working tree (no other group needed)
     - 295 s; all 29 of 30 caught, 3 proved equivalent (96.7%, 90.0% by the design's bench alone); control 19 of
       20, 2 equivalent (95.0%, 85.0% by the design's bench alone); survivors 18 and 90
   * - ``make sim``, unmutated RTL
     - nine runs pass, 10,389 ms in all (workload 816 ms)
   * - ``make mutant-sim-18``, ``make mutant-sim-90``
     - both pass all nine runs (9,695 and 9,998 ms), as the proofs say they must
   * - ``make mutants-prove``
     - mutants 0, 98, 102, 103, 111 (the top's) and 18 equivalent by PDR (18 in 13 s), 90 equivalent by induction
       in 73 s
   * - ``make mutants-prove-bad``
     - every bad copy different (18 in frame 14, 90 in frame 26), mutant 12 different, 111 without observers
       undecided after 30 s

Sign-off's own count is the same before and after (29 of 30 and 19 of 20 in the release run and in the run above),
because sign-off reads neither ``make mutants-prove`` nor ``tests/mutants/``, and the bench, its cases and the RTL
did not change. The bench's wall time is therefore unchanged too (nine runs in 10.4 s). The sign-off run used 3
threads, not 4, so that a proof could run beside it. Not run: sign-off's mutants check of the top
(``signoff/motion_stats.toml``), whose bench and RTL did not change either, and the unit bench.

Survivors 10 and 30 caught by the tie test
------------------------------------------

Mutants 10 and 30 change the distance ``|dx| + |dy|`` of one candidate column, so they show only where sums tie,
and in the top bench's scenes no block had a tie that the distance decides. The bench gained a tenth run,
``ties``, on a case of its own (``ties``, written by ``make cases``). Its texture repeats every four rows and four
columns along the diagonal, so most blocks have zero sums at a chain of candidates at one distance, and the tie
rule alone picks their vectors. The run checks every record of the first 16 block rows of F1 against the model.
In the model, each of the 156 faults of one column's distance (each bit stuck at 0 or 1, or ``|dx|`` taken from
the wrong side) changes a vector in those rows, and none changes one in the ``spread`` or ``motion`` scenes
(``scripts/tie_scene_coverage.py``). The RTL did not change.

The scene also has the ties that mutant 18 would need. In the 944 blocks checked, 642 win by a tie of sum and
distance, with 2 to 5 tied candidates each. All 642 ties span vertical offsets, 587 span partitions and 542 span
column groups. Mutant 18 passes the run, as its proof says it must.

Mutants 10 and 30 are written as the same edits on ``rtl/sad_minimum.sv`` (``tests/mutants/mutant_10.patch``,
``tests/mutants/mutant_30.patch``) for ``make mutant-sim-N``. Runs, with ``BUILD=/var/cache/ms12``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make sim``, unmutated RTL
     - ten runs pass, 11,318 ms in all (``ties`` 1,704 ms, 944 vectors, 16 means and 96 tiles checked)
   * - ``make mutant-sim-10``, ``make mutant-sim-30``
     - both caught by ``ties`` alone
   * - ``make mutant-sim-18``, ``make mutant-sim-90``
     - both pass all ten runs, as their proofs say they must
   * - ``signoff run signoff/sad_partition.toml --only mutants -j 6``
     - 141 s; all 29 of 30 caught, 3 proved equivalent, 96.7% by the design's bench alone (90.0% before); control
       19 of 20, 2 equivalent, 85.0% by the design's bench alone (unchanged); survivors 18 and 90; mutants 10 and
       30 caught by ``test=ties``
   * - ``signoff run signoff/motion_stats.toml --only mutants -j 6``
     - 363 s; 28 of 30 and 16 of 20, survivors 0, 12, 98, 102, 103 and 111, as before
   * - ``make exceptions``
     - ten runs pass with the assertions bound

Control mutants 94 and 104 (``u_link``'s ``pending_next``) are still caught only by the unit bench. On a scratch
copy of the bench whose ``alarm_reset`` run held the droop alarm 3,000 and 12,000 cycles after the core reset, in
place of 400, both mutants still passed, so a longer stop alone does not show them at the top's ports. That copy
was not kept, and no other scene was tried.
