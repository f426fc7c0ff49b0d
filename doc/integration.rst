Integration notes
=================

``motion_stats`` is a hard block of 362.664 x 278.91 um that holds four copies of the hardened partition
``sad_partition``, the droop and temperature sensor and 8 SRAMs of its own. The SoC places it twice, once per ISP
pipe. Each placement is complete, with its own sensor and its own VDDS bump pair.

These notes describe the block as built in top route run 9, with the partition of partition route run 3. The
partition is signed off (partition sign-off run 6, SIGNOFF PASS). The top is not: top sign-off run 4 fails on the
items under Open items below, and so does flat timing. Every figure names the run it comes from. The runs are
recorded in the project's run table and run records.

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
     - top route run 9
   * - partition
     - 100.449 um square, core 1.026 to 99.414 um by 1.08 to 99.36 um
     - partition route run 3
   * - partition copies
     - ``u_sad0`` R0 at (148.32, 33.072), ``u_sad1`` MY at (260.679, 33.072), ``u_sad2`` MX at (148.32,
       145.431), ``u_sad3`` R180 at (260.679, 145.431); channels 11.91 um
     - top route run 9, ``make check-targets``
   * - sensor
     - 10 x 8 um at (249.685, 135.456), pins facing west, 4 um halo, M1 to M5 blocked over it; 2.14 to 2.21 um
       from the four copies
     - top route run 9, ``make check-targets``
   * - layers
     - signals M1 to M7, supply mesh M8 and M9; the partitions use M1 to M6
     - top route run 9
   * - LEF
     - pins on M4 (west and east) and M5 (north and south); obstructions on M1 to M9, so nothing may be routed
       over the block
     - ``make handoff``

Coordinates are the lower left corner of each instance, in um from the block's origin.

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

All figures are from top route run 9. The interface document, section Top ports, gives what each port does.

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
     - 502.2 ps
     - 385.9 ps
     - 320.2 ps
     - top sign-off run 4 (TT), ``make handoff`` on route run 9 (SS, FF)
   * - ``clk`` at the four partition clock pins
     - 178 ps
     -
     - 126 ps
     - ``make handoff`` on route run 9
   * - ``clk`` inside a partition, pin to its 3,489 registers
     - 316.5 ps
     - 237.1 ps
     - 194.0 ps
     - partition sign-off run 6
   * - ``hclk`` at the top's 105 registers
     - 92.0 ps
     - 69.8 ps
     - 58.1 ps
     - top sign-off run 4 (TT), ``make handoff`` on route run 9 (SS, FF)

A partition's registers are thus clocked about 495 ps after ``clk`` at SS (178 plus 316.5 ps), 8 ps before the
top's mean, and at the top's mean at FF (126 plus 194.0 ps). The registers behind the ports are within 31.5 ps of
their clock's mean at SS at the east port (limit 44.4 ps, top sign-off run 4) and within 6 ps at the west port
(``make handoff`` on route run 9).

The port budgets below count from the mean arrival at the registers, not from the pin. The SoC's tree must
therefore bring ``clk`` to the block's pin about 500 ps (SS) ahead of the SoC registers that drive the west and
east inputs and take the outputs, or the budgets shrink by the difference. The block's Liberty views include the
tree, so an SoC timing run that uses them sees this directly.

Port budgets
------------

The block was closed against these delays outside it, in the functional mode (``constraints/motion_stats_func.sdc``,
top route run 9). Slack is the block's own worst figure at the port group, from the hand-off timing reports
(``make handoff`` on route run 9).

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
     - +10.5 ps (``pix_data``)
     - +2.8 ps (``pix_data``)
   * - east
     - ``res_data``, ``res_valid``, ``res_ready``
     - ``clk``
     - 400 / 0 ps
     - +35.5 ps (``res_ready``)
     - +19.0 ps (``res_ready``)
   * - north
     - ``ahb_*``, ``hresetn``, ``irq``
     - ``hclk``
     - 1,250 / 0 ps
     - +744.7 ps (``ahb_rdata``)
     - +9.6 ps (``ahb_wdata``)
   * - north
     - ``rst_n``
     - ``clk``
     - asynchronous, bounded to 888.9 ps from the pin, no hold check
     - +794.4 ps
     -
   * - south
     - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 9), ``hclk`` (chain 10)
     - 2,000 / 0 ps in shift (40% of 5 ns); 100 / 0 ps in functional mode, where the chains are idle
     - +2,424.3 ps in shift (``scan_out``)
     - +25.9 ps in shift (``scan_in``)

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
     - the top's share (``make check-targets``, route run 9)
   * - ``bcast_data``, ``bcast_kind``, ``bcast_addr``, ``bcast_valid``, ``rslt_ready``, ``rst_n`` (inputs)
     - 444 / 20 ps
     - at most 392 ps (``bcast_addr``)
   * - ``rslt_data``, ``rslt_valid`` (outputs)
     - 444 / 0 ps
     - at most 391 ps (``rslt_valid``)
   * - ``bcast_ready`` (output)
     - 660 / 0 ps
     - 616 ps
   * - ``array_stop`` (input)
     - 622 / 20 ps
     - 155 ps
   * - ``scan_in``, ``scan_out``
     - 2,500 ps in shift
     -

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
register map is in the interface document, section AHB-Lite registers.

Scan
----

* 11 chains on ``scan_in[10:0]`` and ``scan_out[10:0]``. Chains 0 to 7 run through the partitions (chain ``c`` of
  partition ``p`` is chain ``2p+c``), 8 and 9 through the top's ``clk`` domain and 10 through the ``hclk``
  domain. No chain crosses a clock domain.
* ``scan_en`` selects shift and also opens the clock gates, so the arrays shift even while the alarm is high.
  ``scan_mode`` is high for the whole of a scan test.
* The scan flop has only an inverted output, so a chain with an odd number of flops inverts.

Chain lengths as built, traced and shifted by ``make scan-sim-motion_stats`` on top route run 9 (18,048 flops,
2,314 shift cycles, all chains pass):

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
the hand-off (``motion_stats_bumps.txt``: net, layer and bump centre in um). As built in top route run 9:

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
     - 277.7 mW
     - not measured
     - top sign-off run 4
   * - of which each partition
     - 50.3 mW
     - not measured
     - partition sign-off run 6
   * - VDDS (sensor)
     - 0.27 mW
     - not measured
     - top sign-off run 4

The block draws 278.0 mW in all (top sign-off run 4). No power figure exists for shift mode. A scan test toggles
every flop of the block at 200 MHz and should be planned with the SoC's test power budget.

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
     - 1.32% (9.23 mV, at ``u_sad3``)
     - 2%
     - top sign-off run 4
   * - top
     - VSS
     - 1.34% (9.37 mV, at ``u_sad1``)
     - 2%
     - top sign-off run 4
   * - top
     - VDDS
     - 0.15% (1.05 mV, at the sensor)
     - 2%
     - top sign-off run 4
   * - partition
     - VDD
     - 0.86% (6.00 mV)
     - 1%
     - partition sign-off run 6
   * - partition
     - VSS
     - 0.57% (3.97 mV)
     - 1%
     - partition sign-off run 6
   * - bump to partition cells
     - VDD
     - 2.18% (9.23 plus 6.00 mV, ``u_sad3``)
     - 3%
     - ``make ir-sum`` on route run 9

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
     - the final netlists of top sign-off run 4 and partition sign-off run 6 joined, zero delay
   * - ``make flat-timing`` (func)
     - setup at SS: sensor to ``alarm_capture`` +439.9 ps, to ``alarm_stop`` +752.6 ps, to each ``stop_q``
       +470.5 to +540.3 ps, ``stop_q`` to the gate's enable +391.1 ps; hold at FF: +45.1, +20.9, +42.6 to
       +75.9 and +196.6 ps
     - both levels' sign-off netlists and parasitics of route run 9

The flat timing run fails elsewhere (see Open items), but every hop of the stop is timed and passes at both
corners.

Hand-off package
----------------

``make handoff`` builds the package from the routed databases and their sign-off runs into ``build/handoff/``,
one folder a level. It is built, not committed. ``HANDOFF_DIR`` moves it, and the ``HANDOFF_*`` variables in the
make file name the databases, the sign-off runs and the flat timing reports to take. Each folder has:

* the GDS (for the top also ``motion_stats_flat.gds``, made by ``make flat-gds``, in which each copy holds the
  partition's layout and only the SRAMs and the sensor stay empty);
* the LEF and Liberty for the slow, typical and fast corners, each corner written in an OpenROAD session of its
  own from the functional SDC without a driving cell;
* the netlist and one SPEF for each of sign-off's extraction corners (SS, TT, FF), both as sign-off timed them;
* the SDC of each mode (``func``, ``shift``), and under ``timing/`` the same constraints as the timer held them
  at SS and FF, the timing reports of each mode (setup at SS, hold at FF, clock insertion, and the clock at the
  registers of each port group, with sign-off's worst slack beside the report's own) and the pins and port
  budgets by side;
* for the top, the sensor's LEF and Liberty, the bump map and, under ``flat_timing/``, the flat assembly's
  reports;
* ``MANIFEST.txt``, which gives each file's size, SHA-256 and the run that made it, and ``SHA256SUMS``.

``make handoff`` fails before it builds anything when a level's sign-off run did not read that level's database
or the partition views that the top was built on, or when a flat timing report is missing or has no verdict. It
fails at the manifest when a file that it copies differs from the one that sign-off read. ``make handoff-bad``
shows the first and the third of these on broken inputs. For a release, ``make handoff-record`` copies both
manifests into ``runs/`` once the package still matches them.

Open items
----------

Until the top signs off, these stand against the delivered database (top sign-off run 4 and flat timing on route
run 9):

* Setup at SS is -37.8 ps on 31 endpoints, from the ring's read select into the broadcast queue.
* 4 pins exceed the 320 ps slew limit at SS (331.8 ps), 10 at TT and 25 at FF (350.4 ps).
* 3 clock pins have 63.8 ps of slew at TT (limit 60 ps).
* 3 router markers remain on M4 at ``rd_out[0]`` of ring SRAMs 1, 2 and 4.
* Top sign-off run 4 also failed its levels check, because the partition's report predated a change of the top's
  RTL. Partition sign-off run 6 came after that change.
* Flat timing fails in func (the setup miss above, and -4.8 ps of hold at FF on 13 pixel inputs) and in shift
  (-28.7 ps of hold at FF on 584 endpoints inside the copies, part of which comes from the check's own
  constraints). ``u_ahb/u_temp_sync/meta`` is reported unconstrained in flat timing.
* No power figure exists for shift mode, and the SRAM powers are estimates.
