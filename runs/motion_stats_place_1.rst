motion_stats: first synthesis and placements of the full top
=============================================================

We took the first complete top RTL through synthesis, scan swap, floorplan, grid and placement with
``make place-motion_stats`` (ORFS, four threads) three times: run 1 at 13de343 with the partition abstract of the
C = 16 partition (108.2 um square), run 2 at e7c1e89 with the C = 12 one (100.6 um square) and the functional
SDC's scan ports at 100 ps, and run 3 at e7c1e89 with the die shrunk to that partition. The abstracts were written
by the partition flow from its placed database. We read the slow
corner with the functional SDC (``make timing-motion_stats``: SS libraries only, parasitics estimated from the
placement, clocks ideal). The partition's Liberty comes from a placed, unrouted block, so every figure that crosses
a partition pin is an estimate, and so are the SRAM paths, whose kit views are typical only.

Size
----

Synthesis (hierarchical, slang front end, ABC area script with the clock at 888.9 ps, no adder map, LVT, RVT and
SLVT) gave 30,106 cells: 28,115 without the 1,983 buffers and 8 ties, and 3,737 flops. That is twice the
requirements' estimate of 14,000 and at the locked limit of 28,000. The gradient unit is over a third of it::

       30106 3.88E+04 motion_stats
       10962  1234.27 ms_gradient$motion_stats.u_gradient
        4311  521.512 ms_result_merge$motion_stats.u_merge
        3593  396.197 ms_frame_ring$motion_stats.u_ring
        3540  431.393 ms_row_store$motion_stats.u_row_store
        1965  234.096 ms_block_scheduler$motion_stats.u_scheduler
        1779  238.995 ms_broadcast$motion_stats.u_broadcast

Runs 2 and 3 synthesized to the same counts. After placement and repair run 3 has 30,853 cells (3,734 scan flops)
in 3,940 um2, 19% of them SLVT. With the macros the core is 60% used (59,553 um2 of 99,769 um2); the standard
cells fill 9.8% of the free area.

Outline
-------

The plan's 345 x 265 um die assumed 88 um partitions. With 108.2 um partitions the cluster is 228.5 um wide, so the
die was set to 378.0 x 291.6 um (1.30:1): 28 um of west strip, the row buffers, the two ring columns and their
30 um channel take 133.9 um, 14.5 um were left between the ring and the cluster, and the cluster keeps 31 um free
to its north and south. Run 2 kept that die, so with 100.6 um partitions the gap to the cluster grew to 29.9 um.
For run 3 the die follows the partition again: the width is 133.9 + 14.5 + 2w + 12 + 1.1 um for a partition of
side w, and the height the width over 1.3, which gives 362.7 x 278.9 um at w = 100.6. The cluster stands 0.5 um off
the core edge (see the floorplan script), so 14.0 um are left between the ring and the cluster. The die has to be
set again when the partition outline is frozen.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - run, database
     - clk WNS (ps)
     - clk TNS (ps)
     - failing
     - hclk WNS (ps)
     - hold at SS (ps)
   * - 1, 3_5_place_dp
     - -57.5
     - -525.9
     - 18
     - +722.3
     - +17.1
   * - 1, 3_6_place_repair_timing
     - +0.2
     - 0
     - 0
     - +722.3
     - +17.1
   * - 2, 3_5_place_dp
     - -130.7
     - -13,996
     - 229
     - met
     - +28.6
   * - 2, 3_6_place_repair_timing
     - -1.1
     - -2.1
     - 5
     - met
     - +28.6
   * - 3, 3_5_place_dp
     - -139.9
     - -16,491
     - 249
     - met
     - +18.1
   * - 3, 3_6_place_repair_timing
     - -1.8
     - -1.8
     - 1
     - met
     - +18.1

Before repair run 1 and run 2 differ by 73 ps with the same cell counts. Between them the partitions shrank and
the gap between the ring and the cluster doubled, and the worst path moved to another unit, so one run's figure
before repair says little about the next. Run 3 has the same worst path as run 2.

In run 1 the worst path after detailed placement runs from ``u_merge/pair_high[25]`` to ``u_merge/sum_dy[10]``,
20 levels through the block-row mean accumulator, behind a scan flop of drive 1 whose output sees 22.8 fF::

     3   22.8  291.4  168.6  168.6 ^ u_merge/pair_high[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     3    2.2   81.2   71.3  239.9 v u_merge/_4913_/Y (INVx1_ASAP7_75t_R)
     ...
                             -57.5   slack (VIOLATED)

The failing endpoints of run 1, by start and end register:

- ``u_merge/pair_high[*]`` to ``u_merge/sum_dy[4..10]`` and ``u_merge/sum_dx[4..11]`` (down to -57.5 ps). The
  block-row sums add the vector that the last stage of the 4-way minimum (``key_min`` of ``pair_low`` and
  ``pair_high``) picks in the same cycle, so a register on ``best`` would split the path. The merge cells are
  spread along the horizontal cluster channel, between the partitions' result pins and the east port.
- ``u_gradient/s1_gx[0][3..5]`` (down to -24.2 ps), the first gradient stage.
- ``u_scheduler/outstanding[3..4]`` (down to -15.4 ps).

In runs 2 and 3 the worst path crosses the die twice. It starts at a control bit of the core's configuration receiver,
``u_core_status/u_config/word[0]`` (placed by the AHB logic in the north-west, mean at 75, 281 um), runs through
``u_east`` (in the horizontal cluster channel, mean at 233, 151 um) and ends at the gradient accumulators
``u_gradient/accumulator[1..5][*]`` (mean at 81, 159 um, by the ring channel), 229 endpoints down to -130.7 ps in
run 2 and 249 down to -139.9 ps in run 3::

     2   16.2  208.8  138.5  138.5 ^ u_core_status/u_config/word[0]$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
     2   16.1  140.3  109.4  247.9 v u_core_status/u_config/_51_/Y (INVx2_ASAP7_75t_R)
     3   18.3   62.9   86.5  334.4 v u_east/place8780/Y (BUFx3_ASAP7_75t_L)
     ...
    14   14.0  112.0  100.8  856.1 ^ u_gradient/_15585_/Y (AND2x2_ASAP7_75t_R)
                            -130.7   slack (VIOLATED)

A signal from the east port logic that reaches the gradient accumulators in the same cycle spans most of the die
width. A register on it at the gradient unit would take it off the critical list. After repair the endpoints
left are in the first gradient stage and its accumulators: five in run 2 (``u_gradient/s1_gx[0][6,12,13,14]`` and
``u_gradient/accumulator[5][21]``, -1.1 ps at worst) and one in run 3 (``u_gradient/s1_gx[0][4]``, -1.8 ps).

The west port meets its 578 ps budget with margin: in run 1 ``pix_data[0]`` to ``u_west/main_beat[0]`` has
+139.5 ps and ``u_west/pix_ready`` to the pin +104.9 ps, in run 2 after repair +157.7 ps and +127.0 ps, all with
ideal clocks. These will move by the tree's skew, since the budgets count from the mean clock arrival once the
tree exists.

The flow's repair after detailed placement (``repair_timing``, 20 to 25 s) sized 7 to 10 cells up, swapped 9 to 15
to a faster Vt, and added 110 to 130 hold buffers at the fast corner. So the place target now ends with
``place_repair_timing``. The merge and gradient paths should still be split in the RTL, because the tree and
routing will cost more than the few ps that repair left.

Checks on the placed database
-----------------------------

All runs, on 3_6_place_repair_timing:

- check_placement is clean, and the nearest cell to the sensor is an end cap 4.0 um from its edge.
- In run 3 the flow library's check_macros passes on all 13 macros (fixed, inside the core, on the grid, apart).
- check_power_grid passes on VDD, VSS and VDDS (no terminals required, since the bumps are not pins).
- The three top chains trace from scan_in to scan_out through the repair buffers: 1,814 and 1,815 clk flops on
  chains 8 and 9, and 105 hclk flops on chain 10, 3,734 in all. In run 1 chain 10 ended on
  ``u_ahb/u_temp_sync/q``, the second stage of its synchronizer, and so it does in run 3; in run 2 no chain ends
  on a synchronizer.
- ``signoff run signoff/motion_stats.toml --early`` on the synthesized netlist of run 2 passes lock, constrained
  and exceptions, and fails sdc only for the ports that the configuration has no [[timing.port]] entry for
  (hresetn, the scan ports, every port in shift mode, and the driver and load). A scratch configuration under
  build/ with those entries added gave SIGNOFF PARTIAL with sdc passing (21 of 21). The same scratch
  configuration on the placed database of run 2 passed the tap rule for all 30,812 cells as well.

Run time on four threads: synthesis 1.5 min, floorplan and grid 1.5 min, global placement 7.2 to 8.7 min,
resize, detailed placement and repair 2 to 2.4 min.

Not checked
-----------

Global routing was not run, so congestion is only the placer's estimate (final weighted congestion 1.14 to
1.17). The horizontal cluster channel is the likely hot spot, since the placer filled its 8 um of rows with merge
and east port logic. Hold is read at the slow corner with ideal clocks only; the flow repaired the fast corner's
hold, which was not read here. The bump columns are anchored on the sensor at a 40 um
pitch, which in runs 2 and 3 leaves the east 29 um of the die without an M9 strap. Static IR drop was not run.
