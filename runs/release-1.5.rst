Release 1.5
===========

Release 1.5 is commit 96fa515. It was cloned afresh, with an empty build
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
       byte those of the working build of 15779c0, whose RTL differs from
       96fa515 in a comment only
     - 4 min
   * - ``make top-gds``, beside the partition's whole run
     - the top to filled GDS; its final DEF and netlist are byte for byte
       those of the working build of 15779c0
     - 5 min
   * - Whole run of the partition, ``-j 6 --record``
     - SIGNOFF PASS, 29 checks, the lock check among them; setup
       +0.870 ns, hold +0.1004 ns; DRC with the extra and the density
       rules, no marker; LVS clean
     - 15 min
   * - Whole run of the top, ``-j 8 --record``, after the partition's
     - SIGNOFF PASS, 30 checks, the lock and levels checks among them;
       setup 0.000 ns (borrowing lockup latches), hold +0.0464 ns at fast
       in func, bist and capture (the BIST engine's address register into
       the readout FIFO SRAM's ``B_BIST_ADDR[7]``), +0.0652 ns in shift;
       IR, LVS and DRC with the extra and the density rules pass, no
       marker
     - 47 min
   * - Project checks, beside the top's whole run: routed, flat timing,
       stagger, clock slew, hold area, utilization, TopMetal2 spacing, IR
       per mode, ICL, ``make gatesim``, fill-timing self-test, ``make
       handoff``, ``make density-tables``, the floorplan check, ``make
       equivalence``, ``make clock-trees`` and ``make hold-cell-classes``
     - all pass, each with its fill-bound limits where it has them
       (``runs/excerpts/release-1.5/``, and the IR report in
       ``runs/excerpts/ir-modes-96fa515.txt``); ``make gatesim`` passes its
       13 runs: scan shift through all 20 chains (a cut chain and a missing
       lockup latch are caught), memory BIST of all 20 SRAMs (a stuck bit is
       reported with its SRAM), and reset; ``make equivalence`` proves both
       final netlists equal to the RTL
     - 26 min, one after the other
   * - ``make check-slack`` on the same build, after the checks
     - both placed estimates meet setup: the partition by +0.248 ns
       (``out_ready`` into ``u_records.records_sent[13]``), the top by
       0.000 ns (borrowing lockup latches)
     - under 1 min
   * - ``make routed-images``, after the top's whole run
     - both layout pictures drawn again (``doc/img/``)
     - under 1 min
   * - ``make release``, after the whole runs
     - SIGNOFF PASS at the partition (30 checks) and at the top (31
       checks), the recorded figures compared with ``runs/signoff.csv``
       of the clone (``release-96fa515.txt`` in
       ``runs/excerpts/ddmp_part/`` and ``runs/excerpts/ddmp_top/``)
     - 47 min

The continuous-integration steps (``.ci/run``) ran on a separate clean
clone of 96fa515 with an empty home folder, beside the partition's whole
run and the top's: "CI: 12 passed, 0 failed" in 18 minutes. Its layouts of both levels
have the release build's final netlists (top sha256 5a088e0f8b53,
partition c0d066615888). There the testbench on RTL simulated for 29.9 s
at the top and 10.6 s in the partition, the top's mutants were caught 30
of 30 (control logic 16 of 20) and the partition's 28 of 30 (15 of 20),
and line and branch coverage read 98.38% and 96.41% at the top, 98.97%
and 97.46% in the partition. A second rehearsal on 0ff3b19, the last of
the documents' commits, also gave "CI: 12 passed, 0 failed" (19 minutes,
the same final netlists and mutant counts), with the testbench on RTL at
46.3 s at the top and 17.5 s in the partition, over the 40 s aim at the
top.

What changed since 1.4
----------------------

- RTL of both levels: the status snapshot's core end loads its holding
  register only for a request that it has seen low since its last reset
  (commit 0433b5a; comment and interface wording 96fa515). The
  testbench's resets run sweeps minimum core resets across the status
  handshake with ``ring_clk`` at 100 and 200 ns too, and fails on the RTL
  of 1.4 at both levels (98a56e5, ``runs/status-slow-ring.rst``).
- The partition's flow buffers every input port but ``clk`` and
  ``ring_clk`` whose net no longer leads to exactly one buffer, before
  global routing (15779c0).
- Interface specification, Handshakes between ring and core, and the
  integration notes' ``ring_clk`` row.

No ECO or metal-change script was written for this release: both
layouts come from the flow.

Verdicts
--------

The verdict lines of both whole runs are in ``runs/excerpts/ddmp_part/``
and ``runs/excerpts/ddmp_top/`` (``verdicts-96fa515.txt``), each whole
run's density figures in ``density-96fa515.txt`` beside them, and the IR
check's report in ``runs/excerpts/ir-modes-96fa515.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Whole run
     - SIGNOFF PASS, 29 passed (lock passes)
     - SIGNOFF PASS, 30 passed (lock and levels pass)
   * - Setup, hold (worst over modes and corners)
     - +0.870 ns, +0.1004 ns
     - 0.000 ns (borrowing lockup latches), +0.0464 ns
   * - DRC, LVS
     - clean, with the extra and the density rules
     - clean, with the extra and the density rules
   * - Equivalence of the final netlists with the RTL (``equiv``)
     - passes
     - passes
   * - Power, workload run
     - 24.66 mW
     - 119.16 mW

``runs/signoff.csv`` holds both whole runs' recorded figures.

Figures before and after
------------------------

"1.4" is the release build of 133b239 (``runs/release-1.4.rst``); "1.5"
is the release build of 96fa515. "With fill" is the fill bound, every
metal fill shape of the GDS extracted as grounded metal.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Limit
     - 1.4
     - 1.5
   * - Clock slew at slow with fill, worst clock pin
     - 0.2 ns
     - partition 0.1855 ns, top 0.1855 ns (a partition's leaf buffer)
     - partition 0.1824 ns, top 0.1855 ns (``clkbuf_0__00532_/A``, a
       ``clk`` buffer of the top)
   * - Clock slew at slow without fill
     - 0.2 ns
     - partition 0.1729 ns, top 0.1734 ns
     - partition 0.1757 ns (``clkbuf_0_clk/A``), top 0.1731 ns (a
       partition's leaf buffer)
   * - Top hold at fast, worst mode, with fill
     - +0.020 ns
     - +0.024 ns (capture)
     - +0.057 ns (func, bist and capture); shift +0.068 ns
   * - Top flip-flop setup at slow with fill
     - 0
     - +0.071 ns (func and bist)
     - +0.105 ns (capture and shift); func and bist +0.185 ns
   * - Partition hold at fast, setup at slow, with fill
     - +0.020 ns, 0
     - +0.107 ns, +0.543 ns
     - +0.104 ns, +0.723 ns
   * - Top hold and flip-flop setup without fill
     - 0
     - +0.022 ns, +0.172 ns
     - +0.060 ns, +0.285 ns
   * - Sign-off hold (the command's, no fill)
     - 0
     - partition +0.1025 ns, top +0.0266 ns
     - partition +0.1004 ns, top +0.0464 ns
   * - Group 3 after the lockup latches at slow, with fill
     - 8.5 ns
     - 8.361 ns (8.364 ns without fill)
     - 8.447 ns (8.441 ns without fill)
   * - Smallest mean stagger gap at fast, with fill
     - 1 ns
     - 1.058 ns, groups 1 and 2 (1.058 ns without fill, groups 2 and 3)
     - 1.064 ns, groups 2 and 3 (1.056 ns without fill, groups 0 and 1)
   * - Largest group share; longest top chain
     - 27%; 1,950
     - 25.0%; 1,879
     - 25.0%; 1,879
   * - Hold cells: top, partition, whole design
     - 2% (aims 1.5% and 1%)
     - 1.53%, 0.23%, 0.52%
     - 1.90%, 0.22%, 0.59%
   * - Static IR, both levels together, worst rail
     - 2%
     - func 0.73%, capture 1.24%, bist 1.28%, shift 1.36%
     - func 0.76%, capture 1.26%, bist 1.31%, shift 1.38%
   * - Static IR, top's worst rail
     - 1.25% (the top's share)
     - func 0.50%, capture 0.95%, bist 1.04%, shift 1.07%
     - func 0.49%, capture 0.95%, bist 1.04%, shift 1.06%
   * - Metal2 density after fill, whole outline
     - 35%
     - partition 35.46%, top 35.41%
     - partition 35.30%, top 35.39%
   * - Partition cells synthesized; cell area; wire length
     - 
     - 24,405; 637,303 um²; 2,032,710 um
     - 24,354; 633,897 um²; 1,982,160 um
   * - Power, workload run: partition, top
     - 
     - 24.85 mW, 119.95 mW
     - 24.66 mW, 119.16 mW

The fill-bound margins of the top grew: its flat hold with fill from
+0.024 to +0.057 ns and its flip-flop setup with fill from +0.071 to
+0.105 ns. The top's hold cells rose from 1.53% to 1.90% of its cell
area. 591 of its 1,025 hold cells are needed on the final layout, against
592 of 741 at 1.4; the other 434 meet hold without them
(``runs/excerpts/release-1.5/hold-classes.txt``). On this layout the
stagger balance put in no delay cell (placement estimate of the smallest
gap 0.985 ns), and the routed clock-slew step found no clock buffer input
over 0.17 ns.

Not done
--------

- The hand-off manifest records the clone's tree as not clean, with one
  tracked file changed: ``runs/signoff.csv``, which the partition's whole
  run with ``--record`` had rewritten before ``make handoff``. The
  pictures were drawn after the hand-off this time.
- ``signoff/pending`` still held the project's row for the partition's
  placed setup estimate at 96fa515. The estimate meets on this layout, so
  the row was removed in commit 189a4fc.
- Hold cells at the top are over the 1.5% aim (1.90%), under the 2%
  requirement.
- Metal2 density after fill is 35.30% in the partition, the thinnest
  margin of the density rules.
