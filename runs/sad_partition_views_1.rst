sad_partition: pin limits in the views
======================================

Until release 1.0 the partition's Liberty views (``sad_partition_{slow,typical,fast}.lib``) carried no
``max_transition`` and no ``max_capacitance``. ``write_timing_model`` writes neither, and the top's SDC sets no
slew limit of its own, so neither the top's repair nor its sign-off held the nets into the four copies to any
limit. Sign-off's electrical check at the top only saw the top's own cells.

What the views carry now
------------------------

``flow/sad_partition/abstract.tcl`` adds the limits to each view once ``write_timing_model`` has written it
(``flow/lib/view_limits.tcl``), one corner a session as before:

* Every signal input gets ``max_transition : 320.0``, the partition's own slew limit. That is the kit's
  ``default_max_transition`` at every corner, which the partition's SDC does not tighten, and which partition
  sign-off holds every net inside to.
* Every output gets a ``max_capacitance``: the load that its port driver can still take. Every output of the
  partition has a buffer of its own (``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_R`` for ``scan_out``), so the
  limit is the buffer's Liberty limit less the partition's own wire and pin load on that net, and no more than the
  load at which the view's own output transition reaches 320 ps. The load is read after the model is written,
  with the SDC's 4 fF port load taken off, so that the check changes no arc.

.. list-table::
   :header-rows: 1

   * - pin group
     - limit at SS
     - at TT
     - at FF
   * - every signal input (84)
     - 320 ps
     - 320 ps
     - 320 ps
   * - ``rslt_data``, ``rslt_valid``, ``bcast_ready``
     - 54.64 to 54.69 fF (slew)
     - 84.81 to 84.83 fF (slew), 83.01 on ``bcast_ready`` (driver)
     - 87.71 to 88.09 fF (driver), 83.01 on ``bcast_ready``
   * - ``scan_out``
     - 87.12 and 87.37 fF (slew)
     - 141.14 and 141.29 fF (slew)
     - 180.09 and 180.10 fF (driver)

The figures are those written in the views, each rounded down to 0.01 fF; the session's own ``view limits:``
lines print them rounded to the nearest.

Apart from those lines each view is equal, line for line, to release 1.0's view of the same database (partition
route run 7), and the LEF is unchanged.

What the limits found
---------------------

Release 1.0's routed top (top route run 14 after its Vt ECO), timed on these views with sign-off's SS and FF
parasitics (an openroad session of our own, the functional SDC), has 19 copy inputs over 320 ps::

    partition pins: 19 of 476 signal pins over their limits; worst input slew 515.6 ps at u_sad1/scan_in[0]
      (at most 320.0), worst output load 16.11 fF at u_sad0/scan_out[0] (at most 87.37)

The others are the broadcast bits 32 to 37 and 53 into all four copies (up to 363.2 ps). Every output load is far
under its limit. Release 1.0's sign-off did not see these pins, so its slew figure (264.3 ps worst) covered the
top's own cells only.

The top is built again on the new views. Its repair holds the copies' inputs to 320 ps with the flow's 35% slew
margin, and the placement, global route and final report stages log the worst slew and load at the copies' pins
(``flow/lib/partition_pins.tcl``, report only).
Top route run 15 is that build, on partition route run 7 (the same partition database as release 1.0). The
stages' own lines, with the flow's parasitics::

    3_4_place_resized.log: partition pins: 4 of 480 over their limits; worst input slew 7806.9 ps at u_sad0/clk
    5_1_grt.log:  partition pins: 0 of 476 signal pins over their limits; worst input slew 204.4 ps at
                  u_sad0/bcast_addr[5] (at most 320.0), worst output load 27.86 fF at u_sad2/scan_out[0] (at most 87.37)
    6_report.log: partition pins: 0 of 476 signal pins over their limits; worst input slew 229.7 ps at
                  u_sad3/bcast_data[53] (at most 320.0), worst output load 28.47 fF at u_sad2/scan_out[0] (at most 87.37)
    6_report.log: partition pins: 0 clock pins over their limit; worst clock slew 35.4 ps at u_sad0/clk (at most 320.0)

The placement line counted the four clock pins, whose net has no tree yet; the report now gives clock pins a line
of their own. Global-route repair inserted 173 buffers on 100 nets (215 on 141 in release 1.0's run 14) and 1 hold
buffer (220). Top sign-off run 11 on the same database, whose electrical check now reads the views' limits, passes:
worst slew 275.3 ps at SS (``u_east/place6514/A``, a top cell) and worst load 9.0 fF of 15 (``u_sensor``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top route run 14, sign-off run 10)
     - top route run 15, sign-off run 11
   * - copy inputs over 320 ps at SS, sign-off's parasitics
     - 19, worst 515.6 ps
     - 0, worst 229.7 ps (flow's final report)
   * - top setup at SS / hold at FF
     - +18.9 / +1.6 ps
     - +5.3 / +1.3 ps
   * - placed cells at the top
     - 34,472
     - 34,682

The top's setup change comes from the Vt ECO's new timing (``runs/motion_stats_timing_compare_1.rst``), not from
the limits: before the ECO, top route run 15 read -3.14 ps at SS where run 14 read -3.9 ps.

Not done: the partition's setup and hold constraints in the views stay scalar, written at the SDC's driving cell
(``BUFx4_ASAP7_75t_R``), so the top's timing does not price a slower input slew. Flat timing, which times the
partition's netlist, reads +83.6 ps of setup and +46.4 ps of hold into the copies on top route run 15. The view
limits were not seen to fail on a bad view. The report was: ``make partition-pins-bad`` takes the limits out
of the slow view and runs it on the top's final database, where it stops as it must::

    Error: partition_pins_bad.tcl, 7 partition pins: no max_transition for array_stop in the views
