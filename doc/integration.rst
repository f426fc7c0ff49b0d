Integration notes
=================

``motion_stats`` is a hard block of 362.664 x 278.91 um that holds four copies of the hardened partition
``sad_partition``, the droop and temperature sensor and 8 SRAMs of its own. The SoC places it twice, once per ISP
pipe. Each placement is complete, with its own sensor and its own VDDS bump pair.

These notes describe release 1.2.2, built and signed off by one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 0319dd0 (make signoff run 13, 17 of 17 steps passed, ``runs/signoff_all_10.rst``). It
built partition route run 16 and top route run 24 with its Vt ECO, byte for byte the routed databases of release
1.2.1 (partition route run 15, top route run 23), and partition sign-off run 21 and top sign-off run 22 end in
SIGNOFF PASS with the release bars. Their sign-off figures, flat timing, ``make check-targets`` and ``make ir-sum``
equal those of release 1.2.1's make signoff run 12, so the figures below still name the runs of make signoff run 12
that they were read from: partition sign-off run 20, top sign-off run 20 and the own checks of run 12. Every figure
names the run it comes from. The package that integration takes is the ``make handoff`` of make signoff run 13
(manifests in the project's run records, release 1.2.2, run names 16, 24, 21 and 22). Release 1.2.2 changes
nothing in the package's design files: ``make signoff`` and ``make handoff`` now run without the release and run
names (section Hand-off package).

Against release 1.2.1, the package's layout, netlists, views and constraints are the same; its manifests name
release 1.2.2 and its runs, and its GDS and SPEF files differ only in the dates that their writers stamp. Against
release 1.2, release 1.2.1 brought these changes:

* The config crossing was repaired. After a core reset the core takes the current CTRL and THRESHOLD, and a
  THRESHOLD written during a core reset reaches the sensor after the release (specification, section
  Clock-domain crossings, and its resets tables).
* The top was laid out again on the repaired RTL. Its pins, outline, bump map and budgets are unchanged, and its
  LEF and bump map are the same files as in release 1.2. Every limit is met. Setup at SS has more room than in
  release 1.2 (+12.3 ps, was +2.9 ps). Hold at FF has less, +0.3 ps at ``scan_in[9]`` (the top's worst hold was
  +2.1 ps and ``scan_in`` had +16.1 ps) and +2.4 ps at the pixel port (was +5.5 ps). Section Open items lists the
  thin margins.
* The top's Vt ECO has a second pass, which keeps the top's share after each partition output under the
  partition's budget less 5 ps. In this release it swapped 6 buffers on the ``bcast_ready`` fan-out in
  ``u_broadcast``, and the top takes 622 ps after ``bcast_ready`` (budget 660 ps, 628 ps in release 1.2).

Against release 1.1.1, release 1.2 brought these changes:

* The status crossing was repaired. Events during an AHB reset alone now set their IRQ_STATUS bits after the
  release, and a status snapshot's flags go with its counts (specification, section Clock-domain crossings).
* The top was laid out again on the changed RTL. Its pins, outline, bump map and budgets are unchanged, and every
  limit is met, but with less room than in release 1.1.1 at the top's setup, the ``clk`` port-register skew and
  hold out of the copies (section Open items).

Against release 1.0, release 1.1 brought these changes:

* The partition's Liberty views carry pin limits (section Partition pin limits), and the top was built again on
  them. Its repair now holds the nets into the four copies to the partition's 320 ps slew limit.
* The top's Vt ECO now times as sign-off does and swaps at a 2 ps margin (29 cells), where release 1.0's swapped
  260 cells at 10 ps. The top's margins at the pixel port are therefore smaller (section Port budgets).
* The hand-off package names its release, and ``make handoff`` needs the release and run names.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - item
     - as built
     - run
   * - die
     - 362.664 x 278.91 um, core 1.08 to 361.584 um by 1.08 to 277.83 um, fixed at RTL freeze (commit 9bd71c6)
     - top route run 23
   * - partition
     - 100.449 um square, core 1.026 to 99.414 um by 1.08 to 99.36 um
     - partition route run 15
   * - partition copies
     - ``u_sad0`` R0 at (148.32, 33.072), ``u_sad1`` MY at (260.679, 33.072), ``u_sad2`` MX at (148.32,
       145.431), ``u_sad3`` R180 at (260.679, 145.431); channels 11.91 um
     - top route run 23, ``make check-targets``
   * - sensor
     - 10 x 8 um at (249.685, 135.456), pins facing west, 4 um halo, M1 to M5 blocked over it; 2.14 to 2.21 um
       from the four copies
     - top route run 23, ``make check-targets``
   * - layers
     - signals M1 to M7, supply mesh M8 and M9; the partitions use M1 to M6
     - top route run 23
   * - cells and Vt
     - 34,775 placed cells at the top, of which 17.7% SLVT; 32,594 in each partition, of which 0.6% SLVT (limit
       28% at each level)
     - top sign-off run 20, partition sign-off run 20, ``make check-targets``
   * - LEF
     - pins on M4 (west and east) and M5 (north and south); obstructions on M1 to M9, so nothing may be routed
       over the block
     - ``make handoff``

Coordinates are the lower left corner of each instance, in um from the block's origin. The ``make
check-targets`` figures are those of make signoff run 12. The macros, the sensor and every pin are where release
1.0 had them.

Pins
----

The pins sit on the side of the interface they serve. The hand-off package lists every pin group with its side,
layer and span (``timing/motion_stats_budgets.rpt``). The spans, in um along the side from the block's origin, are:

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - side
     - pins
     - span along the side
     - layer
   * - west
     - ``pix_data[63:0]``
     - 91.212 to 181.932
     - M4
   * - west
     - ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_ready``
     - 183.372 to 187.692
     - M4
   * - north
     - ``hclk``, ``hresetn``, ``ahb_sel``, ``ahb_write``, ``ahb_ready``, ``ahb_trans``, ``ahb_size``,
       ``ahb_addr``
     - 11.1 to 27.42
     - M5
   * - north
     - ``ahb_wdata[31:0]``, ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]``, ``irq``
     - 28.38 to 91.74
     - M5
   * - north
     - ``clk``, ``rst_n``
     - 141.948, 143.916
     - M5
   * - east
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - 134.796 to 144.156
     - M4
   * - south
     - ``scan_en``, ``scan_mode``
     - 41.1, 53.1
     - M5
   * - south
     - ``scan_in[10:0]``, then ``scan_out[10:0]``
     - 65.1 to 185.1, 197.1 to 317.1
     - M5

All figures are from top route run 23. The interface document, section Top ports, gives what each port does.

Clocks
------

``clk`` is the core clock at 1.125 GHz (888.9 ps) and ``hclk`` the AHB fabric clock at 400 MHz. They are
asynchronous to each other, and every crossing is synchronized inside. In shift mode both run at 200 MHz. Both
enter on the north side. The ``clk`` tree feeds the partitions' clock pins early by their own insertion, so that
the registers of both levels see about the same edge.

Insertion delay as built, from the pin to the mean of the registers' early and late arrival:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - point
     - SS
     - TT
     - FF
     - run
   * - ``clk`` at the top's 3,987 registers
     - 500.9 ps
     - 385.1 ps
     - 319.7 ps
     - top sign-off run 20 (TT), ``make handoff`` (SS, FF)
   * - ``clk`` at the four partition clock pins (early to late arrival)
     - 161.2 to 184.9 ps
     -
     - 114.0 to 130.7 ps
     - ``make handoff``
   * - ``clk`` inside a partition, pin to its 3,489 registers
     - 318.3 ps
     - 238.7 ps
     - 195.5 ps
     - partition sign-off run 20 (TT), ``make handoff`` (SS, FF)
   * - ``hclk`` at the top's 105 registers
     - 90.5 ps
     - 68.1 ps
     - 56.2 ps
     - top sign-off run 20 (TT), ``make handoff`` (SS, FF)

``make handoff`` here is the hand-off of make signoff run 12, whose timing reports read the databases and
parasitics of top sign-off run 20 and partition sign-off run 20.

The partition figures count from its clock pin with the driving cell that its own SDC puts on ``clk``. Timed from
the top's tree, flat timing puts the copies' port registers 31.0 to 33.8 ps before the top registers facing them
at SS and 5.2 to 7.7 ps before them at FF, and ``make check-targets`` puts them 37 to 39 ps before those registers
(bound 44 ps). Both are from make signoff run 12. The top's registers behind each port group are within 17.3 ps
of their clock's mean at SS (limit 44.4 ps, ``u_east/res_data[8]``, top sign-off run 20). ``make check-targets``
gives the spread of the port registers for each clock: 22 ps over the 201 registers of ``clk`` and 6 ps over the
22 of ``hclk``, with extracted parasitics.

The port budgets below count from the mean arrival at the registers, not from the pin. The SoC's tree must
therefore bring ``clk`` to the block's pin about 500 ps (SS) ahead of the SoC registers that drive the west and
east inputs and take the outputs, or the budgets shrink by the difference. The block's Liberty views include the
tree, so an SoC timing run that uses them sees this directly.

Port budgets
------------

The block was closed against these delays outside it, in the functional mode
(``constraints/motion_stats_func.sdc``, top route run 23). Slack is the block's own worst figure at the port
group, from the hand-off timing reports of make signoff run 12, which agree with top sign-off run 20.

.. list-table::
   :header-rows: 1
   :widths: 10 28 10 16 18 18

   * - side
     - ports
     - clock
     - input and output delay, max / min
     - setup slack at SS
     - hold slack at FF
   * - west
     - ``pix_data``, ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_ready``
     - ``clk``
     - 578 / 0 ps (65% of the period)
     - +14.2 ps (``pix_data``)
     - +2.4 ps (``pix_data``)
   * - east
     - ``res_data``, ``res_valid``, ``res_ready``
     - ``clk``
     - 400 / 0 ps
     - +35.5 ps (``res_ready``)
     - +11.1 ps (``res_ready``)
   * - north
     - ``ahb_*``, ``hresetn``, ``irq``
     - ``hclk``
     - 1,250 / 0 ps
     - +729.7 ps (``ahb_rdata``)
     - +13.3 ps (``ahb_wdata``)
   * - north
     - ``rst_n``
     - ``clk``
     - asynchronous, bounded to 888.9 ps from the pin, no hold check
     - +809.6 ps
     -
   * - south
     - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 9), ``hclk`` (chain 10)
     - 2,000 / 0 ps in shift (40% of 5 ns); 100 / 0 ps in functional mode, where the chains are idle
     - +2,374.4 ps in shift (``scan_out``)
     - +0.3 ps in shift (``scan_in``)

``scan_en`` and ``scan_mode`` are held at 0 in the functional mode and at 1 in shift. The pixel port's budget
assumes that the ISP's downscaler drives it unregistered from across the ISP. A registered driver gives the
block margin but changes nothing at the interface. Ready and valid are driven from flops on both ports.

The partition's port budgets were set from the top floorplan at commit b7f6c90 and have not changed since the
RTL freeze. Each link is registered at both ends and each side gets half the period, except ``bcast_ready``, which
fans out to the broadcast queue at the top, and ``array_stop``, which feeds only the port flop ``stop_q``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition ports
     - budget outside, max / min
     - the top's share (``make check-targets``, make signoff run 12)
   * - ``bcast_data``, ``bcast_kind``, ``bcast_addr``, ``bcast_valid``, ``rslt_ready``, ``rst_n`` (inputs)
     - 444 / 20 ps
     - at most 431 ps (``bcast_data``)
   * - ``rslt_data``, ``rslt_valid`` (outputs)
     - 444 / 0 ps
     - at most 387 ps (``rslt_valid``)
   * - ``bcast_ready`` (output)
     - 660 / 0 ps
     - 622 ps
   * - ``array_stop`` (input)
     - 622 / 20 ps
     - 216 ps
   * - ``scan_in``, ``scan_out``
     - 2,500 ps in shift
     -

Partition pin limits
--------------------

The partition's Liberty views carry limits on its pins, so that the top's repair and any timing run on the views
hold the nets into and out of each copy to them (``runs/sad_partition_views_1.rst``). Every input has the
partition's own slew limit. Every output has the load that its port buffer can still drive, less the partition's
own wire and pin load, and at most the load at which the view's output transition reaches 320 ps. The figures are
those of the views in the hand-off package (partition route run 15, the same views as since release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - pins
     - SS
     - TT
     - FF
   * - every input, ``clk`` included (84 pins): ``max_transition``
     - 320 ps
     - 320 ps
     - 320 ps
   * - ``rslt_data``, ``rslt_valid``: ``max_capacitance``
     - 54.64 to 54.69 fF
     - 84.81 to 84.83 fF
     - 87.71 to 88.09 fF
   * - ``bcast_ready``: ``max_capacitance``
     - 54.69 fF
     - 83.01 fF
     - 83.01 fF
   * - ``scan_out[1]``, ``scan_out[0]``: ``max_capacitance``
     - 87.12, 87.37 fF
     - 141.14, 141.29 fF
     - 180.09, 180.10 fF

At the copies' pins in top route run 23 after its Vt ECO (its final report, worst of the slow and fast corners),
none of the 476 signal pins is over its limit:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - worst at the four copies
     - limit
   * - input slew
     - 206.7 ps (``u_sad1/bcast_data[50]``)
     - 320 ps
   * - clock slew
     - 35.6 ps (``u_sad0/clk``)
     - 320 ps
   * - output load
     - 18.25 fF (``u_sad2/scan_out[0]``)
     - 87.37 fF at that pin, at least 54.64 fF at any output

Release 1.0's views had no such limits. Its top (top route run 14 after its Vt ECO), timed on the new views with
sign-off's parasitics, has 19 copy inputs over 320 ps (worst 515.6 ps at ``u_sad1/scan_in[0]``), which its
sign-off did not see, because that checked only the top's own cells.

Resets and sequencing
---------------------

* ``rst_n`` may be asserted and released at any time. Both edges are synchronized inside, so it must stay low for
  at least three ``clk`` cycles, with ``clk`` running.
* ``hresetn`` follows the AMBA rule (asserted at any time, released synchronously to ``hclk``). It must stay low
  for at least three ``hclk`` cycles, with ``hclk`` running.
* The two resets need no order between them, and either may be asserted alone. The specification, section Resets,
  gives what each one clears and what the ports do during and after it.
* After a core reset the first frame has no reference, so it gives tile energies but no vectors.
* At power-up, assert both resets with both clocks running. The sensor's alarm path has no reset and follows the
  alarm from the first ``clk`` edges.

AHB
---

The block is an AHB-Lite slave with 8 address bits, of which eight words are used. Transfers complete without wait
states except just after an AHB reset, and the response is always OKAY. ``irq`` is a level on ``hclk``. The
register map is in the interface document, section AHB-Lite registers. An AHB reset alone clears IRQ_ENABLE but not
the events counted in the core: events during the reset set their IRQ_STATUS bits after the release, so software
that enables interrupts again after an AHB reset sees them.

Scan
----

* 11 chains on ``scan_in[10:0]`` and ``scan_out[10:0]``. Chains 0 to 7 run through the partitions (chain ``c`` of
  partition ``p`` is chain ``2p+c``), 8 and 9 through the top's ``clk`` domain and 10 through the ``hclk``
  domain. No chain crosses a clock domain.
* ``scan_en`` selects shift and also opens the clock gates, so the arrays shift even while the alarm is high.
  ``scan_mode`` is high for the whole of a scan test.
* The scan flop has only an inverted output, so a chain with an odd number of flops inverts.

Chain lengths as built, traced and shifted by ``make scan-sim-motion_stats`` on top route run 23 in make signoff
run 12 (18,048 flops, 2,314 shift cycles, all chains pass):

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - chains
     - domain
     - flops
     - inverting
   * - 0, 2, 4, 6
     - partition ``clk``
     - 1,744 each
     - no
   * - 1, 3, 5, 7
     - partition ``clk``
     - 1,745 each
     - yes
   * - 8
     - top ``clk``
     - 1,993
     - yes
   * - 9
     - top ``clk``
     - 1,994
     - no
   * - 10
     - ``hclk``
     - 105
     - yes

Supplies and bump map
---------------------

The block takes VDD and VSS from a bump map on M9 and the sensor's VDDS from one dedicated bump. The map is part of
the hand-off (``motion_stats_bumps.txt``: net, layer and bump centre in um). As built in top route run 23, and
unchanged from release 1.0:

* One VDD and VSS pair every 40 um in both directions, 62 VDD and 63 VSS bumps. Each VSS bump is 6 um east and
  6 um north of its VDD bump.
* The VDDS bump is at (257.185, 139.456), over the sensor, and its VSS partner at (252.685, 142.456). It takes
  the place of the VDD bump of that site, and a strap stack of its own carries it down to the sensor's M5 pins.
* VDDS is a separate 0.7 V rail for the sensor. It must never be joined to VDD, and VSS is shared with the core.
  The sensor's views assume that VDDS moves with the corner (0.63, 0.7 and 0.77 V).
* The block's drop budget runs from the bump to the cells. The SoC's drop up to the bumps is outside it.

Power on the workload
---------------------

Sign-off's power run takes the activity of the bench's workload (several block rows at full input rate) at TT.
The SRAM and sensor figures rest on the kit's typical views and the specification's macro powers, and the
activity comes from a run without cell delays, so every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - rail
     - functional workload
     - shift
     - run
   * - VDD and VSS, whole block
     - 278.8 mW
     - not measured
     - top sign-off run 20
   * - of which each partition
     - 50.5 mW
     - not measured
     - partition sign-off run 20
   * - VDDS (sensor)
     - 0.27 mW
     - not measured
     - top sign-off run 20

The block draws 278.8 mW in all (top sign-off run 20, 278.7 mW in release 1.2). No power figure exists for shift
mode. A scan test toggles every flop of the block at 200 MHz and should be planned with the SoC's test power
budget.

Static IR drop
--------------

The drop limit is shared between the levels, because their drops add: 2% at the top (VDD, VSS and VDDS) and 1%
in each partition, so at most 3% from bump to a partition's cells. Drops are static, at TT (0.7 V), with ideal
sources at the bumps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 12 28

   * - level
     - rail
     - worst drop
     - limit
     - run
   * - top
     - VDD
     - 1.32% (9.26 mV, at ``u_sad3``)
     - 2%
     - top sign-off run 20
   * - top
     - VSS
     - 1.34% (9.40 mV, at ``u_sad1``)
     - 2%
     - top sign-off run 20
   * - top
     - VDDS
     - 0.15% (1.05 mV, at the sensor)
     - 2%
     - top sign-off run 20
   * - partition
     - VDD
     - 0.54% (3.80 mV)
     - 1%
     - partition sign-off run 20
   * - partition
     - VSS
     - 0.60% (4.21 mV)
     - 1%
     - partition sign-off run 20
   * - bump to partition cells
     - VSS
     - 1.94% (9.40 plus 4.21 mV, ``u_sad1``)
     - 3%
     - ``make ir-sum``, make signoff run 12

``make ir-sum`` checked that the top's IR run carried each copy at the partition's sign-off power (50.47 mW).

Alarm latency
-------------

The alarm stops the array clocks of all four partitions within four ``clk`` cycles and releases them the same way.
The rule is in the specification, section Clock stop and reset pending: with the alarm launched at edge N, edge
N+3 is the last array edge and N+4 the first suppressed one, and with the alarm falling at edge M, the first array
edge is M+4. It is shown three ways:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - result
     - inputs
   * - ``make alarm-stop``
     - alarms of 1 to 6 and of 40 cycles, each array edge of each copy checked against the rule; passes
     - the RTL as frozen at commit 9bd71c6
   * - ``make alarm-latency-gates``
     - 7 alarms of 1 to 40 cycles on each copy: last array edge 3 edges after the rise, first array edge 4 edges
       after the fall; passes on all four copies
     - the final netlists of top sign-off run 20 and partition sign-off run 20 joined, zero delay (make signoff
       run 12)
   * - ``make flat-timing`` (func)
     - setup at SS: sensor to ``alarm_capture`` +480.4 ps, ``alarm_capture`` to ``alarm_stop`` +753.1 ps,
       ``alarm_stop`` to each ``stop_q`` +447.6 to +518.6 ps, ``stop_q`` to the gate's enable +400.0 ps; hold at
       FF: +27.7, +13.8, +50.2 to +83.0 and +193.8 ps
     - both levels' sign-off netlists and parasitics (top sign-off run 20, partition sign-off run 20), make
       signoff run 12

Flat timing passes in every mode and corner, with every hop of the stop timed.

Flat timing
-----------

``make flat-timing`` joins both levels' sign-off netlists and parasitics (top sign-off run 20, partition sign-off
run 20) and times the whole block, with the four copies flat, in both modes at SS (setup) and FF (hold). In make
signoff run 12 it passes in every mode and corner, with no failing endpoint and every driver annotated:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - paths
     - setup at SS
     - hold at FF
   * - whole block, func
     - +12.3 ps (``u_scheduler/timestamp_slot[2]`` to ``u_merge/row_queue[1][22]``)
     - +0.3 ps (``scan_in[9]`` to the scan input of ``u_gradient/accumulator[2][23]``)
   * - whole block, shift
     - +2,374.4 ps (to ``scan_out[10]``)
     - +0.3 ps (the same path)
   * - into the copies, func
     - +103.0 ps or more (the core reset into ``u_sad3``)
     - +45.6 ps or more (``u_sad2``)
   * - out of the copies, func
     - +116.8 ps or more (``bcast_ready`` of ``u_sad2``)
     - +2.7 ps or more (``u_sad2/rslt_data[16]`` to ``u_merge/result[2][16]``)

Both worst figures of the whole block equal those of top sign-off run 20, which times the copies on their views.
The paths out of the copies are timed by top sign-off on the partition's view and by flat timing on its netlist and
parasitics, which finds +2.7 ps of hold out of ``u_sad2``.

DRC and LVS
-----------

Both levels pass DRC and LVS in their sign-off runs, the top on the flat GDS with the partition's layout in each
copy (top sign-off run 20, partition sign-off run 20). DRC is sampled. On ASAP7 sign-off runs the DRC deck on
36 of the partition's 121 and 208 of the top's 1,036 10 um windows in each run, so a sign-off run says nothing
about the windows that it did not draw. Further runs at other seeds on the partition's final database, which has
not changed since release 1.0, all clean, bring its windows checked to 102 of 121 (20 seeds, 84.3%,
``runs/drc_sample_1.rst``); most of its unchecked windows lie over its register-file banks. The same record's 14
seeds on the top ran on release 1.1's database; on the top's database of releases 1.2.1 and 1.2.2 only the 208 windows of a sign-off run (top sign-off run 20, and
again in top sign-off run 22)
were checked. Markers in the rules that stock blocks also break are not judged (194,913 in 19 rules at the top,
10,636 in 14 rules in the partition). The SRAMs and the sensor are black boxes in
both checks. The kit has no LVS deck, so LVS traces the metal to the cells' pins and extracts no device, and the
top's LVS traces to the copies' pins without checking inside them.

Hand-off package
----------------

``make handoff`` builds the package from the routed databases and their sign-off runs into ``build/handoff/``, one
folder a level. It is built, not committed. ``HANDOFF_DIR`` moves it, and the ``HANDOFF_*`` variables in the make
file name the databases, the sign-off runs and the flat timing reports to take, and the release and run names that
the package records (``HANDOFF_RELEASE``, ``HANDOFF_RUN_*``, ``HANDOFF_SIGNOFF_RUN_*``). A name that is not given
is written in the manifest and the timing reports as not named, with the variable that would give it, so ``make
handoff`` and ``make signoff`` run without them; the paths and checksums in the manifest say what the package was
made from either way. ``make handoff-record``, which commits the manifests of a released package, stops without
``HANDOFF_RELEASE`` and refuses a package whose manifest names another release or none. ``make handoff-names-test``
checks both: ``make signoff`` without the names runs each of its steps, and ``make handoff-record`` refuses. Make
signoff run 13, release 1.2.2's run, gave these names:

::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.2.2 \
     HANDOFF_RUN_sad_partition="partition route run 16" \
     HANDOFF_RUN_motion_stats="top route run 24 with its Vt ECO" \
     HANDOFF_SIGNOFF_RUN_sad_partition="partition sign-off run 21" \
     HANDOFF_SIGNOFF_RUN_motion_stats="top sign-off run 22"

Each folder has:

* the GDS (for the top also ``motion_stats_flat.gds``, made by ``make flat-gds``, in which each copy holds the
  partition's layout and only the SRAMs and the sensor stay empty);
* the LEF and Liberty for the slow, typical and fast corners, each corner written in an OpenROAD session of its
  own from the functional SDC without a driving cell (the partition's with the pin limits above);
* the netlist and one SPEF for each of sign-off's extraction corners (SS, TT, FF), both as sign-off timed them;
* the SDC of each mode (``func``, ``shift``), and under ``timing/`` the same constraints as the timer held them
  at SS and FF, the timing reports of each mode (setup at SS, hold at FF, clock insertion, and the clock at the
  registers of each port group, with sign-off's worst slack beside the report's own) and the pins and port
  budgets by side, each report headed with the release;
* for the top, the sensor's LEF and Liberty, the bump map and, under ``flat_timing/``, the flat assembly's
  reports;
* ``MANIFEST.txt``, which begins with the release (``Release: 1.2.2``) and gives each file's size, SHA-256 and the
  run that made it, and ``SHA256SUMS``.

``make handoff`` fails before it builds anything when a level's sign-off run did not read that level's database
or the partition views that the top was built on, or when a flat timing report is missing or has no verdict. It
fails at the manifest when a file that it copies differs from the one that sign-off read. ``make handoff-bad``
shows the first and the third of these on broken inputs. For a release, ``make handoff-record`` copies both
manifests into ``runs/`` once the package still matches them and its manifests name the release being recorded.

What was run
------------

Make signoff run 13 (release 1.2.2, ``runs/signoff_all_10.rst``) and make signoff run 12 (release 1.2.1,
``runs/signoff_all_9.rst``) each ran every step of ``make signoff`` from a clean checkout, on the same routed
databases; make signoff run 14 ran them once more with no variables on make's command line. In run 12 these were: the
partition's flow to GDS and its views (partition route run 15), ``signoff`` with the release bars on the partition
(partition sign-off run 20), the top's flow to GDS (top route run 23) and its Vt ECO, ``make flat-gds``,
``signoff`` with the release bars on the top (top sign-off run 20), ``make flat-timing``, both scan shift
simulations, ``make xcheck``, ``make check-targets``, ``make ir-sum``, ``make exceptions``, ``make
alarm-latency-gates``, ``make mutants-prove`` and the hand-off of both levels. ``make alarm-stop`` and the partition
unit bench are not steps of it.

Open items
----------

Both levels are signed off (partition sign-off run 20, top sign-off run 20). What stands against the delivered
database:

* The top's hold at FF is +0.3 ps, from ``scan_in[9]`` to the scan input of ``u_gradient/accumulator[2][23]``, in
  both modes (top sign-off run 20, and flat timing in make signoff run 12). An SoC whose scan driver changes
  ``scan_in`` sooner after the clock than the budget's 0 ps minimum takes that from the block.
* At the pixel port, hold at FF is +2.4 ps and setup at SS +14.2 ps (``pix_data``, ``make handoff`` in make
  signoff run 12). An SoC that drives the port later than the 578 ps budget, or sooner than its 0 ps minimum,
  takes that from the block. The east port's ``res_ready`` has +35.5 ps of setup and +11.1 ps of hold. The top's
  own setup at SS is +12.3 ps (``u_scheduler/timestamp_slot[2]`` to ``u_merge/row_queue[1][22]``, top sign-off
  run 20).
* Out of the copies, flat timing's hold at FF is +2.7 ps (``u_sad2``, ``rslt_data[16]`` to the top's result
  register, make signoff run 12).
* The copies' port registers are 37 to 39 ps before the top registers facing them, against the bound of 44 ps
  (``make check-targets`` in make signoff run 12). The top's ``clk`` port registers lie within 17.3 ps of their
  clock's mean (limit 44.4 ps, top sign-off run 20).
* The worst slew at the top is 307.4 ps at SS (``wire9298/A``), against the limit of 320 ps (top sign-off run 20).
* Of the partition's port budgets, the top takes 431 ps of 444 ps on ``bcast_data`` and 622 ps of 660 ps after
  ``bcast_ready`` (``make check-targets`` in make signoff run 12).
* DRC is sampled (section DRC and LVS). 19 of the partition's 121 windows were drawn by no run
  (``runs/drc_sample_1.rst``), and of the top's database of releases 1.2.1 and 1.2.2 only sign-off's sample of 208 windows was checked.
* No power figure exists for shift mode, and the SRAM powers are estimates.

Closed since release 1.0: the partition's inputs had no slew limit in its views, and 386 ps had been seen at SS
at the copies' inputs in top route run 9. The views now give every input 320 ps, the top's repair holds the nets
into the copies to it, and the final report of top route run 23 finds 206.7 ps at worst (section Partition pin
limits).
