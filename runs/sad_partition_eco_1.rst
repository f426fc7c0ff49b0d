sad_partition: routed ECO on partition route run 5
==================================================

Partition route run 5, built by ``make signoff`` from a clean checkout (``runs/signoff_all_1.rst``), missed hold at
FF by 0.4 ps on one scan path (partition sign-off run 7)::

    fail hold/func/FF: -0.000363 ns (at least 0), u_align/row_read[10]$_DFF_P_/QN to u_link/block_rows[0][192]$_DFFE_PP_/SI

The path leaves an array register behind the clock gate at 173 ps and is captured on the free branch at 224 ps,
through three hold buffers that the flow's repair had added with its 15 ps margin. The routed ECO stage
(``make eco-sad_partition``, ``runs/eco_1.rst``) mended it on a copy of that build, in a checkout of commit d0c9006
with the stage's files of commit 84c12c8 added.

Round 1
-------

The stage extracted the routed database in a session of its own, then repaired on that SPEF with the flow's 15 ps
hold margin: 3 buffers for slew and capacitance and 225 hold buffers, with the other 32,356 cells locked. The
router took the changed nets and 193 nets over changed cells, held the other 32,092 as fixed metal, and ended with
0 markers after 894 s (six threads)::

    eco: worst max slack at the slow corner 28.13 ps
    eco: worst min slack at the fast corner 11.40 ps

Partition sign-off run 8 passed slack (+28.1 ps setup, +11.4 ps hold) and every other check but routing, where
its own rule check found 8 markers that the router had not reported::

    Corner Spacing/M2: u_link/_01117_ and u_link/net2192 at 54.373 70.371 um
    Corner Spacing/M2: u_minimum/_0087_ and u_minimum/_1159_ at 90.013 89.469 um
    Corner Spacing/M2: u_minimum/_0635_ and u_minimum/_1693_ at 80.249 82.521 um
    Corner Spacing/M3: band_write_data[48] and u_link/_00648_ at 12.699 71.602 um
    Lef58EolKeepOut/M3: u_link/_00135_ and u_link/net2606 at 23.220 64.618 um  (and three more at the same place)

The router holds the untouched nets as fixed metal and does not check its end-of-line and corner rules against it,
so a new wire can end too close to a held one.

Round 2
-------

The stage now takes a sign-off routing report (``ECO_REROUTE``) and routes every net named in it again with the
changed nets. From the same routed database, with the same edits, the router ended with 0 markers after 504 s.
The end-of-line markers were gone, but the four corner-spacing markers came back at the same places, although all
eight nets that they name were routed afresh. So the other shape of each marker is not one of the named nets, and
which one it is has not been found. The sign-off run that showed this was stopped once its routing check had
failed; partition sign-off run 9 then ran whole on the same layout with the four markers listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition run 5
     - after the ECO
   * - setup at SS
     - +28.3 ps
     - +28.1 ps
   * - hold at FF
     - -0.4 ps
     - +11.4 ps
   * - cell area
     - 4,316.1 um2
     - 4,339.4 um2
   * - sign-off routing markers
     - 0
     - 4 (corner spacing, 3 on M2 and 1 on M3)

Not done: finding the fourth shape of each marker (a cell's pin or obstruction, or a held wire that the report
does not name), and a third round that releases the held nets within a few microns of each marker.
