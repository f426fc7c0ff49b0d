sad_partition: hold lost between global route and sign-off
==========================================================

Partition route run 5 (built by ``make signoff`` at commit 9f8c536, ``runs/signoff_all_1.rst``) missed hold at FF
by 0.4 ps in partition sign-off run 7, on the scan path ``u_align/row_read[10]`` to
``u_link/block_rows[0][192]/SI``. The flow's repair had left every endpoint at +13.6 ps or more at global route,
against its 15 ps margin. The routed ECO mended the miss (``runs/sad_partition_eco_1.rst``) but left four
corner-spacing markers that sign-off's routing check finds and the router does not. This record finds where the
15 ps went, and moves the fix into the flow, so that no ECO is needed.

How it was measured
-------------------

Two OpenROAD sessions (4 threads) read route run 5's ``5_1_grt.odb`` with global-route parasitics and
``6_final.odb`` with the flow's ``6_final.spef``, the FF Liberty of the three Vt flavours and the register file's
view, the partition's ``setup.tcl`` and its functional SDC with scan left free, as the flow reads it. Each listed
every hold endpoint under 40 ps with its slack and startpoint. The routed session reproduces sign-off's figure
(-0.36 ps on the same endpoint). 4,636 endpoints are in both lists.

What was lost
-------------

Over all 4,636 endpoints the loss from global route to routed had a median of 0.7 ps and a 99th percentile of
13.2 ps. Grouped by the unit that launches and the unit that captures (the largest losses first):

.. list-table::
   :header-rows: 1

   * - launch, capture
     - endpoints
     - loss, median and worst
     - worst routed slack
   * - ``u_align``, ``u_link``
     - 90
     - 12.3, 21.2 ps
     - -0.4 ps (57 under 10 ps)
   * - port ``bcast_data``, ``u_link``
     - 116
     - 6.7, 18.0 ps
     - +10.7 ps
   * - ``u_sequencer``, ``u_link``
     - 10
     - 9.9, 16.4 ps
     - +1.7 ps
   * - ``u_minimum``, ``u_link``
     - 33
     - 5.9, 11.1 ps
     - +4.9 ps
   * - ``g_column``, ``u_link``
     - 2
     - 9.3, 10.5 ps
     - +8.7 ps
   * - ``u_align``, ``u_align``
     - 586
     - 0.5, 8.2 ps
     - +11.8 ps
   * - ``g_column``, ``g_column``
     - 1,144
     - 0.7, 7.2 ps
     - +12.1 ps
   * - ``u_link``, ``u_link``
     - 1,639
     - 0.7, 7.0 ps
     - +8.8 ps
   * - ``u_link``, ``u_align``
     - 76
     - -13.7, -9.2 ps (a gain)
     - +29.0 ps

The loss sits on paths launched by registers behind the array's clock gate (``u_align``, ``u_sequencer``,
``u_minimum``, the columns) and captured by ``u_link``'s registers, which hang on the free branch. Paths the other
way gained as much. The clock arrivals at FF show why:

.. list-table::
   :header-rows: 1

   * - clock pin
     - global route
     - routed
   * - ``u_align/row_read[10]`` (gated branch)
     - 201.6 ps
     - 172.9 ps
   * - ``u_align/current_row[1]`` (gated branch)
     - 199.9 ps
     - 172.2 ps
   * - ``u_link/block_rows[0][192]`` (free branch)
     - 205.4 ps
     - 193.3 ps
   * - ``u_link/slot[0][46]`` (free branch)
     - 214.6 ps
     - 200.6 ps

Routed and extracted, the gated branch (the write-clock tree's root, the gate and four tree levels over the array)
comes about 28 ps earlier than the estimate, and the free branch (six delay buffers and three tree levels) about
12 ps earlier. The estimate gives the clock's wires M5's resistance (``set_wire_rc -clock -layer M5`` in
``setup.tcl``), and the gated branch has the longer wires, so it gains more. The branch balance and the hold
repair both judged the two branches about 4 ps apart, and sign-off finds them about 20 ps apart, with the gated
registers early. A hold check from a gated register to a free one loses that difference.

The fix
-------

A global margin would have to be about 30 ps to cover the worst of these paths, and would put hold buffers on
every endpoint under 30 ps, 99% of which lose under 14 ps. The CTS hook (``flow/sad_partition/clock.tcl``) instead
sets a ``set_min_delay`` of 20 ps from the 2,248 registers behind the gate to the 1,241 free-branch registers, after
the SDC is read and before repair. A minimum delay between registers counts both clocks' latency and the library's
hold time, so on these paths it is the hold check 20 ps tighter. In a session on ``5_1_grt.odb`` it moved the
endpoint above from +18.55 ps to -1.45 ps, and left the ``D`` input of the same register and the columns' paths
where they were. The stage writes it into ``4_cts.sdc``, which global route reads, so its repair holds the same
paths. Sign-off and the views read the partition's own SDC, which has none of it.

20 ps with repair's 15 ps margin leaves these paths 35 ps above their hold check at global route. Against the worst
measured loss of 21.2 ps that leaves about 14 ps routed, of which flat timing may take 4 to 6 ps.

Not done: calibrating the clock wire estimate to the routed tree, which would move the branch balance and with it
the partition's insertion delay and the top's ``PARTITION_INSERTION``; both levels would then have to be balanced
again (see ``runs/sad_partition_cts_1.rst``).

Result
------

The partition built with this hook is partition route run 6, built by ``make signoff SIGNOFF_FLAGS=--release`` from
a fresh clone of commit c449384 (``runs/signoff_all_2.rst``). The CTS stage printed ``gated-to-free hold: 2248
gated and 1241 free registers`` and inserted 1,717 hold buffers; global-route repair inserted 166 more and ended at
+15.0 ps of hold and +11.5 ps of setup (flow metrics, with the minimum delay in the SDC). The router ended with 0
violations. Partition sign-off run 10 on it (``--release``):

.. list-table::
   :header-rows: 1

   * - figure
     - partition sign-off run 7 (route run 5)
     - partition sign-off run 10 (route run 6)
   * - hold at FF, func and shift
     - -0.36 ps, ``u_align/row_read[10]`` to ``u_link/block_rows[0][192]/SI``
     - +9.6 ps, ``u_link/block_rows[0][206]`` to ``u_link/block_rows[1][462]/SI`` (free to free)
   * - setup at SS
     - +28.3 ps
     - +31.7 ps
   * - cell area
     - 4,316.1 um2
     - 4,333.5 um2
   * - wire length
     - 146,923 um
     - 147,088 um
   * - power on the workload
     - 50.42 mW
     - 50.47 mW
   * - verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS, 29 checks passed, release bars applied

The worst hold path is no longer one from the gated branch. The hold margin that flat timing may take from the
partition (4 to 6 ps, 'signoff help closing') is inside the 9.6 ps.
