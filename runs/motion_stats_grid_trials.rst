Top floorplan and grid trials
=============================

Before the top RTL landed we floorplanned a throw-away netlist of the top's macros (five ring macros, three row
buffers, the sensor and four partitions from a stand-in abstract of 88 um) to bring up the floorplan, the pins and
the power grid. Nothing of the stand-in is kept in the repository.

Channel repair
--------------

The first grid stopped in pdngen::

   [WARNING PDN-0178] Remaining channel (246.1080, 34.8360) - (253.9800, 229.9080) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (246.0780, 123.9210) - (254.0160, 126.9090) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The partitions block M1 to M6, so the rows in the 12 um vertical channel reach the mesh only through an M7 stripe
inside the channel, and the M7 pitch of 21.6 um had none there. The sensor grid's 4 um halo also cut the M5
stripes off the short rows next to the sensor.

- M5, M6 and M7 stripe pairs are now centred on the channel crossing, so each cluster channel carries one pair.
- The sensor grid keeps a 2 um halo; the 4 um placement halo is the instance's own and only cuts rows.

Sensor supply
-------------

With the sensor grid carrying its own M8 and M9 stripes, check_power_grid found the sensor's VSS stripes on M5 to
M7 apart from the core VSS, because the grid's halo cut the core straps around it. The M9 mesh is now anchored on
the sensor: the VSS strap of the nearest bump column runs over the sensor, the VDD strap of that column stays 3 um
west of its edge, and a single VDDS strap on M9 covers the east half. The sensor grid has stripes on M6 to M8 only
and connects M8 to both M9 straps. check_power_grid then reported VDDS and VSS connected, and VDD open only at the
M1 pins of tie cells that the floorplan step leaves unplaced.

pdngen's -offset runs from the core edge to the centre line of the first stripe, not to its edge. The first bump
map was written with the edge convention and every bump sat 0.8 um off its strap; the map now uses centre lines.
Bumps also sat 2.2 um above the ends of the top M9 straps, so each bump now sits on a crossing of its own net's M8
and M9 straps.

Sensor halo
-----------

The first placement of the full RTL, still with the stand-in partitions, stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (90).
    PHY_EDGE_ROW_456_5_Left_2208
   [ERROR DPL-0033] detailed placement checks failed.

The 4 um halo was a placement blockage, while tapcell cut the rows at the platform's 2 um macro halo, so 90 end caps
stood inside the blockage. The halo is now an instance halo on the sensor (odb::dbBox_create on the instance),
which cut_rows honours. After the change the nearest cell to the sensor is an end cap 4.04 um away.

Scan domains
------------

The first stitch put 15 flops on the hclk chain. The hook compared STA names with odb names, and odb escapes the
brackets of bus bits, so only flops without an index matched. The hook now maps STA instances to odb instances
(sta::sta_to_db_inst) and put all 105 hclk flops on chain 10.

Row buffer grid
---------------

Shrinking the die to the C = 12 partition moved the M5 pattern, which is anchored on the sensor, and no M5 pair
fell on the 8.36 um row buffers any more::

   [WARNING PDN-0232] The grid "sram - u_row_store/g_buffer\[0\].u_buffer/u_macro" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

The SRAM grid now carries its own M5 stripes at a 2.16 um pitch over each SRAM and connects them to the core's M6,
so the grid no longer depends on where the core's M5 pairs fall. In the same run place_macro snapped the mirrored
east partitions 0.024 um past the core edge; the cluster now stands 0.5 um off the edge.

Not checked here
----------------

Static IR drop was not run. The bump list is written to the reports folder (bumps.txt) but the signoff
configuration does not name it as power sources yet.
