Top mutants: survivors and the stop series
==========================================

``signoff run signoff/motion_stats.toml --only lock,design,bench,mutants,coverage`` at commit 9bd71c6 passed the
mutants check, with seven survivors. One of them (21, ``u_sad3``'s array clock gate enable stuck at 1) changes the
vectors and was a gap in the bench. Five of the other six are now proved equivalent to the RTL, and the sixth
changes only an order that the specification leaves free.

Mutant 21
---------

With the array clock running through a stop, the partition starts the block it holds a second time after the
release, so its results fall one block behind, and a long stop lets a second result overwrite the holding
register. The ``alarm`` run used the motion scene, in which partition 3 (dy +8 to +15) never holds the best
match, so none of its wrong results reached a record.

The ``alarm`` run now uses the spread scene, in which every partition holds best matches, and after its earlier
checks it drives 93 stops of 3 to 700 cycles, 60 to 1,260 cycles apart, across three block rows of frame 1. It
then checks every vector, row mean and tile against the reference model, and the alarm count (96 rises).

A copy of the RTL whose ``u_sad3`` clock gate enable was forced high (the nearest RTL edit to the netlist
mutant) fails the new run with 21 misses, the first being vector 66 (SAD 83 where the model gives 2653, the
previous block's result). The bench as it was before passed the same copy. ``make sim`` passes, with the
``alarm`` run at 0.87 s.

The same sign-off check run again at commit 1ca76bb passed with six survivors, 21 now caught.

Survivors after the stop series
-------------------------------

The same check run again into our own folder (``--only mutants -j 4``, 814 s, RTL of 9bd71c6, bench of 1ca76bb)
gives the same draw and the same six survivors::

    PASS  mutants      2 of 2 items passed, 814 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

Sign-off gives each mutant a proof of about a minute on the whole top, which does not decide these six. Each of
them was applied by hand to a copy of the RTL and passed all nine bench runs. We now answer each one on its own.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - answer
   * - 0
     - ``u_sad0`` candidate 6 keeps its sum when masked
     - proved equivalent on ``sad_minimum``
   * - 12
     - the east port's ``last_tile`` held at 0
     - not equivalent, and no test written from the specification can catch it (see below)
   * - 98
     - ``band_last_word`` written without ``advance``
     - proved equivalent on ``ms_block_scheduler``
   * - 102
     - ``u_sad2``'s ``score_offset`` loaded when ``row_last`` is low
     - proved equivalent on the partition's ``u_sequencer`` and ``u_minimum``
   * - 103
     - ``frame_base`` loaded in every FRAME_WAIT cycle
     - proved equivalent on the top's ``u_scheduler`` and ``u_row_store``
   * - 111
     - ``u_sad3``'s sequencer ``group[2]`` flop with Q inverted
     - proved equivalent on the partition's ``u_sequencer`` and ``u_minimum``

Equivalence proofs
------------------

``make mutants-prove`` applies ``tests/mutants/mutant_N.patch`` to a copy of ``rtl/`` and compares the copy with
the RTL. The patch is our RTL edit of the change that the sign-off's mutant list describes. Each of these mutants
changes a few registers, which still agree with the RTL's wherever they are read, so the proof takes the smallest
part of the design that holds the change and all of its readers:

* a module on its own (``sad_minimum``, ``ms_block_scheduler``), or
* named instances cut out of their parent with Yosys ``submod``, whose ports are then every signal that crosses
  the cut (``u_sequencer`` with ``u_minimum`` in ``sad_partition``, ``u_scheduler`` with ``u_row_store`` in the
  top). The macros become ports shared by both copies.

Every input of that part is free in every cycle, reset included, so equivalence there holds in any surrounding
logic. Both copies start with all registers at 0, as sign-off's own proofs do, and the part runs on one clock
(the array clock stops both copies alike).

The miter compares the part's outputs, every register except those that the mutant may change (listed in
``mk/mutants.mk``), and the outputs of small observer modules (``tests/mutants/mutant_N.sv``) bound into both
copies. The observers state where the listed registers must still agree, for example the ``frame_base`` of both
copies outside FRAME_WAIT, or ``score_offset`` whenever ``score_valid`` is high. Where a fact holds in the
mutant's copy alone, the observer in the other copy gives constant ones, so the comparison asks the mutant's copy
for all ones. These extra outputs only add to what must be equal. Without them the proofs did not end: Yosys-ABC
``dprove`` and ``pdr`` left 102, 103 and 111 undecided after 300 to 500 s. With them ABC's ``pdr`` finds an
inductive invariant and checks it again before it reports the property proved.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 14 14 16

   * - mutant
     - scope
     - compared signals
     - registers in the miter
     - invariant clauses
     - result
   * - 0
     - ``sad_minimum``
     - 42
     - 609
     - 606
     - equivalent, 5 s
   * - 98
     - ``ms_block_scheduler``
     - 49
     - 790
     - 899
     - equivalent, 4 s
   * - 102
     - ``sad_partition``: ``u_sequencer``, ``u_minimum``
     - 73
     - 980
     - 1,021
     - equivalent, 11 s
   * - 103
     - ``motion_stats``: ``u_scheduler``, ``u_row_store``
     - 116
     - 1,888
     - 1,942
     - equivalent, 31 s
   * - 111
     - ``sad_partition``: ``u_sequencer``, ``u_minimum``
     - 40
     - 980
     - 982
     - equivalent, 15 s

Compared signals are ports, registers and observer outputs, counted as named vectors. The whole target takes
90 to 100 s on one thread. The reasons argued in the earlier version of this record turned out right, and the observers
write each of them down as the condition under which the registers agree:

* 0: a key with its invalid bit set loses to every valid key, so the quad, best and running keys of both copies
  agree whenever they are valid, and the result word of an invalid key is the constant no-candidate word.
* 98: ``band_last_word`` agrees except in START on part 3 of a first or middle set, where the mutant writes early
  the value that the RTL writes at ``advance``.
* 102: the eight rows of one offset leave the address cycle on consecutive edges, so on each last row the mutant's
  ``score_offset`` already holds that row's offset. This is a fact of the sequencer pipeline, which the observer
  states stage by stage.
* 103: ``frame_base`` agrees outside FRAME_WAIT, and ``protect_row`` and ``ring_guard_row`` agree while their
  active flags are high, the only time the row store reads them.
* 111: while a block runs, the mutant's stored ``group`` is the RTL's with bit 2 flipped on the odd rows, and what
  its readers see is right on the odd rows. The minimum loads group, ``block_first`` and ``block_last`` only on row
  7, and uses what it loaded only when ``score_valid`` is high.

The mutant in ``sad_minimum`` masks the sum of a masked candidate because out-of-frame band words are unknown in a
four-state simulation. The proof is two-valued, so it covers every content of those words; we did not extend the
four-state bench to show the mutant's unknown results.

The proof must fail where it should
-----------------------------------

``make mutants-prove-bad`` runs the same proofs on copies that carry one more edit
(``tests/mutants/mutant_N_bad.patch``) which does change an output, on mutant 12, and on mutant 111 without its
observers under a 30 s limit. A verdict other than equivalent fails ``make mutants-prove``, and a time-out or a
proof that cannot be built is never taken as a pass.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - copy
     - verdict
   * - 0 with a masked candidate 6 counted as valid when its sum is odd
     - different, trace of 2 cycles
   * - 98 with ``part`` moving on in START without ``advance``
     - different, trace of 1,250 cycles, 48 s
   * - 102 with ``score_last`` also loaded when ``row_last`` is low
     - different, trace of 390 cycles, 30 s
   * - 103 with ``frame_base`` also loaded in every RESULTS_WAIT cycle
     - different, trace of 164 cycles, 40 s
   * - 111 whose hold path keeps the stored bit
     - different, trace of 2 cycles
   * - 12
     - different, trace of 2 cycles
   * - 111 without observers, 30 s
     - undecided, which counts as a failure

The target takes 170 to 195 s.

Mutant 12
---------

With ``last_tile`` held at 0 a waiting TILE record always goes before a waiting VECTOR or ROW_MEAN record, where the
RTL lets the kinds take turns. The proof above finds the difference two cycles after reset, so the mutant is not
equivalent, and ``make mutant-sim-12`` shows that all nine bench runs pass on it (15.4 s). It changes only the order
between record kinds. The interface specification (section East port, records, and the east-port rows of the table
in section Where requests meet) leaves that order free and fixes only the order within a kind, which the mutant
keeps. A bench written from the specification must accept both orders, so it cannot catch this mutant. It stays a
survivor, and it would take a rule in the specification for the order between kinds to catch it.

What was not run
----------------

* ``make mutants-prove`` and ``make mutants-prove-bad`` are not part of ``make test`` or ``make signoff``.
* Sign-off's own figures do not change, because its check still gives each mutant a proof of about a minute on
  the whole top. The bench is unchanged, so we did not repeat the sign-off check after this work.
