Alarm latency on the final netlists
===================================

The alarm must stop the array clocks of all four partitions and release them within four ``clk`` cycles. The
rule is in the specification (Motion and sharpness statistics engine, section Clock stop and reset pending):
when the sensor launches the alarm at edge N, edge N+3 is the last array edge and N+4 the first suppressed one,
and when the alarm falls at edge M, the first array edge is M+4. ``make alarm-stop`` shows this on the RTL. This
record shows it on the final netlists of both levels joined.

The run
-------

``make alarm-latency-gates`` reads two netlists, which the variables ``ALARM_GATES_TOP`` and
``ALARM_GATES_PARTITION`` can replace:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - run
     - MD5
   * - ``motion_stats``
     - ``build/signoff/motion_stats/layout/final.v``
     - top sign-off run 4, on route run 9 (commit 0948c8b)
     - d34ea024b64dd6f994922b0666d4c114
   * - ``sad_partition``
     - ``build/signoff/sad_partition/layout/final.v``
     - partition sign-off run 6, on the layout of route run 5
     - a257339bf9f608d06809bc4d9306df02

The top netlist instantiates ``sad_partition`` four times, and the partition netlist supplies that module, so
each copy runs the routed partition's gates. ``tests/alarm_gates/array_probes.py`` walks the partition netlist
from the output of its only clock gate (``u_array_gate.u_icg``) through the clock buffers and inverters. It finds
142 leaf nets, which clock 2,248 flops and the read ports of the four register files, and it fails if any sink
would see the clock inverted. The CTS dummy loads (buffers with no output) are skipped. It writes the probes for
every leaf of every copy into ``build/alarm_gates/good/array_probes.svh``.

The simulator is Icarus 13, in zero-delay mode, and it runs on one thread. The cell models are Yosys's reading
of the SS Liberty files of the three Vt flavours, as in the scan shift check. The clock gate is the project's
latch model, and the SRAMs and the sensor use the behavioural models in ``models/``. Icarus cannot assign a
package variable, so the make rule writes a copy of the sensor model that reads the droop level from the bench.

``tests/alarm_gates/alarm_gates_tb.sv`` follows ``tests/alarm_stop_tb.sv``. It releases both resets, runs 100
cycles, checks that every array clock is running, and then raises the droop above the threshold for 1 to 6 cycles
and for 40 cycles. The bench samples each leaf just after every falling edge of ``clk``. An edge counts for a
copy only if all 142 leaves saw exactly one rising edge and are low again. A leaf that disagrees, glitches or is
unknown fails the run. For every alarm and copy the bench counts the edges from the alarm's rise to the last
array edge and from its fall to the first array edge. It also fails if an edge goes missing after the release.

Results
-------

Every alarm gave the same counts on every copy::

    u_sad0 alarm  1 cycles: last edge 3 after the rise, first edge 4 after the fall  PASS
    ...
    u_sad3 alarm 40 cycles: last edge 3 after the rise, first edge 4 after the fall  PASS
    u_sad0: 7 alarms, 0 failures  PASS
    u_sad1: 7 alarms, 0 failures  PASS
    u_sad2: 7 alarms, 0 failures  PASS
    u_sad3: 7 alarms, 0 failures  PASS
    ALARM GATES PASS
    compile 34 s, run 35 s

.. list-table::
   :header-rows: 1

   * - copy
     - edges from rise to last array edge
     - edges from fall to first array edge
     - alarms
     - result
   * - ``u_sad0``
     - 3
     - 4
     - 7
     - PASS
   * - ``u_sad1``
     - 3
     - 4
     - 7
     - PASS
   * - ``u_sad2``
     - 3
     - 4
     - 7
     - PASS
   * - ``u_sad3``
     - 3
     - 4
     - 7
     - PASS

The whole target took 69 s of wall time, with 2.2 GB of memory. The ``-bad`` target below took 68 s. The simulation covers 214 ns (about 240
cycles). The log is ``build/alarm_gates/good/alarm_gates.log``.

Failure demonstration
---------------------

``make alarm-latency-gates-bad`` runs the same netlists with the ``ENA`` pin of the clock gate in one copy
(``ALARM_GATES_HELD_COPY``, 3 by default) forced high from time 0. The netlist files are not changed. The
target passes only if exactly that copy fails::

    clock gate enable of copy 3 held on
    u_sad3 alarm  1 cycles: no edge suppressed in 11 cycles  FAIL
    ...
    u_sad3: 7 alarms, 7 failures  FAIL
    ALARM GATES FAIL
    alarm-latency-gates-bad: the held gate of u_sad3 was caught

We also ran the check once by hand (``BUILD`` and ``ALARM_GATES_TOP`` pointed under ``/tmp``) on a copy of
the top netlist in which ``u_sad1``'s ``array_stop`` came straight from the sensor's ``alarm`` net, which
bypasses both top flops. That copy failed with ``last edge 1 after the rise, first edge 2 after the fall`` on
all seven alarms, while the other copies passed. So the check catches a change in the count as well as a gate that never stops. A missing netlist stops
the target with ``no netlist`` and a non-zero exit.

What this does not cover
------------------------

* The run is zero-delay. It shows the count of flops on the path and the gate's behaviour, not the timing of
  the hops, which flat timing covers with the three hops and the four gate enables.
* The arrays are idle. A stop during traffic and an alarm during a core reset are covered by the RTL bench and by
  sign-off's netlist runs of the top, whose partitions are RTL there.
* Scan mode, which holds the alarm at 0, is not run.
* The sensor, the SRAMs and the clock gate are behavioural models. The sensor model changes ``alarm`` at its
  clock edge with no delay, in place of its 320 ps valid time.

On the signed-off databases (make signoff run 3)
------------------------------------------------

``make alarm-latency-gates`` ran again as a step of make signoff run 3 (``runs/signoff_all_2.rst``), on the
netlists of top sign-off run 8 (top route run 13 after its Vt ECO, MD5 ea17c9c08a7b998c48a6b75daa8cff83) and
partition sign-off run 10 (partition route run 6, MD5 c5dad182781e09e2705969a92fa78d0c). Every one of the seven
alarms gave the same counts on every copy, and the step passed::

    u_sad0 alarm  1 cycles: last edge 3 after the rise, first edge 4 after the fall  PASS
    ...
    u_sad3 alarm 40 cycles: last edge 3 after the rise, first edge 4 after the fall  PASS
    u_sad0: 7 alarms, 0 failures  PASS
    u_sad1: 7 alarms, 0 failures  PASS
    u_sad2: 7 alarms, 0 failures  PASS
    u_sad3: 7 alarms, 0 failures  PASS
    ALARM GATES PASS

Flat timing of the same databases times the three hops and the four gate enables (``runs/flat_timing_4.rst``).

In the release run (make signoff run 5)
---------------------------------------

The step ran again in make signoff run 5 from a clean checkout of commit 3c38702 (``runs/signoff_all_3.rst``), on
top route run 14 after its Vt ECO and partition route run 7, whose databases and final netlists are equal byte for
byte to those above, with the netlists and parasitics of top sign-off run 10 and partition sign-off run 12. It
passed, and its figures and verdict lines are the same as above (times apart).
