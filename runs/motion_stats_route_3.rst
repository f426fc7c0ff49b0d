motion_stats: route runs 10 to 12
=================================

Three runs followed route run 9 on the frozen RTL. Run 10 tried four changes to the top's flow (commit 9f8c536),
each made at a cause that run 9 showed, and was judged at global route. Run 11 is the same commit built by
``make signoff`` from a clean checkout, with the partition rebuilt (partition route run 5). Run 12 took run 11's
tree database through global and detailed routing again with a derate on the ring's wires in global-route repair
(commit d0c9006), on partition route run 5 after its routed ECO. The figures of run 9 below were read again from
its routed database and its sign-off parasitics, one corner a session.

Setup at SS and slew: the ring's read select
--------------------------------------------

Run 9 missed setup by 37.8 ps on 31 endpoints, all from ``u_ring/read_macro_q[*]`` into ``u_broadcast/queue``.
The worst path went through one BUFx24 that drove 73 loads::

    73  100.1119   17.6386   36.2586  614.8826 v u_ring/place6510/Y (BUFx24_ASAP7_75t_L)
                  349.5242  116.4198  731.3024 v u_ring/_5070_/B1 (AOI22x1_ASAP7_75t_R)

The loads sit in a patch of 11 x 23 um, and the net has only 20.3 fF of wire, about what the global router
estimated (19.7 fF). Its resistance is the difference. The detailed router took it over M2 and M3, 102 um of wire
with 74 V1, 164 V2 and 55 V3 cuts, and the sign-off extraction gives it 8.3 kOhm. A fit of extracted resistance
against routed length and cuts over 8,000 nets of the same database (30, 31, 18 and 19 Ohm/um on M2 to M5, 17.6
Ohm a V1 to V3 cut) agrees with the layer values that the flow uses, so the extraction is not the cause. A wire
that climbs and drops at every one of 73 pins is. At global route the far load saw 188 ps of slew and the path
had +51.9 ps in a slow-corner session; routed, 316 ps at SS and -37.8 ps.

Every endpoint within 120 ps of failing was compared between the global-route estimate and sign-off's
parasitics. The 195 endpoints from ``read_macro_q`` lost 44 ps on average and up to 90 ps. Of the other 631, 16
lost anything, at most 16.5 ps (``read_quarter_q``, the ring's other select) and 11.8 ps elsewhere, and every one
of them had 65 ps or more at global route. The median endpoint gained 13 ps. A setup margin in global-route repair
would therefore have bought nothing outside the select nets, and the flow keeps none. The first fix was a fanout limit of
32 in repair at placement and at global route (``flow/motion_stats/fanout.tcl``), which splits the select nets
into local groups before either router sees them. Run 11 shows what it gave (below).

FF showed more slew pins than SS (25 against 4) and a worse figure (350.4 against 331.8 ps), all on loads of the
same select net. The far-end slew there is set by the wire's resistance and the load it drives, not by the
driver: the BUFx24 switched in 17.6 ps at FF and 37.7 ps at SS. The FF Liberty gives each input about 21% more
capacitance (1.103 against 0.901 fF on an AOI22 B1), so the same wire carries 100.1 fF at FF against 86.3 fF at SS.
The other SS misses are long wires: ``u_merge/net6245`` (a BUFx3 into 46.0 fF of wire, 36.8 fF at global route)
and ``bcast_data[32]`` (an INVx2 into 36.1 fF, 30.9 fF estimated, 386 ps at the partitions' inputs, which carry
no limit in the partition's view). Routed wire capacitance came out up to 28% above the estimate on such nets, and
their slew up to 40%. Repair now keeps 35% off the slew limit and 30% off the capacitance limit.

Clock slew
----------

The three pins at 63.8 ps (TT) hung on ``clknet_leaf_119_clk_regs``, a BUFx24 leaf with 12 registers, a CTS dummy
load and both clock pins of row buffer 0, 25 fF each (61 fF in all). The tree script hung each SRAM's and the
sensor's clock pins on the nearest register leaf. Each macro now gets a leaf buffer of its own, of the same cell
as that leaf's driver and fed from the same net, so that it is clocked with the registers around it.

Router markers
--------------

``rd_out[0]`` of ``fakeram7_256x256`` lies 0.048 um above the macro's lower edge, and the macro is one M1 to M4
obstruction. The three marked macros are exactly those stacked edge to edge on another (ring SRAMs 1 and 2 in the
east column, 4 in the west), so the wire into that pin came within the wide-metal spacing of the obstruction of the
macro below. The two macros with nothing below them had no marker in runs 7 and 9. The macros of a column now
stand 1.08 um apart.

Run 10: global route, then stopped
----------------------------------

Run 10 built commit 9f8c536 from synthesis to global route on the views of partition sign-off run 6. Repair at
placement met 719 buffers' worth of fanout and slew work (253 fanout violations, 120 slew), and the tree script
gave each of the nine macros its own leaf. Estimated at global route, the clock pins' worst slew at TT fell from
73.9 ps (run 9, same estimate) to 36.6 ps. The flow reported setup +0.3 ps and hold -2.9 ps, with hold repair
stopping at the pixel inputs (RSZ-0064). One-corner sessions read -2.2 ps of setup at SS (``u_west/main_beat[34]``)
and +0.5 ps of hold at FF (``main_beat[60]``). The port registers there spread over 24 ps of clock arrival at SS,
against 9 ps in run 9, and the ones clocked late are the ones short of hold. Detailed routing was started twice and
killed twice by the kernel's out-of-memory killer (17.7 and 21.4 GB resident), while other sessions held more than
20 GB. It was not started again, because run 11 builds the same commit.

Run 11: make signoff from a clean checkout
------------------------------------------

Run 11 is the top of ``make signoff`` at commit 9f8c536 (``runs/signoff_all_1.rst``). The partition it built
(partition route run 5) is not the one of partition run 4: the outline has come from ``DIE_AREA`` and ``CORE_AREA``
since commit 5fbe1e5, and run 4 was built from ``CORE_UTILIZATION`` before that. Its setup is +28.3 ps, and its hold
is -0.4 ps at FF on one scan path (``u_align/row_read[10]`` to ``u_link/block_rows[0][192]/SI``), so its sign-off
fails. With that partition's views the top's global route read +1.5 ps of setup at SS and +6.5 ps of hold at FF in
one-corner sessions, and the flow +1.0 and +9.3 ps.

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 11
   * - setup at SS
     - -37.8 ps, 31 endpoints, -303.5 ps in all
     - **-22.3 ps**, 12 endpoints, -106.7 ps in all
   * - hold at FF
     - +2.8 ps
     - +1.9 ps
   * - slew at SS, TT, FF (limit 320 ps)
     - 4, 10 and 25 pins over, worst 350.4 ps
     - none over, worst 263.9 ps
   * - capacitance (limit 15 fF)
     - 9.8 fF
     - 11.4 fF
   * - clock slew at TT (limit 60 ps)
     - 63.8 ps, 3 pins
     - 26.0 ps
   * - port-register skew (limit 44.4 ps)
     - 31.5 ps
     - 10.6 ps
   * - router markers
     - 3
     - 0, after 64 iterations of detailed route (36.6 minutes)
   * - static IR drop (limit 2%)
     - VDD 1.32%, VSS 1.34%, VDDS 0.15%
     - VDD 1.32%, VSS 1.34%, VDDS 0.15%
   * - power on the workload
     - 278.0 mW
     - 278.7 mW
   * - cell area
     - 4,388.6 um2
     - 4,515.3 um2

Slew, clock slew and the router markers are closed. The setup miss is smaller but still the ring's select, now
through the buffer trees that the fanout limit built::

     3    3.2   47.6   77.6  611.9 v u_ring/read_macro_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    22   31.1   69.0   47.3  659.2 v u_ring/place7985/Y (BUFx5_ASAP7_75t_L)
     1    0.6   19.7  109.9  769.1 v u_ring/place7983/Y (BUFx5_ASAP7_75t_L)
    18   20.0   95.2   63.4  832.5 v u_ring/fanout8668/Y (BUFx2_ASAP7_75t_L)
    11   15.4   62.7   86.0  918.5 v u_ring/fanout8665/Y (BUFx3_ASAP7_75t_R)
    ...
                            -22.3   slack (VIOLATED)

Repair split the nets with BUFx2 and BUFx3 cells, five levels from the register to the mux inputs. At global route
the two worst endpoints read +4.3 and +8.3 ps in a slow-corner session, so they still lost 27 and 28 ps to detailed
routing, against up to 90 ps in run 9. The levels check failed on the partition's report and the record check on
the cell area (2.9% over the recorded figure). The electrical, clocks and routing checks failed only on their
pending rows, under which nothing failed any more; those rows are removed.

Run 12: the select paths' margin at global route
------------------------------------------------

Outside the select paths, run 9 had shown no endpoint near failing that lost slack to routing, so run 12 gives
margin to those paths alone. In the global-route hook (``flow/motion_stats/global_route.tcl``) the late delay of
every net in ``u_ring`` is derated by 1.6, about 45 ps of wire on the worst path against the 27 ps that it lost.
Sign-off reads its own SDC and sees none of this. A slow-corner session of run 11's global route read -9.2 ps
with a derate of 1.3, which covers only half of the loss. Run 12 started from run 11's tree database and the views of
partition route run 5 before its ECO, and its global route found 465 endpoints to repair in place of 314. Repaired,
the two endpoints of run 11's worst paths read +67.1 and +45.7 ps at global route without the derate, against
+4.3 and +8.3 ps before. Detailed routing ended with 0 markers after 45 minutes. Sign-off then read the top
against the views of the partition after its ECO (``runs/sad_partition_eco_1.rst``).

Top sign-off run 6 (``signoff run signoff/motion_stats.toml -j 10 --record``) read route run 12 with the views of
the partition after its ECO:

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 12
   * - setup at SS
     - -22.3 ps, 12 endpoints
     - +10.2 ps (pixel inputs, ``pix_data[29]`` into ``u_west/skid_beat[29]``)
   * - hold at FF
     - +1.9 ps
     - +1.8 ps (pixel inputs, ``pix_data[24]`` into ``u_west/skid_beat[24]``)
   * - slew and capacitance
     - none over, worst 263.9 ps
     - none over, worst 264.0 ps and 11.3 fF
   * - clock slew at TT
     - 26.0 ps
     - 25.2 ps
   * - port-register skew
     - 10.6 ps
     - 10.4 ps
   * - router markers
     - 0
     - 0
   * - static IR drop
     - VDD 1.32%, VSS 1.34%, VDDS 0.15%
     - VDD 1.32%, VSS 1.34%, VDDS 0.15%
   * - power on the workload
     - 278.7 mW
     - 278.8 mW

The run ends in SIGNOFF OPEN: 28 checks pass, and the levels check is open because the partition's own run is open
on its four corner-spacing markers::

    SIGNOFF OPEN motion_stats (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

A first sign-off run of route run 12 was started while the partition's sign-off run was running, which empties the
partition's folder first. It read no power for the partitions (76.4 mW in all) and was stopped. ``make ir-sum``
passed on that run's drop tables with 0.01 mV at the partitions' pins, so it does not notice a top analysis that
left the partitions' currents out. Run 6 ran after the partition's run had ended, into a folder of its own, and
``make ir-sum`` on its tables reads 1.94% at most (``u_sad1``, VSS).

Still open: route run 12 rests on a derate in the flow's global-route hook and on the partition ECO, and ``make
signoff`` has not yet run whole with both; the pixel inputs, with +10.2 ps of setup and +1.8 ps of hold, are now
the top's tightest paths in both directions.
