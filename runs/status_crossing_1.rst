Status crossing: events lost in an AHB reset, and flags a snapshot ahead of their counts
======================================================================================

Two faults of the ``clk`` to ``hclk`` status crossing, both in the RTL of release 1.1.1 (commit ae2a1dd), repaired
in commit e353325.

Cause
-----

* ``ms_cross_receive`` drove ``ack = req`` whether or not it was in reset, while its capture was gated by its
  reset. The ``hclk`` receiver therefore acknowledged and dropped every snapshot sent while ``hresetn`` alone was
  low, and ``ms_core_status`` cleared its event flags at each load. Input errors, frame starts and alarm rises in
  that time never reached IRQ_STATUS. FRAMES and ALARM came back right only because they are totals.
* ``ms_core_status`` sent ``{flags | events, counts, alarm}``. The events of the load cycle were flagged in that
  snapshot but counted only at its edge, and ``alarm`` could be one rise ahead of ``alarm_count``. An interrupt
  handler could read FRAMES on ``input_error`` and see the count without the error.

The acknowledge is now a flop (``rst_n & req``, which is also the last-seen state), low in reset, so a request
waits for the receiver's release. The snapshot now carries ``{flags, counts, alarm_last}``, and the load cycle's
events start the next snapshot's flags.

Bench runs
----------

Two runs were added to ``tb/motion_stats_tb.sv`` (twelve in all, the most that sign-off's bench takes). We built
the bench with Verilator on the RTL before the repair, on the repair, and on the two halves of it. The RTL before
the repair ran with ``+seed`` 1 to 3 (``reset_ahb_events`` draws its reset phases from the seed), the halves with
the default seed::

    reset_ahb_events  BENCH FAIL ... IRQ_STATUS without the events 1 of an AHB reset 24 reads after its release
    reset_ahb_events  BENCH FAIL ... no interrupt after an enabled event (IRQ_STATUS 5) during an AHB reset
    status_events     BENCH FAIL ... event 0 (kind 0): IRQ_STATUS bit 0 set at 234.060 ns but register 10 reads
                      00000001 at 236.560 ns, without the event
    status_events     BENCH FAIL ... event 23: ALARM reads 00050001, the level without its rise

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - ``reset_ahb_events``
     - ``status_events``
     - other ten runs
   * - release 1.1.1
     - fail, each of the 7 tries before the run stops at 20 failures, on every seed
     - fail, 10 of 96 events (0, 8, 18, 23, 30, 35, 57, 64, 74 and 86), the same on every seed
     - pass
   * - receiver mended, sender as before
     - pass
     - fail
     - not run
   * - sender mended, receiver as before
     - fail
     - pass
     - not run
   * - commit e353325
     - pass, IRQ_STATUS shows each event 12.0 ``hclk`` cycles after the release at most
     - pass, flag and count within 13.1 ``hclk`` cycles of the event at most
     - pass (``make sim``)

``reset_ahb_events`` asserts ``hresetn`` at an assorted phase for 20 ``hclk`` cycles and, 10 cycles in, sends an
extra pixel beat, a frame start or an alarm rise, three tries of each. ``status_events`` sends 96 events (extra
beat, frame start, header after a short row, alarm rise) at clk cycles swept over more than one snapshot loop, and
reads IRQ_STATUS and the counting register alternately, back to back. The latency figures are upper bounds: the
first read that shows the new value, counted from the accepting ``clk`` edge (or the alarm's edge at the sensor)
or from the release. Both runs also passed at ``SAD_COLUMNS`` = 20 (seeds 1, 2, 3 and 7), built by hand with the
``sim-c20`` bench; ``make sim-c20`` itself runs only the workload.

The exception checks (``make exceptions``) run the two new runs too, and ``crossing_word_settled`` follows the new
capture condition; ``make exceptions-bad`` still catches each bad copy.

Not checked
-----------

* The bench cannot see a snapshot load, so it does not count how many of the 96 events fell in a load cycle. That
  some did is shown only by the failures on the RTL before the repair.
* The config crossing's ``clk`` receiver changed in the same way. Its only tests are the existing ones
  (``reset_core``, ``reset_ahb``, ``ahb_traffic`` and ``check_threshold`` after each reset), which pass.
