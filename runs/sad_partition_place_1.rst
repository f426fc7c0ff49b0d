sad_partition: first synthesis and placement of the full RTL
=============================================================

We took the first complete partition RTL (C = 16) through synthesis, scan swap, floorplan, grid and placement
with ``make place-sad_partition`` (ORFS, six threads), and read the slow corner with the functional SDC after
``3_4_place_resized`` and again after ``3_5_place_dp``. The clock is ideal at this stage, so the figures carry no
tree skew. Synthesis took 2.4 minutes and floorplan to detailed placement 8.4 minutes.

Size
----

Synthesis (``-noabc`` with the speed script, no adder map, ``LVT RVT SLVT``, hierarchical) gave 37,972 cells,
35,939 without buffers and ties, 3,953 flops, one clock gate and the four banks. That is 1.6 times the planned
22,000. Most of it is the difference array::

    === sad_column$sad_partition.g_column[0].u_column ===      1306  157.012 cells   (16 copies)
    === sad_align$sad_partition.u_align ===                     3871  480.776 cells

The floorplan was then sized by the flow at 54% of cells, scan flops and banks, which gives a 108 um square
instead of the planned 88 um::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 108.236 108.236 ) um
    [INFO IFP-0103] Total instances area:              6094.548 um^2
    [INFO IFP-0104] Effective utilization:                0.541

The design review sets C between 12 and 16 when the partition is above its estimate. That choice, or a new outline,
is open for the RTL and the top floorplan.

Timing after placement
----------------------

Slow corner, scan flops in place, 5% derates, 25 ps setup uncertainty, ideal clock::

    wns max -1.34
    tns max -1.34
    worst slack min 22.29
    Startpoint: u_align/current_row[19]$_DFF_P_
    Endpoint: g_column[12].u_column/difference[0][22]$_DFF_P_

The only failing endpoint is the alignment-to-difference stage of column 12, 1.3 ps short. After detailed
placement nothing fails, and the worst path is a broadcast input into the link's slot register::

    Startpoint: bcast_valid (input port clocked by clk)
    Endpoint: u_link/slot[0][3]$_DFFE_PP_
    u_link/slot[0][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  835.22  753.06   82.16 (MET)
    worst slack min 21.95

The target of -45 ps is met with room, so no RTL change is asked for on timing.

Vt mix after repair: LVT 20.2%, RVT 52.7%, SLVT 27.1% of 37,452 cells. Synthesis alone gave 31.4% SLVT, and the
floorplan's repair brought it under the 28% limit, with little margin.

Failures on the way
-------------------

- ``pdn.tcl`` called ``pdngen`` itself, and ORFS calls it again after the hook. The second call ran for minutes
  without end. The call was removed from the hook.
- ``detailed_placement`` stopped on the sensor corner::

      [WARNING DPL-0004] Placed in rows check failed (15).
       PHY_EDGE_ROW_378_Right_1110
      [ERROR DPL-0033] detailed placement checks failed.

  The 4 um blockage covered the right end caps of 15 rows, made before or after the taps alike. The floorplan
  now cuts those rows at the blockage before the taps are placed, and the blockage is added after them.
- The first CI check of ``3_3_place_gp`` failed on 2,080 supply pins of buffers that timing-driven placement had
  added (``u_link/place2953/VDD is not on a POWER net``), on ``check_power_grid`` of cells that are not yet on
  their rows, and in shift mode on 5,339 unconstrained endpoints, the array flops behind the clock gate whose test
  enable is held at 1. The scan hook now runs ``global_connect``, the grid is checked with ``-floorplanning``
  before legalization, and the shift SDC puts a generated clock on the gate's output. Both modes then passed.

=====  ===========  ======  ======  =======  =====  ======  ========================
run    stage        WNS ps  TNS ps  hold ps  SLVT   die um  result
=====  ===========  ======  ======  =======  =====  ======  ========================
1      3_4 resized  -1.34   -1.34   22.3     27.1%  108     timing read here
1      3_5 detail                                   108     stopped at DPL-0033
2      3_5 detail   +82.2   0       22.0     27.1%  108     rows cut at the corner
=====  ===========  ======  ======  =======  =====  ======  ========================

After the fix ``make ci-flow``, ``make check-floorplan`` and ``make abstract-sad_partition`` passed on run 2.

Not checked: routing, the clock tree, the fast corner after placement, and the shift mode's timing.
