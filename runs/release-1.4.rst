Release 1.4
===========

Release 1.4 is commit 133b239. It was cloned afresh, with an empty build
folder and the locked limits beside the clone, and built and checked there
with the steps of ``make signoff`` run side by side: the partition's whole
run beside the top's layout, and the project's checks beside the top's
whole run. Every step ran on that one commit; the checkout was not moved.
The release runs (``make release``) followed on the same build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make part-gds``
     - the partition to filled GDS; its final DEF and netlist are byte for
       byte those of the working build of 3ae9040
     - 4 min
   * - ``make top-gds routed-images``, beside the partition's whole run
     - the top to filled GDS; its final DEF is byte for byte that of the
       working build of 133b239
     - 9 min
   * - Whole run of the partition, ``-j 6 --record``
     - SIGNOFF PASS, 29 checks, the lock check among them; setup
       +0.857 ns, hold +0.1025 ns; DRC with the extra and the density
       rules, no marker; LVS clean
     - 18 min
   * - Whole run of the top, ``-j 8 --record``, after the partition's
     - SIGNOFF PASS, 30 checks, the lock and levels checks among them;
       setup 0.000 ns (borrowing lockup latches), hold +0.0266 ns at fast
       in capture and shift (the status snapshot's copy register into the
       scan input of its holding register), +0.0385 ns in func; IR, LVS and
       DRC with the extra and the density rules pass, no marker
     - 47 min
   * - Project checks, beside the top's whole run: routed, flat timing,
       stagger, clock slew, hold area, utilization, TopMetal2 spacing, IR
       per mode, ICL, ``make gatesim``, fill-timing self-test, ``make
       handoff``, ``make density-tables``, the floorplan check, ``make
       equivalence``, ``make clock-trees`` and ``make hold-cell-classes``
     - all pass, each with its fill-bound limits where it has them
       (``runs/excerpts/release-1.4/``, and the IR report in
       ``runs/excerpts/ir-modes-133b239.txt``); ``make gatesim`` passes its
       13 runs: scan shift through all 20 chains (a cut chain and a missing
       lockup latch are caught), memory BIST of all 20 SRAMs (a stuck bit is
       reported with its SRAM), and reset; ``make equivalence`` proves both
       final netlists equal to the RTL
     - 26 min, one after the other
   * - ``make check-slack`` on the same build, after the checks
     - the partition's placed estimate misses by 0.024 ns, listed in
       ``signoff/pending``; the top's placed estimate meets setup
     - under 1 min
   * - ``make release``, after the whole runs
     - SIGNOFF PASS at the partition (30 checks) and at the top (31
       checks), the recorded figures compared with ``runs/signoff.csv``
       of the clone (``release-133b239.txt`` in
       ``runs/excerpts/ddmp_part/`` and ``runs/excerpts/ddmp_top/``)
     - 45 min

The continuous-integration steps (``.ci/run``) ran on a separate clean
clone of 133b239 with an empty home folder, beside the top's whole run:
"CI: 12 passed, 0 failed" in 18 minutes. Its layouts of both levels have
the release build's final netlists (top sha256 f4c763221e26, partition
53004b0eb20d). There the testbench on RTL simulated for 40.0 s at the top
and 13.2 s in the partition, the top's mutants were caught 30 of 30
(control logic 16 of 20) and the partition's 28 of 30 (15 of 20), and line
and branch coverage read 98.38% and 96.39% at the top, 98.97% and 97.43%
in the partition.

What changed since 1.3
----------------------

- RTL of both levels: the status snapshot module copies no transfer whose
  request was up during a core reset or in the two ``ring_clk`` cycles
  after it (commit b1f53f5). The testbench's resets run, which the
  partition's bench now runs too, fails on the RTL of 1.3 (363944e,
  ``runs/status-handshake.rst``).
- Interface specification: the spacing of E1 updates (2448402) and the
  status handshake's rule after a core reset (b1f53f5).
- The top's routed repair gives ``rdo_ready``'s registers 0.15 ns of hold
  uncertainty, the partition's tree is sized from 0.14 ns, the top's fill
  keeps 10 um off clock nets with 1 mm of wire or more, and the fill
  script's clock clearance is described as it is (05c25bf).
- Each lockup latch at the top drives its partition chain through a
  ``sg13g2_buf_4`` beside it (3ae9040).
- After the top's routed repair, a clock buffer input over 0.17 ns on the
  extracted wires gets a ``sg13g2_buf_16`` repeater (133b239).

Verdicts
--------

The verdict lines of both whole runs are in ``runs/excerpts/ddmp_part/``
and ``runs/excerpts/ddmp_top/`` (``verdicts-133b239.txt``), each whole
run's density figures in ``density-133b239.txt`` beside them, and the IR
check's report in ``runs/excerpts/ir-modes-133b239.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Whole run
     - SIGNOFF PASS, 29 passed (lock passes)
     - SIGNOFF PASS, 30 passed (lock and levels pass)
   * - Setup, hold (worst over modes and corners)
     - +0.857 ns, +0.1025 ns
     - 0.000 ns (borrowing lockup latches), +0.0266 ns
   * - DRC, LVS
     - clean, with the extra and the density rules
     - clean, with the extra and the density rules
   * - Equivalence of the final netlists with the RTL (``equiv``)
     - passes
     - passes
   * - Power, workload run
     - 24.85 mW
     - 119.95 mW

``runs/signoff.csv`` holds both whole runs' recorded figures.

Figures before and after
------------------------

"1.3" is the release build of c9b47bd (``runs/release-1.3.rst``); "1.4"
is the release build of 133b239. "With fill" is the fill bound, every
metal fill shape of the GDS extracted as grounded metal.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Limit
     - 1.3
     - 1.4
   * - Clock slew at slow with fill, worst clock pin
     - 0.2 ns
     - partition 0.1864 ns, top 0.1982 ns
     - partition 0.1855 ns, top 0.1855 ns (a partition's leaf buffer)
   * - Clock slew at slow without fill
     - 0.2 ns
     - partition 0.1696 ns, top 0.1696 ns
     - partition 0.1729 ns, top 0.1734 ns (``clkbuf_5_6__f__00559_/A``)
   * - Top hold at fast, worst mode, with fill
     - +0.020 ns
     - +0.055 ns (capture)
     - +0.024 ns (capture); func and bist +0.029 ns, shift +0.036 ns
   * - Top hold at slow with fill
     - +0.020 ns
     - +0.173 ns
     - +0.142 ns
   * - Top flip-flop setup at slow with fill
     - 0
     - +0.235 ns
     - +0.071 ns (func and bist)
   * - Partition hold at fast, setup at slow, with fill
     - +0.020 ns, 0
     - +0.102 ns, +0.977 ns
     - +0.107 ns, +0.543 ns
   * - Top hold and flip-flop setup without fill
     - 0
     - +0.055 ns, +0.257 ns
     - +0.022 ns, +0.172 ns
   * - Sign-off hold (the command's, no fill)
     - 0
     - partition +0.1048 ns, top +0.0637 ns
     - partition +0.1025 ns, top +0.0266 ns (the status snapshot's copy register into its holding register's scan input, at fast)
   * - Group 3 after the lockup latches at slow, with fill
     - 8.5 ns
     - 8.261 ns (8.339 ns without fill)
     - 8.361 ns (8.364 ns without fill)
   * - Smallest mean stagger gap at fast, with fill
     - 1 ns
     - 1.024 ns, groups 0 and 1 (1.033 ns without fill)
     - 1.058 ns, groups 1 and 2 (1.058 ns without fill, groups 2 and 3)
   * - Largest group share; longest top chain
     - 27%; 1,950
     - 25.1%; 1,879
     - 25.0%; 1,879
   * - Hold cells: top, partition, whole design
     - 2% (aims 1.5% and 1%)
     - 1.85%, 0.21%, 0.58%
     - 1.53%, 0.23%, 0.52%
   * - Static IR, both levels together, worst rail
     - 2%
     - func 0.79%, capture 1.35%, bist 1.25%, shift 1.46%
     - func 0.73%, capture 1.24%, bist 1.28%, shift 1.36%
   * - Static IR, top's worst rail
     - 1.25% (the top's share)
     - func 0.50%, capture 0.94%, bist 1.04%, shift 1.05%
     - func 0.50%, capture 0.95%, bist 1.04%, shift 1.07%
   * - Metal2 density after fill, whole outline
     - 35%
     - partition 36.10%, top 36.3%
     - partition 35.46%, top 35.41%
   * - Partition cells synthesized; cell area; wire length
     - 
     - 24,399; 629,809 um²; 1,766,600 um
     - 24,405; 637,303 um²; 2,032,710 um
   * - Power, workload run: partition, top
     - 
     - 24.22 mW, 117.45 mW
     - 24.85 mW, 119.95 mW

The thinnest margins moved. The top's flat hold with fill fell from
+0.055 to +0.024 ns and its flip-flop setup with fill from +0.235 to
+0.071 ns. Both still meet their limits, and the sign-off command's own
timing, which holds no fill, passes at both levels.

Not done
--------

- The hand-off manifest records the clone's tree as not clean: ``make
  routed-images`` had redrawn ``doc/img/ddmp_top_routed.png`` from the new
  layout, and that picture was committed after the release commit.
- The partition's placed setup estimate misses by 0.024 ns
  (``out_ready`` into ``u_records.records_sent[15]``, ideal clocks). It
  stays listed in ``signoff/pending``; the routed partition meets setup by
  +0.857 ns.
- The partition's wire length rose by 15% with the new RTL before any flow
  setting changed; the cause was not looked into
  (``runs/status-handshake.rst``).
- The testbench's runs on RTL at the top took 46.1 s in the top's whole
  run, beside the project's checks, and 40.0 s in the CI steps, against an
  aim of 40 s.
