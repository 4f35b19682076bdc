Placement of both levels
========================

Both levels were taken from the RTL through synthesis, floorplan, power grid,
scan-flop swap and placement with ``make part-place top-place``, first at 32
lanes (commit 236b5a2) and again at 28 lanes (commit 10df444), on 8 threads.
Timing is read after placement at the slow corner with the specification's 5%
derates and 0.23 ns setup uncertainty, with ideal clocks, by
``flow/place_report.tcl``.

.. list-table::
   :header-rows: 1

   * - Level, lanes
     - Outline (um)
     - Placed cells
     - Cell area (um²)
     - Utilization
     - WNS (ns)
   * - Partition, 32
     - 921.6 x 1,843.2
     - 28,980
     - 637,656
     - 64.7%
     - +0.552
   * - Partition, 28
     - 912.0 x 1,824.0
     - 27,931
     - 610,965
     - 64.3%
     - +0.402
   * - Top, 28
     - 3,779.0 x 2,362.1
     - 29,259 (band)
     - 661,768
     - 49.9%
     - +0.561

The partition's width is set from the synthesized cell area with the flops
at their scan size, at 62% of the core less the SRAM columns and their 20 um
halos. The floorplan check reads 60.5% before the cells that placement adds
for repair, and 64.3% with them. The partition's worst path runs from
``out_ready`` through the record buffer's pop logic into ``records_sent``;
the top's worst is an SRAM read into its wrapper register.

What changed between the two runs: ``LANES`` went from 32 to 28 (see the
trial-synthesis record), so the upper NCO returned and the lane array shrank.

Not checked at this stage: clock trees, hold, routing congestion, IR and
stagger shares. The top's outline (8.93 mm²) is over the 7 mm² estimate
because the partitions, sized at 62%, are wider than the 800 um minimum and
the die keeps its 1.6:1 aspect; the logic band above the partitions is about
480 um tall where the plan estimated 200 um, and is half full.
