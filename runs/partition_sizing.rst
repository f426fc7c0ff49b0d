Partition sizing at the first synthesis
=======================================

We synthesized ``sad_partition`` at commit 8af5297 with the partition flow's synthesis settings
(``make synth-sad_partition`` settings, ORFS with the slang front end, ``SYNTH_HIERARCHICAL = 1``, ``-noabc``,
LVT, RVT and SLVT), once with ``MS_SAD_COLUMNS`` at 16 and once at 12, each in its own work folder under
``build/flow/sizing``. Cells are counted from Yosys's ``synth_stat.txt`` over the whole hierarchy, with buffers,
ties and the four banks left out.

.. list-table::
   :header-rows: 1

   * - C
     - cells (buffers and ties apart)
     - buffers and ties
     - flops
     - column groups
     - cycles per block
   * - 16
     - 34,920
     - 2,277
     - 3,953
     - 4
     - 256
   * - 12
     - 29,033
     - 2,000
     - 3,489
     - 6
     - 384

The planned size is 22,000 cells. At C = 16 the partition is 59% above it. The design review's sizing finding
(C below 16 slows the block rate) decides this case: when the partition is above its estimate, C is set within
12 to 16 to come nearest it. The count falls with C, so C = 12 comes nearest, and the package default is now 12.
The block then takes six column groups of 64 cycles, 384 cycles in all, which the requirements accept (64 cycles
for each group) and which the locked goals allow (at most 64 cycles a group, four to six groups).

The per-column logic (eight absolute differences, the adder tree and the 14-bit accumulator with its pipeline
registers) is about 1,450 cells a column, which is where the plan's estimate falls short. We keep the planned
22,000 in the documents as the estimate and state the measured figure beside it.

After the change, the whole bench passes at C = 12 (``make sim``: ``FIGURE cycles_per_block 384.00``,
``FIGURE column_groups 6``), and the workload passes at C = 13, 16 and 20 (``make sim-c13 sim-c16 sim-c20``).

Not run here: placement at C = 12, which follows in the partition's next placement run.
