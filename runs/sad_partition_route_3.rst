sad_partition: third routed run, RTL comparison closed
=====================================================

The second routed run (``runs/sad_partition_route_2.rst``) was open only on ``rtl``, where 216 next states of
``sad_column`` had no partner by name. The RTL reader and synthesis named the unpacked arrays ``difference`` and
``half`` apart. Commit 3a96f22 makes ``difference`` a packed array and splits ``half`` into ``half_low`` and
``half_high``. The logic is unchanged, and ``make sim`` and ``make unit-sim`` pass.

Before the rebuild we checked the change on the synthesized netlist alone, with a copy of the configuration
pointing at ``1_synth.odb`` and ``signoff run --only rtl``. Every register then had its partner (11,138 compare
points, of which 2, ``u_link.rslt_data[30]`` and ``[31]``, rest on 20,000 random cycles, since those bits are
constant 0), and the only failure was the pending row with nothing left under it, which is removed.

We then rebuilt the partition from synthesis with ``make abstract-sad_partition`` (six threads), which took 55
minutes to its three timing views, and ran ``signoff run signoff/sad_partition.toml -j 6 --record`` (11 minutes)::

   SIGNOFF PASS sad_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route run 2
     - route run 3
   * - verdict
     - OPEN (rtl:registers)
     - PASS
   * - setup slack, func, SS
     - +39.8 ps
     - +28.0 ps
   * - hold slack, func and shift, FF
     - +9.0 ps
     - +3.6 ps
   * - hold buffers after the tree and at global route
     - 1,355 and 135
     - 1,456 and 199
   * - SLVT share, final
     - 0.7%
     - 0.6%
   * - die
     - 100.565 um square
     - 100.449 um square
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop (limit 1%)
     - 0.70%
     - 0.86% (6.0 mV)
   * - power on the workload
     - 50.2 mW
     - 50.3 mW
   * - clock latency and skew (sign-off, SS)
     - 340 ps, 45 ps
     - 324 ps, 37 ps
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 96.7%, 95.0%
   * - coverage, lines and branches
     - 97.8%, 97.5%
     - 97.8%, 97.5%

The die is 0.116 um smaller because the floorplan sizes the core from the synthesized area at 54%
(``make check-targets`` reads 54.25% at the start). The top's floorplan places the partition from its LEF, so the
top had to be floorplanned again on the new views.

Once the top's clock tree was built, ``make check-targets`` measured the top's share of each partition port, and
the partition's output budget for ``bcast_ready`` became 660 ps (commit b7f6c90). The layout was unchanged, and a
second whole run (``-j 4 --record``) passed all 27 checks with the same figures, since the port's flop reaches it
152 ps after its clock.

Open after this run: hold at FF is +3.6 ps, below the 4 to 6 ps by which flat timing has read a block's inside
hold worse than the block alone, so flat timing decides whether the partition needs a hold ECO. The mean clock
arrival at the port registers from the clock pin is 345 ps at SS (``make check-targets``), which the top's tree
uses as ``PARTITION_INSERTION``.

The picture ``runs/sad_partition_route.png`` is drawn from this run's routed database (``6_final.odb`` of run 4 in
the run table, commit 3a96f22) by ``make picture-sad_partition``. It leaves out the wires and shows the cells
coloured by unit, the four banks, the pins at the north-east corner and the sensor's halo blockage.
