motion_stats: the Vt ECO's timing against sign-off's
=====================================================

On top route run 13 (and run 14) the Vt ECO read setup at -20.7 ps at SS in its own extraction, where top sign-off
run 7 read -3.9 ps on the same routed database. Its 10 ps margin therefore took 107 paths and swapped 260 cells,
and top sign-off run 10 read +18.9 ps after it. We timed the release's databases both ways in one openroad
session each and compared them path by path. The parasitics are the same in both ways, and the difference
comes from two constraints that the ECO stage got wrong.

Cause
-----

The extraction is not the cause. The flow's SPEF of ``5_3_fillcell.odb`` (``5_4_eco_vt_before.spef``) and sign-off's
``SS.spef`` of ``6_final.odb`` differ only in the hierarchy divider and in the masters of the swapped cells. Every
resistance and capacitance is equal. Sign-off sets the cut resistances of V1 to V9 before it extracts, but the
database already holds the values of V1 to V8, which the platform's ``set_layer_rc -via`` lines write into the
technology. V9 (0 against 6.3 ohm) carries no signal net, because routing stops at M7. Libraries, the partition's
and the sensor's views, clock propagation, uncertainty, the 5% derates and the SRAMs' 10%, and CRPR are the same in
both ways. Every component of every register-to-register path is equal once the two causes below are removed.

* **The u_ring derate.** ``global_route.tcl`` sets ``set_timing_derate -late -net_delay 1.6 [get_nets u_ring/*]`` so
  that repair leaves the ring's select paths the margin that detailed routing takes from them. ORFS writes it into
  every later stage's SDC (6,341 nets in ``5_route.sdc``), and the ECO loaded that SDC before the top SDC, whose
  global derates do not replace a per-net one. The routed database was therefore timed with the ring's routed wire
  taken 1.6 times late. On the ECO's worst endpoint, ``u_broadcast/queue[1][30]`` from ``u_ring/read_macro_q[2]``,
  the net delay was 108.8 ps against sign-off's 75.8 ps, and the slack -20.7 ps against +12.2 ps.
* **The reference register of the port delays.** The top SDC counts every port budget from the register nearest the
  mean clock arrival (``at_mean_arrival``), which it measures as it is read. The ECO read the SDC before the SPEF,
  so the mean came from wires with no parasitics, and it picked ``u_gradient/s1_gx[0]``. On the routed tree that
  register is 8.3 ps later at SS than the register of sign-off's SS session, ``u_row_store/timestamps[4][16]``
  (549.1 against 540.7 ps, late arrival), and 4.6 ps later at FF than that of its FF session,
  ``u_ring/assembly[170]`` (307.0 against 302.4 ps, early arrival). Every pixel input was therefore read 8.3 ps
  worse in setup and 4.6 ps better in hold than sign-off reads it.

Sign-off also holds ``scan_en`` and ``scan_mode`` at 0, where the flow leaves them free (``FLOW_SCAN_FREE``). That
changes none of the 542 worst setup endpoints at SS and none of the 542 worst hold endpoints at FF. The 50 worst
paths into and out of the partitions' pins and the SRAMs' pins, in setup and in hold, are equal in both ways once
the two causes are removed, so neither the partition views, their pin parasitics nor the SRAMs' 10% derate adds
any difference. Both ways leave the same 248 drivers unannotated.

Endpoints
---------

The ten worst setup endpoints at SS of sign-off's timing of ``6_final.odb`` (release ECO result, func mode). The
columns give the ECO's reading before the fix, its split by cause, and the fixed ECO's reading. Sign-off is top
sign-off run 10.

===========================  =================================  ========  =====  ======  =========  =====
startpoint                   endpoint                           sign-off  ECO    derate  reference  fixed
===========================  =================================  ========  =====  ======  =========  =====
``pix_data[61]``             ``u_west/skid_beat[61]``           +18.9     +10.6  0.0     -8.3       +19.2
``pix_data[60]``             ``u_west/skid_beat[60]``           +19.0     +10.7  0.0     -8.3       +19.3
``pix_data[59]``             ``u_west/skid_beat[59]``           +19.4     +11.0  0.0     -8.3       +19.6
``pix_data[13]``             ``u_west/main_beat[13]``           +19.7     +11.3  0.0     -8.3       +19.9
``pix_data[58]``             ``u_west/skid_beat[58]``           +19.7     +11.4  0.0     -8.3       +20.0
``pix_data[7]``              ``u_west/main_beat[7]``            +19.8     +11.4  0.0     -8.3       +20.0
``pix_data[9]``              ``u_west/main_beat[9]``            +19.9     +11.6  0.0     -8.3       +20.2
``u_gradient/s4_column[0]``  ``u_gradient/accumulator[5][25]``  +20.3     +20.3  0.0     0.0        +20.3
``pix_data[45]``             ``u_west/main_beat[45]``           +20.4     +12.0  0.0     -8.3       +20.6
``pix_data[16]``             ``u_west/main_beat[16]``           +20.6     +12.3  0.0     -8.3       +20.9
===========================  =================================  ========  =====  ======  =========  =====

On the pixel paths the launch latency is the only part that differs (549.06 against 540.73 ps). Data cell delay
(about 190 ps), net delay (0.5 to 4.9 ps), capture latency (472 to 483 ps), setup time, the 25 ps uncertainty and
CRPR (0, since the reference register's branch earns none) are equal to the hundredth. On
``u_gradient/accumulator[5][25]`` every part is equal, with 53.9 ps of CRPR in both ways.

The same on the database before the ECO (``5_3_fillcell.odb``), where sign-off read -3.9 ps (top sign-off run 7).
The derate column is the ring's wire, and the ECO's own worst endpoint (-20.7 ps) lies outside this list at +12.2 ps.

=================================  ============================  ========  =====  ======  =========  =====
startpoint                         endpoint                      sign-off  ECO    derate  reference  fixed
=================================  ============================  ========  =====  ======  =========  =====
``u_scheduler/timestamp_slot[0]``  ``u_merge/row_queue[1][24]``  -3.9      -3.9   0.0     0.0        -3.9
``u_scheduler/timestamp_slot[0]``  ``u_merge/row_queue[0][24]``  -2.7      -2.7   0.0     0.0        -2.7
``u_ring/read_macro_q[0]``         ``u_broadcast/queue[3][27]``  +3.2      -16.9  -20.1   0.0        +3.2
``u_ring/read_macro_q[0]``         ``u_broadcast/queue[0][27]``  +3.5      -16.6  -20.1   0.0        +3.5
``u_ring/read_macro_q[0]``         ``u_broadcast/queue[1][27]``  +3.8      -16.3  -20.1   0.0        +3.8
``u_ring/read_macro_q[0]``         ``u_broadcast/queue[2][27]``  +4.6      -15.6  -20.2   0.0        +4.6
``pix_data[29]``                   ``u_west/main_beat[29]``      +5.9      -2.5   0.0     -8.3       +6.2
``pix_data[31]``                   ``u_west/main_beat[31]``      +6.4      -1.9   0.0     -8.3       +6.7
``pix_data[56]``                   ``u_west/skid_beat[56]``      +7.8      -0.5   0.0     -8.3       +8.1
``pix_data[31]``                   ``u_west/skid_beat[31]``      +7.9      -0.5   0.0     -8.3       +8.1
=================================  ============================  ========  =====  ======  =========  =====

The five worst hold endpoints at FF of ``6_final.odb``. The derate is late only and plays no part here.

=========================  ===========================  ========  ====  =========  =====
startpoint                 endpoint                     sign-off  ECO   reference  fixed
=========================  ===========================  ========  ====  =========  =====
``u_gradient/s2_gx2[30]``  ``u_gradient/s3_pixel[33]``  +1.6      +1.6  0.0        +1.6
``pix_data[5]``            ``u_west/skid_beat[5]``      +2.5      +7.1  +4.6       +2.2
``pix_data[28]``           ``u_west/main_beat[28]``     +2.5      +7.1  +4.6       +2.3
``pix_data[40]``           ``u_west/main_beat[40]``     +2.6      +7.2  +4.6       +2.3
``pix_data[42]``           ``u_west/main_beat[42]``     +2.9      +7.4  +4.6       +2.6
=========================  ===========================  ========  ====  =========  =====

The worst hold agreed at +1.6 ps only because it lies on an internal path. The ECO read the pixel inputs' hold
4.6 ps better than sign-off.

Fix
---

``eco_constrain`` in ``flow/lib/eco.tcl`` clears every derate that the stage's SDC brought, reads the SPEF, then
reads the top SDC with the tree marked as built and propagates the clocks. Both ``flow/motion_stats/eco_vt.tcl``
and ``flow/motion_stats/eco.tcl`` call it in place of their own ``read_sdc`` and ``eco_read_spef`` lines. The
extraction is unchanged.

One difference remains, and it has a reason. The ECO times both corners in one session, and one reference register
serves both. The SDC picks the register nearest the mean at both corners (``u_gradient/accumulator[1][13]``), while
sign-off picks one for each corner session. The fixed ECO therefore reads the pixel inputs 0.27 ps better in setup
at SS and 0.25 ps worse in hold at FF than sign-off does. Over the 542 worst setup endpoints and the 542 worst hold
endpoints of each database, the fixed reading is within 0 to +0.27 ps of sign-off's in setup and within -0.25 to
+0.04 ps in hold. Before the fix, over the endpoints that both lists hold, it was -40.5 to +0.9 ps in setup and
-0.8 to +4.6 ps in hold.

Results
-------

The changed stage ran by hand through the ORFS ``run`` target, extraction and swap, on copies of the release's
databases in a scratch work folder. The margin was 10 ps, as in ``mk/flow_top.mk``, except where the table names
another. Sign-off's way here means the same libraries, SDC, order and analysis settings as sign-off's timing step,
in a session of our own on the same SPEF (the swap moves no wire, so the input database's SPEF serves the swapped
one).

=========================================  ===========  =============  ===========  ==========
database and stage                         ECO, setup   swapped cells  ECO after    sign-off's
                                           before swap                 swap, setup  way, setup
=========================================  ===========  =============  ===========  ==========
``5_3_fillcell.odb``, release ECO          -20.7        260            +10.6        +18.9
``5_3_fillcell.odb``, fixed ECO            -3.9         51             +11.6        +11.3
``5_3_fillcell.odb``, fixed ECO, margin 5  -3.9         22             +6.2         +5.9
``5_3_fillcell.odb``, fixed ECO, margin 2  -3.9         15             +3.2         +3.2
``6_final.odb``, fixed ECO                 +19.2        0              +19.2        +18.9
=========================================  ===========  =============  ===========  ==========

The release row comes from the release ECO log and top sign-off run 10, and the others from our runs. Before the
swap the fixed ECO reads -3.86 ps with -6.56 ps TNS, where top sign-off run 7 read -3.86 ps and -6.6 ps, and it
finds 12 paths under 10 ps (the release ECO found 107). Hold at FF is +1.61 ps in every row, in both ways. Of the
51 swaps 37 are RVT to LVT and 14 LVT to SLVT. The release's 260 were 203 and 57.

Repair stages
-------------

The placement, clock tree and global route stages do not share the ECO's two faults. The u_ring derate belongs to
global route's repair and serves it on purpose, and ``clock.tcl`` reads the top SDC after
``estimate_parasitics -placement``, so the port delays there count from a register measured on estimated wires
(``u_merge/record_queue[1][57]``). That register stays in the SDC through global route. On the routed tree its
clock arrives 4.3 ps ahead of sign-off's SS register (536.5 against 540.7 ps, late) and 2.7 ps ahead of its FF
register (299.7 against 302.4 ps, early). Repair therefore reads the pixel inputs about 4 ps better in setup and about
3 ps worse in hold than sign-off would read them on the same tree. We did not time the global route estimate
itself in sign-off's way. Global route's log ends setup repair at +0.03 ps (``u_west/main_beat[5]``) and hold
repair at +6.47 ps under its 10 ps margin (``u_west/skid_beat[62]``). Sign-off's way on the routed database before
the ECO reads +28.5 ps and +6.0 ps on those endpoints, so the change from estimate to routing outweighs the
register offset there.

What was run
------------

* ``scripts/timing_compare.sh`` on ``6_final.odb`` and on ``5_3_fillcell.odb``, with the release's stage SDC and
  SPEFs. It times the flow's way (release order, derates cleared, fixed order) at both corners, and sign-off's way
  at SS and at FF. ``scripts/timing_compare.py`` splits each clock-expanded path into launch latency, external
  delay, cell and net delay, capture latency, uncertainty, CRPR and check. Besides the worst endpoints overall it
  lists the 50 worst paths to and from the partitions and the SRAMs.
* ``flow/motion_stats/eco_vt.tcl`` with ``ECO_STEP=extract`` and ``ECO_STEP=swap`` through the ORFS ``run`` target
  on copies of both databases, at margins of 10, 5 and 2 ps.

What was not run
----------------

* ``signoff`` itself, the finishing stage, the GDS and flat timing on any swapped database. The sign-off figures
  after a fixed swap come from our own session, not from a sign-off run.
* The routed ECO (``flow/motion_stats/eco.tcl``), which now calls the same ``eco_constrain``. It was not run.
* The shift mode and the TT corner.
* The partition's ECO (``flow/sad_partition/eco.tcl``). It also reads its SDC, which uses ``at_mean_arrival``,
  before its SPEF, and it was left as it is here. Commit 32ad8e0, after this record, made it call
  ``eco_constrain`` too. The partition's flow did not run its ECO in make signoff run 6.
