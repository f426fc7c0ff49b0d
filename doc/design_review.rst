Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. A second review of the revised plan followed, on resets,
crossings, the clock stop and the IR run. Every fault they could show is listed below with its fix. The fixes are
part of the specification.

Coverage marked "passes" ran clean at commit ed72976 (the bench runs by ``make sim`` and by ``signoff run
--only bench``, the own tests by their make targets), and that of rows 7, 14, 15 and 16 ran clean again at commit
f89a814, in the sign-off runs of make signoff run 12 (release 1.2.1). Coverage marked "planned" does not exist yet. Bench runs are
``+test=NAME`` runs of ``tb/motion_stats_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A partition that accepts the next block early also applies the BAND writes behind its START. The last
       block of a row (``x0`` = 232) still reads word columns 25 to 29 of the oldest rows for 192 cycles, so it
       mixes old and new rows. Within a row, word 4 is read by ``x0`` = 68 and freed by ``x0`` = 72.
     - serious
     - After START of block ``k`` the partition accepts nothing until block ``k`` has begun.
     - ``make model`` and ``make model-bad`` (pass), ``workload`` with each block compared to the reference
       model, ``x0`` = 232 included (passes)
   * - 2
     - With one block register, row ``i`` is read at cycles ``i`` to ``248+i``. Loading the next block after the
       last read adds 8 beats and the link latency, about 264 cycles per block.
     - moderate
     - Two 512-bit block registers. The partition grows to about 88 um a side.
     - ``workload``, ``FIGURE cycles_per_block`` = 64 per column group: 384 at ``C`` = 12, 256 at ``C`` = 16
       (``make sim-c16``) (passes)
   * - 3
     - 135 is not a multiple of 12. With rows numbered within a frame, row 4 of the next frame lands in the slot
       of row 124 while block row 31 still reads it, and a stall on "row ``r-12``" does not catch it.
     - moderate
     - A row counter that runs on across frames, and input stalls on slot occupancy.
     - ``frame_change``, block row 31 checked against the model while the next frame streams in (passes)
   * - 4
     - The alarm stops the arrays mid-block and ``rst_n`` alone is pulsed. The array flops see no edge and keep
       the old block, then deliver four results that no block owns.
     - serious
     - ``reset_pending`` on the free clock, cleared by the first array edge after release. The array resets on
       either, and ``bcast_ready`` stays low until it clears.
     - ``alarm_reset``, ``make model``, ``make unit-sim`` (pass)
   * - 5
     - A row of 29 beats shifts the ring stream by 8 pixels for all later frames. An early ``pix_sof`` skips the
       last block row, where the next frame's first band used to be loaded.
     - serious
     - Every row forced to 30 beats at its header, input errors counted with an interrupt, a frame after an early
       end has no reference, and each frame starts with a full band load.
     - ``malformed`` with the ``malformed`` case files (passes)
   * - 6
     - Groups every ``C`` columns need five band words at ``C`` = 19 (offset 7 plus 26 pixels). A ``C`` that does
       not divide 64 compares columns past ``dx`` = +31, and +32 reads back as -32 in six bits.
     - serious
     - Groups every ``min(C, 16)`` columns, ``dx`` above +31 masked, values outside 12 to 20 rejected at
       elaboration.
     - ``make sim-c13``, ``make sim-c20``, ``make unit-sim`` at 12, 13, 16 and 20 (pass)
   * - 7
     - ``pix_ready`` with a plain synchronous reset is still high at the edge where the reset is first seen, and
       that beat is lost. After ``hresetn`` alone an event receiver whose last-seen flop resets to 0 raises a
       false interrupt. After ``rst_n`` alone a threshold sent once is lost while AHB reads back the new value.
     - moderate
     - Port ready and valid flops cleared one edge before the logic behind them. Crossings carry held levels.
       The status receiver holds its acknowledge low in reset, so a snapshot waits for its release. Config is
       sent in a loop that a core reset does not stop, so the core takes the current registers after it.
     - ``reset_core``, ``reset_ahb``, ``reset_ahb_events``, ``alarm_reset`` (pass)
   * - 8
     - At 290 x 223 um the cluster leaves a west part 106 um wide. Three stacked ring macros need 252 um of
       height, and three columns of them leave 6 um for the pin channels and the west logic.
     - serious
     - Ring in two upright columns (three and two) around a 30 um logic channel, west strip for the port, row
       store and gradient unit, die 345 x 265 um.
     - top routed to GDS with no overflow at global route (route run 7), ``make check-floorplan`` (partition),
       ``make check-targets`` (channels 11.91 um)
   * - 9
     - ``C`` = 12 gives 384 cycles per block and ``C`` = 13 to 15 give 320. Values above 16 give 256 but only
       repeat candidates.
     - moderate
     - No change. The accepted range stands at 64 cycles per column group. ``C`` is chosen within 12 to 16 by the
       cell count at first synthesis, and never above 16. The first synthesis gave 34,920 cells at 16 and 29,033
       at 12 against 22,000 planned, so ``C`` is 12 (384 cycles per block).
     - sign-off goal ``cycles_per_column_group`` <= 64 (bench figure 384 / 6), the partition sizing record in
       ``runs/`` (passes)
   * - 10
     - An AHB transfer in the first cycle after ``hresetn`` rises is accepted on ``ahb_ready``, which the slave
       of the previous data phase drives, while the register logic is still in reset. It completes and is lost.
     - serious
     - ``ahb_readyout`` high when idle and in reset. The front end uses ``hresetn`` directly and is live from the
       first ``hclk`` edge after release. Wait states until the registers are released.
     - ``reset_ahb`` (passes)
   * - 11
     - The array clock stops while a finished result is flagged. The running link takes it, and takes it again
       at the next cycle because the flag stays high. A result from before a core reset can also leave after it.
     - serious
     - Every transfer between link side and array completes only in a cycle with an array edge. Result transfers
       are blocked while ``reset_pending`` is set.
     - ``alarm`` with a series of 93 stops on a scene that has best matches in every partition (before commit
       1ca76bb it used a scene in which partition 3 never won, and a partition clock left running through a stop
       went unseen), ``alarm_reset``, ``make model`` and the partition unit bench ``make unit-sim`` (pass)
   * - 12
     - An asynchronous reset assertion reaches synchronous logic and the ISP and DMA ports at an arbitrary time,
       so ``ready`` and ``valid`` change mid-cycle.
     - serious
     - Both edges of each reset are synchronized. Port ready and valid flops are cleared first and the logic
       behind them one cycle later. Ready rises only after that logic is released.
     - ``reset_core`` (passes)
   * - 13
     - The top's IR run has no load for the partitions, which were planned at 88,000 of the 102,000 cells and
       hold 16 SRAMs (24 mW). As built they place 130,376 of 165,058 cells (partition route run 8, top route
       run 16 after its Vt ECO). The measured top drop means little.
     - serious
     - The top's IR run loads each partition's M6 supply pins with its measured power (cells plus 6 mW of SRAM),
       and the summed drop is checked against 3%.
     - top IR run with the partitions' own power: on route run 9, 1.32% (VDD) and 1.34% (VSS) at the top and
       2.18% at most summed by ``make ir-sum`` (pass); route run 7's grid had 6.55% and 7.41%
   * - 14
     - A reset of the sending side alone of a clock crossing changes the request level, and the receiver sees an
       event that never happened.
     - moderate
     - Four-phase request and acknowledge. A receiver takes one word for each request, and its acknowledge
       follows the synchronized request one edge later. The status receiver's acknowledge is held low in its
       reset and the config receiver's is not. A sender's reset lowers the request, which takes nothing, and
       senders wait for the acknowledge to fall.
     - ``reset_core``, ``reset_ahb`` with no false interrupt, ``reset_ahb_events``, ``status_events``,
       ``alarm_reset`` (pass),
       signoff's crossings on the routed top (11 schemes, pass), ``crossing_word_settled`` in ``make
       exceptions`` (pass)
   * - 15
     - A receiver acknowledged every request while in reset, so the status snapshots sent while ``hresetn`` alone
       was low were dropped, and input errors, frame starts and alarm rises in that time never set IRQ_STATUS. A
       snapshot also flagged the events of its load cycle, which its counts took in only at the next pass, and
       could carry the alarm level one rise ahead of its count.
     - moderate
     - The status receiver's acknowledge is held low in its reset, so a snapshot waits and is taken after the
       release. A snapshot carries the flags of the events that its counts include, and the alarm level that
       goes with its count.
     - ``reset_ahb_events``, ``status_events`` (pass; both fail on the crossing as it was before commit e353325)
   * - 16
     - With the config receiver's acknowledge also held low in reset, the ``hclk`` sender stopped at the word
       that it had loaded as a core reset began, and never loaded a CTRL or THRESHOLD write made during the
       reset. After the release the core took that old word for one handshake, so a THRESHOLD that had been
       below the droop code raised a false alarm rise and interrupt and stopped the arrays.
     - moderate
     - The config receiver acknowledges in reset as well, so the loop goes on through a core reset and the word
       in flight at the release is at most one handshake old. The status receiver keeps its repair.
     - ``alarm_reset`` with THRESHOLD written during core resets on both sides of the droop code (pass; fails on
       the RTL of release 1.2)

Checked and found sound
-----------------------

Frame and block counts, ring capacity, row store capacity, band geometry, link load, the SAD width, the alarm
count and its hop timing, the threshold setup, the port budgets, the partition area, the sensor halo against the
partition's corner blockage, the track count at the channel crossing, the IR split and the VDDS resistance. The
figures are derived in the specification, section Sizes and margins.
