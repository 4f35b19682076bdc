Release 1.2
===========

Release 1.2 is commit e2c9367. It was cloned afresh, with an empty build
folder and the locked limits beside it, and built and checked there with
the steps of ``make signoff`` and ``make release``, run side by side
rather than one after the other to fit the time. Every step ran on that
one commit; the checkout was not moved.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make part-gds``
     - the partition to filled GDS
     - 8 min
   * - ``make top-gds routed-images``
     - the top to filled GDS; both levels' final DEFs and filled GDS
       byte-identical to the working build of the same commit (step S of
       ``runs/fill-margin.rst``)
     - 13 min
   * - Project checks: routed, flat timing, stagger, clock slew, hold area,
       utilization, TopMetal2 spacing, IR per mode, ICL, ``make gatesim``,
       fill-timing self-test, ``make handoff``, ``make density-tables``
     - all pass, each with its fill-bound limits where it has them
       (``runs/excerpts/release-1.2/``); ``make gatesim`` passes its 13
       runs: scan shift through all 20 chains (a cut chain and a missing
       lockup latch are caught), memory BIST of all 20 SRAMs (a stuck bit
       is reported with its SRAM), and reset
     - 42 min, one after the other
   * - Whole run of the partition, ``-j 5 --record``
     - SIGNOFF PASS, 29 checks; setup +1.066 ns, hold +0.1048 ns; DRC with
       the extra and the density rules, no marker
     - 35 min
   * - Release run of the partition, ``-j 3 --release``, after its whole
       run
     - SIGNOFF PASS, 30 checks; DRC without the extra rules, with the
       density rules
     - 41 min
   * - Whole run of the top, ``-j 8 --record``, after the partition's
       whole run
     - SIGNOFF PASS, 30 checks; setup 0.000 ns (borrowing lockup latches),
       hold +0.0468 ns at fast (the configuration word,
       ``u_ring.config_core[268]`` into ``pending_start[55]``, in func,
       bist and capture); IR, LVS and DRC with the extra and the density
       rules pass
     - 91 min
   * - Release run of the top, ``-j 10 --release``, after its whole run
     - SIGNOFF PASS, 31 checks; DRC without the extra rules, with the
       density rules; its record check compares with the whole run's
       figures
     - 67 min
   * - ``make clock-trees hold-cell-classes`` (records, not part of ``make
       signoff``), after the project's checks and on the same build
     - both written; every hold cell classified
       (``runs/excerpts/release-1.2/``)
     - 5 min

The release runs leave out the DRC's extra rules, which a release of over
10,000 cells does not run; the whole runs of the same commit include them.
Both include the density rules. The partition's release run notes that its
RTL-to-netlist comparison (check ``rtl``) is not a full proof: 49 of its
19,978 compare points, bits of the multiplier's ``high_high`` product in
``u_product``, rest on 20,000 random cycles. The check passes, and the
``equiv`` check of the same run (final netlists against the RTL) passes
with no such note.

Verdicts
--------

The verdict lines of every run are in ``runs/excerpts/ddmp_part/`` and
``runs/excerpts/ddmp_top/`` (``verdicts-e2c9367.txt`` and
``release-e2c9367.txt``), each whole run's density figures in
``density-e2c9367.txt`` beside them, and the IR check's report in
``runs/excerpts/ir-modes-e2c9367.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Whole run
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Release run
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Setup, hold (worst over modes and corners)
     - +1.066 ns, +0.1048 ns
     - 0.000 ns (borrowing lockup latches), +0.0468 ns
   * - DRC, LVS
     - clean, with the extra and the density rules
     - clean, with the extra and the density rules
   * - Equivalence of the final netlists with the RTL (``equiv``)
     - passes
     - passes
   * - Antenna
     - passes
     - passes (failed at 57e88cc, see the end of this record)
   * - Mutants, all and control
     - 28 of 30, 15 of 20
     - 30 of 30, 16 of 20
   * - Coverage, lines and branches
     - 98.9%, 97.4%
     - 98.2%, 96.3%
   * - Power, workload run
     - 24.22 mW
     - 117.17 mW

``runs/signoff.csv`` holds both whole runs' recorded figures.

Figures before and after
------------------------

"1.1" is the release build of ca6f8bb (``runs/release-1.1.rst`` and
``runs/fill-margin.rst``); "1.2" is the release build of e2c9367. Flat
timing is at the sign-off corners' capacitance (1.12 at slow, 0.88 at
fast); "with fill" is the fill bound, every metal fill shape of the GDS
extracted as grounded metal.

.. list-table:: Limits on the fill bound and the targets of this release
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Limit
     - 1.1
     - 1.2
   * - Clock slew at slow with fill, worst clock pin
     - 0.2 ns
     - partition 0.205 ns, top 0.2126 ns (fails)
     - partition 0.1864 ns, top 0.1967 ns (``clkbuf_4_1_0_clk/A``)
   * - Clock slew at slow without fill
     - 0.2 ns
     - partition 0.184 ns, top 0.196 ns
     - partition 0.1696 ns, top 0.1696 ns (a partition pin)
   * - Top hold at fast, worst mode, with fill
     - +0.020 ns
     - +0.0004 ns (shift; fails)
     - +0.060 ns (capture); func +0.072 ns, shift +0.063 ns
   * - Top hold at slow with fill
     - +0.020 ns
     - -
     - +0.167 ns
   * - Top flip-flop setup at slow with fill
     - 0
     - +0.416 ns
     - +0.377 ns (func and bist)
   * - Partition hold at fast, setup at slow, with fill
     - +0.020 ns, 0
     - +0.072 ns, +0.670 ns
     - +0.102 ns, +0.977 ns
   * - Top hold and flip-flop setup without fill
     - 0
     - +0.038 ns, +0.434 ns
     - +0.058 ns, +0.407 ns
   * - Sign-off hold (the command's, no fill)
     - no worse than 1.1
     - partition +0.075 ns, top +0.040 ns
     - partition +0.1048 ns, top +0.0468 ns (configuration word, at fast)
   * - Partition setup at slow (sign-off)
     - within 0.05 ns of +0.680 ns
     - +0.680 ns
     - +1.066 ns (0.386 ns more)
   * - Group 3 after the lockup latches at slow, with fill
     - 8.5 ns
     - 8.519 ns (fails)
     - 8.264 ns (8.234 ns without fill)
   * - Smallest mean stagger gap at fast, with fill
     - 1 ns
     - 1.055 ns
     - 1.031 ns, groups 0 and 1 (1.034 ns without fill; 1.000 ns at
       17776ed)
   * - Largest group share; longest top chain
     - 27%; 1,950
     - 25.0%; 1,878
     - 25.0%; 1,878
   * - Static IR, 1.25 times each mode's load, worst rail, both levels
     - 2%; within 0.05 points of 1.1, or measured again
     - func 0.86%, capture 1.45%, bist 1.35%, shift 1.58%, read with the
       platform's cut resistance
     - func 0.96%, capture 1.67%, bist 1.63%, shift 1.82%, read with the
       technology LEF's
   * - Density after fill
     - the kit's deck
     - no rule fired
     - no rule fired (``density-e2c9367.txt``)
   * - Hold cells: top, partition, whole design
     - 2% (aims 1.5% and 1%)
     - 1.91%, 0.48%, 0.80%
     - 1.76%, 0.21%, 0.56%

The IR figures are not within 0.05 points of release 1.1's. Release 1.1's
were read with the platform's cut resistance, a tenth of the technology
LEF's, and understate its drop; with 1.1's strap pitch and the LEF's
cuts, the same check read 2.18% in bist on the layout of 17776ed
(``runs/excerpts/ir-modes-17776ed.txt``).
The grid's TopMetal1 straps are now about 51 um apart instead of about
74 um, and the check, run again on the release build, reads every mode
under 2%.

Trees
~~~~~

From ``make clock-trees`` on the release build, at slow without derates
(fast in brackets); 1.1's figures are those of ``runs/fill-margin.rst``,
section Reading of the trees in release 1.1.

.. list-table:: Insertion in func at slow (ns)
   :header-rows: 1

   * - Tree
     - 1.1 mean (fast)
     - 1.1 max, stages
     - 1.2 mean (fast)
     - 1.2 max, skew, stages
     - Fill adds, 1.1 and 1.2
   * - Partition
     - 1.504 (0.605)
     - 1.619, 5 to 14
     - 1.896 (0.781)
     - 1.981, 1.382, 3 to 11
     - +0.141, +0.134
   * - Top, group 0
     - 2.480 (1.003)
     - 2.757, 9 to 19
     - 2.711 (1.142)
     - 2.954, 1.681, 8 to 17
     - +0.292, +0.225
   * - Top, group 1
     - 2.560 (1.044)
     - 2.882, 11 to 20
     - 2.561 (1.073)
     - 2.716, 1.458, 7 to 15
     - +0.239, +0.206
   * - Top, group 2
     - 2.475 (0.993)
     - 2.725, 8 to 19
     - 2.792 (1.174)
     - 2.989, 1.758, 8 to 17
     - +0.268, +0.220
   * - Top, group 3
     - 2.470 (0.995)
     - 2.860, 10 to 19
     - 2.756 (1.178)
     - 2.932, 1.497, 8 to 16
     - +0.274, +0.215

The skew column is the spread of all of a tree's sinks, SRAMs and their
lead taps included (the SRAMs clock early on purpose). In shift at slow
the groups clock at 2.711, 5.155, 7.527 and 9.963 ns mean, after up to 17,
21, 26 and 30 stages.

Tree shared by two groups at the top in func at slow: groups 0 and 2 share
``clkbuf_0_clk`` (arrival 0.230 ns; non-common insertion 2.48 and
2.56 ns), every other pair shares only the port (non-common insertion
2.56 to 2.79 ns). In 1.1 groups 0 and 1 shared 0.408 ns and groups 0, 1
and 2 0.251 ns.

The fill now slows the top's trees by 0.21 to 0.23 ns at slow, against
0.24 to 0.29 ns in 1.1; inside the partition by 0.13 ns, against 0.14 ns.

SRAM clock leads at slow (the flow's final figures), all above their 1.1
values:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.1
     - 1.2
   * - Partition, maps 0 to 3
     - 0.878, 0.464, 0.692, 0.670 ns
     - 1.156, 1.157, 1.154, 1.213 ns
   * - Top: FIFO, buffers 0 and 1, code store
     - 0.684, 0.802, 0.825, 0.948 ns
     - 1.298, 1.275, 1.355, 1.577 ns

Hold cells
~~~~~~~~~~

From ``make hold-cell-classes`` on the release build (each chain of hold
cells timed without its cells in every mode at slow and fast):

- Top: 974 cells in 806 chains, 12,677 um², 1.76% of the cell area. 592
  of them (433 chains, 1.18%) are needed: their paths fail hold without
  them. 560 cells (8,043 um², 1.12%) sit on the configuration word from the
  ring (group 1) into the configuration bank (group 3), needed in func,
  bist and capture at fast; the two groups share only the clock port, and
  the 5% derates on 2.3 ns of non-common tree cost that transfer about
  0.11 ns.
- Partition: 176 cells, 0.21%; 2 needed (``pass_freq`` input port).
- The share at the top in the builds since the extraction took the LEF's
  cut resistance: 1.71% (step M), 1.72% (N), 1.74% (P), 1.77% (Q, 17776ed),
  1.67% and 1.83% (TopMetal1 trials), 1.76% (R), 1.76% (S, this release).

Aims and limits not met
-----------------------

- The hold-cell aim of 1.5% at the top is missed: 1.76%, under the 2%
  requirement. The attempts were: tree sizing at placement (steps A to C),
  hold repair on the routed layout alone without padding (D to L; 0.24 to
  1.78%, but read with the platform's cut resistance), and wider wires and
  repeaters on the wire-bound trunks (N to Q). What limits it is the
  configuration word's non-common tree (2.3 ns at slow), which only a
  trunk shared below the group muxes would narrow; that trunk was not
  built.
- Static IR is not within 0.05 points of 1.1's figures (see above); it is
  under 2% in every mode.
- The partition's setup at slow is 0.386 ns better than 1.1's, not within
  0.05 ns of it; the partition's routed repair aims at 0.65 ns of setup
  (step G of ``runs/fill-margin.rst``).
- The routed hold repair does not time bist mode.

The attempt at 57e88cc
----------------------

Commit 57e88cc (step R of ``runs/fill-margin.rst``) was released the same
way first. Its layouts came out byte-identical to its working build; the
project's checks, the partition's whole run (SIGNOFF PASS, 29 checks) and
the partition's release run (SIGNOFF PASS, 30 checks) passed. The top's
whole run failed its antenna check on two nets into ``u_part0``'s inputs
on Metal3 (``pass_phase[11]``, ratio 242.85, and ``pass_shift[4]``,
413.07, against 200), which the router's own check had passed, and was
stopped in its DRC; every other check it had finished passed
(``runs/excerpts/ddmp_top/verdicts-57e88cc.txt``). The partition's
abstract gave each input's gate area on the one layer from which its own
wiring reaches a gate (Metal5 for these two), and the router counted no
gate below it, while sign-off's check counts it on every layer. Commit
e2c9367 writes the gate area without its layer, and makes the top's
stages depend on the partition's views, which they read; the top's router
then repairs the same nets, and the release was started again from a clean
checkout of e2c9367. The partition's layout did not change.
