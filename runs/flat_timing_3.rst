Flat timing: array clocks, budget reference and sensor bound
============================================================

``make flat-timing`` times the top's netlist and parasitics (route run 9, top sign-off run 4) with the partition's
(partition sign-off run 6) in each of the four copies, in one ``sta`` session per mode and corner with two
threads. On these inputs three of its four misses came from the check itself. We corrected the check first,
then ran it again on the same inputs. The design was not changed.

Array clocks in shift
---------------------

Shift at FF failed inside the copies, from array registers to the link's scan inputs::

    FIGURE shift/FF design hold_slack_ps -28.7 from u_sad0/u_align/row_address[51]$_DFF_P_/QN to u_sad0/u_link/block_rows[1][286]$_DFFE_PP_/SI
    FIGURE shift/FF design failing_endpoints 584
                        167.6  167.6   clock source latency
         2    5.5   19.7    0.0  167.6 ^ u_sad0/u_array_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
                          0.0  345.2   clock reconvergence pessimism

The kit's ICG views give CLK to GCLK as three arcs: a fall-only arc under ``when "(ENA) + (!ENA * SE)"``, a
fall-only arc under ``when "(!ENA * !SE)"`` and an unconditional rise and fall arc. OpenSTA treats the
unconditional arc as the default of the conditional ones and disables it as soon as one of their conditions is 1
under case analysis. Shift holds ``scan_en`` at 1, so the first condition is 1 and only a falling edge leaves the
gate. A two-level test netlist in ``sta`` showed the same: with SE at 1 the registers behind the gate were
unclocked and a generated clock at GCLK started at 0 ps. The join of the netlists plays no part, because the
constant reaches the copies' SE pins through the top's ``scan_en`` buffers as it does at the partition's pin.

The partition's own sign-off reads the kit's SEQ Liberty with that one ``when`` line taken off every ICG cell (its
view under ``build/signoff/sad_partition/liberty``), so its ``array_clk`` is traced from ``clk`` through the gate.
The flat check read the kit as it is. Its own shift SDC then gave each copy's array clock a fixed source latency,
the arrival at the gate's clock pin. That left out the gate (16.9 ps on the worst path) and, being a number and
not a path, took away the common-path credit between the array clock and ``clk`` (15.5 ps). Together these are the
32.4 ps between -28.7 ps and the true figure.

The check now rewrites the kit's three SEQ views of the corner into its work folder without that condition (30 ICG
cells, and it fails unless every gate of a file is rewritten). The flat shift SDC defines each array clock as the
partition's SDC does, a generated clock at the gate's output with ``-source`` at ``clk``, and no latency of its
own. A new item fails when a copy's clock does not leave its gate later than it reaches it. The same path after
the fix, reported to that endpoint in the same session::

         2    5.5   19.7   18.6  184.5 ^ u_sad0/u_array_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
                        -15.5  329.7   clock reconvergence pessimism
                                 3.7   slack (MET)

The worst array path, ``u_align/capture[246]`` at +10.2 ps, is the same path and figure as in the partition's own
sign-off.

Port budget reference
---------------------

Functional hold at FF failed at 13 pixel inputs (-4.8 ps at ``pix_data[2]`` into ``u_west/main_beat[2]``), 7.6 ps
worse than the top's own sign-off. The top's SDC takes its budget reference from ``at_mean_arrival``, the register
nearest the mean clock arrival of every register that the timer sees, midway between early and late. In the top's
sign-off these are the top's registers alone, since the partitions are abstracts there and the SRAMs and the
sensor are skipped as macros. Flat, the copies' 13,956 registers joined the mean, and with the SRAM and sensor
clock pins (13,981 pins) they moved the reference earlier.

While the top's SDC is read, the check now holds those clock pins at 0 by case analysis and frees them after it,
and it prints the reference that the SDC picked. The references are the top sign-off's own:
``u_ring/pending_beat[19]`` and ``u_ahb/u_status/word[28]`` at SS, ``u_gradient/prev_bottom7[7]`` and
``u_ahb/u_status/word[48]`` at FF, for ``clk`` and ``hclk``. The pixel inputs now read +2.8 ps, as in the top's
sign-off.

Sensor bound
------------

``u_ahb/u_temp_sync/meta`` was reported unconstrained. The sensor's views have no arc to ``temp_code`` and
``temp_valid``, so these pins are no startpoints and OpenSTA drops the top SDC's ``set_max_delay -from`` them::

    Warning 1554: constraints/motion_stats_func.sdc line 101, 'u_sensor/temp_valid' is not a valid start point.

The top's own sign-off drops it the same way (the same warnings in its ``timing/*/*/sta.log``), but its count of
unconstrained endpoints does not include ``meta``, while ``check_setup`` does. The bound in the
top's functional and shift SDCs is therefore not applied at that level either. This is a fault of those SDCs, which
stay as they are here. An input delay on the pins, which would make them startpoints, is refused by sign-off.

The flat SDCs (``constraints/motion_stats_func_flat.sdc`` and ``motion_stats_shift_flat.sdc``, read after the
level's) give the pins a zero input delay on ``hclk`` and the bound again, and functional SS reports both bounds::

    FIGURE func/SS sensor_temp_code max_delay_slack_ps 2171.6 from u_sensor/temp_code[3] to u_ahb/temp_code[3]$_SDFFE_PN0P_/D
    FIGURE func/SS sensor_temp_valid max_delay_slack_ps 2274.1 from u_sensor/temp_valid to u_ahb/u_temp_sync/meta$_DFF_P_/D

Results
-------

Before is the check at commit ecc9d83 and after is the corrected check, on the same inputs. The logs are
``build/flat_timing_dev/before/`` and ``build/flat_timing_dev/``.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - func SS, setup
     - -37.8 ps, 31 endpoints; ``meta`` unconstrained
     - -37.8 ps, 31 endpoints (design)
   * - func FF, hold
     - -4.8 ps, 13 endpoints; ``meta`` unconstrained
     - +1.4 ps, pass
   * - shift SS, setup
     - +2,424.3 ps, pass
     - +2,424.3 ps, pass
   * - shift FF, hold
     - -28.7 ps, 584 endpoints
     - +1.4 ps, pass (array clocks +10.2 ps)

The worst hold at FF in both modes is now ``u_sad2/u_link/rslt_data[22]`` into ``u_merge/result[2][22]`` at
+1.4 ps, a boundary path that the check read the same before.

The alarm stop is timed in func with every hop and gate enable met:

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS
     - hold at FF
   * - sensor ``alarm`` to ``alarm_capture``
     - +439.9 ps
     - +45.1 ps
   * - ``alarm_capture`` to ``alarm_stop``
     - +752.6 ps
     - +20.9 ps
   * - ``alarm_stop`` to each copy's ``stop_q``
     - +470.5 to +540.3 ps
     - +42.6 to +75.9 ps
   * - ``stop_q`` to the array gate's ``ENA``
     - +391.1 ps
     - +196.6 ps

Remaining miss
--------------

Setup at SS fails at 31 endpoints (-303.5 ps in all), all ``u_broadcast/queue[*][*]``, from ``u_ring``'s read
select. It is the top's own miss and reads the same flat::

         3    2.7   43.2   74.7  606.5 v u_ring/read_macro_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        12   16.1  141.9   79.9  897.2 v u_ring/_3541_/Y (NOR2x1_ASAP7_75t_SL)
        73   86.1   32.1   71.3  968.5 v u_ring/place6510/Y (BUFx24_ASAP7_75t_L)
         1    6.1  136.7  189.9 1158.4 ^ u_ring/_5367_/Y (AOI22x1_ASAP7_75t_L)
                                1387.5 v u_broadcast/queue[0][27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 -37.8   slack (VIOLATED)

Port register clocks
--------------------

Each session also writes ``MODE_CORNER_timing.txt`` in its work folder for the hand-off: the worst paths of each
group, the copies' boundaries, the alarm stop and the clock arrival at the port registers. Flat, each copy's port
registers are clocked 31.6 to 32.8 ps before the top registers that face them at SS, and 5.2 to 6.5 ps before at
FF, within the 44.4 ps bound. ``make check-targets`` reads +0 to +1 ps, because it adds the partition's insertion
as measured at its own level. That figure starts at a ``BUFx4`` driving cell on the partition's ``clk`` port,
whose delay and slow edge the top's tree does not have.

Failed attempts and what was not checked
----------------------------------------

* ``set_disable_timing`` on the copies' register clock pins, to keep them out of the mean, moved nothing. On a
  small test netlist a disabled pin kept its clock arrival. Case analysis at 0 on the same pins removes them, and
  ``unset_case_analysis`` restores them.
* Earlier runs (``runs/own_checks.rst``) tried a generated clock sourced at the gate's clock pin, which did not
  finish its shift SS session in 17 minutes, and the fixed source latency described above.
* ``make flat-timing-bad`` now feeds two broken inputs: the partition's parasitics in three copies, and the kit's
  clock gate views as they are (shift SS), which must fail at the new gate item. Both were caught::

      CHECK FAILED: func/SS u_sad2 is not fully annotated, for example unannotated driver u_sad2/_384_/Y
      CHECK FAILED: shift/SS the clock does not pass the array gate of u_sad0 (271.4 in, 0.0 out)

* The SPEF of each level is the same file at SS, TT and FF, since sign-off extracts with the kit's single rule
  set. Hold at FF therefore uses the same wires as setup at SS. TT was not timed flat.
* The port register counts (201 ``clk`` and 53 ``hclk`` registers at the top's data ports) come from paths
  through the ports and differ from the sign-off's port skew item (205 and 85), whose selection is its own.
