DRC: windows checked beyond the sign-off sample
===============================================

On ASAP7, sign-off runs the flow's KLayout deck on a sample of the die's 10 um windows: 36 of the partition's 121
and a fifth of the top's 1,036 (208) in each run. A sign-off run is therefore no statement about the windows that
it did not draw. For release 1.1 we ran ``signoff run ... --only drc --seed N --out DIR`` at further seeds on each
level's final database, four threads a run, and counted what the runs drew together with
``scripts/drc_windows.py``. It reads the window clips that each run leaves in its ``drc/`` folder, takes each
clip's extent from the largest layer that the clip cuts, places the clip on the die's window grid by its centre
(121 windows of 9.132 um on the partition, 37 x 28 of 9.802 x 9.961 um on the top), and also counts the area that
lies 1 um or more inside a clip's edges. The two figures bracket the truth from different sides. A clip whose
cut layers stop short of one edge can land on a neighbour's window, so a run shows up to four fewer windows than
its clips (the tool says 36 and 208). The area figure leaves out the strips between neighbouring windows.

Partition
---------

The partition's database is the same file in releases 1.0 and 1.1 (``6_final.odb`` sha256 26056f97...,
partition route runs 7 and 8). Seeds 1 to 20 ran on it, 264 to 372 s a run. Each of them, like partition sign-off
runs 12 and 14 (the default draw), passed with 0 violations; the 9,559 to 11,189 markers of each run lie in the
rules that stock blocks break too, which sign-off does not judge.

::

    partition sign-off run 14:  36 clips on 36 windows, 36 new; 36 of 121 windows (29.8%) and 29.6% of the area
    seed 1:                     36 clips on 35 windows, 20 new; 56 of 121 windows (46.3%) and 44.2% of the area
    seed 5:                     36 clips on 36 windows, 5 new; 87 of 121 windows (71.9%) and 65.0% of the area
    seed 11:                    36 clips on 36 windows, 0 new; 99 of 121 windows (81.8%) and 72.4% of the area
    seed 20:                    36 clips on 36 windows, 1 new; 102 of 121 windows (84.3%) and 73.8% of the area

Seeds 12 to 20 added three windows between them. The draw does not reach the rest. Of the 19 windows never drawn, 13 lie
mostly over the four register-file banks (11.1% of the die), which sign-off reads as black boxes: seven windows
of column 0 between rows 1 and 9, and columns 4 and 6 of rows 0 to 2, counted from the lower left. The other six
lie in the corners and along the top edge (column 0 of row 0, and row 10 at columns 0, 1, 7, 8 and 10). We take the partition as checked on 102 of its 121 windows, with no violation in any.

Top
---

The top's database is that of release 1.1 (``6_final.odb`` sha256 ce8a7951..., top route runs 15 and 16), with
the flat GDS of ``make flat-gds``. Seeds 1 to 7, 11 to 15, 21 and 22 ran on it, 1,288 to 1,598 s a run, while
other jobs shared the machine. Each of them, like top sign-off runs 11 and 12, passed with 0 violations, with
189,947 to 214,902 markers of the stock rules. Seeds 8, 9, 10, 16, 23 and 24 were started and stopped unfinished
to end the work in time; they are not counted.

::

    top sign-off run 12:  208 clips on 207 windows; 207 of 1036 windows (20.0%) and 18.6% of the area
    seed 1:               208 clips on 204 windows, 79 new; 286 of 1036 windows (27.6%) and 25.4% of the area
    seed 7:               208 clips on 204 windows, 34 new; 589 of 1036 windows (56.9%) and 51.0% of the area
    seed 15:              208 clips on 206 windows, 32 new; 743 of 1036 windows (71.7%) and 63.6% of the area
    seed 22:              208 clips on 205 windows, 25 new; 785 of 1036 windows (75.8%) and 66.9% of the area

Each seed still added 17 to 34 windows at the end, so more seeds would cover more. The draws overlap more than
independent uniform draws of 208 in 1,036 would, so each seed adds less than the one before.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - runs (sign-off and seeds)
     - windows checked
     - area checked, 1 um inside each clip
     - violations
   * - partition
     - 21
     - 102 of 121 (84.3%)
     - 73.8%
     - 0
   * - top (flat GDS)
     - 15
     - 785 of 1,036 (75.8%)
     - 66.9%
     - 0

Not checked: the windows above that no run drew (19 of the partition's and 251 of the top's), and inside the
black boxes (register files, SRAMs and the sensor) in every window. The counts are our reading of the clips, not
a figure of sign-off's; sign-off itself states only its own sample of 36 and 208 windows a run.
