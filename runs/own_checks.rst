Own checks: four-state run, scan shift and floorplan targets
=============================================================

These are the project's checks beside sign-off. Each one is a make target, and each was seen to fail once on a
deliberately bad input (the ``-bad`` targets, which pass only when the check catches the fault). The databases
were read while the flows were still being run, so the figures below belong to the files named with them.

Four-state run (``make xcheck``)
--------------------------------

Icarus 13 runs ``tests/xcheck/motion_stats_xcheck_tb.sv`` on the top RTL with the SRAM, clock gate and sensor
models. Core and AHB resets are asserted at time 0, ``rst_n`` for 8 ``clk`` cycles and ``hresetn`` for 4
``hclk`` cycles. It then writes IRQ_ENABLE, reads ID, sends 20 rows of frame 0 and reads and clears IRQ_STATUS.
From the third edge of each clock after its reset is asserted, ``pix_ready``, ``res_valid``, ``scan_out``,
``ahb_readyout``, ``ahb_resp`` and ``irq`` are sampled mid-cycle, ``res_data[63:60]`` while ``res_valid`` is
high, and ``ahb_rdata`` at each completing read. The run fails on any unknown bit, and also when no record left
the east port or ``irq`` never rose, since those checks would then be empty.

::

    clk edges 2176, records 8
    XCHECK PASS

The run takes 4 s. The 8 records are the TILE records of tile row 0. VECTOR and ROW_MEAN records need a full
reference frame and are not reached, and neither are the partitions' result paths.

Icarus 13 does not accept two constructs of the sources. Both are legal SystemVerilog, so they are limits of
Icarus. The make rule works on copies under ``build/xcheck/src`` and prints what it removes:

* ``rtl/ms_row_store.sv`` line 125, ``assert property (... ##4 ...)``: Icarus cannot parse a sequence delay,
  even with ``-gno-assertions``. Single-line concurrent assertions are removed from the copies, and Icarus would
  not run them anyway.
* ``models/droop_temp_sensor.sv`` line 13, ``ms_sensor_env::threshold_seen <= threshold``: Icarus rejects a
  package variable as the target of an assignment. The line only feeds the testbench's observation variable.

The sensor model also uses ``#490ns`` without a ``timescale``. Icarus defaults to 1 s units, which rounds those
delays to 0 and hangs the run at time 0. The rule gives Icarus ``+timescale+1ns/1ps``, as ``make sim`` gives
Verilator ``--timescale 1ns/1ps``.

``make xcheck-bad`` builds a copy of the bench under ``build/xcheck/bad`` with ``RESET_CYCLES = 0``, so
``rst_n`` rises before the first ``clk`` edge and the core never sees a reset::

    FAIL 2.670 ns: pix_ready is unknown (...x)
    FAIL 2.670 ns: res_valid is unknown (...x)
    FAIL 4450.445 ns: run did not finish
    xcheck-bad: the unknown outputs were caught

Scan shift (``make scan-sim-LEVEL``)
------------------------------------

``tests/scan/scan_netlist.tcl`` reads the newest database from detailed placement on (or ``SCAN_ODB``). It traces
each chain from ``scan_in[c]`` through SI and QN of the scan flops, through the buffers and inverters that hold
repair adds, and through the chains of hardened blocks. Every flop of the level must be on exactly one chain.
It then writes the netlist without the taps, the chain lengths and inversions, a wrapper that ties all other
inputs low with ``scan_en`` and ``scan_mode`` high, and latch models of the clock gates. The cell models are
Yosys's reading of the SS Liberty files of the three Vt flavours. Verilator (3 jobs) runs
``tests/scan/scan_shift_tb.sv`` at 200 MHz. A pseudo-random stream goes into each chain for the longest chain
plus 320 cycles. Each output must equal the input delayed by the traced length, inverted as traced. The bench
also searches for the delay that does match, so a short or long chain is reported with its real length.

``make scan-sim-sad_partition`` on ``4_cts.odb`` of the partition (56 s, most of it Verilator's build):

======= ====== ========== =======
chain   flops  inverting  result
======= ====== ========== =======
0       1744   no         PASS
1       1745   yes        PASS
======= ====== ========== =======

All 3,489 flops are on the two chains. The same run on ``3_3_place_gp.odb`` passed before hold buffers were
added. The first version of the bench reported chain 1 one flop short, because a variable declared with an
initializer inside the loop kept chain 0's result. The initializer was split from the declaration.

``make scan-sim-bad-sad_partition`` bypasses the middle flop of chain 0 in the database in memory after the
trace, and writes that netlist under ``build/scan_sim/sad_partition_broken``::

    broken: u_link/slot\[0\]\[63\]$_DFFE_PP_ bypassed on chain 0
    chain 0: 1744 flops traced, no shift delay up to 1809 matches, FAIL
    chain 1: 1745 flops, PASS

For the top, ``make scan-netlist-motion_stats`` on the top's ``3_place.odb`` traced 11 chains: 0 to 7 through
the partitions (1,744 or 1,745 flops each), 8 and 9 with 1,814 and 1,815 top flops, and 10 with 105 ``hclk``
flops, all 3,734 top flops chained. ``make scan-sim-motion_stats`` was not run, because the top's database was
still changing.

Floorplan targets (``make check-targets``)
------------------------------------------

``scripts/check_targets.tcl`` prints one line per target and exits non-zero on any miss or any target it could
not measure. A level without a placed database fails every target as not measured.

=============== ======================= ========================================== ======
level           target                  figure                                     result
=============== ======================= ========================================== ======
sad_partition   starting utilization    54.32% (``2_1_floorplan.odb``)             PASS
sad_partition   SLVT share              1.8%, 530 of 30,198 cells                  PASS
sad_partition   port register clock     not measured, no clock tree                FAIL
motion_stats    SLVT share              19.1%, 5,862 of 30,743 cells               PASS
motion_stats    channels                11.97 to 12.01 um, limit 12                FAIL
motion_stats    sensor distance         2.19 to 2.26 um, limit 20                  PASS
motion_stats    sensor halo             instance halo of 4 um, 0 cells inside      PASS
motion_stats    sensor routing block    M1 to M5 covered                           PASS
motion_stats    port register clock     not measured, no clock tree                FAIL
=============== ======================= ========================================== ======

The partition figures are from ``3_5_place_dp.odb`` and the top's from ``3_place.odb``. On the top's
``3_4_place_resized.odb``, before legalization, 10 cells of ``u_merge`` and placement buffers stood inside the
sensor's halo. The legalized database has none.

The horizontal channel (``u_sad0`` to ``u_sad1`` and ``u_sad2`` to ``u_sad3``) is 12.014 um wide, 14 nm over the
limit. The vertical one is 11.966 um. This is a real miss of the floorplan, so it stays a FAIL.

The routing block on M4 leaves open a strip from the sensor's pin edge to one M4 pitch past its pins, because the
pins are on M4. The macro's own obstructions in ``views/droop_temp_sensor.lef`` cover the rest of the body on
M1 to M5, and so do the top's blockages.

Skew and insertion delay at the port registers need a clock tree. With a tree the script times the database at
the slow corner with placement parasitics and reports the mean arrival and the spread at the clock pins of
registers on port paths. On the partition's ``4_cts.odb`` this gave 156 registers, 434 ps mean insertion and
51 ps of spread. The specification gives no limit for either figure, so the item fails as not judged until it
does. Skew at the port registers of one level is also part of sign-off's ``clocks`` check.

``make check-targets-bad`` swaps two cells in five of the partition's placed database to their SLVT twins in
memory::

    sad_partition  slvt_share   41.1% (12397 of 30198 cells, limit 28%)   FAIL
    check-targets-bad: the SLVT share was caught

Not checked
-----------

* The top's scan shift simulation (the netlist trace only).
* VECTOR and ROW_MEAN records, and the partitions' link and result paths, in the four-state run.
* The sensor halo inside the partitions, which is the corner blockage that ``make check-floorplan`` checks.

First full pass
---------------

The own checks ran on the routed databases of the first full pass: the partition's third routed run and the top's
route run 7, with the netlists and parasitics that ``signoff`` extracted (``build/signoff/LEVEL/layout`` and
``parasitics``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seen failing on a bad input
   * - ``make scan-sim-sad_partition``
     - 2 chains, 3,489 flops, PASS (routed partition)
     - ``make scan-sim-bad-sad_partition``: a bypassed flop in chain 0
   * - ``make scan-sim-motion_stats``
     - 11 chains, 18,060 flops with the eight partition chains, PASS (placed top of run 6)
     - as above, on the partition
   * - ``make xcheck``
     - 2,179 clk edges, 8 records, PASS
     - ``make xcheck-bad``: a core that never saw its reset
   * - ``make check-targets``
     - every target PASS; copies' port registers 16 to 17 ps before the top registers facing them; the top takes
       at most 603 ps after ``bcast_ready`` (budget 660) and 399 ps at any other port (budget 444)
     - ``make check-targets-bad``: an SLVT-heavy partition
   * - ``make flat-timing``
     - FAIL: func setup +18.5 ps at SS; hold -36.7 ps at FF (135 endpoints, pixel inputs); one unconstrained
       endpoint, ``u_ahb/u_temp_sync/meta``
     - ``make flat-timing-bad``: one copy without parasitics, on development inputs
   * - ``make ir-sum``
     - FAIL: 7.41% (limit 3%), 45.9 mV at the top plus 6.0 mV inside the partition
     - ``make ir-sum-bad``: the partition's table 25 mV lower (the good run fails too, so this only shows the
       reason printed)
   * - ``make exceptions``
     - nine bench runs with the bound assertions and the shift gate proof, PASS
     - ``make exceptions-bad``: four bad copies, each caught by its own check

Flat timing joins 247 boundary nets and reads every driver annotated except the 32 AHB inputs that nothing reads.
The alarm's hops are timed at both corners: sensor to ``alarm_capture`` +478.1 ps, ``alarm_capture`` to
``alarm_stop`` +763.6 ps, ``alarm_stop`` to each copy's ``stop_q`` +472.2 to +540.1 ps and ``stop_q`` to the
gate's enable +391.1 ps at SS, and ``alarm_capture`` +35.2 ps of hold at FF. Flat hold at the pixel inputs reads
16 ps worse than the top alone, because the port budgets count from a mean that here includes the partitions'
registers. The boundary holds at FF are +9.6 ps and more (out of the copies) and +47.2 ps and more (into them).

Frozen RTL, route run 9
-----------------------

The own checks ran again on the top's route run 9 and the partition's third routed run, with the netlists and
parasitics of top sign-off run 4 and partition sign-off run 5.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim-motion_stats``
     - 11 chains, 18,048 flops, 2,314 shift cycles, PASS (routed top)
   * - ``make xcheck``
     - 2,179 clk edges, 8 records, PASS
   * - ``make check-targets``
     - every target PASS; SLVT 17.8% at the top; copies' port registers 0 to 1 ps after the top registers facing
       them; the top takes at most 616 ps after ``bcast_ready`` (budget 660) and 392 ps at any other port
   * - ``make ir-sum``
     - PASS: 2.18% at most (``u_sad3``, VDD: 9.23 mV at its pins plus 6.00 mV inside), limit 3%
   * - ``make flat-timing``
     - FAIL, see below
   * - ``make handoff``
     - both levels written, with their manifests

Flat timing, by mode and corner:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - func SS
     - setup -37.8 ps, 31 endpoints (the top's own miss, ``u_ring/read_macro_q[2]`` to ``u_broadcast``); one
       unconstrained endpoint, ``u_ahb/u_temp_sync/meta``
   * - func FF
     - hold -4.8 ps, 13 endpoints at the pixel inputs; the same unconstrained endpoint; ``alarm_capture`` +45.1 ps
   * - shift SS
     - PASS, +2,226 ps
   * - shift FF
     - hold -28.7 ps, 584 endpoints inside the copies, from array registers to ``u_link`` scan inputs (before the
       SDC fix below: -196.3 ps, 616 endpoints)

The check's own shift SDC gives each copy's array clock as a generated clock at the clock gate's output, because
OpenSTA passes no edge through a gate that its test enable holds open. OpenSTA then started that clock at 0 ps at
the gate, about 240 ps before the copy's other registers, and the first run showed -196.3 ps at 616 endpoints. The
same fault gave -189.5 ps at 743 endpoints on route run 7, which the earlier record above left out. A generated
clock sourced at the gate's clock pin did not finish its shift SS session in 17 minutes. The SDC now gives each
array clock the tree's arrival at the gate's clock pin as its source latency (early and late), and the two shift
sessions were run again with the same script and inputs: shift SS passes, and shift FF reads -28.7 ps at 584
endpoints. The gate's own delay (about 17 ps at FF) is still left out, so that figure is pessimistic by about as
much. The partition's own sign-off times these paths through the gate and passes them (+3.6 ps of hold at FF),
so the rest of the gap, about 12 ps, is not explained.

The func FF misses come from the reference of the port budgets. Flat, the mean clock arrival includes the
partitions' 13,956 registers, which are balanced against the top's registers at SS and come earlier at FF, so
the pixel inputs read 7.6 ps worse than in the top's own sign-off (+2.8 ps).

Route run 12 and partition sign-off run 9
-----------------------------------------

The own checks ran from a checkout of commit d0c9006 with the ECO files of commit 78a5f90 added, on route run 12
and the partition after its ECO, each by its make target:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass in every mode and corner: func +10.2 ps setup at SS and +1.8 ps hold at FF, shift +2,277.4 ps and
       +1.8 ps; alarm hops +389.4 ps or more at SS
   * - ``make scan-sim-sad_partition``, ``make scan-sim-motion_stats``
     - pass (2 chains; 11 chains, 18,048 flops)
   * - ``make xcheck``
     - pass
   * - ``make check-targets``
     - pass; SLVT 0.6% and 17.7%; partition insertion 310 ps; copies' registers 41 to 42 ps before the top
       registers facing them (bound 44 ps)
   * - ``make ir-sum``
     - pass, 1.94% at most (``u_sad1``, VSS), on top sign-off run 6
   * - ``make exceptions``
     - pass
   * - ``make alarm-latency-gates``
     - pass, 3 and 4 edges on every copy
   * - ``make mutants-prove``
     - pass, five proofs

``make ir-sum`` also passed, with 0.01 mV at the partitions' pins, on the drop tables of a stopped top sign-off run
that had read no power for the partitions; the check does not test that the top's analysis carried their currents.
The hand-off targets were not run on these databases.

Signed-off databases (make signoff run 3)
-----------------------------------------

Every own check ran again as a step of make signoff run 3 (``runs/signoff_all_2.rst``), on top route run 13 after
its Vt ECO and partition route run 6, with the netlists and parasitics of top sign-off run 8 and partition
sign-off run 10:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass in every mode and corner: func +18.9 ps setup at SS and +1.6 ps hold at FF, shift +2,370.3 ps and
       +1.6 ps; alarm hops +400.0 ps or more at SS (``runs/flat_timing_4.rst``)
   * - ``make scan-sim-sad_partition``, ``make scan-sim-motion_stats``
     - pass (2 chains, 3,489 flops; 11 chains, 18,048 flops)
   * - ``make xcheck``, ``make exceptions``, ``make mutants-prove``
     - pass
   * - ``make check-targets``
     - pass; SLVT 0.6% and 17.8%; partition insertion 309 ps; copies' registers 37 to 38 ps before the top
       registers facing them (bound 44 ps)
   * - ``make ir-sum``
     - pass, 1.94% at most; it now also checks that the top's IR run gave each copy the partition's sign-off power
       (50.47 mW each here), and ``make ir-sum-bad-power`` shows it failing on a copy of the top's IR script with
       that power set to 0. The top's first IR run of route run 12, which had read no partition report, fails it
       too (4 failures), where the earlier version passed it.
   * - ``make alarm-latency-gates``
     - pass on every copy and alarm (``runs/alarm_latency_gates.rst``)
   * - ``make handoff``
     - both packages, manifests in ``runs/handoff_sad_partition.txt`` and ``runs/handoff_motion_stats.txt``

In the release run (make signoff run 5)
---------------------------------------

Every own check ran again in make signoff run 5 from a clean checkout of commit 3c38702 (``runs/signoff_all_3.rst``),
on top route run 14 after its Vt ECO and partition route run 7, whose databases and final netlists are equal byte
for byte to those above, with the netlists and parasitics of top sign-off run 10 and partition sign-off run 12.
Every one passed. The logs of flat timing, both scan shifts, the four-state run, the targets, the summed drop, the
exception checks, the alarm stop on the netlists and the mutant proofs were compared with those of make signoff
run 4: they are the same apart from times. The hand-off of both levels passed and its manifests are in ``runs/``.
