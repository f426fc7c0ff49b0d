Band protocol model
===================

The partition holds its reference band in four banks and replaces it behind the
search. The top writes each freed band word after the START of the first block
that no longer reads it, and the partition may take a START while the block
before is still searching. We check with a Murphi model
(``model/band_protocol.m``) that no band write can overtake a read, that blocks
and results stay in order across backpressure, the alarm clock stop and a core
reset, and that nothing can hang. ``make model`` generates the checker with
rumur, compiles it and runs it. ``make model-bad`` shows that the check fails
when a protocol rule is taken out.

Model
-----

The model is cycle based. One rule is one edge of ``clk``, and every flop of the
model takes its next value on it. The inputs are free on every cycle: the
partition's stop flop ``stop_q``, the core reset, and ``rslt_ready`` of each
partition. The array acts only on cycles with an array edge
(``stop_q`` low), and every transfer between the link side and the array happens
on such an edge.

It contains:

- the top's sender, which sends in the order of the specification: the full band
  load of a frame, then per block the CUR beats to all partitions, START to each
  partition and the band writes that this block frees. The next frame starts only
  when every result of the frame is back.
- one shared broadcast bus with a valid and a ready per partition. A beat is held
  until every addressed partition has taken it.
- per partition the two-entry skid buffer, the pending START, the two block
  registers with their fill pointer, the banks, the ``rslt_valid`` register and
  the reset-pending flop, all on the free clock.
- per partition the array on the gated clock. It takes a block at its first
  address cycle, reads one band word and one block register row per address
  cycle, writes the block's result to the final minimum register after the last
  address cycle, and moves it through the holding register to ``rslt_valid``.
- a top merge with one result slot per partition, which combines a block's
  results when all slots are full.

Band words carry a version (frame parity and row), block register rows and
results carry the block number, and everything the array holds at a core reset
is marked stale. These are ghost fields that only the checks read.

.. list-table:: Model size against the design
   :header-rows: 1

   * - item
     - design
     - model
   * - partitions on the bus
     - 4
     - 2
   * - word columns
     - 30
     - 3
   * - blocks per block row
     - 59
     - 3, each freeing one word column
   * - block rows per frame
     - 32
     - 2, then the next frame
   * - block height, vertical offsets
     - 8, 8
     - 2, 2
   * - band rows read per block row, slots
     - 15, 16
     - 3, 4
   * - new rows per block row
     - 4 (one to the spare slot)
     - 3 (one to the spare slot)
   * - address cycles per block
     - 64 per column group
     - 4 per word column, 8 or 4 per block
   * - CUR beats per block
     - 8
     - 2
   * - skid buffer entries
     - 2
     - 2

A block reads its own word column and the one to its right, word by word, and
each word for every offset and block row. A replaced row is therefore read at
several address cycles, and the leftmost word, which the next block frees, is
read only at the start of the block. This follows the design, in which the
leftmost word of a block is read only in its first column group.

Checks
------

Any beat or result that the receiving state does not expect stops the run. The
checks are:

- data: every band read sees the version of the row and frame that its block
  needs, and no band word is written on the edge that reads it.
- ownership: a CUR beat never goes to a block register in use, a block reads only
  rows written for it, and a running block always owns its register.
- order: blocks begin in order, START follows exactly the CUR beats of its
  block, and the top gets exactly one result per partition for each block, in
  order. A result from a block that began before a core reset is an error.
- reset: ``bcast_ready`` is low and no result leaves while reset is pending.
- deadlock: rumur's deadlock check (stuttering) and a liveness property, which
  requires that from every reachable state the sender can get back to the first
  beat of a frame. Resets can be turned off for good by a ghost rule, so the
  liveness check also covers every state with only normal operation ahead.
- coverage: nine cover properties must each be hit, among them a START taken
  while the block before runs, a band write waiting for that block, a core reset
  while an array is stopped in a block, three results waiting in one partition
  and a CUR beat held for one partition after the other took it. An unhit cover
  fails the run.

What the model leaves out
-------------------------

- Two partitions instead of four. A partition's checks depend only on the order
  of its own beats, which is the same for any number of partitions. More
  partitions only lengthen the time a shared beat is held. The liveness result
  at four partitions is argued from two and was not run.
- Gaps in the top's beat stream. A run with a free stall input on the sender took
  1,765,648 states and 408 s, over the five-minute limit, so it was cut. A late
  beat cannot break the hazards checked here, because they come from a band
  write that is applied too early, and the beats of each partition keep their
  order on the bus.
- The array pipeline. The result reaches the final minimum register on the edge
  of the last address cycle. The design has a few more stages. The holding
  register rule relies on a block being longer than the pipeline, which holds
  (256 cycles against fewer than ten).
- Several band words per address cycle, the bank rotation and all data values.
  Only the order of reads and writes of each band word is kept.
- Band rows outside the frame, which the top does not send. They only remove
  writes.
- The three flops of the stop chain. ``stop_q`` is free on every cycle, which
  covers every alarm pattern and the four-cycle latency with it. The scan enable
  of the clock gate is not modelled.
- The frame after a core reset, which has no reference and sends nothing on the
  link. The model starts the next frame's full band load at once.

Findings
--------

- The hold on band writes is needed (the design review, finding 1). Without it,
  ``make model-bad`` finds a violation in 31 cycles. Block 0 begins and the
  alarm stops the arrays after its first two address cycles. While the arrays
  are stopped the top sends CUR(1), START(1) and the band writes of word 0, and
  the partition applies them. On release, block 0 reads row 1 of word 0 on the
  same edge that row 5 is written into that slot.
- The reset-pending flop is needed (the design review, finding 4). Without it,
  an array stopped in a block keeps that block across a one-cycle core reset,
  while the link side has already freed its block register. The run stops after
  25 cycles on the ownership invariant. With that invariant
  removed, the stale block goes on to read band words written after the reset.
- A finished result must leave the final minimum register without waiting for
  another block. If it only moves when the next block begins, the last result
  of every frame stays in the array, and the top never starts the next frame.
  The liveness check finds this.
- Under backpressure a partition holds three finished results: the final
  minimum register, the holding register and ``rslt_valid``. The rule that a
  block begins only with the holding register empty keeps it at three.
- The skid buffer never holds more than one beat, because ``bcast_ready`` falls
  on the edge that takes START out of the buffer. A separate run of the model
  with the invariant "at most one beat" added found no violation, so the second
  entry is never used. If the
  RTL decodes START one cycle later, the second entry is used and the model must
  be changed to match.
- With the hold, a band word is never read and written on the same edge, so the
  register file's read-during-write result does not matter.
- The shared bus does not deadlock. A beat that waits for one partition's pending
  START stalls the other partition, and the liveness check holds with the
  partitions' ``rslt_ready`` chosen freely.

Decisions
---------

The model needed these rules, which the specification takes over:

- A beat is accepted when it leaves the skid buffer and takes effect (a band
  write, a block register row or the pending START). ``bcast_ready`` is a flop
  whose next value is low when the skid buffer will be full, when reset is
  pending, or when a START is pending. It falls on the edge that takes the
  START, and a beat that entered on that edge waits in the buffer.
- A START is pending from the edge that takes it until the array edge of its
  block's first address cycle. The next beat takes effect one edge later at the
  earliest.
- Block k begins on an array edge when START(k) is pending, block k-1 has had
  its last address cycle and the holding register was empty at the start of
  that cycle.
- The final minimum register keeps a finished result while the holding register
  is full, and moves it on the next array edge after the holding register is
  empty, with or without a following block.
- The holding register moves to ``rslt_valid`` on an array edge when
  ``rslt_valid`` was low at the start of that cycle.
- CUR beats go into the block register that the last START did not take. The
  fill pointer toggles at every START and is 0 after reset. A register is in
  use from its START until its block's last address cycle.
- A core reset (``rst_n`` low) at once clears the skid buffer, the pending
  START, the fill pointer and the in-use flags, ``rslt_valid`` and
  ``bcast_ready``. The array's block, final minimum and holding register are
  cleared on the first array edge while ``rst_n`` is low or reset is pending.
- The banks are not trusted after a core reset. The first frame that is searched
  after a reset starts with a full band load.

The model's top takes a result from a partition only into an empty slot of its
merge. That is an assumption about the top, not a rule of the partition.

Runs
----

Figures are from ``make model`` (four threads) and ``make model-bad`` (one
thread) with rumur 2025.02.02, stuttering deadlock detection and the checker
compiled with ``cc -O2 -mcx16 -std=c11 -pthread``. A state is 48 bytes.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``make model``
     - 281,162
     - 3,514,525
     - 37 s (46 s with generation and compile)
     - no error, every cover hit
   * - ``make model-bad``, without the hold
     - 788
     - 8,323
     - below 1 s
     - band word written in the cycle it is read
   * - ``make model-bad``, without reset pending
     - 200
     - 2,365
     - below 1 s
     - a running block holds its block register (invariant)
   * - ``make model-bad``, result waits for the next block
     - 145,034
     - 1,812,925
     - 23 s
     - liveness violated

``make model-bad`` passes only when each of the three runs reports its
violation, and fails on a clean run or a time-out. It runs the checker on one
thread, so the traces in ``build/model/without_*.log`` are the same on every
run.

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench. Every case
compares all records with the reference model.

.. list-table::
   :header-rows: 1

   * - test
     - link sequence
     - without the rule
   * - ``alarm``
     - Block x0 = 68 begins. The alarm stops the arrays within its first 16
       address cycles and holds them for at least 40 cycles, while the top sends
       CUR(72) x8, START_0..3(72) and the band writes of word 4. Repeat with
       block x0 = 232 and the writes of words 25 to 29 that follow START of the
       next row's first block.
     - Rows R+1 and R+2 of the freed word are replaced while the block still
       reads them, so the vector of block 68 or 232 is wrong.
   * - ``alarm_reset``
     - The alarm stops the arrays in the middle of a block. ``rst_n`` is pulsed
       while they are stopped, and the alarm is released after the reset ends.
       The top then streams two frames.
     - The stopped block survives the reset, reads the new band and returns a
       result that no block owns.
   * - ``frame_change`` with ``backpressure``
     - ``res_ready`` is held low from before the last two blocks of a frame end
       until after the last block's last address cycle, then released.
     - The last result stays in the final minimum register and the engine hangs
       at the frame change.
   * - ``backpressure``
     - ``res_ready`` toggles during block rows so that a partition holds three
       finished results at a block boundary.
     - A result is lost or delivered twice if a block could begin with the
       holding register full.
