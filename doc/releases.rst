Releases
========

Each release is one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the commit in its row, with
``build/`` empty. A clone holds no tags, so the commit names the release. A commit cannot name its own hash, so a
release's row is completed in the commit that records its run.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 12 26 12

   * - release
     - commit
     - make signoff run and its record
     - date
     - what changed
     - signed off
   * - 1.0
     - 27d4a33
     - make signoff run 5 on commit 3c38702 (``runs/signoff_all_3.rst``): partition route run 7 and sign-off run
       12, top route run 14 with its Vt ECO and sign-off run 10
     - 2026-12-21
     - first release
     - both levels, SIGNOFF PASS with the release bars, 17 of 17 steps
   * - 1.1
     - a53ab6c
     - make signoff run 6 on commit 32ad8e0 (``runs/signoff_all_4.rst``): partition route run 8 and sign-off run
       14, top route run 16 with its Vt ECO and sign-off run 12
     - 2026-12-22
     - corrections to the 1.0 hand-off: pin limits in the partition's views and the top built again on them, the
       ECO stages timed as sign-off times (Vt ECO margin 2 ps), partition mutants 18 and 90 proved equivalent, the
       specification's cells as built, required hand-off names with the release in the manifests, the picture by
       unit, a port-register spread for each clock, DRC coverage beyond sign-off's sample
     - both levels, SIGNOFF PASS with the release bars, 17 of 17 steps
   * - 1.1.1
     - ae2a1dd
     - make signoff run 7 on commit a95ab5f (``runs/signoff_all_5.rst``): partition route run 9 and sign-off run
       15, top route run 17 with its Vt ECO and sign-off run 13
     - 2026-12-22
     - the bench's tenth run, ``ties`` (sums that tie at one distance, checked against the model), which catches
       partition mutants 10 and 30 by the design's bench (partition mutants 96.7%, was 90.0%); corrected run
       table rows; the same routed databases as release 1.1
     - both levels, SIGNOFF PASS with the release bars, 17 of 17 steps
   * - 1.2
     - f4bfa18
     - make signoff run 8 on commit 91efd1e (``runs/signoff_all_6.rst``): partition route run 11 and sign-off run
       16, top route run 19 with its Vt ECO and sign-off run 14
     - 2026-12-23
     - the status crossing repaired (events during an AHB reset reach IRQ_STATUS, a snapshot's flags go with its
       counts), two bench runs (``reset_ahb_events``, ``status_events``), the partition's mutants in CI, corrected
       and completed documents; the top laid out again, the partition's database unchanged
     - both levels, SIGNOFF PASS with the release bars, 17 of 17 steps
   * - 1.2.1
     - 1553b72
     - make signoff run 12 on commit f89a814 (``runs/signoff_all_9.rst``): partition route run 15 and sign-off run
       20, top route run 23 with its Vt ECO and sign-off run 20
     - 2026-12-23
     - the config crossing repaired (after a core reset the core takes the current CTRL and THRESHOLD, and a
       THRESHOLD written during the reset reaches the sensor after the release), bench run ``alarm_reset`` with
       THRESHOLD written inside core resets, a second pass of the Vt ECO that keeps the top's share after each
       partition output within the partition's budget, corrected documents; the top laid out again, the
       partition's database unchanged
     - both levels, SIGNOFF PASS with the release bars, 17 of 17 steps
   * - 1.2.2
     - 93f6d9e
     - make signoff run 13 on commit 0319dd0 (``runs/signoff_all_10.rst``): partition route run 16 and sign-off run
       21, top route run 24 with its Vt ECO and sign-off run 22
     - 2026-12-24
     - ``make signoff`` and ``make handoff`` run without the release and run names, which the hand-off package
       records as not named when they are not given (make signoff run 14, with no variables, passed 17 of 17
       steps); ``make handoff-names-test`` in CI; the same routed databases as release 1.2.1
     - both levels, SIGNOFF PASS with the release bars, 17 of 17 steps

Release 1.2.2's commit differs from commit 0319dd0, which its run was made on, only in the records and documents
(``runs/``, ``doc/``, the README).
Release 1.2.1's commit differs from commit f89a814, which its run was made on, only in the records and documents
(``runs/``, ``doc/``, the README) and in ``signoff/pending``, whose one row (the ``bcast_ready`` budget) the run
closed; with no check failing, the pending list changes no verdict. Three earlier runs toward release
1.2.1 made no release: make signoff runs 9 and 10 (``runs/signoff_all_7.rst``, ``runs/signoff_all_8.rst``) and run
11, which was stopped after the partition (``runs/signoff_all_9.rst``). Release 1.2's commit differs from commit 91efd1e, which its run was made on, only in the records and documents
(``runs/``, ``doc/``, the README). Among the records, ``runs/signoff.csv``, which sign-off's record check reads,
holds the figures of top sign-off run 14 instead of release 1.1's. Release 1.1.1's commit differs from commit a95ab5f, which its run was made on, only in the records and documents
(``runs/``, ``doc/``, the README). Release 1.1's commit differs from commit 32ad8e0, which the run was made on, in the records and documents
(``runs/``, ``doc/``, the README), in a target that ``make signoff`` does not run (``make partition-pins-bad``,
added to ``mk/flow_top.mk`` with ``flow/motion_stats/partition_pins_bad.tcl``) and in ``scripts/drc_windows.py``,
which no step reads. Release 1.0's
commit likewise differs from commit 3c38702, which its run was made on, in ``runs/``, ``doc/`` and the README.
