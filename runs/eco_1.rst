Routed ECO stage: why the router flooded, and the stage at both levels
====================================================================

The routed ECO mends hold, setup and slew on the routed database with extracted parasitics, then routes only what
it changed. The top's last trial never got through the router's first pass::

   eco: 136 endpoints below 8 ps of hold at the fast corner
   eco: 358 hold buffers
   eco: 37261 cells held in place during legalization
   eco: 531 nets routed again
   eco: guides cleared on 38626 nets that keep their wires
       Completing 10% with 0 violations.
       Completing 20% with 443144 violations.
       ...
       Completing 80% with 1027916 violations.
   make: *** [Makefile:839: run] Terminated

We read the router's behaviour from OpenROAD's public source (the installed binary reports version 26Q2, and the
source we read is not tied to that build), tried it on the routed partition with one inserted buffer, and then
rebuilt the stage around what we found.

How the detailed router treats routed wires
-------------------------------------------

The references are to functions of OpenROAD's detailed router (``src/drt``).

* A net whose wire is ``ROUTED`` or ``FIXED`` is read as that net's initial routing
  (``io::Parser::updateNetRouting``). If any net has initial routing, ``FlexDR::main`` runs the first three
  passes, which otherwise rip up everything, in the incremental mode ``RipUpMode::INCR`` (every pass of that kind, if
  any wire is ``FIXED``).
* In those passes a net with initial routing is not taken from its guides (``FlexDRWorker::initNetObjs``,
  ``initNets_initDR``) and is not queued for routing (``route_queue_init_queue``). Only nets without wires are
  routed. The wires of the others are kept, but each such net is still rebuilt in every worker from the pieces of
  wire inside it (``initNets_searchRepair``). A pin that those pieces touch must have an access point inside the
  worker, or the router stops with DRT-1231 (``initNet_term_helper``).
* From the fourth pass on, most passes repair markers, and ``FlexDRWorker::canRipup`` lets them rip up any net
  with guides that is not ``FIXED``, routed or not. A net without guides is not ripped up there. Passes 17, 25, 33
  and on rip up every net in each worker again. Untouched nets are therefore only safe from change while the run
  ends within three passes.
* At the end the router destroys every wire that is not ``FIXED`` and writes all nets again from its own copy
  (``io::Writer::updateDb``).
* ``global_route -start_incremental`` on a routed database starts the global router afresh
  (``GlobalRouter::startIncremental``), and ``-end_incremental`` reroutes the nets whose pins changed
  (``updateDirtyRoutes``) and writes guides. On the partition 32,528 nets had guides before and 32,529 after. The
  router reads all of them (290,274 guides) and runs track assignment on every net, even those that it will not
  route.
* The router reads a wire as a sequence of paths and puts a via at the end point of the segment before it, unless
  the path began at a via (``io::Parser::updateNetRouting``). That holds for the wires that the router writes, but
  ``extract_parasitics`` re-encodes every wire as an ordered tree, in which a via may follow a path's first point.
  The router then puts that via at the segment's far end.

The last point is the cause of the flood. The old ``eco.tcl`` extracted parasitics in the same session before
``detailed_route``, so the router read every untouched wire with vias in the wrong places. The database itself
is right, and only the router's reading of it is wrong. We checked this with the router's own checker
(``drt::check_drc``) on one window, before and after extraction and a write and read of the database:

.. list-table::
   :header-rows: 1

   * - database
     - window
     - as routed
     - after extraction
   * - top, route run 9
     - 0 to 30 um by 140 to 170 um (west edge)
     - 24
     - 38,934
   * - partition, run 4 layout
     - 25.2 to 50.4 um square
     - 20
     - 38,291

The markers after extraction are Short, Rect Only and Min Area (10,000 each, where the checker stops counting),
Metal Spacing and EOL keep-out, all on untouched nets and many of them shorts to the supply rails.

The small case
--------------

We copied the partition's routed database (the layout of run 4, ``5_3_fillcell.odb``) into our own work folder
and put one ``BUFx2_ASAP7_75t_R`` in front of ``place2460/A`` on the net ``current_row[31]``, with the other cells
locked during legalization. The wires of the two changed nets were destroyed, the global route was ended, and the
router ran with ``-droute_end_iter 64`` at four threads. The wires of every net were compared before and after by
merged metal on each layer and by via, in a script of our own.

With the other wires left as routing, the router stopped in its first pass on a net that the ECO had not
touched::

   [ERROR DRT-1231] Pin u_link/block_rows\[1\]\[392\]$_DFFE_PP_/SE does not have access point

That pin is on the scan enable net (50 pins), whose wire lands twice on the pin's M2 bar, about 1 um apart.

We then held the other wires instead. Each routed net outside the change is made special for the run: its wire is
detached from the net, and its shapes are copied into a special wire, which the router reads as fixed metal. The
router sees only the two changed nets as routable. After the run the special wires are deleted and the original
wires are attached again.

.. list-table::
   :header-rows: 1

   * - figure
     - wires kept as routing
     - wires held
   * - router result
     - DRT-1231 after 2 min 13 s of pass 0
     - 0 markers after pass 0
   * - detailed route
     - stopped
     - 33 s (pass 0 21 s)
   * - whole session
     - 8 min 22 s, pin access 4 min 43 s
     - 77 s
   * - peak memory
     - 10.5 GB
     - 3.6 GB
   * - nets changed
     -
     - ``current_row[31]`` and the new ``eco_small_net4546``; the other 32,528 nets identical

``drt::check_drc`` in a window around the change (39.6 to 52.0 um by 39.1 to 66.3 um) found the same four markers
before and after, none on the changed nets.

The stage
---------

Both levels run the same steps, with the procedures in ``flow/lib/eco.tcl``:

#. A session of its own loads the routed database that the flow keeps (``5_3_fillcell.odb``), extracts it and
   writes the SPEF. It does not write the database, because extraction leaves the ordered wires.
#. The repair session loads the same database and reads that SPEF for the slow and the fast corner. It removes
   the fillers, starts the incremental global route, and runs ``repair_design`` for slew and capacitance,
   ``repair_timing -setup`` (sizing and buffering without Vt swaps) and ``repair_timing -hold``.
#. Every cell that the ECO neither added nor resized is locked during ``detailed_placement``.
#. Nets whose pins changed in name, cell, place or orientation lose their wires, and the incremental global route
   ends. At the top, the nets named in the flow's router report are added.
#. Every other routed net is held. The router does not check fixed metal against fixed metal
   (``FlexGCWorker::Impl::checkMetalSpacing_prl``), so a held wire with M1 over a new or resized cell, or M2 over
   such a cell that has M2 of its own, loses its wire and is routed on its old guides instead.
#. The router runs. The stage fails if it leaves any marker or an unrouted net. The held wires are released,
   fillers placed, the supplies connected, and ``5_route.odb`` written.
#. The stage extracts again for its log. ``make eco-sad_partition`` and ``make eco-motion_stats`` then run the
   finishing stage (``do-finish``, ``do-gds``) from ``5_route.odb``.

Held nets leave the run without guides and without preferred access points on their pins. The router crashed in
``io::Writer::updateDbAccessPoints`` (``dbITerm::setAccessPoint``) while those were still set. Neither is read
after routing.

Partition
---------

We ran the stage on a copy of the run 4 layout, with the margins of ``make eco-sad_partition``: hold 15 ps (the
flow's own), setup 0 ps, slew and capacitance 20%.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (run 4 layout)
     - after the ECO
   * - setup, SS, extracted
     - +28.03 ps
     - +31.56 ps
   * - hold, FF, extracted
     - +3.62 ps
     - +14.69 ps
   * - hold buffers, slew buffers
     -
     - 188, 1
   * - nets routed: changed, over new cells, held
     -
     - 378, 168, 32,171
   * - router markers by pass
     -
     - 517, 64, 14, 0
   * - existing nets with other wires
     -
     - 320 (all of them changed or over new cells); 32,209 identical
   * - design area
     - 5,488 um2
     - 5,507 um2

Times at four threads: extraction session 26 s, repair session 714 s, of which the router took 600 s (pin access 1
min 29 s, peak 10.1 GB), finishing stage 168 s, GDS 9 s. The flow's own detailed route of the partition took 26 min
32 s at six threads. The whole target, run as ``make eco-sad_partition BUILD=<own folder> FLOW_CORES=4`` on another
copy, took 18 min 27 s with a peak of 10.5 GB, and wrote the same ``5_route.odb`` bit for bit. Of the 168 nets over
new cells, 20 are clock nets, whose rerouting is in the figures above but was not judged on its own.

The marker guard was seen to fail once: with ``DETAILED_ROUTE_END_ITERATION=1`` the router stopped after its
second pass and the stage ended without writing ``5_route.odb``::

   eco: detailed route 646 s, 64 markers
   Error: eco.tcl, 35 eco: the detailed router left 64 markers, see .../5_4_eco_drc.rpt
   make: *** [Makefile:839: run] Error 1

``drt::check_drc`` over the die in 16 windows of 25.2 um found 342 markers on the routed database, which the
router had left with none, and 341 after the ECO. Seven are new, each with a net that the ECO routed, and eight are
gone. The checker and the router's own count disagree on the flow's database as much as on the ECO's.

Top
---

The top's stage has been run only as far as the router, on a copy of route run 9 in our own folder (107 s, 3.3 GB).
Before it, the extracted figures are setup -37.83 ps at SS (TNS -303.5 ps), hold +0.10 ps at FF and 238 slew
violations. ``repair_design`` put 262 buffers on 183 nets and resized 65 cells, ``repair_timing -setup`` resized one
cell, and ``repair_timing -hold`` put 16 buffers in front of 58 endpoints and stopped with RSZ-0064. That leaves 595
nets to route, among them the three marker nets at the ring SRAMs, 295 nets over new cells (19 of them clock nets)
and 34,756 held nets. The router itself was not run, since the flow's detailed route of the top takes about 22 GB
and 50 minutes at eight threads and another one was running.

Failed attempts
---------------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - untouched wires kept as the router's initial routing (small case)
     - DRT-1231 at an untouched scan enable pin
   * - first run with held wires
     - crash in ``dbITerm::setAccessPoint``; cured by clearing the held pins' preferred access points
   * - every held wire on M1 or M2 within 0.2 um of a new cell routed again (partition, 189 new cells)
     - 1,192 nets over new cells, 3,530 markers after pass 0, clean after 17 passes in 1,794 s
   * - extraction in the repair session (partition)
     - router clean, but the written database carried ordered wires, and ``drt::check_drc`` over the 16
       windows read 557,695 markers against 342

Open
----

* The top's stage has not reached its router. It needs a run of ``make eco-motion_stats`` on the current top
  database. If the three M4 markers at the ring SRAMs' ``rd_out[0]`` come back when those nets are routed again,
  the stage fails until the floorplan is fixed.
* The partition's ECO changes its timing views, so its abstract and the top must be rebuilt after it, and
  ``make signoff`` does not yet call either ECO target.
* The resizer had no parasitics for the nets that it created and used wire load models (EST-0027).
* The held nets' guides are not restored. A second ECO starts again from ``5_3_fillcell.odb``, which still has
  them.
