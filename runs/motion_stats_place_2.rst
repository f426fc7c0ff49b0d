motion_stats: placement after the RTL cuts of the two long paths
=================================================================

Place run 3 (commit e7c1e89) missed the clock by 139.9 ps before the flow's repair. Its worst path left the core
copy of CTRL (``u_core_status/u_config/word[0]``), passed the east port's arbitration and came back across the die
to the gradient accumulators, because a TILE record was popped straight from the accumulators in the cycle that
the east port chose it. The second group ran from the merge's pair registers through the 4-way winner into the
block-row sums.

Commit 4688637 gives the east port a two-entry tile queue whose space comes from a flop, and registers the merge's
winner in the state that used to wait. The bench passed unchanged (``make sim``, all nine runs), and the mutant
check still passes (27 of 30, 16 of 20). The cluster channels are now drawn at 11.9 um and measured in the
floorplan script, because track snapping had widened the horizontal one to 12.014 um.

Run 4 (``make place-motion_stats TOP_CORES=5``, commit 66e2b78, partition abstract of the C = 12 placement):

.. list-table::
   :header-rows: 1

   * - database
     - run 3 clk WNS (ps)
     - run 4 clk WNS (ps)
     - run 4 clk TNS (ps)
   * - 3_5_place_dp (before repair)
     - -139.9
     - -55.1
     - -40,055
   * - 3_6_place_repair_timing
     - -1.8
     - -0.4 (2 endpoints)
     - -0.7

The figures after repair are ``make timing-motion_stats`` (slow corner, estimated parasitics, ideal clocks);
hclk has no failing endpoint and the worst hold slack is +24.3 ps. The two endpoints left are
``u_gradient/s1_gx[0][22]`` and its neighbour, fed straight by the row buffers' read data (240 ps with the
typical-only derate) through the first gradient stage. A capture register on the row store's read data would
remove them, at one cycle of latency in the gradient pipeline. The west port keeps +158.4 ps on ``pix_data`` and
+126.6 ps on ``pix_ready``.

Channels after snapping: 11.918 um between the columns and 11.87 um between the rows. The placed top has 30,931
cells (taps and fill apart), 19.5% of them SLVT, and the core is 60% used with the macros.

Not checked: clock tree, routing and anything after it; every figure across a partition pin rests on the placed
partition's abstract, and SRAM paths on typical-only views.
