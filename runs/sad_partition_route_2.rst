sad_partition: second routed run, with the scan enable buffered
===============================================================

The first routed run (``runs/sad_partition_route_1.rst``) left two electrical misses at sign-off. ``scan_en``
was one unbuffered net of 3,492 pins with 69 ns of slew, because the flow read the functional SDC, which holds
``scan_en`` at 0 by case analysis, and repair treats such a port as a constant. ``scan_out[0]`` and ``scan_out[1]``
had no port buffer, because the chains are stitched after ORFS buffers the ports.

Commit a1b1eb7 lets the flow set ``FLOW_SCAN_FREE``, under which the functional SDC leaves ``scan_en`` and
``scan_mode`` free (sign-off reads the file without it), and the chain stitching puts a BUFx4 on each
``scan_out``. The floorplan check now traces a chain through that buffer. We reran the partition from the
floorplan with ``make abstract-sad_partition`` (six threads) and then ``signoff run signoff/sad_partition.toml
-j 12 --record``. After the run, ``scan_en`` drives a BUFx12 that feeds its buffer tree, and each ``scan_out``
has its buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - route run 1
     - route run 2
   * - setup slack, func, SS
     - +42.7 ps
     - +39.8 ps
   * - hold slack, func, FF
     - +2.8 ps
     - +9.0 ps
   * - hold buffers after the tree and at global route
     - 1,578 and 142
     - 1,355 and 135
   * - SLVT share, final
     - 0.5%
     - 0.7%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop (limit 1%)
     - 0.80%
     - 0.70%
   * - power on the workload
     - 50.3 mW
     - 50.2 mW
   * - clock latency and skew
     - 329 ps, 38 ps
     - 340 ps, 45 ps
   * - electrical
     - open (scan_en slew, scan_out buffers)
     - pass
   * - mutants (with the unit bench)
     - 21 of 30
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 96.8%, 93.8%
     - 97.8%, 97.5%

The run said ``SIGNOFF FAIL`` only because four rows of ``signoff/pending`` no longer had anything under them
(structure, both electrical rows and record); those rows are removed. What stays open is ``rtl:registers``: 216
of 3,510 next states differ from the RTL, and 96 registers of the final netlist have no partner. In every column
the netlist holds ``difference[0][8..15]`` where the RTL holds ``half[0][*]``, which points at synthesis naming the
first adder stage's registers after a wire they drive. ``equiv`` between the synthesized and final netlists passes.

Detailed routing took 28 minutes (1,677 s) and the whole rebuild from the floorplan about 60 minutes. The abstract
views in ``build/flow/sad_partition/abstract`` are now from this database. Not run here: the top with these views,
and flat timing, where the +9.0 ps of partition hold will be read again.
