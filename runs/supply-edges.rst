Supply taps and edge lines
==========================

Release 1.2 (e2c9367) had two faults in the top's supply that no check
caught. Its VDD taps were pieces of the inner line of the TopMetal2 ring,
10 um further in than the VSS taps and behind the 5 um VSS line that runs
the whole width of the die, so a chip strap could not reach them without
crossing VSS. And its static drop at the top was over the top's share of
the limit in three modes: the IR check printed the share but failed only on
the sum of both levels.

Both checks now fail on such a layout. Run on the build of e2c9367 (the
floorplan check on its placed DEF, the IR check on its final database):

.. code-block:: text

   FAIL top:supply_taps_VDD  3 taps on the north edge and 3 on the south on TopMetal2 (target 3 each), 6 cut off from their edge with 2 um of spacing; the tap at x 646.0 um, 11.90 um inside the south edge, is cut off by VSS at y 1.90 to 6.90 um
   PASS top:supply_taps_VSS  3 taps on the north edge and 3 on the south on TopMetal2 (target 3 each), 0 cut off from their edge with 2 um of spacing

   bist     ddmp_top     6_final.odb        268.7    16.84    16.73    1.403    1.394  FAIL over its 1.25% share on VDD, VSS
   shift    ddmp_top     6_final.odb        266.5    16.89    16.86    1.408    1.405  FAIL over its 1.25% share on VDD, VSS
   capture  ddmp_top     6_final.odb        237.8    15.08    15.05    1.257    1.254  FAIL over its 1.25% share on VDD, VSS
   FAIL ir-modes

Where the drop was
------------------

The voltage map of shift on that layout put the partitions' nodes at
13.5 mV (before the 1.25 factor), the top's logic in the middle of the die
at 13.3 mV, and the cells along the north and south edges at 9 to 10 mV,
rising from about 2 mV beside a tap to 7 mV a few hundred microns along the
edge. So most of the drop lay between the taps and the rest of the grid: all
current enters at three points a rail on each edge, and spreads along 5 um
ring lines (0.0145 ohm a square) and through the first straps inside them.

Trials
------

Each trial regenerated the top's grid and taps on the database of
e2c9367 after its clock tree and solved shift with the placement estimate
(the same power, 266 mW); figures are the worst drop before the 1.25
factor. The regenerated grid reads about 5% worse than the flow's own on
the same database (10.7 and 10.8 mV), so the trials are compared with each
other.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD (mV)
     - VSS (mV)
   * - Grid and taps of e2c9367
     - 11.19
     - 11.92
   * - Taps out to the die edge, VSS ring opened at each VDD tap with a
       TopMetal1 bridge under the opening
     - 10.80
     - 12.36
   * - As above, TopMetal2 straps 10 um wide (pitch 80 um)
     - 9.90
     - 11.54
   * - As above, TopMetal2 straps 5 um wide at a pitch of 40 um
     - 10.20
     - 11.81
   * - As above, TopMetal2 straps 10 um wide at a pitch of 40 um
     - 9.41
     - 11.08
   * - Taps out to the edge, first strap of each rail at each edge widened
       to 29.5 um, each tap run to its rail's innermost line, bridges under
       every opening
     - 7.58
     - 11.31
   * - As above, bridges only under the openings outside the core
     - 8.64
     - 7.55

Wider or denser straps across the die did little, since the current still
entered through the thin ring. Widening the first strap of each rail at
each edge into the free TopMetal2 beside it gave the grid wide lines along
both edges, each fed directly by its taps. With bridges under every
opening, the bridges inside the core had to push aside the tap's own
rail's TopMetal1 straps, and with them the stacked vias of the rows
beneath; the clock root buffers next to the north VSS tap then read
11.3 mV. Keeping the bridges to the openings outside the core (those in
the VSS ring) cleared that, and the last trial is what the flow builds
(``flow/ddmp_top/taps.tcl``).

The edge lines are 29.5 um wide, under the kit's 30 um limit for
TopMetal2 without slits, and 5 um from any line of the other rail (TM2.bR).
The project's TopMetal2 spacing check passes on the regenerated grid and on
every routed layout since.

Result
------

The IR check on the release build of c9b47bd (1.25 times each mode's
load, % of 1.2 V, worst rail of the top):

.. list-table::
   :header-rows: 1

   * - Mode
     - Top, e2c9367
     - Top, c9b47bd
     - Top's share
   * - func
     - 0.712
     - 0.504
     - 1.25
   * - bist
     - 1.403
     - 1.038
     - 1.25
   * - shift
     - 1.408
     - 1.048
     - 1.25
   * - capture
     - 1.257
     - 0.936
     - 1.25

Both levels together now read 1.46% in shift, the worst mode, against
1.82% before. The partition's figures do not change. The check's report
is ``runs/excerpts/ir-modes-c9b47bd.txt``.
