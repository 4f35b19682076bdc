Release 1.3
===========

Release 1.3 is commit c9b47bd. It was cloned afresh, with an empty build
folder, and built and checked there with the steps of ``make signoff`` run
side by side: the partition's whole run beside the top's layout, and the
project's checks beside the top's whole run. Every step ran on that one
commit; the checkout was not moved. The release runs (``make release``)
were not run for this release.

The locked limits were not beside the clone while the whole runs ran, so
their ``lock`` check reads N/A (it found no locked limits to compare) and
the verdicts count one check fewer than 1.2's. Once the
limits were placed beside the same clone, ``signoff run --only lock`` passed
at both levels (2 of 2 items each): the limits that the whole runs read are
the locked ones.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make part-gds``
     - the partition to filled GDS; its final DEF is byte-identical to that
       of e2c9367 (release 1.2) built again on this machine, while its fill,
       which keeps clear of the top's supply straps over it, follows the
       top's new edge lines (TopMetal2 density 25.89% against 26.58%)
     - 6 min
   * - ``make top-gds routed-images``, beside the partition's whole run
     - the top to filled GDS; its final DEF is byte-identical to the
       working build of the same layout
     - 13 min
   * - Whole run of the partition, ``-j 6 --record``
     - SIGNOFF PASS, 28 checks; setup +1.066 ns, hold +0.1048 ns; DRC with
       the extra and the density rules, no marker; every recorded figure
       equal to 1.2's
     - 24 min
   * - Whole run of the top, ``-j 8 --record``, after the partition's
     - SIGNOFF PASS, 29 checks; setup 0.000 ns (borrowing lockup latches),
       hold +0.0637 ns at fast (the code store's read register into
       ``u_ring.e1_core``); IR, LVS and DRC with the extra and the density
       rules pass, no marker
     - 68 min
   * - Project checks, beside the top's whole run: routed, flat timing,
       stagger, clock slew, hold area, utilization, TopMetal2 spacing, IR
       per mode, ICL, ``make gatesim``, fill-timing self-test, ``make
       handoff``, ``make density-tables``, and the floorplan check,
       ``make equivalence``, ``make clock-trees`` and ``make
       hold-cell-classes``
     - all pass, each with its fill-bound limits where it has them
       (``runs/excerpts/release-1.3/``, and the IR report in
       ``runs/excerpts/ir-modes-c9b47bd.txt``); ``make gatesim`` passes its
       13 runs: scan shift through all 20 chains (a cut chain and a missing
       lockup latch are caught), memory BIST of all 20 SRAMs (a stuck bit is
       reported with its SRAM), and reset; ``make equivalence`` proves both
       final netlists equal to the RTL
     - 37 min, one after the other

The continuous-integration steps (``.ci/run``) ran on a separate clean
clone of c9b47bd with an empty home folder: "CI: 12 passed, 0 failed".
There the testbench on RTL simulated for 31.6 s at the top and 6.9 s in the
partition, the top's mutants were caught 30 of 30 (control logic 16 of
20) and the partition's 28 of 30 (15 of 20), and line and branch coverage
read 98.36% and 96.36% at the top, 98.94% and 97.36% in the partition.

What changed since 1.2
----------------------

- RTL of the top: ``calibration_skips`` counts a missing peak at the
  interval start that ends the measured interval, or when a late compare
  ends (commit 0b92d8f); the core acknowledges an E1 word only once the
  code store has written it (6de1a8b). Each came with a testbench run that
  fails on the old RTL (the calibration and ring runs).
- The top's supply taps reach the die edge, and the first TopMetal2 strap
  of each rail at each edge is widened to 29.5 um (b75b739,
  ``runs/supply-edges.rst``). The floorplan check fails on a tap that its
  edge cannot reach (cc85c5a), and the IR check on a level over its share
  (7f1ab70); both fail on release 1.2.
- The top's repair gives the sample, readout and scan inputs' registers
  0.2 ns of hold uncertainty and launches ``scan_en`` 0.15 ns earlier in
  capture (dc77bb7, ``runs/port-hold.rst``).
- The top's fill keeps farther from clock wires (c9b47bd).

Verdicts
--------

The verdict lines of both whole runs are in ``runs/excerpts/ddmp_part/``
and ``runs/excerpts/ddmp_top/`` (``verdicts-c9b47bd.txt``), each whole
run's density figures in ``density-c9b47bd.txt`` beside them, the lock
check in ``runs/excerpts/release-1.3/lock.txt``, and the IR check's report
in ``runs/excerpts/ir-modes-c9b47bd.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Whole run
     - SIGNOFF PASS, 28 passed (lock N/A)
     - SIGNOFF PASS, 29 passed (lock N/A)
   * - Lock, run on its own with the limits beside the clone
     - passes
     - passes
   * - Setup, hold (worst over modes and corners)
     - +1.066 ns, +0.1048 ns
     - 0.000 ns (borrowing lockup latches), +0.0637 ns
   * - DRC, LVS
     - clean, with the extra and the density rules
     - clean, with the extra and the density rules
   * - Equivalence of the final netlists with the RTL (``equiv``)
     - passes
     - passes
   * - Power, workload run
     - 24.22 mW
     - 117.45 mW

``runs/signoff.csv`` holds both whole runs' recorded figures; the
partition's are those of 1.2.

Figures before and after
------------------------

"1.2" is the release build of e2c9367 (``runs/release-1.2.rst``); "1.3"
is the release build of c9b47bd. "With fill" is the fill bound, every
metal fill shape of the GDS extracted as grounded metal.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Limit
     - 1.2
     - 1.3
   * - Supply taps reached from their edge in a straight line without
       crossing the other rail (floorplan check)
     - every tap
     - VSS 6 of 6, VDD 0 of 6 (fails)
     - 12 of 12
   * - Static IR, 1.25 times each mode's load, top's worst rail
     - 1.25% (the top's share)
     - func 0.71%, capture 1.26%, bist 1.40%, shift 1.41% (fails)
     - func 0.50%, capture 0.94%, bist 1.04%, shift 1.05%
   * - Static IR, both levels together, worst rail
     - 2%
     - func 0.96%, capture 1.67%, bist 1.63%, shift 1.82%
     - func 0.79%, capture 1.35%, bist 1.25%, shift 1.46%
   * - Clock slew at slow with fill, worst clock pin
     - 0.2 ns
     - partition 0.1864 ns, top 0.1967 ns
     - partition 0.1864 ns, top 0.1982 ns (``clkbuf_2_0_0__00561_/A``)
   * - Clock slew at slow without fill
     - 0.2 ns
     - partition 0.1696 ns, top 0.1696 ns
     - partition 0.1696 ns, top 0.1696 ns (a partition pin)
   * - Top hold at fast, worst mode, with fill
     - +0.020 ns
     - +0.060 ns (capture)
     - +0.055 ns (capture); func +0.063 ns, shift +0.062 ns
   * - Top hold at slow with fill
     - +0.020 ns
     - +0.167 ns
     - +0.173 ns
   * - Top flip-flop setup at slow with fill
     - 0
     - +0.377 ns
     - +0.235 ns (func and bist)
   * - Partition hold at fast, setup at slow, with fill
     - +0.020 ns, 0
     - +0.102 ns, +0.977 ns
     - +0.102 ns, +0.977 ns
   * - Top hold and flip-flop setup without fill
     - 0
     - +0.058 ns, +0.407 ns
     - +0.055 ns, +0.257 ns
   * - Sign-off hold (the command's, no fill)
     - 0
     - partition +0.1048 ns, top +0.0468 ns
     - partition +0.1048 ns, top +0.0637 ns (the code store's read register into ``u_ring.e1_core``, at fast)
   * - Group 3 after the lockup latches at slow, with fill
     - 8.5 ns
     - 8.264 ns
     - 8.261 ns (8.339 ns without fill)
   * - Smallest mean stagger gap at fast, with fill
     - 1 ns
     - 1.031 ns
     - 1.024 ns, groups 0 and 1 (1.033 ns without fill)
   * - Largest group share; longest top chain
     - 27%; 1,950
     - 25.0%; 1,878
     - 25.1%; 1,879
   * - Hold cells: top, partition, whole design
     - 2% (aims 1.5% and 1%)
     - 1.76%, 0.21%, 0.56%
     - 1.85%, 0.21%, 0.58%
   * - Density after fill
     - the kit's deck
     - no rule fired
     - no rule fired (``density-c9b47bd.txt``)

The top's flip-flop setup at slow with fill is 0.14 ns lower than in 1.2
on the new layout, and keeps +0.235 ns. The top's hold cells rose from
1.76% to 1.85%, with the repair's larger hold uncertainty at the port
registers.

Not met, or open
----------------

- The hold-cell aim of 1.5% at the top is missed: 1.85%, under the 2%
  requirement. 527 of the top's 1,014 hold cells sit on the configuration
  word from the ring (group 1) into the configuration bank (group 3); the
  trunk shared below the group muxes that would narrow it was not built.
- The top's repair counts its ports from the mean clock arrival of the
  top's own flip-flops, later than sign-off's flat mean; the margins of
  ``runs/port-hold.rst`` cover it, and a reference that counts the
  partitions' flip-flops was tried and dropped.
- The thinnest margins on the fill bound: the top's clock pin at 0.1982 ns
  against 0.2 ns, the smallest stagger gap at 1.024 ns against 1 ns.
- The release runs (``make release``) were not run, and the whole runs
  ran without the locked limits beside them (see above).
- No chip-level connection to the supply taps was tried.
- A core reset just after the ring's sampling edge of a status transfer
  could, by analysis, give one status capture of mixed snapshots. The
  handshake module is shared with the partition and was not changed.
- The routed repair does not time bist mode.
