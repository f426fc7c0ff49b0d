Interface
=========

This is what the engine shows at its ports and registers. Behaviour behind the ports (search, tie rule, malformed
input, resets, clock stop) is in the specification, and a testbench needs both.

Top ports, ``motion_stats``
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     - north
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - AHB reset, active low, deasserted synchronously to ``hclk``
   * - ``pix_data``
     - in
     - 64
     - west
     - Pixel beat: pixel ``x = 8*beat + i`` in bits ``[8i+7:8i]``. Header beat: timestamp in ``[31:0]``,
       ``[63:32]`` ignored.
   * - ``pix_valid``
     - in
     - 1
     - west
     - beat valid
   * - ``pix_sol``
     - in
     - 1
     - west
     - the beat is a row header
   * - ``pix_sof``
     - in
     - 1
     - west
     - header of row 0 of a frame, together with ``pix_sol`` (ignored without it)
   * - ``pix_ready``
     - out
     - 1
     - west
     - from a flop, beat accepted when ``pix_valid`` and ``pix_ready`` are high at a ``clk`` edge
   * - ``res_data``
     - out
     - 64
     - east
     - record (see Records)
   * - ``res_valid``
     - out
     - 1
     - east
     - record valid, from a flop
   * - ``res_ready``
     - in
     - 1
     - east
     - record taken when ``res_valid`` and ``res_ready`` are high at a ``clk`` edge
   * - ``ahb_sel``
     - in
     - 1
     - north
     - HSEL
   * - ``ahb_addr``
     - in
     - 8
     - north
     - HADDR[7:0], word aligned
   * - ``ahb_trans``
     - in
     - 2
     - north
     - HTRANS, NONSEQ (2) and SEQ (3) start a transfer
   * - ``ahb_write``
     - in
     - 1
     - north
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - north
     - HSIZE, any size is treated as a 32-bit access to the word
   * - ``ahb_wdata``
     - in
     - 32
     - north
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - north
     - HREADY, the bus ready that ends the previous data phase
   * - ``ahb_readyout``
     - out
     - 1
     - north
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - north
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - north
     - HRESP, always OKAY (0)
   * - ``irq``
     - out
     - 1
     - north
     - level on ``hclk``, high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - south
     - high for the whole of a scan test, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11 each
     - south
     - chains 0 to 7 partition ``p`` chain ``c`` at ``2p+c``, 8 and 9 top ``clk`` domain, 10 ``hclk`` domain

Port timing budgets
^^^^^^^^^^^^^^^^^^^

================================ ===================== =======================================
ports                            clock                 input and output delay (functional)
================================ ===================== =======================================
``pix_*``                        ``clk``               578 ps (65% of the period)
``res_*``                        ``clk``               400 ps
``ahb_*``, ``irq``               ``hclk``              1.25 ns
================================ ===================== =======================================

Scan ports are constrained in shift mode only.

Partition ports, ``sad_partition``
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, free running (the array runs on a gated copy made inside)
   * - ``rst_n``
     - in
     - 1
     - the top's ``rst_core_n``, synchronous, active low
   * - ``bcast_data``
     - in
     - 64
     - broadcast payload, shared by the four partitions
   * - ``bcast_kind``
     - in
     - 2
     - 0 CUR, 1 START, 2 BAND, 3 reserved (never sent, ignored)
   * - ``bcast_addr``
     - in
     - 9
     - ``[2:0]`` block row for CUR, ``[8:5]`` slot and ``[4:0]`` word column for BAND, 0 for START
   * - ``bcast_valid``
     - in
     - 1
     - one per partition
   * - ``bcast_ready``
     - out
     - 1
     - from a flop, low while ``reset_pending`` is set and while the acceptance rule holds the link
   * - ``rslt_data``
     - out
     - 32
     - result word (see Result word)
   * - ``rslt_valid``
     - out
     - 1
     - from a flop
   * - ``rslt_ready``
     - in
     - 1
     - result taken when ``rslt_valid`` and ``rslt_ready`` are high
   * - ``array_stop``
     - in
     - 1
     - from the top's second alarm flop, no handshake
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two chains, ``scan_out`` tied to 0 in the RTL and driven after scan insertion

Sensor macro, ``droop_temp_sensor``
-----------------------------------

The sensor is a black box with signal pins on its west edge (M4) and a separate supply ``VDDS``. The views in
``views/`` give its timing at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - pin
     - dir
     - width
     - function and timing
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``threshold``
     - in
     - 6
     - droop threshold, 150 ps setup and 20 ps hold to ``clk`` at the slow corner
   * - ``alarm``
     - out
     - 1
     - High while the droop code exceeds ``threshold``. Valid 320 ps after ``clk`` at the slow corner. The fast
       view gives the earliest change (40 ps), which is what hold is checked against.
   * - ``temp_code``
     - out
     - 10
     - temperature code, asynchronous, no timing arcs
   * - ``temp_valid``
     - out
     - 1
     - toggles when a new ``temp_code`` is ready, asynchronous, no timing arcs
   * - ``VDDS``, ``VSS``
     - supply
     -
     - separate 0.7 V rail and shared ground, on M5 stripes

West port, pixels
-----------------

Each row is one header beat (``pix_sol`` high, timestamp in ``pix_data[31:0]``) followed by 30 pixel beats. The
header of row 0 also has ``pix_sof`` high. A beat counts only when it is accepted, and the engine makes no
assumption about how long the sender holds ``pix_valid``. ``pix_ready`` is low while a short row is padded,
during a reset, when the row store or the ring is full, after the row that completes a tile row until that tile
row's eight TILE records have left the gradient unit, in cycles in which the scheduler reads the row store, and at
a frame start until the scheduler has taken up the frame that it ends.

East port, records
------------------

``res_data`` carries one record per transfer. Once ``res_valid`` is high, ``res_data`` and ``res_valid`` hold
until the record is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - ``[63:60]``
     - kind
     - fields
   * - 1
     - VECTOR
     - ``[59:56]`` frame, ``[55:51]`` by, ``[50:45]`` bx, ``[44:39]`` dx (signed), ``[38:34]`` dy (signed),
       ``[33:20]`` SAD, ``[19:0]`` 0
   * - 2
     - ROW_MEAN
     - ``[59:56]`` frame, ``[55:51]`` by, ``[50:41]`` mean dx (signed, 1/16 pixel), ``[40:32]`` mean dy (signed,
       1/16 pixel), ``[31:0]`` timestamp of row ``4*by`` of the current frame
   * - 3
     - TILE
     - ``[59:56]`` frame, ``[55:53]`` tile row, ``[52:50]`` tile column, ``[49:26]`` 0, ``[25:0]`` energy

* ``frame`` is the 4 least significant bits of the number of frames started since core reset. The first frame
  after reset is 0.
* VECTOR records come in block order, one per block of each searched block row. TILE records come in tile-row
  order, columns 0 to 7.
* Records of one kind keep that order. The order between kinds is free, except that a ROW_MEAN record is always
  sent after the 59th VECTOR record of its row.
* Kinds disabled in CTRL are dropped before the east port. The search and the gradient unit run as usual.

Broadcast link
--------------

One data bus (``bcast_data``, ``bcast_kind``, ``bcast_addr``) serves all four partitions, with one
``bcast_valid`` and one ``bcast_ready`` per partition. A beat is driven with the valid of each addressed
partition high. Each addressed partition takes it on its ``bcast_valid`` and ``bcast_ready``. The top drops the
valid of a partition that has taken the beat and holds the beat until all addressed partitions have taken it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - kind
     - to
     - ``bcast_addr``
     - ``bcast_data``
   * - 0 CUR
     - all four
     - ``[2:0]`` row ``r``
     - current block row ``r``, pixel ``i`` in ``[8i+7:8i]``
   * - 1 START
     - one
     - 0
     - ``[7:0]`` x0, ``[12:8]`` dy_base (signed, ``8p-16``), ``[19:16]`` slot_base = ``(y0 + dy_base) mod 16``,
       ``[31:24]`` dy_mask (bit ``j`` set when 0 <= ``y0 + dy_base + j`` <= 127), other bits 0
   * - 2 BAND
     - one
     - ``[8:5]`` slot ``n mod 16``, ``[4:0]`` word ``w``
     - pixels ``8w`` to ``8w+7`` of reference row ``n``, written to bank ``w mod 4`` at address
       ``slot*8 + w div 4``

For block ``k`` the top sends CUR for rows 0 to 7, then START to partitions 0 to 3, then the BAND writes that
block ``k`` frees. A START closes the block whose CUR beats came before it. The first block of a frame is preceded
by the full band load, which is sent only after all results of the previous frame have returned.

Result word
-----------

One word per block, in block order.

=========== ================================================================
bits        field
=========== ================================================================
``[13:0]``  SAD
``[19:14]`` ``dxo = dx + 32``
``[22:20]`` ``j``, the local dy (``dy = dy_base + j``)
``[23]``    none: no valid candidate in this partition
``[29:24]`` ``l1 = |dx| + |dy|`` with the global dy
``[31:30]`` 0
=========== ================================================================

When ``none`` is 1 all other fields are 0.

AHB-Lite registers
------------------

A transfer starts when ``ahb_sel`` and ``ahb_ready`` are high and ``ahb_trans`` is NONSEQ or SEQ. Every access
is a 32-bit access to the word at ``ahb_addr`` (word aligned). Transfers complete without wait states, except
after an AHB reset as described in the specification, so a testbench should follow ``ahb_readyout`` and not count
cycles. All responses are OKAY. Addresses not listed read 0 and ignore writes, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 56 14

   * - addr
     - name
     - access
     - fields
     - reset
   * - 0x00
     - CTRL
     - RW
     - ``[0]`` vectors_enable (VECTOR and ROW_MEAN records), ``[1]`` tiles_enable (TILE records)
     - 0x0000_0003
   * - 0x04
     - THRESHOLD
     - RW
     - ``[5:0]`` sensor threshold
     - 0x0000_0020
   * - 0x08
     - TEMP
     - RO
     - ``[9:0]`` last temperature code, ``[16]`` valid (a code was captured since AHB reset)
     - 0
   * - 0x0C
     - ALARM
     - RO
     - ``[0]`` alarm level, ``[31:16]`` alarm rises since core reset, saturating
     - 0
   * - 0x10
     - FRAMES
     - RO
     - ``[15:0]`` frames started since core reset (wraps), ``[31:16]`` input errors since core reset, saturating
     - 0
   * - 0x14
     - IRQ_STATUS
     - W1C
     - ``[0]`` input_error, ``[1]`` alarm_rise, ``[2]`` frame_done (set at each frame start, which ends the
       previous frame)
     - 0
   * - 0x18
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS
     - 0
   * - 0x1C
     - ID
     - RO
     - 0x4D53_0100
     - 0x4D53_0100

* A CTRL or THRESHOLD write reaches the core within 20 ``hclk`` cycles. ``threshold`` at the sensor then equals
  the register.
* During a core reset alone ``threshold`` is the reset value 0x20, and within 20 ``hclk`` cycles of the release it
  equals the register again, with no other value in between unless THRESHOLD was written in the last 20 ``hclk``
  cycles before the release.
* ALARM, FRAMES and the IRQ_STATUS event bits show an event within 20 ``hclk`` cycles of the ``clk`` edge at
  which the west port accepts the beat that causes it, or at which the alarm changes at the sensor. After a core
  reset alone ALARM and FRAMES read 0 again within 20 ``hclk`` cycles of its release, and after an AHB reset alone
  they read the core's values again.
* TEMP is captured within three ``hclk`` edges of a ``temp_valid`` toggle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - resource
     - requests in the same cycle
     - outcome
   * - IRQ_STATUS bit
     - AHB write of 1 (clear) and a new event on that bit
     - The event wins and the bit stays set. Other bits of the same write are cleared.
   * - ALARM, FRAMES, TEMP
     - AHB read and an update from the core or the temperature capture
     - The read returns either the old or the new value. The order is free, and a testbench must accept both.
   * - ALARM, FRAMES, TEMP, ID
     - AHB write
     - Ignored.
   * - CTRL, THRESHOLD
     - AHB write while the config loop carries the previous value
     - The previous value is delivered first and the new one on the next pass, within the 20 cycles above.
       Records already past the formatter when CTRL changes are still sent, so a testbench changes CTRL between
       frames or accepts either outcome for records in flight.
   * - AHB data phase
     - an address phase accepted while the registers are still in reset
     - Wait states until the registers are released, then the transfer completes normally.
   * - reference band word
     - BAND write and search read of the same word
     - Cannot happen. The acceptance rule holds each BAND write until no block in progress or waiting reads
       the old word.
   * - reference band bank
     - BAND write and search read of different words
     - Both proceed (1R1W bank).
   * - frame ring macro
     - write of the input stream and read by the scheduler
     - The write goes first and the read waits one cycle. Different macros proceed in parallel.
   * - row store buffer read port
     - scheduler read of a current-block row and gradient read
     - The scheduler goes first and the gradient read waits. Input may stall as a result but loses no beat.
   * - row store buffer
     - input write and a read of another slot
     - Both proceed (1R1W buffer).
   * - block registers
     - CUR beats of block ``k+1`` while block ``k`` is searched
     - They go to the register that is not in use.
   * - partition link
     - any beat after START of block ``k`` and before block ``k`` has begun
     - Held (``bcast_ready`` low), also while the array clock is stopped.
   * - broadcast bus
     - partitions ready at different times for one beat
     - The beat stays on the bus until all addressed partitions have taken it.
   * - partition result
     - a finished result while the link output register is full, or the array clock is stopped
     - It waits in the holding register and moves only in a cycle with an array edge. It is not sent twice.
       A second finished result stalls the array at the next block boundary.
   * - east port
     - a result from the merge while ``res_ready`` is low and the skid buffer is full
     - Backpressure: ``rslt_ready`` falls, and each partition stalls at its next block boundary once it holds
       two results.
   * - east port
     - VECTOR, ROW_MEAN and TILE records ready together
     - The order between kinds is free, except that a ROW_MEAN record is always sent after the 59th VECTOR
       record of its row. Within a kind the order is fixed.
