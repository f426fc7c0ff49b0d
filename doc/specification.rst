Motion and sharpness statistics engine
======================================

The engine takes decimated luma from the ISP's downscaler and produces three statistics for the stats DMA: one
motion vector per 8x8 block, the mean vector of each block row with the capture timestamp of that row (for gyro
fusion), and the gradient energy of each tile of an 8x8 grid. It keeps the previous frame on chip and searches it
in full for each block of the current frame. The SoC carries two engines, one per ISP pipe, and the block is
hardened once and placed twice.

The design has two levels. The top, ``motion_stats``, holds the ports, the frame store, the gradient unit, the
block scheduler, result merging, the AHB-Lite registers and the droop and temperature sensor. Four copies of one
hardened partition, ``sad_partition`` (instances ``u_sad0`` to ``u_sad3``), do the block search. The kit is ASAP7.
Timing figures are at the SS corner (0.63 V, 100 C) unless stated otherwise.

Function
--------

Frame geometry and search
^^^^^^^^^^^^^^^^^^^^^^^^^

* A frame is 240 x 135 pixels of 8-bit luma. Each row arrives as one header beat and 30 pixel beats of 8 pixels.
* Blocks are 8x8 on a 4-pixel grid. There are 59 block columns (``x0`` = 0 to 232, ``bx`` = ``x0``/4) and 32 block
  rows (``y0`` = 0 to 124, ``by`` = ``y0``/4), 1,888 blocks per frame.
* Every block is compared against the previous frame at all offsets ``dx`` = -32 to +31 and ``dy`` = -16 to +15.
  A candidate is compared only if its whole window lies inside the previous frame, that is
  0 <= ``x0+dx`` <= 232 and 0 <= ``y0+dy`` <= 127. Because the candidate (0, 0) always qualifies, each
  block of a searched block row gives a vector.
* The cost of a candidate is its SAD, the sum of ``|cur - ref|`` over the 64 pixel pairs.
* Partition ``p`` owns ``dy`` = ``8p-16`` to ``8p-9``. Its local offset ``j`` runs from 0 to 7, with
  ``dy = dy_base + j`` and ``dy_base = 8p-16``.

A vector points from the current block to its best match in the previous frame. Content that moves by (+3, -2)
between frames gives the vector (-3, +2).

Tie rule
^^^^^^^^

Each candidate gets the 31-bit key ``{sad[13:0], l1[5:0], dyo[4:0], dxo[5:0]}``, with ``l1 = |dx| + |dy|``,
``dyo = dy + 16`` and ``dxo = dx + 32``. The best candidate has the smallest key in unsigned comparison. That is the
smallest SAD, then the smallest ``|dx| + |dy|``, then the smallest ``dy``, then the smallest ``dx``. A masked
candidate cannot be chosen. The partition returns its best key and the top takes the smallest of the four partition
results with the same order. Because keys are unique, the result equals the best over the full 64 x 32 search and
does not depend on the sizing parameter ``SAD_COLUMNS``.

Frames without a reference
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first frame after a core reset has no reference, and neither has a frame whose predecessor ended early. Such a
frame gives no VECTOR and no ROW_MEAN records. Its TILE records are produced as usual, and it becomes the reference
of the next frame if it completes. The record counter ``frame`` counts frames started since core reset, from 0.

Searched block rows
^^^^^^^^^^^^^^^^^^^

Block row ``by`` of a frame with a reference is searched once the frame has at least ``4*by+8`` rows. When a
frame ends early, the block rows that it did not reach are skipped. The ROW_MEAN record of a block row follows its
59th vector. The mean of ``dx`` (and likewise ``dy``) is ``(sum * 17772 + 32768) >>> 16`` in sixteenths of a
pixel, where ``sum`` is the sum over the 59 vectors and 17772 is round(65536 * 16 / 59). The record carries the
timestamp of row ``4*by`` of the current frame.

Gradient energy
^^^^^^^^^^^^^^^

For each pixel with 1 <= ``x`` <= 238 and 1 <= ``y`` <= 133 the unit forms ``gx = p[y][x+1] - p[y][x-1]`` and
``gy = p[y+1][x] - p[y-1][x]`` and adds ``gx^2 + gy^2`` to its tile. Tiles are 30 pixels wide and 17 rows high
(column ``x div 30``, row ``y div 17``, the last tile row has 16 rows). Border pixels add nothing. Row ``y`` is
processed once row ``y+1`` is complete. Tile row ``t`` is therefore reported (columns 0 to 7) once the frame has
``min(17t+16, 133) + 2`` rows. A frame that ends early reports only its completed tile rows, and the accumulators
clear at each frame start.

Malformed input
^^^^^^^^^^^^^^^

A row that is too short or too long would shift the continuous pixel stream in the frame ring, and all later
reference rows would be read off by that amount. We therefore force each row to exactly 30 pixel beats at its
header and count each repair as an input error. The error count and the input error interrupt are in the
interface document.

* A header that arrives after fewer than 30 pixel beats pads the previous row with its last pixel (pixel 7 of its
  last beat, or 0 when the row had no pixel beat). ``pix_ready`` is held low while the padding is written. This
  is one error. The padded row is complete before the header is judged. It therefore belongs to its frame and counts
  for the block-row and tile-row rules.
* Pixel beats after the 30th and before the next header are dropped, with one error for the row however many beats
  there are. A missing header therefore appears as extra beats, and the frame is one row short.
* Rows are counted per frame by accepted headers. A header with ``pix_sof`` starts a new frame and advances the
  frame counter. If the previous frame had fewer than 135 rows, it ended early. That is one more error, and the new
  frame has no reference. A header that pads a short row and also ends a frame early counts two errors.
* A header without ``pix_sof`` when no frame is open (after reset) or after the 135th row is dropped with its
  beats. That is one error per row.
* Pixel beats after core reset and before any header are dropped, with one error in all.
* ``pix_sof`` on a beat without ``pix_sol`` is ignored, and the beat is an ordinary pixel beat.

Two levels and their data flow
------------------------------

Top, ``motion_stats``
^^^^^^^^^^^^^^^^^^^^^

Data flows from west to east.

#. West port. A two-entry skid buffer with capture flops at the west pins and ``pix_ready`` straight from a flop.
   One more register stage follows before the bus fans out, because only 286 ps of the cycle remain at the pins
   (see Sizes and margins).
#. Row normalization, as described under Malformed input.
#. Row store. Three ``fakeregfile_128x64`` (1R1W) buffers hold 12 rows of the current frame, 30 words a row. Rows
   are numbered by a counter that runs on across frames, because 135 is not a multiple of 12. Row ``n`` goes to
   buffer ``n mod 3``, slot ``(n div 3) mod 4``. Because three consecutive rows are in three different buffers,
   the gradient unit can read rows ``y-1`` and ``y`` while row ``y+1`` is written. Input stalls while the slot
   that it would write still holds a row that the current block row or the gradient window needs. Each row keeps
   its capture timestamp with it.
#. Gradient unit, as described under Gradient energy.
#. Frame ring. Five ``fakeram7_256x256`` macros form one ring of 1,275 words of 32 pixels. It is written as a
   continuous pixel stream, and rows and frames need not start on a word. It holds the previous frame while the
   current one lands. A previous-frame row is freed once no block row still searches it, that is, when its number
   is below ``y0-16`` of the block row in progress.
#. Block scheduler. It reads reference rows from the ring and current-block rows from the row store, and sends
   both to the partitions on the broadcast link.
#. Result merge. The 4-way minimum of the partition keys gives the block's vector. The row mean and its timestamp
   follow, and the records are formatted for the east port, which has its own skid buffer.
#. AHB-Lite registers on ``hclk``, with crossings to ``clk`` (see Clock-domain crossings).

Partition, ``sad_partition``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Reference band. Four ``fakeregfile_128x64`` banks hold 16 row slots of 32 word columns (8 pixels a word, 30
  used). Reference row ``n`` sits in slot ``n mod 16``, and word column ``w`` in bank ``w mod 4`` at address
  ``slot*8 + w div 4``. The pixels of one reference segment (at most four consecutive words) therefore come from
  four different banks in one cycle. This follows the banked search-window cache of the reference design (Zhang
  et al., "Low-Power Motion Estimation Processor with 3D Stacked Memory", section 2.2, ME Processor
  Architecture), cut down to four banks. Its die stacking does not apply here.
* Block registers. The current block (8 rows of 8 pixels) arrives as 8 link beats into one of two 512-bit
  registers. The next block lands in the other register while the current one is searched, and blocks follow each
  other without a gap.
* Search order. Each cycle the array matches one block row against ``C`` candidate columns at one ``dy``. ``C``
  is ``SAD_COLUMNS`` in ``ms_pkg``, 12 in this design: the first synthesis gave 34,920 cells at 16 against the
  planned 22,000, and the design review's sizing finding then sets ``C`` to the value within 12 to 16 that comes
  nearest (29,033 cells at 12). A column group takes 64 cycles (8 values of ``j`` times 8 rows), and the groups
  run one after the other. Column group ``g`` starts at ``dx = -32 + g*min(C, 16)``. Candidates above ``dx = +31``
  and those that leave the frame are masked.
* Result. One 32-bit word per block with the best key's fields and a flag for no valid candidate (all eight
  ``dy`` outside the frame).

The search pipeline, in order:

#. Address cycle. The four band addresses and the block-register row are selected. A block has begun once its
   first address cycle is done.
#. Bank read. The macro output (218 ps after the clock, or 240 ps with the 10% derate that we apply to the
   typical-only SRAM view) goes straight into a capture register, so the macro and its wire stay out of the next
   cycle.
#. Bank rotation and byte alignment of the ``C+7`` pixels into the difference-array input register.
#. ``8C`` absolute differences and the first adder-tree stage, then the second adder-tree stage.
#. Accumulation over the 8 rows of one ``dy``.
#. ``C``-way minimum of the keys in two stages, then the running minimum over groups and ``dy``.

Band replacement and the link protocol
--------------------------------------

Each block costs the broadcast link 8 CUR beats (to all four partitions), 4 START beats (one per partition) and
the BAND writes that the block frees. The band of partition ``p`` for block row ``by`` is rows ``R`` to ``R+14``
with ``R = y0 + dy_base``. Moving to ``by+1`` needs rows ``R+15`` to ``R+18`` (those inside 0 to 134). Row
``R+15`` goes to the spare slot, and the other three replace rows ``R`` to ``R+2``. Word ``w`` of the four new
rows is sent after the START of block (``by``, ``x0 = 8w+40``) for ``w`` = 0 to 24, and after the START of the
first block of ``by+1`` for ``w`` = 25 to 29. A word column is free once the block in progress no longer reaches
it (left of ``x0-32``). The new rows are thus written behind the search.

Acceptance rule
^^^^^^^^^^^^^^^

After accepting START of block ``k``, a partition accepts nothing more until block ``k`` has begun. Block ``k``
begins in the first address cycle after the last address cycle of block ``k-1`` (its last band read and last
block-register read). Until then ``bcast_ready`` is low.

* BAND beats are written to their bank at once, on the free clock.
* CUR beats go into the block register that is not in use. A register is in use from its START until its block's
  last address cycle. Because the array carries each block row down the pipeline, the register is free as soon as
  that cycle is done.

We need the rule because a partition that accepts early (to load the next block's pixels) would otherwise apply
the BAND writes that follow START ``k`` while block ``k-1`` is still reading those words. The last block of each
row (``x0`` = 232) reads word columns 25 to 29 of the oldest rows for its first 192 cycles, and the first block of
the next row frees those columns. The same happens within a row, for example word 4 is last read by
``x0`` = 68 and freed by ``x0`` = 72. Holding the whole link at START is simpler than tracking which words may be
written, and it costs nothing, because the block registers let CUR beats for block ``k+1`` in as soon as block
``k`` has begun.

The protocol is model-checked (``make model``) at a reduced size. The model, what it covers and what it leaves
out are described in the band protocol document.

Frame start
^^^^^^^^^^^

Each frame with a reference starts with a full band load. The top waits until all results of the previous frame
are back, then sends each partition all in-frame rows of its first band (all 30 words), and only then the CUR
beats of the first block. The first plan loaded the next frame's first band during the last block row and used a
full load only after a frame that ended early. We now load it in full each time. The band at a frame start then
does not depend on how the previous frame ended, the protocol has one case fewer, and the cost is small
(1,110 beats once per frame, against 483,328 search cycles).

Clock stop and reset pending
----------------------------

The sensor's alarm stops the array clocks of all four partitions through exactly three flops:

* The sensor launches ``alarm`` at edge N.
* A top flop beside the sensor takes it at N+1.
* A second top flop, which drives the four ``array_stop`` ports, takes it at N+2.
* ``stop_q`` at each partition port takes it at N+3 and drives the enable of the array's clock gate, so edge N+4
  is the first suppressed array edge.

Release takes the same path. When the alarm falls at N, the first array edge is N+4. No stage can be added,
so the routes of the stop nets around the sensor must fit one cycle (see Sizes and margins). The three flops have
no reset and follow the alarm at each edge. The alarm is thus obeyed during and after a core reset. During the
reset the sensor compares with the reset value of THRESHOLD.

Inside the partition, ``array_edge`` is high in a cycle at whose end the array clock has an edge (``stop_q`` low,
or ``scan_en`` high). The link side keeps the free clock while the array is stopped and backpressures through
``bcast_ready``.

* Every transfer between the link side and the array, in either direction, completes only in a cycle with
  ``array_edge`` high, so both sides act on the same edge. Otherwise a result flag that stays high across a stop
  would be taken twice by the running link.
* A finished result moves from the running minimum to the holding register and on to the link's output register
  (``rslt_data``) without waiting for a following block, so the last block of a frame also returns. Block ``k+1``
  begins only when the holding register is empty and, while an earlier result is still in the pipeline, the output
  register is empty too. The holding register alone is not enough: with the east port stalled for more than one
  block, a third result would arrive with both registers full and be lost. A stall at the east port thus stalls
  the array only at block boundaries, and in steady state blocks still follow every ``64*G`` cycles.
* ``reset_pending`` is a flop on the free clock. It is set while ``rst_n`` is low and cleared at the first array
  edge with ``rst_n`` high. The array is reset by ``rst_n`` low or ``reset_pending``. A core reset during a stop
  therefore still reaches the array flops, which have synchronous reset and see no edge while stopped.
  ``bcast_ready`` stays low and result transfers are blocked while ``reset_pending`` is set. No result of a block
  from before the reset can then leave.

Clocks
------

=========== ========= ================================ ==============
clock       port      functional mode                  shift mode
=========== ========= ================================ ==============
core        ``clk``   1.125 GHz (888.9 ps)             200 MHz
AHB fabric  ``hclk``  400 MHz, asynchronous to ``clk`` 200 MHz
=========== ========= ================================ ==============

The sensor is clocked by ``clk``. Each partition gates the array clock from ``clk`` with an ICG cell behind
``ms_clock_gate``. The link side of the partition runs on the free clock.

Resets
------

``rst_n`` is the core reset and ``hresetn`` the AHB reset. The kit's scan flops have no reset pin. All flops
therefore use synchronous reset, and each reset reaches its logic through synchronizers.

* Core. ``rst_n`` goes through a two-flop synchronizer (``ms_reset_sync``) for both edges. Its output
  ``rst_port_n`` clears the west and east port flops (``pix_ready``, ``res_valid``). One more flop gives
  ``rst_core_n``, which clears all other core logic and is the partitions' ``rst_n``. The ports thus go low one
  edge before the logic behind them is reset, and ``pix_ready`` rises only after that logic is released.
* AHB. The front end (address-phase capture and ``ahb_readyout``) uses ``hresetn`` directly as a synchronous
  reset. Its deassertion is synchronous to ``hclk`` under the AMBA rules, and the front end is live from the first
  ``hclk`` edge after ``hresetn`` rises. The registers take ``hresetn`` through a two-flop synchronizer. A
  transfer whose address phase is accepted while they are still in reset gets wait states until they are released
  and then completes normally.

The plan asserted both resets asynchronously. We synchronize both edges, because an asynchronous assertion
reaches synchronous logic and the ISP and DMA ports at an arbitrary time, and ``ready`` and ``valid`` could then
change mid-cycle.

What each reset clears when it is asserted alone:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - logic
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - west and east port flops
     - cleared by ``rst_port_n``
     - kept
   * - input, row store, ring and gradient pointers, counters, scheduler, merge, east skid buffer
     - cleared by ``rst_core_n``; the next frame has no reference
     - kept
   * - partitions
     - link side cleared by ``rst_core_n``, array at its next edge through ``reset_pending``
     - kept
   * - alarm-to-stop flops
     - not reset
     - not reset
   * - core copies of CTRL and THRESHOLD
     - register reset values, then the register contents within 20 ``hclk`` cycles of the release. The first
       word after the release may be the one in flight, loaded up to one handshake before it, so a write in
       that time shows its previous value first, as any write may take 20 ``hclk`` cycles to reach the core.
     - kept, then the register reset values once the registers are released
   * - status snapshot (alarm count, frame count, error count, event flags)
     - cleared; ALARM and FRAMES read 0 once the next snapshot arrives
     - kept in the core. A snapshot that the core sends while the registers are in reset waits for their
       release, so ALARM and FRAMES read the core's values again and IRQ_STATUS has the bits of the events
       during the reset within 20 ``hclk`` cycles of the release. An event less than 20 ``hclk`` cycles before
       ``hresetn`` is asserted may set its bit after the release or be cleared by the reset.
   * - AHB front end
     - kept
     - cleared while ``hresetn`` is low
   * - AHB registers
     - kept
     - cleared to their reset values
   * - SRAM contents
     - not cleared, and not read before being rewritten
     - not cleared

What each port does during and right after a reset. Edges are counted on the clock of that reset, and edge 1 is
the first edge after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - ``rst_n``
     - ``hresetn``
   * - ``pix_ready``
     - Low after edge 3 of the assertion. A beat taken at edge 3 enters the live logic and is then discarded by the
       reset at edge 4. After release it rises at edge 4 at the earliest, so the first beat can be taken at
       edge 5.
     - not affected
   * - ``res_valid``
     - Low after edge 3, and records not yet taken are lost. After release it stays low until the next record.
     - not affected
   * - ``ahb_readyout``
     - not affected
     - High while ``hresetn`` is low. After release, a transfer whose address phase is taken at the first
       ``hclk`` edge gets one wait state, and every later transfer none.
   * - ``ahb_rdata``, ``ahb_resp``
     - not affected
     - ``ahb_resp`` is always OKAY. ``ahb_rdata`` is only valid in a completing read data phase.
   * - ``irq``
     - Not raised by the reset itself. An alarm that a THRESHOLD below its reset value holds can fall during the
       reset, because the sensor sees the reset value, and its return after release counts as a rise and sets
       ``alarm_rise``. Alarm rises after release raise it as usual.
     - Low during reset, and after release until IRQ_ENABLE is written again. Only events that the core counted
       set IRQ_STATUS bits, those during the reset included, so no interrupt is false.
   * - partition ``bcast_ready``, ``rslt_valid``
     - Low while the partition's ``rst_n`` (the top's ``rst_core_n``) is low or ``reset_pending`` is set.
     - not affected

Modes and scan
--------------

The modes are ``func`` and ``shift``. In shift mode both clocks run at 200 MHz and each scan chain stays in one
clock domain. Full scan is used. The clock gates are ICG cells whose test enable is ``scan_en``, and ``scan_en``
therefore also keeps the array clocks running during shift. There are 11 chains at the top ports:

* chains 0 to 7 are the partitions' chains, index ``2p+c`` for chain ``c`` of partition ``p``;
* chains 8 and 9 are the top's ``clk`` domain;
* chain 10 is the ``hclk`` domain.

``scan_mode`` is high for the whole of a scan test and low in functional mode. At the top it holds the sensor's
``alarm`` and ``temp_valid`` at 0, since the sensor is a black box that a tester cannot control; the partition has
no such input and leaves the port unread. The RTL ties ``scan_out`` to 0 except where it connects the partitions.

Scan insertion is the project's own script. It swaps every flop for an SDFH scan flop after synthesis and stitches
the chains by location after global placement, with a port buffer on each ``scan_out``. SDFH has only an inverted
output, so each chain inverts once per flop. No chain ends on a synchronizer's first stage. The only clock gate in
the design is the array gate of each partition, which the alarm stop needs; we did not let synthesis add clock
gates to enable registers. The partition's flow leaves ``scan_en`` free during repair (the functional SDC holds it at
0 only for sign-off), so that the scan enable net is buffered like any other. The top's flow does not do so yet.

Clock-domain crossings
----------------------

Crossings between ``clk`` and ``hclk`` carry held levels with a four-phase request and acknowledge. A sender
loads its word as it raises the request, and waits for the acknowledge to fall before it raises a new one. A
receiver's acknowledge is a flop that follows the synchronized request one edge later. The receiver takes the word
in each cycle out of reset in which it sees the synchronized request high and not yet acknowledged: at the
request's rise, or in its first cycle after a reset for a request that is high and not acknowledged then. The two
receivers differ only in their reset. The status receiver holds its acknowledge low while it is in reset, so a
snapshot sent in that time waits and is taken after the release; a snapshot that it took just before its reset
may be taken once more after it. The config receiver's acknowledge follows the request in reset too, so the
``hclk`` sender goes on loading the current registers through a core reset, and the word in flight at the release
is at most one handshake old. A reset of the sender alone lowers the request, which takes nothing. Neither reset
alone loses a word or creates an event that did not happen.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - crossing
     - direction
     - method
   * - config (CTRL, THRESHOLD)
     - ``hclk`` to ``clk``
     - Sent in a continuous loop with the data held while the request is high, and acknowledged during a core
       reset too. The core has both register values within 20 ``hclk`` cycles of a core reset's release.
   * - status snapshot
     - ``clk`` to ``hclk``
     - Alarm level, alarm count, frame count, error count, and the flags (input error, alarm rise, frame start) of
       the events that these counts include and no earlier snapshot carried, sent in a continuous loop. A
       snapshot's flags and counts thus describe the same events, and its alarm level is taken in the cycle of
       its counts, so a rise shows in the level only once it is counted. The ``hclk`` side ORs the flags into
       IRQ_STATUS at each captured snapshot.
   * - temperature
     - sensor to ``hclk``
     - ``temp_valid`` toggles asynchronously. It passes a two-flop synchronizer, and a toggle captures
       ``temp_code``. The sensor holds the code for far longer than the three ``hclk`` cycles that this takes.
   * - core reset
     - pin to ``clk``
     - ``ms_reset_sync`` for both edges, then one flop (see Resets)
   * - AHB register reset
     - pin to ``hclk``
     - two-flop synchronizer for the registers, direct for the front end

The alarm and ``threshold`` need no crossing, because the sensor runs on ``clk``. SRAMs, clock gates and
synchronizers are used only through their wrappers in ``rtl/``.

Timing exceptions
-----------------

The top's two SDC files hold the same three groups of exceptions, under the headings CORE RESET, CLOCK DOMAIN
CROSSINGS and SENSOR TEMPERATURE CODE. Each group is a ``set_max_delay -ignore_clock_latency`` bound of one period
with ``set_false_path -hold``, one ``clk`` period (888.9 ps) in ``func`` except the sensor's ``hclk`` period, and
5 ns in ``shift``. The partition's SDC files have no path exceptions, only case analysis and, in shift, the copy of
``clk`` on the array gate's output. No multicycle path is used at either level.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - exception
     - ends as timed
     - inside one clock
     - covered by
   * - ``rst_n``
     - input delay on ``clk`` to the first flop of ``u_reset_sync``
     - yes
     - ``core_reset_synchronized``, crossing ``reset/rst_n``
   * - ``clk`` to ``hclk`` and back
     - ``clk`` and ``hclk``
     - no
     - ``crossing_word_settled``, the crossing entries
   * - sensor ``temp_code`` and ``temp_valid``
     - no clock to ``hclk``, and in shift also a gate input with no clock at either end
     - in shift only
     - ``temp_code_settled``, ``temp_valid_held_in_test``

Core reset. We give ``rst_n`` an input delay of 0 on ``clk`` only so that the pin starts the bound, so the timer
sees a path inside ``clk`` although the pin has no timing relation to it. Its only endpoint is the first flop of
``ms_reset_sync``, which has no reset and feeds only the second flop. A hold miss at that flop makes it take the
new level one edge early, which is the same as the pin changing a little earlier, and only moves the reset by one
edge. The bound keeps the pin's wire under one period, so the first flop sees a change by the second edge after
it. ``core_reset_synchronized`` checks in every bench run that the first flop takes ``rst_n`` at the edge of the
change or the next one, that ``rst_port_n`` follows it one edge later and ``rst_core_n`` one edge after that.
The crossing check of sign-off shows in the netlist that the pin reaches nothing else. Scan does not bypass the
synchronizer, whose flops are ordinary scan flops of the ``clk`` chains.

Crossings between ``clk`` and ``hclk``. The two clocks come from separate ports and the SDC relates them only
through these bounds, so no path here lies inside one clock. A sender loads its word in the cycle in which it
raises the request, and the receiver takes the word two of its own edges after it first samples the request. The
bound of one ``clk`` period keeps the skew between the word and its request under one receiving cycle.
``crossing_word_settled``, bound into both ``ms_cross_receive`` instances, checks that the word does not move from
the edge at which the request is first sampled to the edge after the capture.

Sensor temperature code. ``temp_code`` and ``temp_valid`` have no timing arc in the sensor's Liberty, so their
paths start with no clock and end on ``hclk``. The sensor settles the code before it toggles ``temp_valid`` (10 ns
before in the model) and holds it until the next toggle (500 ns later). The capture comes two or three ``hclk``
edges after the toggle, so the code has settled at its flops, within the bound of one ``hclk`` period, before the
toggle has passed the synchronizer, and it needs no hold check. ``temp_code_settled``, bound into ``ms_ahb_regs``,
checks that the code is unchanged from the ``hclk`` edge before the toggle is first sampled to the edge after the
capture. It tests the sensor model, so it holds for the macro only as far as the model matches it.

In shift the bound from ``temp_valid`` also ends at the input of the gate that ``scan_mode`` holds at 0 in front
of the toggle synchronizer. Neither end of that path has a clock, and sign-off's exceptions check counts it as a
false path inside one clock. Nothing from ``temp_valid`` passes the gate in test mode, so there is no hold check to
keep. ``temp_valid_held_in_test`` is a Yosys SAT proof on the RTL that the synchronizer's input is 0 whenever
``scan_mode`` is 1, with the partitions, the SRAMs and the sensor as black boxes. The ``temp_code`` flops take
their scan input while ``scan_en`` is high, so the bound from ``temp_code`` captures nothing in shift.

.. list-table::
   :header-rows: 1
   :widths: 26 22 24 28

   * - check
     - kind
     - bound into or run on
     - bad copy that fails it
   * - ``core_reset_synchronized``
     - assertion
     - ``motion_stats``
     - ``ms_reset_sync`` with one flop
   * - ``crossing_word_settled``
     - assertion
     - ``ms_cross_receive``
     - ``ms_cross_send`` that reloads its word on every edge
   * - ``temp_code_settled``
     - assertion
     - ``ms_ahb_regs``
     - sensor model that moves the code with its toggle
   * - ``temp_valid_held_in_test``
     - SAT proof
     - top RTL
     - ``motion_stats`` without the ``scan_mode`` gate

The assertions are in ``tests/exceptions/exception_checks.sv`` and the proof in
``tests/exceptions/shift_sensor_gate.ys``. ``make exceptions`` runs the twelve bench runs with the assertions bound,
fails unless each assertion was triggered at least once, and runs the proof. ``make exceptions-bad`` builds the
four bad copies under ``build/exceptions/`` and passes only if each one fails on its own check.

Floorplan
---------

Partition
^^^^^^^^^

* A square at 54% starting utilization, 100.449 um a side at ``C`` = 12, fixed at RTL freeze (the plan's 88 um
  assumed 22,000 cells; derived below).
* Link, stop and clock pins sit near one corner, which faces the centre of the top. In the R0 copy this is the
  north-east corner. Clock, reset, stop and the broadcast data are on the north edge (M5), and the broadcast
  control, result link and scan on the east edge (M4), at 0.384 um pitch. The first 5 um of each edge from the
  corner stay free.
* A 4 x 4 um placement blockage in that corner keeps cells out of the sensor's halo.
* The four banks stand upright on the two outer edges (two on the west, two on the south in the R0 copy), with
  their M4 pins facing the array. Memory banks at the periphery, oriented towards the logic, follow the
  processor-die floor plan of the reference design (Zhang et al., section 4.4, Floor Plan of Processor Die).
* Signals and the grid use M1 to M6. The grid has rails on M1 and M2 and straps on M5 and M6, and the supply pins
  are the M6 straps.

Top
^^^

* The die is 362.7 x 278.9 um, a 1.30:1 rectangle (derived below from the measured partition).
* The four partitions form a 2x2 cluster of about 213 um against the east side, with channels of at most 12 um
  (drawn at 11.9 um, since track snapping adds a few nanometres). The copies
  are mirrored (R0 at the south-west, MY at the south-east, MX at the north-west, R180 at the north-east), and all
  four pin corners face the channel crossing.
* The sensor sits at the channel crossing, about 2 um from each of the four partitions, with its pins facing
  west. It has a 4 um cell halo and an M1 to M5 routing blockage over its body. The top routes over it on M6 and
  M7.
* The five ring macros (33.25 x 84 um, pins on one long edge on M4) stand upright in two columns, three and two,
  facing a shared logic channel of about 30 um that holds the ring's read and write logic. A rotated ring macro
  would put its M4 pins on an edge that runs along M4. It is used only if its pin access is shown clean at global
  route first.
* A strip at the west edge holds the pixel port, the three row buffers and the gradient unit. The scheduler and
  merge logic sit between the ring and the cluster. The AHB logic is at the north-west. The east port logic sits
  in the mouth of the horizontal channel.
* Pins: pixels on the west side, results on the east side, AHB, interrupt, clocks and resets on the north side,
  and scan on the south side.

Layers, power and IR drop
^^^^^^^^^^^^^^^^^^^^^^^^^

* Partitions route M1 to M6 and the top routes signals on M1 to M7. The power mesh is on M8 and M9 and reaches
  the partitions' M6 supply pins and the top's straps through via stacks.
* The mesh is fed from a bump map that serves as the voltage sources of the static IR run. One VDD and VSS pair
  stands every 40 um in both directions (VDD bumps at ``x`` = 6.685 to 326.685 um and ``y`` = 16.456 to
  256.456 um, each VSS bump 6 um north-east of its VDD bump), 62 VDD and 63 VSS bumps in all. The map is anchored
  on the sensor, and the VDD bump nearest it becomes the VDDS bump (257.185, 139.456) on the VDDS strap. Each bump
  feeds up to 16 um of its M9 strap, which the IR run models as feed points 4 um apart where the strap runs (five
  for most bumps, fewer at the ends of a strap and one for VDDS).
* VDDS is a separate 0.7 V rail for the sensor. It is never joined to VDD, and it reaches the sensor's M5 pins
  through a separate strap stack. VSS is shared with the core.
* Static IR drop is shared between the levels, because their drops add. The top takes 2% (VDD and VDDS) and each
  partition 1%, which gives the partitions' cells at most 3%.
* Macro power is 5 mW per ``fakeram7_256x256``, 1.5 mW per ``fakeregfile_128x64`` and 0.3 mW for the sensor.
* The top's IR run must load each partition's M6 supply pins with that partition's measured power (its cells plus
  6 mW for its four banks). The partitions were planned at 88,000 of the 102,000 cells and place 130,376 of the
  165,058 as built (see Cells), and they hold 16 of the 24 SRAMs (24 mW), so a top run without them would miss most
  of the current in the mesh. The summed drop from bump to partition cell is then checked against 3%. The reference
  design does the same for its two dies, whose power results go together into one IR run (Zhang et al., section 5.2,
  3D IR-Drop Simulation).

Clock tree
^^^^^^^^^^

* One top tree from the ``clk`` pin, with separate branches for the partition clock pins, the SRAM clock pins, the
  top flops and the sensor.
* The partition branch arrives early by the partition's internal insertion delay. Partition and top flops then
  see the same edge at the link registers.
* The ring and row-buffer clock pins hang on the register tree next to the flops that drive their addresses.
* The sensor's clock pin and the two top alarm flops sit on one short branch to keep the skew of the first
  alarm hop small.
* Inside each partition the array tree hangs below the ICG, and the link side, ``stop_q`` and ``reset_pending``
  are on the free tree. ``stop_q`` sits beside the ICG.
* The ``hclk`` tree is small and local to the north-west.

Sizes and margins
-----------------

Search and throughput
^^^^^^^^^^^^^^^^^^^^^

A block takes 64 cycles per column group. With groups starting every ``min(C, 16)`` columns, there
are ``ceil(64/C)`` groups below 16 and four from 16 up. Values above 16 only repeat candidates and are not used
to reach a cell count. The RTL rejects values outside 12 to 20 at elaboration.

============ ===== ===== ===== ===== ======== ======== ======== ======== ========
``C``        12    13    14    15    16       17       18       19       20
============ ===== ===== ===== ===== ======== ======== ======== ======== ========
group step   12    13    14    15    16       16       16       16       16
groups       6     5     5     5     4        4        4        4        4
cycles/block 384   320   320   320   256      256      256      256      256
============ ===== ===== ===== ===== ======== ======== ======== ======== ========

A group reads ``C+7`` pixels of one reference row, from a start that is a multiple of 4 when the step is 16 and
anywhere in a word otherwise. The worst cases are 7 + 22 = 29 pixels (``C`` = 15) and 4 + 27 = 31 pixels
(``C`` = 20), so a segment always fits four band words, one per bank. Stepping by 19 at ``C`` = 19 would need
7 + 26 = 33 pixels, five words, which is why the step stops at 16. The bench reports ``FIGURE cycles_per_block``
and ``FIGURE column_groups``. At ``C`` = 12 a frame takes 1,888 x 384 = 724,992 cycles (644 us), which still
allows over 1,500 frames a second.

Band
^^^^

16 slots of 32 word columns give 512 words, four banks of 128. A block row reads ``y0+dy_base`` to
``y0+dy_base+14``, 15 rows, and the 16th slot takes the first new row before any old row is free.

Frame ring
^^^^^^^^^^

Five macros of 256 words give 1,280 words of 32 pixels. A row is 7.5 words, so 170 rows (1,275 words) fit.
Block row ``by`` can start once rows up to ``4by+7`` of the current frame have landed. At that moment block row
``by-1`` has freed the previous frame's rows numbered below ``4by-20``. The ring must then hold rows ``4by-20`` to
134 of the previous frame and rows 0 to ``4by+7`` of the current one:

    (155 - 4by) + (4by + 8) = 163 rows, for ``by`` >= 5 (fewer for ``by`` < 5).

This includes the rows up to ``y0+26`` that the next band needs. 163 of 170 rows leaves 7 rows (52 words), so
the input can always land the rows that the next block row waits for. Beyond that, input stalls when the ring is
full.

Row store
^^^^^^^^^

12 rows of 30 words need 360 of the 384 words in three buffers (4 slots of 30 in each 128-word buffer). A block
row holds 8 rows, and the other 4 slots let input run on while it is searched.

Link load
^^^^^^^^^

Per block the link carries 8 CUR beats and 4 START beats. BAND writes add 16 beats (4 rows for each of 4
partitions) after blocks with even ``bx`` from 10 to 58, and 80 beats (5 words) after the first block of a row.
A block row needs 4 x 4 x 30 = 480 BAND beats. The mean is therefore (59 x 12 + 480) / 59 = 20 beats per block
and the peak is 92, against 256 cycles at ``C`` = 16 (384 at ``C`` = 12). The frame-start load is 1,110 beats
(partition 0 has no in-frame rows at ``by`` = 0, partition 1 has 7, partitions 2 and 3 have 15, at 30 words each).

Field widths
^^^^^^^^^^^^

* SAD: 64 x 255 = 16,320 < 2^14, so 14 bits.
* ``l1``: at most 32 + 16 = 48, 6 bits.
* Tile energy: at most 2 x 255^2 x 30 x 17 = 66,325,500 < 2^26, so 26 bits without overflow.
* Row mean: the sums lie within -1,888 to 1,829 for ``dx`` and -944 to 885 for ``dy``, which give -512 to 496
  and -256 to 240 sixteenths, inside 10 and 9 signed bits.

Port margins
^^^^^^^^^^^^

================== ========= ============ =========== =========================================
port               period    external     uncertainty left inside the block
================== ========= ============ =========== =========================================
west (pixels)      888.9 ps  578 ps (65%) 25 ps       286 ps
east (results)     888.9 ps  400 ps       25 ps       464 ps
north (AHB, irq)   2,500 ps  1,250 ps     25 ps       1,225 ps
================== ========= ============ =========== =========================================

At the west port, 286 ps must cover the pin-to-flop wire and setup of the 64-bit capture flops, and the
clock-to-output and wire of ``pix_ready``. The capture flops therefore sit at the pins, and the bus is registered
once more before it fans out to the row buffers, the ring and the gradient unit.

Alarm hop budget
^^^^^^^^^^^^^^^^

Each hop has 888.9 - 25 = 864 ps. We count 75 ps clock-to-output and 35 ps setup for a flop at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - hop
     - fixed part
     - left for wire
   * - sensor to first flop (N to N+1)
     - 320 ps alarm valid time, 35 ps setup
     - 509 ps
   * - first to second flop (N+1 to N+2)
     - 75 ps, 35 ps
     - 754 ps
   * - second flop to ``stop_q`` (N+2 to N+3)
     - 75 ps, 35 ps
     - 754 ps, four branches
   * - ``stop_q`` to ICG enable (N+3 to N+4)
     - 75 ps, about 40 ps ICG setup, up to 150 ps earlier clock at the ICG
     - about 600 ps

The third hop is the long one. Its four branches reach the partitions' pin corners around the sensor's keep-out
(18 x 16 um with the halo), about 40 um each. That takes a few buffers and well under 754 ps. The detours fit the
cycle, and no stage is needed. The threshold path has 864 - 75 - 150 = 639 ps for its wire from the first top flop
to the sensor.

Channel crossing
^^^^^^^^^^^^^^^^

About 230 link nets enter the horizontal channel from the west: the shared broadcast bus (75), the valid and
ready pairs (8), the four result links (136), and the partition clocks and resets. The 12 um channel has about
310 tracks on M2, 250 on M4 and 190 on M6 along its length. Over the sensor's body M1 to M5 are blocked, and the
nets that cross it use M6 and M7.

VDDS
^^^^

The sensor draws at most 0.3 mW from 0.7 V, 0.43 mA. Its 2% share is 14 mV, so the path from the VDDS bump to
the sensor's pins may have up to 33 ohm. A strap stack from M9 to M5 and a short run on M8 and M9 stay far below
that.

Cells
^^^^^

The plan estimated 22,000 cells per partition and 14,000 at the top, about 102,000 in all, of which the four
partitions take 88,000. The specification's size for sign-off is set in the limits files at twice those estimates,
44,000 cells per partition and 28,000 at the top. Sign-off's size check counts the synthesized netlist without
buffers and ties, and passes it up to 1.5 times that size (66,000 and 42,000 cells).

As built, the two levels come to 144,805 cells at synthesis without buffers and ties, and 165,058 standard cells
are placed. The figures are those of the release 1.1 build, make signoff run 6. Synthesis is that run's synthesis
of each level, and final is its routed databases, partition route run 8 and top route run 16 after its Vt ECO.
``scripts/unit_cells.tcl`` (``make unit-cells-LEVEL``) counts both in ``1_synth.odb`` and ``6_final.odb``, and its
totals equal sign-off's figures ``logic_cells``, ``synth_cells`` and ``placed_cells`` in partition sign-off run 12
and top sign-off run 10 (release 1.0) and in top sign-off run 12. Release 1.0's top placed 34,472 cells; the
repair on the partition's pin limits and the Vt ECO of release 1.1 account for the 210 more.
SRAMs, the sensor and the partition instances are not counted. The final counts also leave out taps and end caps,
fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 18 18

   * - level
     - planned
     - synthesis without buffers and ties
     - synthesis
     - final
   * - one partition
     - 22,000
     - 28,992
     - 30,994
     - 32,594
   * - four partitions
     - 88,000
     - 115,968
     - 123,976
     - 130,376
   * - top
     - 14,000
     - 28,837
     - 30,908
     - 34,682
   * - both levels
     - 102,000
     - 144,805
     - 154,884
     - 165,058

Against the specification's size, the partition holds 28,992 of its 44,000 cells (66%) at synthesis and places
32,594. The top is 837 cells (3%) above its 28,000 at synthesis and places 34,682. It passes sign-off's size
check, which allows 42,000 (top sign-off run 10: "28837 cells (at most 42000), buffers and ties aside; 28000
planned"). The limits stay as they are. The final databases also hold 1,697 taps and end caps, 19,057 fill and
18,519 decap cells in each partition, and 9,335, 24,060 and 119,276 at the top.

The plan gave only a total for each level, so the units below are measured against those totals. At final a
unit's count includes the repair and hold buffers placed under its name. The clock tree and the other repair and
hold buffers carry no unit name and are counted with the level's own logic.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - partition unit
     - synthesis
     - of which buffers and ties
     - final
   * - 12 difference columns (``g_column[0]`` to ``g_column[11]``)
     - 14,820
     - 348
     - 14,486
   * - ``u_link``
     - 6,603
     - 740
     - 6,101
   * - ``u_minimum``
     - 5,504
     - 615
     - 5,040
   * - ``u_align``
     - 3,485
     - 273
     - 3,257
   * - bank wrappers (``g_bank[0]`` to ``g_bank[3]``)
     - 4
     - 4
     - 302
   * - partition's own logic (sequencer, array clock gate, ``stop_q``, ``reset_pending``), clock tree, hold
       and repair buffers
     - 578
     - 22
     - 3,408
   * - total
     - 30,994
     - 2,002
     - 32,594

* Difference columns. The array matches one block row against ``C`` = 12 candidate columns each cycle, 96 pixel
  pairs. Each column (``sad_column``) has eight 8-bit absolute differences, two 4-input adds into 10 bits and a
  three-input 14-bit accumulation, with 98 flops (64 difference bits, 20 half-sum bits and the 14-bit sum). A
  column is 1,235 cells at synthesis, so the array alone is two thirds of the planned 22,000. This is why the
  first synthesis at ``C`` = 16 gave 34,920 cells and ``C`` was set to 12 (see Search order).
* Link. ``u_link`` has 1,239 flops: the two 512-bit block registers (1,024), a two-entry buffer of 75-bit link
  beats (150), the start fields and the 32-bit result register. Every cycle it also selects one 64-bit block row
  out of the 16 that the two registers hold.
* Minimum. ``u_minimum`` forms 12 keys of 32 bits each cycle, with ``|dx| + |dy|`` and the frame mask, and
  compares them all pairwise in three groups of four and then once more across the three groups. With the
  running minimum over groups and ``dy`` that is 22 key comparisons a cycle.
* Alignment. ``u_align`` has 600 flops (256 for the bank capture, 152 for the 19-pixel segment and 192 for the
  block-row pipeline) and 152 byte-wide 32-to-1 selections for the rotation.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - top unit
     - synthesis
     - of which buffers and ties
     - final
   * - ``u_gradient``
     - 11,621
     - 575
     - 11,347
   * - ``u_merge``
     - 4,087
     - 235
     - 4,078
   * - ``u_ring``
     - 3,593
     - 293
     - 5,359
   * - ``u_row_store``
     - 3,522
     - 380
     - 3,609
   * - ``u_scheduler``
     - 1,977
     - 172
     - 1,879
   * - ``u_broadcast``
     - 1,779
     - 137
     - 1,739
   * - ``u_east``
     - 1,223
     - 83
     - 1,296
   * - ``u_west``
     - 941
     - 65
     - 1,037
   * - ``u_normalize``
     - 800
     - 49
     - 818
   * - ``u_ahb``
     - 692
     - 52
     - 690
   * - ``u_core_status``
     - 655
     - 26
     - 638
   * - ``u_reset_sync``
     - 4
     - 0
     - 4
   * - top's own logic (alarm flops, ``rst_core_n``), clock tree, hold and repair buffers
     - 14
     - 4
     - 2,188
   * - total
     - 30,908
     - 2,071
     - 34,682

The gradient unit works on each beat in the cycle in which the row store accepts it. The new beat is the bottom row
of its window and the row buffers return the two rows above in the same cycle, so the unit takes eight pixels in
every cycle in which the west port accepts a beat, and each per-pixel operator is built eight times. For one pixel
the RTL has:

* two 8-bit absolute differences (``gx`` and ``gy``);
* two 8-bit squares into 16 bits;
* one 17-bit add of the two squares;
* its share of two 8-input adder trees into 20 bits, because a beat can straddle a tile edge and gives a low and a
  high tile-column sum.

A beat thus needs 16 differences, 16 squares, 8 adds of 17 bits, 14 adds of 20 bits and two 26-bit accumulator
adds, each reading one of the eight tile accumulators. The five pipeline stages and the accumulators hold 992 data
bits (192 for the three captured rows, 32 for the previous beat's edge pixels, 128 differences, 256 squares, 136
pixel energies, 40 for the two sums and 208 for the accumulators), 1,080 flops in all with the control. The unit is
11,621 cells at synthesis, about 1,450 for each of the eight pixel lanes, and 1,646 of them are the XOR, XNOR and
majority cells of its adders and squares. It alone comes to 83% of the top's planned 14,000.

The rest of the top is 19,287 cells at synthesis, which is itself above the plan. The largest parts are the result
merge (608 flops, most of them in the four partition results, the row queue, a four-entry 64-bit record queue and
the two 28-bit products by 17,772 for the row mean), the frame ring's logic (a 192-bit word assembly with the
pending beat, and a five-way 256-bit read selection) and the row store's logic (twelve 32-bit row timestamps and
the selection of the three buffer outputs). At final ``u_ring`` holds 1,766 more cells than at synthesis, from
timing and hold repair.

Partition area
^^^^^^^^^^^^^^

The plan's 22,000 cells with scan and the second block register come to about 3,100 um2. The four banks add
4 x 281 um2 (8.36 x 33.6 um), 4,224 um2 in all. At 54% this needs 7,822 um2, a square of 88.4 um.

The first synthesis at ``C`` = 12 gave 29,033 cells. With scan flops swapped in, the flow's 54% of the cell and
bank area gives a square of 100.6 um. RTL freeze fixed the outline at 100.449 um, which starts at 54.25%
(``make check-targets``).

Die size
^^^^^^^^

* Width: the cluster is 2w + 12 um for a partition of side w. West of it come the west strip with the row
  buffers (28 um and 8.4 um), the two ring columns and their logic channel (33.25 + 30 + 33.25 um), about
  14.5 um between the ring and the cluster and 1.1 um of edge margin, 133.9 + 14.5 + 2w + 12 + 1.1 um in all.
  With w = 88.4 um this is the plan's 345 um; with the measured w = 100.6 um it is 362.7 um.
* Height: the width over 1.3, 278.9 um. A column of three upright ring macros is 252 um, which leaves room for
  the halos and rows, and the cluster keeps about 33 um free to its north and south.
* The die is fixed with the partition outline at RTL freeze.

The first plan (290 x 223 um) left a west part 106 um wide, where three stacked ring macros need 252 um of height
and three columns of them leave 6 um for everything else. The two-column layout above replaces it.
