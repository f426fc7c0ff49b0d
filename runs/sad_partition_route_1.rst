sad_partition: clock tree, routing and GDS
==========================================

We took the placed C = 12 partition (100.565 um square, 54% starting utilization) through clock tree synthesis,
global and detailed routing, fill and GDS with ``make route-sad_partition`` and ``make gds-sad_partition`` (ORFS,
six threads, ``CORNERS = slow fast``, hold margin 15 ps). The outline, pins, banks and grid are those of the placed
database. Two changes came first: the SLVT share was brought under the limit, and the clock tree's free branch was
put back in step with the gated one.

SLVT share
----------

The placed database had 30.2% SLVT cells (9,134 of 30,198, taps, fill, decap and banks left out), over the 28%
limit. Synthesis hands ABC the Liberty of all three flavours with the speed script and the 888.9 ps target, so ABC
takes the fastest cell wherever it likes. Putting LVT first in ``ASAP7_USE_VT`` only sets the flops, ties and
the buffers of the later stages. Most of the SLVT cells had far more slack than they needed (slow corner, ideal
clock, worst slack through each cell)::

    slack (ps)   <100   100-150   150-200   200-300   300-400   >400   no path
    SLVT cells     90       528      1068      3069      3382    928        69

We kept synthesis as it is, because another flavour order changes the netlist and so the outline that the
floorplan derives from it. ``recover_slvt`` (``flow/lib/vt.tcl``) swaps an SLVT cell to the LVT cell of the same
footprint wherever slack allows, in passes at four, two and one times a margin, and puts back every cell of a
pass whose slack has fallen below the margin. Clock tree cells are left alone. It runs after the placement repair
(margin 100 ps, in ``resize.tcl``), after the repair that follows the tree (50 ps, in ``clock.tcl``) and after
the repair at global route (25 ps, in ``global_route.tcl``)::

    recover_slvt: SLVT 30.2% before
    worst slack max 71.08
    recover_slvt: threshold 400 ps, 1993 swapped to LVT, 0 back to SLVT
    recover_slvt: threshold 200 ps, 5907 swapped to LVT, 0 back to SLVT
    recover_slvt: threshold 100 ps, 1226 swapped to LVT, 522 back to SLVT
    recover_slvt: SLVT 1.8% after
    worst slack max 71.25

Note that ``swapMaster`` drops the estimated parasitics of the nets at the cell, so that slack read right after a
swap is too good. The first trial read it so, reverted nothing, and ended at -140 ps. The procedure now estimates
the parasitics again before it reads slack.

``scripts/vt_share.tcl`` is the project's own check of a database (``make vt-share-sad_partition``, on
``6_final.odb`` unless ``VT_DATABASE`` names another). It was run on the placed database from before the change,
and failed as it must::

    SLVT    9134   30.2%
    total  30198  (and 4 macros)
    CHECK FAILED: SLVT share 30.2% is above 28%

``make vt-share-sad_partition-bad`` repeats that on ``3_3_place_gp.odb``, which comes before the first recovery,
and fails if the check passes.

Clock tree
----------

The tree builder pads each branch against the clock gate's whole subtree. In the first run it put 8 delay buffers
ahead of the free branch (1,241 link-side flops) and 10 and 11 ahead of the banks' write clocks, so the free
registers arrived at 421 ps on average against 368 ps for the gated array registers::

    clkbuf_regs_0_clk  293.34  (after delaybuf_24_clk ... delaybuf_31_clk)
    u_link/block_rows[0][359]$_DFFE_PP_/CLK  431.50
    u_align/row_address[39]$_DFF_P_/CLK     313.16

That cost in two places. Hold repair added 1,890 buffers, most of them on scan inputs where a chain steps from an
array flop to a link flop (the repair started from -77 ps). At global route the worst setup path was ``rst_n`` into
the array at +3.5 ps, because the port delay counts from the mean arrival while the array flop captures 66 ps
earlier, and two hold buffers sat on ``rst_n`` for the late link flops.

``clock.tcl`` now shortens every delay chain, one buffer at a time from its head, until its sinks are within half
a buffer's delay of the gated registers' mean. Two buffers came out of each of the three late chains::

    balance_delay_chains: 1246 sinks from 421.6 to 373.4 ps against 368.2, 2 delay buffers removed
    balance_delay_chains: 2 sinks from 430.5 to 380.0 ps against 368.2, 2 delay buffers removed
    balance_delay_chains: 3 sinks from 425.2 to 374.6 ps against 368.2, 2 delay buffers removed

Hold repair after the tree then added 1,578 buffers (starting from -33 ps), and setup at global route rose
to +14.3 ps. The remaining hold buffers sit on short scan connections between neighbouring flops, where the fast
corner's clock-to-output is below the hold time, the uncertainty, the 15 ps margin and the local skew together.
The insertion delay is about 370 ps at the slow corner, which the top's tree has to allow for.

Global route
------------

Global routing had no overflow at 21% usage, with M2 and M3 at 38% and 37% and the rest below 13%. We judged the
run here before detailed routing. Both corners met timing on the global-route parasitics, 142 hold buffers were
added, and the recovery after it left the SLVT share at 0.5%.

Detailed route and GDS
----------------------

Detailed routing ended with no violations after five iterations (9,366, 1,205, 844, 21, 0) in 34 minutes, and
fill and the final report followed. ``make gds-sad_partition`` took 45 minutes from the global-route database,
and the GDS merge took the banks as empty cells (``GDS_ALLOW_EMPTY = fake.*``). The final database has 34,067
standard cells including taps (4,361 um2, 57% of the core with the banks), and 146 of its 32,370 logic cells are
SLVT (0.5%). The abstract views were then written from ``6_final.odb`` and its extracted SPEF, one corner a
session, with the clock propagated and no driving cell (``make abstract-sad_partition``). The tree's latency is
now inside every arc (460 ps clock to ``rslt_valid`` at the slow corner, 274 ps at the fast one).

Results
-------

Setup and hold are the worst slack in ps, read by the flow's own sessions up to global route (slow and fast
loaded together, or per corner where marked) and by the sign-off run on the final database (extracted
parasitics, one corner a session, functional mode).

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - SLVT
     - hold buffers
     - note
   * - placed, before
     - +68.9 (SS)
     -
     - 30.2%
     -
     - ideal clock
   * - placed, after
     - +69.1
     - +15.0
     - 1.8%
     -
     - ideal clock
   * - tree, run 1
     - +18.9
     - +15.0
     - 0.4%
     - 1,890
     - free branch 53 ps late
   * - global route, run 1
     - +3.5
     - +15.0
     - 0.2%
     - 124
     - ``rst_n`` into the array
   * - tree, run 2
     - +20.9
     - +15.0
     - 0.5%
     - 1,578
     - chains shortened
   * - global route, run 2
     - +14.3 (SS), +142.4 (FF)
     - +33.0 (SS), +15.0 (FF)
     - 0.5%
     - 142
     - no overflow
   * - final, sign-off
     - +42.7 (SS), +145.3 (FF)
     - +33.1 (SS), +2.8 (FF)
     - 0.5%
     -
     - router 0 violations

Shift mode at sign-off has over 2.1 ns of setup slack, and its worst hold is +11.9 ps (FF, a bank's read enable).
The fast corner's hold fell from the flow's 15 ps margin to 2.8 ps on the extracted parasitics, on a scan input
(``u_link/block_rows[1][67]``). Flat timing has read hold inside a block 4 to 6 ps worse than the block alone, so
this is the first figure to watch at the top.

Run times on six threads: placement with the recovery 5.7 min, tree 3.8 min, global route 8.8 min (12.3 min for
tree and global route together in run 2), detailed route 34 min, fill to GDS about 10 min, abstract views 2 min.

Not checked or open
-------------------

The sign-off run (``signoff run signoff/sad_partition.toml -j 6 --out build/signoff/sad_partition_full``, 12.5
minutes) ended in ``SIGNOFF FAIL`` with 23 checks passed. With the misses listed in ``signoff/pending`` a second
run ended in ``SIGNOFF OPEN`` (open: mutants, rtl, structure, electrical, record). Its figures line reads::

    setup_slack_ns=0.042685 hold_slack_ns=0.002814 power_mw=50.31 cell_area_um2=4311.4 wire_length_um=1.4688e+05

The misses are:

* ``electrical``: ``scan_en`` is one unbuffered net of 3,492 pins, nearly all of them scan enables, with a slew of
  69 ns at SS (limit 0.32 ns) in both modes. The flow reads the functional SDC, whose case analysis holds
  ``scan_en`` at 0, so repair treats the net as a constant and never buffers it. The flow must read an SDC that
  leaves ``scan_en`` and ``scan_mode`` free, which the sign-off modes then hold by case analysis, and the block
  must be placed and routed again.
* ``electrical``: ``scan_out[0]`` and ``scan_out[1]`` have no output buffer, because the chains are stitched after
  the flow buffers the ports, and ``connect_scan_out`` joins each port to the last flop's net. The stitching
  script should insert a buffer at each scan output.
* ``structure``: ``scan_mode`` is read by nothing in the partition. The array's clock gate takes ``scan_en`` as
  its test enable, so the port may only need an allow entry with that reason, which is for the RTL's owner to
  decide.
* ``rtl``: 216 of 3,510 registers' next states differ from the RTL. In every column the final netlist has
  ``difference[0][8..15]``, which the RTL lacks, and the RTL has ``half[0][*]``, which the netlist lacks, so
  synthesis appears to have named these registers after a wire that they drive. The ``equiv`` check between the
  synthesized and final netlists passed, so the layout did not cause it. This is for the synthesis settings.
* ``mutants``: 21 of 30 mutants caught (70%, at least 85). The partition is tested where it stands by the top's
  bench, so this is for the bench.
* ``record``: ``runs/signoff.csv`` has no row for the partition. A run with ``--record`` writes it once the other
  misses are settled.

Sign-off passed placement, grid, size, design, crossings, lvs, parasitics, slack (36 items, both modes, three
corners), corners, routing, bench, macros, equiv, constrained, exceptions, clocks, sdc, coverage, gatesim, power,
ir (0.55% static drop on VDD against the 1% share) and drc (10,700 markers in the 15 rules that stock blocks break
too, none in others). The first tree was not put through sign-off. Its array port flops were 66 ps off the mean
arrival, which the port-register clock check would have had to judge.

Not checked here: the fast corner per stage before global route (the flow reads both corners together), and
whether the 1,578 hold buffers on scan inputs can be cut by stitching the chains so that they cross between the
free and gated branches less often. The insertion delay of about 370 ps and the 2.8 ps hold at FF have not been
tried in flat timing.
