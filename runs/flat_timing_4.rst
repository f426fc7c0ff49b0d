Flat timing on the signed-off databases
=======================================

``make flat-timing`` in make signoff run 3 (``runs/signoff_all_2.rst``), on the sign-off netlists and parasitics
of top sign-off run 8 (top route run 13 after its Vt ECO) and partition sign-off run 10 (partition route run 6),
the four copies joined at 241 boundary nets, every driver annotated. The check and its constraints are those of
``runs/flat_timing_3.rst``. Excerpts of its ``FIGURE`` lines, in ps:

.. list-table::
   :header-rows: 1

   * - session
     - worst
     - across the boundary
     - verdict
   * - func SS
     - setup +18.9, ``pix_data[61]`` to ``u_west/skid_beat[61]``; 0 failing endpoints
     - into the copies +104.2 to +111.8 (``rst_core_n`` to ``u_sequencer.bank_read``); out of them +269.1 to +291.0
       (``bcast_ready`` to ``u_broadcast/count[2]``)
     - PASS
   * - func FF
     - hold +1.6, ``u_gradient/s2_gx2[30]`` to ``u_gradient/s3_pixel[33]/SI``
     - into the copies +39.4 to +62.9; out of them +4.2 to +7.1 (``u_link/rslt_data`` to ``u_merge/result``)
     - PASS
   * - shift SS
     - setup +2,370.3, ``u_ahb/u_config/word[1]`` to ``scan_out[10]``
     - into the copies +2,430.8 and more; out of them +2,582.8 and more
     - PASS
   * - shift FF
     - hold +1.6, the same path as func FF
     - as func FF
     - PASS

The copies' port registers are clocked 30.9 to 32.1 ps before the budget reference at SS and 5.1 to 6.3 ps before
it at FF. Each array gate's clock arrives 267.8 to 269.3 ps after the top's ``clk`` pin at SS, 308.6 to 310.1 ps
at its output. The sensor's ``temp_valid`` to ``u_ahb/u_temp_sync/meta`` is bounded by the top SDC's
``set_max_delay`` again here: +2,293.8 ps.

The alarm stop, every hop timed, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS
     - hold at FF
   * - sensor ``alarm`` to ``alarm_capture``
     - +471.7
     - +31.3
   * - ``alarm_capture`` to ``alarm_stop``
     - +749.9
     - +23.8
   * - ``alarm_stop`` to each copy's ``stop_q``
     - +470.9 to +547.7
     - +39.4 to +74.5
   * - ``stop_q`` to the gate's enable, each copy
     - +400.0 to +400.1
     - +193.8 to +193.9

The hand-off package holds the full reports of the four sessions under ``flat_timing/``.

In the release run (make signoff run 5)
---------------------------------------

The step ran again in make signoff run 5 from a clean checkout of commit 3c38702 (``runs/signoff_all_3.rst``), on
top route run 14 after its Vt ECO and partition route run 7, whose databases and final netlists are equal byte for
byte to those above, with the netlists and parasitics of top sign-off run 10 and partition sign-off run 12. It
passed, and its figures and verdict lines are the same as above (times apart).
