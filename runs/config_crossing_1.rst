Config crossing: an old CTRL and THRESHOLD word after a core reset
==================================================================

A fault of the ``hclk`` to ``clk`` config crossing in the RTL of release 1.2 (commit f4bfa18), repaired in the
commit that adds this record.

Cause
-----

Release 1.2 made the acknowledge of ``ms_cross_receive`` a flop held low while its side is in reset
(``ack <= rst_n & req``), so that status snapshots sent during an AHB reset wait for the registers' release. Both
crossings use the module. The config crossing's ``clk`` receiver is reset by the core reset, and ``ms_cross_send``
on ``hclk`` loads a new word only when its request and the synchronized acknowledge are both low. Through a core
reset the sender therefore kept the word that it had loaded as the reset began, and loaded no CTRL or THRESHOLD
write made during the reset. After the release the receiver took that word in its first cycle, and the current
registers followed one handshake later.

With the sensor's droop code at 16, a THRESHOLD of 9 before the reset and 16 written during it, the sensor saw 32
(the reset value), then 9 for some twenty ``clk`` cycles, then 16. The alarm rose in that time: ALARM read
0x0001_0000, IRQ_STATUS 0x2 and ``irq`` was high, and the arrays stopped for those cycles.

The receiver now has a parameter ``ACK_IN_RESET``. The config receiver sets it, so its acknowledge follows the
request in reset too and the loop goes on through a core reset; the word in flight at the release is then at most
one handshake old. The status receiver keeps it clear, which is the release 1.2 repair.

Bench run
---------

The ``alarm_reset`` run of ``tb/motion_stats_tb.sv`` now ends with eight core resets on the quiet engine, with
``hresetn`` high. Before each, THRESHOLD is set below or above the droop code (16) and the alarm interrupt is
cleared; the core reset is asserted at an assorted phase, THRESHOLD is written 20 to 40 ``clk`` cycles into it
with a value below or above the droop code, and the reset is released 25 to 60 ``hclk`` cycles after the write.
Each of the four pairings runs twice. For 100 ``hclk`` cycles after the release the run checks every value that
the sensor sees (the reset value 0x20, then the written value, nothing else), then ALARM (one rise with the level
high if the written value is below the droop code, 0 otherwise), IRQ_STATUS and ``irq``. The run stays the
bench's twelfth; sign-off's bench takes no more.

We built the bench with Verilator on the RTL of release 1.2 and on the repair, at ``SAD_COLUMNS`` 12 and 20, and
ran ``alarm_reset`` with ``+seed`` 1 to 4 on each::

    BENCH FAIL alarm_reset ... try 2: sensor threshold 09 4.3 ns after a core reset, THRESHOLD 09 before it and 32
                           written during it
    BENCH FAIL alarm_reset ... AHB read of 0c: expected 00000000 under mask ffffffff, received 00010000
    BENCH FAIL alarm_reset ... AHB read of 14: expected 00000000 under mask ffffffff, received 00000002

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - RTL
     - ``alarm_reset``, 16 runs (4 seeds, 2 sizes)
   * - release 1.2
     - fail in every run: the sensor saw the value from before the reset in 8 of 8 tries, and in the 2 tries
       with THRESHOLD below the droop code before the reset and above it after, ALARM, IRQ_STATUS and ``irq``
       showed a false rise. The frame pair before the resets passed.
   * - repaired
     - pass in every run; the sensor had the written value 7.0 to 8.4 ``hclk`` cycles after the release at most
       (the worst try of each run)

``make sim`` then passed all twelve runs, and ``make exceptions`` and ``make xcheck`` passed, on the repaired RTL.

Not checked
-----------

* A write in the last handshake before the release still reaches the core one handshake after the value that it
  replaced, as the specification states. No run places a write there.
* CTRL crosses in the same word. The run checks only THRESHOLD at the sensor; ``reset_core`` reads CTRL back
  after a core reset.
