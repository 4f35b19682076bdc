Layout closure after the first full pass
========================================

The first full pass left four layout misses: the top's static drop, setup on
the ``rdo_ready`` paths, the top's hold cells, and the partition's
utilization. Each was traced to its cause on the layout and fixed in the flow,
and each fix was judged on a full build of both levels to GDS. The figures
below come from ``signoff run --only`` on those builds and from the project's
own checks; a whole run with DRC on the final layout is still to come.

Static drop at the top
----------------------

The top's TopMetal2 straps run east to west and the partitions keep
TopMetal1 for their own straps, so the top has no north-south metal over the
partitions. The solver's current map showed the south taps' current going up
the three channel straps alone, 58 mA through the via of the middle one, and
the partitions' own straps carrying under 1 mA each. Trials on the routed
top, with shapes added in the solver only, gave:

.. list-table::
   :header-rows: 1

   * - Shapes added (VDD, shift, before the 1.25 factor)
     - Top drop
   * - none (layout of ea2c776)
     - 32.4 mV
   * - wide TopMetal1 down each channel
     - 21.5 mV
   * - stubs from the south ring to the partitions' straps
     - 16.9 mV
   * - stubs at both ends of the partitions' straps
     - 11.5 mV

Commit 19c1871 builds the last of these: the partition's straps run to its
north and south edges, and the top joins each strap's ends with TopMetal1
stubs to the ring below and to the first TopMetal2 strap of the top band
(``flow/ddmp_top/partition_feeds.tcl``). The first build put the north stubs
on the partitions' straps and beside the top band's straps, which gave 144
router markers (shorts with the partition's obstruction, and via cuts of two
stubs on one strap); the stubs now end at the partition's edge and keep
2 um from every other TopMetal1 shape, and the router reports none.

Readout ready and hold cells
----------------------------

The 11 ``rdo_ready`` paths that missed setup at sign-off by 0.036 ns carried
two hold cells (0.27 and 0.69 ns at slow). With the sign-off helper's port
reference the same paths have 0.54 ns of hold slack in func and 0.16 ns in
shift at fast, so the cells were padding, not need. The top's 2,036 hold
cells came mostly from the repair at global route: one lockup latch input it
could not close (-0.037 ns) kept it adding cells to ends that met, up to a
0.1 ns margin. With every hold cell taken out of the routed top, only 37 to
52 ends per mode failed hold.

Commit 878af6b repairs setup and hold on the routed layout, in every mode,
on extracted wires (stage ``5_route``, ``flow/route_repair.tcl``), and at the
top leaves hold out of the global-route repair and pads to 0.03 ns after the
tree.

Partition utilization
---------------------

The outline was sized at 62% for the synthesized cells (scan flops counted),
and the tree, repairs and antenna cells took it to 68.0%. Commit 07774bd
takes the cell area 10% larger when sizing, and adds a 20% capacitance margin
at the top, where a readout FIFO SRAM output reached 66 fF at sign-off
(limit 64) on the longer wires of the larger die.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (618a93a)
     - Feeds and route repair (878af6b)
     - Larger partition (07774bd)
   * - Partition die, top die
     - 907.2 x 1,814.4 um, 3,759.8 x 2,349.9 um
     - same
     - 936.0 x 1,872.0 um, 3,875.0 x 2,421.7 um
   * - Top sign-off setup, hold (every mode)
     - -0.036 ns, +0.018 ns
     - met, +0.050 ns
     - met, +0.044 ns
   * - Top router markers
     - 0
     - 0
     - 0
   * - Static drop, worst mode, both levels at 1.25 times the load
     - 3.66%
     - 1.55% (shift, VSS)
     - 1.56% (shift, VSS)
   * - Hold cells, top (limit 2%)
     - 2.72%
     - 1.87%
     - 1.47%
   * - Partition utilization (ceiling 62%)
     - 68.0%
     - 68.0%
     - 61.2%
   * - Flat timing, worst hold
     - -0.001 ns (shift, fast)
     - +0.041 ns
     - +0.040 ns
   * - Stagger: group 3 at slow, smallest mean gap at fast
     - 8.131 ns, 1.040 ns
     - passes
     - 8.029 ns, 1.022 ns

Setup "met" means that the only 0 ns endpoints are the lockup latches, which
borrow; the worst flip-flop has 0.17 ns at slow in flat timing.

Whole run of the partition
--------------------------

From a clean checkout of commit 07774bd, ``make part-gds top-gds
routed-images`` gave the same stage summaries as the build above, and the
partition's whole run with ``--record`` ended SIGNOFF PASS (28 checks
passed, none open): setup +0.608 ns, hold +0.062 ns, DRC and LVS clean,
static IR 0.03% of its 0.6%, mutants 27 of 30 over all modules and 15 of 20
in control logic (bar 14, reached with the bench's faulty-SRAM run), 25.17 mW.
The figures are in ``runs/signoff.csv`` and the verdicts in
``runs/excerpts/ddmp_part/verdicts-07774bd.txt``.

Top at 07774bd
--------------

On the same clean build, a run of every check of the top but DRC and mutants,
against the partition's PASS run, passed 27 checks: setup met in every mode
(the lockup latches borrow), hold +0.044 ns, electrical, routing, antenna,
gatesim (24 items), equivalence, LVS with the partition shown clean, and
levels. Its one failure was the pending row of the old IR miss: the top's ir
check, with each partition drawing its own 25.17 mW, now reads 0.34% on VDD
and 0.35% on VSS (limit 1%), against 2.08% at 618a93a, and the project's
IR check reads 0.68% for the top alone in func at 1.25 times its load. The
row was removed.

Whole run of the top
--------------------

The top's whole run with ``--record`` at commit 8948d93 (the layout of
07774bd, pending list empty), against the partition's PASS run, ended
SIGNOFF FAIL with 29 checks passed: DRC (no marker in any deck, about an hour),
LVS, slack, ir and the rest pass. Mutants failed at 25 of 30 (bar 26): the
proof that the buffer reader's ``wait_start`` reset changes no output did not
finish within its minute while DRC ran beside it, so that mutant counted as a
survivor; in the CI run of the same commit it was proved and the top caught
26. Verdicts are in ``runs/excerpts/ddmp_top/verdicts-8948d93.txt`` and the
figures in ``runs/signoff.csv``.
