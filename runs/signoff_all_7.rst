Make signoff, run 9: a release trial of the config-crossing repair, check-targets failed
=====================================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a fresh clone of commit 2027b4e, with ``build/`` an empty
link to a new cache folder and an empty ``HOME``, from 03:54 to 06:21 UTC on 2026-12-23 (2 h 27 min)::

    make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2.1 \
      HANDOFF_RUN_sad_partition="partition route run 12" \
      HANDOFF_RUN_motion_stats="top route run 21 with its Vt ECO" \
      HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 17" \
      HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 18"

Commit 2027b4e repairs the config crossing (``runs/config_crossing_1.rst``), so the top's RTL changed and the top
was laid out again. The run's build folder was lost before its logs were copied into the project; the figures
below were read off its summary log and its reports while it stood.

Result: 16 of 17 steps passed, 1 failed. Both levels end in SIGNOFF PASS with the release bars (partition sign-off
run 17, 29 passed; top sign-off run 18, 30 passed). ``make check-targets`` failed on one target::

    port_budget_bcast_ready: top takes 689 ps (u_sad2/bcast_ready), budget 660    FAIL

The other port shares were within their budgets (``bcast_data`` 431 of 444 ps, ``bcast_addr`` 413, ``rslt_valid``
387, ``array_stop`` 216 of 622). In release 1.2 the top took 628 ps after ``bcast_ready``. Flat timing passed,
because the partition's side of the path is shorter than its share: out of the copies, setup had +49.9 ps or more
(``u_sad2/bcast_ready``). So this run made no release.

Step times: partition flow and views 2676 s, partition sign-off 727 s, top flow 2596 s, Vt ECO 297 s, flat GDS
13 s, top sign-off 1439 s, flat timing 393 s, scan 28 s and 81 s, four-state run 3 s, check-targets 47 s, summed
IR 1 s, exception checks 60 s, alarm stop on the netlists 29 s, mutant proofs 116 s, hand-off 121 s and 149 s.

Figures
-------

The partition's routed database is the same file as in every release (sha256 26056f97...), and partition sign-off
run 17 gives the figures of run 16 (setup +31.7 ps, hold +9.6 ps, IR 0.60%, power 50.47 mW).

Top route run 21 is equal byte for byte, at ``5_3_fillcell.odb``, to trial route run 20, which was built beside it
in the working checkout. Its Vt ECO swapped 7 cells (+0.84 ps before, +12.31 ps after at SS, as the stage reads
it). Top sign-off run 18:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - top sign-off run 18 (top route run 21)
   * - setup at SS
     - +12.3 ps, ``u_scheduler/timestamp_slot[2]`` to ``u_merge/row_queue[1][22]``
   * - hold at FF
     - +0.3 ps, ``scan_in[9]`` to the scan input of ``u_gradient/accumulator[2][23]``
   * - flat timing, func setup / hold
     - +12.3 / +0.3 ps; shift +2,374.4 / +0.3 ps
   * - flat timing, into the copies, setup / hold
     - +103.0 ps or more (``u_sad3`` core reset) / +45.6 ps or more (``u_sad2``)
   * - flat timing, out of the copies, setup / hold
     - +49.9 ps or more (``u_sad2/bcast_ready``) / +2.7 ps or more (``u_sad2/rslt_data[16]`` into ``u_merge``)
   * - port-register skew, ``clk`` at SS
     - 17.3 ps, ``u_east/res_data[8]`` (limit 44.4); ``hclk`` 3.8 ps
   * - clock slew at TT
     - 35.2 ps
   * - worst slew, capacitance
     - 307.4 of 320 ps (``wire9298/A``), 17.0 of 23.04 fF
   * - cells, placed cells, cell area
     - 28,875 (30,941 with buffers and ties), 34,775, 4,557.5 um2
   * - wire
     - 372,296 um
   * - IR drop VDD / VSS / VDDS
     - 1.32% (9.26 mV, ``u_sad3``) / 1.34% (9.40 mV, ``u_sad1``) / 0.15%
   * - power on the workload
     - 278.8 mW
   * - mutants, top
     - 28 of 30, 16 of 20, the same survivors (0, 12, 98, 102, 103, 111)

What followed
-------------

The Vt ECO stage now also brings the top's share of each partition output under its budget (commit ffcd891);
make signoff run 10 (``runs/signoff_all_8.rst``) is the run on it.
