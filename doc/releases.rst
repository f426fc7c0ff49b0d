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
