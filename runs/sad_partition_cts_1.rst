sad_partition: clock insertion at the port registers
====================================================

The routed partition (run 4, signed off again in runs 5 and 6) clocks its 156 port registers 345 ps after the
``clk`` pin at SS, and the top's tree takes about 500 ps to its own registers so that they meet the copies'
registers. We broke the 345 ps down on ``6_final.odb`` with sign-off's extracted parasitics, one corner a session
(``openroad -threads 4``, the functional SDC, port registers found as ``make check-targets`` finds them). We then
replayed the clock tree and global route stages from the same ``3_place.odb`` in a scratch work folder
(``WORK_HOME`` outside the build, ``NUM_CORES=4``) with changes to ``flow/sad_partition/clock.tcl`` and
``config.mk``. Nothing was routed in detail.

Where the 345 ps goes
---------------------

Every port register is on the free branch. The builder padded that branch to the gated branch, whose mean it
meets within 10 ps. Mean over the 156 port registers, routed, sign-off parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - free branch (port registers)
     - SS
     - FF
     - TT
   * - port drive (the SDC's BUFx4) and the root net to the first buffer
     - 28.9
     - 13.5
     - 18.4
   * - six delay buffers ``delaybuf_26_clk`` to ``delaybuf_31_clk``, BUFx24, with their wire
     - 170.3
     - 102.2
     - 126.7
   * - split buffer ``clkbuf_regs_0_clk`` (fanout 1)
     - 25.7
     - 16.0
     - 19.6
   * - register tree, three BUFx24 levels, with their wire
     - 118.2
     - 78.6
     - 92.7
   * - wire to the flops
     - 1.8
     - 1.9
     - 1.8
   * - total
     - 344.9
     - 212.4
     - 259.1

The padding matches this branch to the 2,248 registers behind the clock gate:

.. list-table::
   :header-rows: 1

   * - gated branch (the target)
     - SS
     - FF
     - TT
   * - port drive and the root net to the write-clock tree root, 80 um away
     - 38.9
     - 23.5
     - 28.2
   * - write-clock tree of the banks, two BUFx24 levels
     - 72.5
     - 42.4
     - 53.2
   * - clock gate ``u_array_gate.u_icg`` (ICGx2)
     - 42.7
     - 22.7
     - 29.7
   * - split buffer ``clkbuf_regs_1_clk`` (fanout 1)
     - 35.3
     - 19.4
     - 25.1
   * - array tree, four BUFx24 levels, with their wire
     - 147.0
     - 95.7
     - 114.2
   * - wire to the flops
     - 1.4
     - 1.5
     - 1.4
   * - total
     - 337.8
     - 205.2
     - 251.8

Item by item:

- Delay chains (170 ps at SS) have no reason of their own. The builder's latency balance inserted them
  (``CTS-0036 inserted 32 delay buffers``), and ``clock.tcl`` then took two off each of three chains.
- The gate sat behind the banks' write-clock tree. The tree builder puts clock gates among the macro sinks ("Cells
  with insertion delay, macros, clock gaters and inverters that drive macros are put in the macro sinks", in
  ``TritonCTS::separateMacroRegSinks``), so the gate shared an H-tree with the four ``wclk`` pins, rooted at the
  banks' centroid. That cost two buffer levels and a long root wire (about 83 ps), and every other branch was padded
  by as much.
- Each net that carries both macros and registers gets a split buffer of fanout one ahead of the register tree
  (25 and 35 ps).
- The gate itself takes 40 ps. It drove the array tree's split buffer and the head of the read-clock chain.
- The SRAM clock pins are not on the port registers' path. The write clocks sat at the ends of chains of eight and
  nine BUFx24 and the read clocks behind three more. They cost the port registers only through the gate, which the
  builder put among them, and through the read-clock chain, which loaded the gate.
- The wire setting is not a cause. With ``set_wire_rc -clock -layer M5`` the same tree reads 365 ps at the tree
  stage, 379 ps at global route (clocks on M4 to M6) and 345 ps extracted.
- Every clock cell was BUFx24, which the builder picks unaided.
- Levels: the free branch has three tree levels plus the split buffer, the gated branch four plus the split
  buffer, the gate and two write-clock levels.
- The SDC's driving cell accounts for about 40 ps of the 345. Timed without drivers the port registers read 305 ps,
  because the BUFx4 model drove the 100 um root net directly, and its slow edge (97 ps at the tree stage) also
  slowed the first delay buffer. The top adds the 345 ps to each copy's pin arrival, where no such driver exists.

Insertion reported by the tree stage
------------------------------------

The tree stage's report (``4_cts_final.rpt`` and the ``cts__clock__skew__setup`` metric) is written before
``POST_CTS_TCL``, on the stock tree and the SDC from placement, and it counts the gate's clock pin as a sink::

   419.94 source latency stop_q$_DFF_P_/CLK ^
  -119.00 target latency u_array_gate.u_icg/CLK ^
   325.94 setup skew

STA on the same database after ``clock.tcl`` reads 365 ps at the port registers (placement parasitics), 379 ps at
global route and 345 ps after routing, with 21 to 47 ps of spread over all registers. The stage's figures say
nothing about the tree that is kept, so we judged at global route with our own STA session.

Fix
---

``clock.tcl`` now edits the built tree before the branch balance:

* A buffer at the ``clk`` pin (``clkbuf_root_clk``) takes every load of the port net, so the port drives one input
  next to it. It drives the free branch's delay chain and a trunk buffer (``clkbuf_trunk_clk``) halfway between the
  gate and the write-clock tree's root, which drives both.
* The two split buffers are removed.
* The read-clock chain moves from the gate's output to the output of the array tree's root.
* The delay chains are then shortened against the gated registers' mean, as before.

``config.mk`` sets ``CTS_BUF_LIST = BUFx16f_ASAP7_75t_L``. The balance then reads::

   before: balance_delay_chains: 1248 sinks from 414.8 to 366.7 ps against 368.2, 2 delay buffers removed
   after:  balance_delay_chains: 1250 sinks from 359.0 to 267.1 ps against 263.2, 5 delay buffers removed

At global route the port registers' path is now the port (6 ps), the root buffer (26 ps), five BUFx16f delay
buffers (128 ps with wire) and three tree levels (120 ps with wire). The gated branch is the root buffer, 23 ps of
wire, the trunk (36 ps), the gate (32 ps) and four tree levels (151 ps). The delay buffers left make up that
difference.

Trials
------

Each trial ran the tree and global route stages from ``3_place.odb``. The replay of the committed scripts wrote a
``4_1_cts.odb`` identical to the build's (same checksum). Port registers' mean arrival at SS:

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage (placement)
     - global route
     - note
   * - committed scripts (replay)
     - 365.4 ps
     - 379.2 ps
     - baseline
   * - gate on the port net, split buffers removed
     - 300.0 ps
     - 313.6 ps
     - gate clock pin 116 ps of slew at TT
   * - with a root buffer at the pin
     - 285.3 ps
     - 301.8 ps
     - gate clock pin 90 ps at TT
   * - the same, BUFx12 tree
     - 287.7 ps
     - 300.8 ps
     - skew 35.5 ps, bank clock pins 121 ps at SS
   * - root, trunk, read clocks on the array root, BUFx24 tree
     - 280.8 ps
     - 296.2 ps
     - skew 51.4 ps, setup +9.3 ps
   * - the same, BUFx16f tree (kept)
     - 266.4 ps
     - 281.9 ps
     - see below

Shorter runs of the tree builder and the edits alone, without repair, compared other choices at the tree stage: a
buffer beside the gate in place of the trunk (2 ps later), the root buffer at its loads' median (the same, but the
port then drives 80 um and reads 42 ps), BUFx12f (4 ps earlier, but 30 ps of leaf slew and 108 ps at the banks'
clock pins at SS), clusters of 40 sinks over 60 um (three array levels, but no earlier and 45 ps of leaf slew) and
no dummy loads (2.4 ps earlier).

Results at global route
-----------------------

Replay against the kept change, global-route parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - port registers' insertion, SS / FF / TT
     - 379.2 / 231.9 / 283.8 ps
     - 281.9 / 183.1 / 217.9 ps
   * - port registers' spread, SS / FF / TT
     - 24.9 / 22.2 / 23.3 ps
     - 27.7 / 26.7 / 26.9 ps
   * - spread over all registers, SS / FF / TT
     - 47.4 / 44.4 / 45.1 ps
     - 38.9 / 41.3 / 40.0 ps
   * - worst clock slew at register and gate clock pins, TT
     - 27.0 ps
     - 24.6 ps
   * - worst slew at the banks' clock pins, TT
     - 105.8 ps
     - 107.1 ps
   * - setup WNS at SS (endpoints under 20 ps)
     - +12.2 ps (16)
     - +11.8 ps (5)
   * - hold WNS at FF
     - +15.0 ps
     - +15.0 ps
   * - gate enable setup at SS
     - +355.9 ps
     - +416.5 ps
   * - hold buffers, tree stage and global route
     - 1,456 and 199
     - 1,217 and 227
   * - clock cells and their area
     - 448, 143.4 um2
     - 441, 105.9 um2
   * - cell area at global route
     - 5,487.8 um2
     - 5,435.6 um2
   * - global-route overflow, wire length
     - 0, 198,769 um
     - 0, 197,965 um
   * - tree stage, wall (CPU user)
     - 446 s (664 s)
     - 565 s (765 s)
   * - global route, wall (CPU user)
     - 650 s (1,463 s)
     - 766 s (1,316 s)

A last run from the working tree's ``clock.tcl`` and ``config.mk``, with no settings on make's command line, gave
the same figures (tree stage 523 s, global route 455 s). Insertion falls by 97 ps at SS and 49 ps at FF. Setup WNS
moves by 0.4 ps on a path inside the array (``u_sequencer.control[0][119]`` to ``g_column[10].u_column/sum[11]``,
gated at both ends), with fewer endpoints near it, and hold is at repair's 15 ps margin in both. The port registers'
spread grows by about 3 ps. In both runs the two latest are ``u_link/slot[0][31]`` and ``[106]`` on
``clkbuf_leaf_46_clk_regs``, a leaf whose sinks span 42 um, 18 ps after the mean (14 ps before). The spread stays
well inside sign-off's 44.4 ps (5% of the period). The wall times were taken with the machine shared (load 15 to
25). The edits and the chain balance, which estimates parasitics after every removed buffer, add about 100 s of CPU
time to the tree stage, and hold repair there took 43 s against 74 s.

Still open
----------

- Not routed in detail, not extracted and not signed off. From the baseline's ratio of extracted to global-route
  insertion (0.91 at SS, 0.92 at FF), the routed figure would be near 257 ps at SS and 168 ps at FF. That is an
  estimate.
- Shift mode was not judged. Our STA session with the kit's Liberty passes no edge through the gate with its test
  enable held, so it cannot repeat sign-off's shift timing.
- The remaining 280 ps are the gated branch's four tree levels, the gate, the trunk and the 90 um from the pin
  corner to the array's centre. The free branch is padded to that by five delay buffers, because paths cross
  between the two branches.
- The top's ``PARTITION_INSERTION`` (345 ps) must follow once the partition is rebuilt with this change, from the
  figure that ``make check-targets`` writes. That figure will then hold only about 6 ps of the SDC's driver.

The change, as tried
--------------------

The flow keeps the tree of the routed partition until both levels are built again from the changed partition, so
the change is not in ``flow/sad_partition``. As tried, against commit f444af4::

    diff --git a/flow/sad_partition/clock.tcl b/flow/sad_partition/clock.tcl
    index c10a87d..abeb7fb 100644
    --- a/flow/sad_partition/clock.tcl
    +++ b/flow/sad_partition/clock.tcl
    @@ -1,11 +1,79 @@
    -# BRANCH BALANCE
    -# The tree builder pads the free branch and the banks' write clocks against the clock gate's subtree and overshoots
    -# by about 50 ps, which costs hold buffers where chains cross from the array to the link, and port timing into the
    -# array. Each delay chain is shortened until its sinks meet the gated registers' mean arrival.
     source $::env(FLOW_LIB)/clock.tcl
    -set gate [[ord::get_db_block] findInst u_array_gate.u_icg]
    +set block [ord::get_db_block]
    +set gate [$block findInst u_array_gate.u_icg]
    +set port_net [[$block findBTerm clk] getNet]
    +set tree_master [[$block findInst clkbuf_0_clk_regs] getMaster]
    +
    +proc add_clock_buffer {name master x y} {
    +    set block [ord::get_db_block]
    +    set inst [odb::dbInst_create $block $master clkbuf_${name}_clk]
    +    set net [odb::dbNet_create $block clknet_${name}_clk]
    +    $net setSigType CLOCK
    +    [$inst findITerm Y] connect $net
    +    $inst setLocation $x $y
    +    $inst setPlacementStatus PLACED
    +    return $inst
    +}
    +
    +proc move_load {iterm net} {
    +    $iterm disconnect
    +    $iterm connect $net
    +}
    +
    +# ROOT AND TRUNK
    +# The tree builder counts the clock gate among the macro sinks, so the gate hung two levels down the banks'
    +# write-clock tree, and every other branch was padded to match. The port now drives one buffer at the pin, which
    +# drives the free branch and a trunk buffer halfway to the gate. The trunk drives the gate and the write-clock tree.
    +# Fed from the pin buffer over about 90 um, the gate's clock pin saw 90 ps of slew at TT.
    +set write_root [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    +while {[[[$write_root findITerm A] getNet] getName] ne [$port_net getName]} {
    +    set write_root [[[[$write_root findITerm A] getNet] getFirstOutput] getInst]
    +}
    +set pin_box [[$block findBTerm clk] getBBox]
    +set core [$block getCoreArea]
    +set root [add_clock_buffer root $tree_master \
    +    [expr {min([$pin_box xMin], [$core xMax] - [$tree_master getWidth])}] \
    +    [expr {min([$pin_box yMin], [$core yMax] - [$tree_master getHeight])}]]
    +set root_net [[$root findITerm Y] getNet]
    +foreach iterm [$port_net getITerms] { move_load $iterm $root_net }
    +[$root findITerm A] connect $port_net
    +
    +set gate_box [$gate getBBox]
    +set write_box [$write_root getBBox]
    +set trunk [add_clock_buffer trunk $tree_master \
    +    [expr {([$gate_box xMin] + [$write_box xMin]) / 2}] [expr {([$gate_box yMin] + [$write_box yMin]) / 2}]]
    +move_load [$write_root findITerm A] [[$trunk findITerm Y] getNet]
    +move_load [$gate findITerm CLK] [[$trunk findITerm Y] getNet]
    +[$trunk findITerm A] connect $root_net
    +global_connect
    +
    +# SPLIT BUFFERS
    +# Where macros and registers share a net, the builder puts a buffer of fanout one ahead of the register tree.
    +foreach inst [$block getInsts] {
    +    if {[string match clkbuf_regs_* [$inst getName]]} { remove_clock_buffer $inst }
    +}
    +
    +# READ CLOCKS
    +# The banks' read clocks hang on the array tree's root, which takes their load off the gate.
    +set gate_net [[$gate findITerm GCLK] getNet]
    +foreach iterm [$gate_net getITerms] {
    +    if {[$iterm isInputSignal] && [string match clkbuf_*_regs [[$iterm getInst] getName]]} {
    +        set array_root [$iterm getInst]
    +    }
    +}
    +foreach iterm [$gate_net getITerms] {
    +    if {[$iterm isInputSignal] && [$iterm getInst] ne $array_root} {
    +        move_load $iterm [[$array_root findITerm Y] getNet]
    +    }
    +}
    +detailed_placement
    +estimate_parasitics -placement
    +
    +# BRANCH BALANCE
    +# The builder balanced the branches against the tree before these edits. Each delay chain is now shortened until its
    +# sinks meet the gated registers' mean arrival.
     set gated_registers {}
    -foreach pin [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    +foreach pin [clock_sinks_below $gate_net] {
         if {[string match SDF* [[[$pin instance] cell] name]]} { lappend gated_registers $pin }
     }
     balance_delay_chains [mean_arrival $gated_registers] placement
    diff --git a/flow/sad_partition/config.mk b/flow/sad_partition/config.mk
    index 11a3cd7..06afdbc 100644
    --- a/flow/sad_partition/config.mk
    +++ b/flow/sad_partition/config.mk
    @@ -57,6 +57,9 @@ export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_chains.tcl
     export POST_RESIZE_TCL = $(BLOCK_DIR)/resize.tcl
     
     # CLOCK TREE
    +# BUFx16f switches faster than the BUFx24 that the builder picks unaided, and its delay buffers balance in smaller
    +# steps (21 ps against 25 at SS). It gave 14 ps less insertion and 12 ps less skew at global route.
    +export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
     export SKIP_CTS_REPAIR_TIMING = 1
     export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
     export HOLD_SLACK_MARGIN = 15
