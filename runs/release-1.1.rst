Release 1.1
===========

Release 1.1 is commit ca6f8bb. It was cloned afresh (at 459c44d, see
below), with an empty build folder and the locked limits beside it, and
built and checked there with the steps of ``make signoff`` and ``make
release``, run side by side rather than one after the other to fit the
time:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make part-gds top-gds routed-images`` at 459c44d
     - both levels to filled GDS; every final DEF and GDS byte-identical to
       the working build of the same commit
     - 19 min
   * - Project checks (routed, flat timing, stagger, clock slew, hold area,
       utilization, TopMetal2 spacing, IR per mode, ICL, fill-timing
       self-test) at 459c44d
     - all pass
     - 36 min
   * - Whole run of the partition, ``-j 6 --record``, at 459c44d
     - SIGNOFF PASS, 29 checks; DRC with the extra and the density rules
     - 27 min
   * - Checkout moved to ca6f8bb; ``make part-gds top-gds routed-images``
     - the partition's fill ran again and gave a byte-identical GDS; the
       top's fill ran again with its clock bands
     - 9 min
   * - ``make gatesim`` at ca6f8bb
     - all 13 runs pass
     - 2 min
   * - ``make handoff`` at ca6f8bb
     - every view and report written, the filled GDS among them; the timing
       with fill met at both levels
     - 4 min
   * - ``make density-tables`` at ca6f8bb
     - stopped: its first version held each layer of the top flat (up to
       20 GB a process), and with the top's whole run beside it the machine
       ran out of memory, which killed that whole run. The tables were made
       again by hand on the same build with the tiled script of commit
       8e84741, one after the other
     - 20 min by hand
   * - Release run of the partition, ``-j 2 --release``
     - SIGNOFF PASS, 30 checks; DRC without the extra rules, with the
       density rules
     - 52 min
   * - Whole run of the top, ``-j 10 --record``, first start
     - killed by the kernel for memory 22 min in, while the first version
       of the density-table script ran beside it; every check it had
       finished had passed
     - (22 min)
   * - Whole run of the top, ``-j 13 --record``
     - SIGNOFF PASS, 30 checks; DRC with the extra and the density rules
       (76 of the run's 77 minutes)
     - 77 min
   * - Release run of the top, ``-j 14 --release``, after the whole run
     - SIGNOFF PASS, 31 checks; DRC without the extra rules, with the
       density rules
     - 59 min

When the first whole run of the top was killed, the script that ran the
steps went on to start the top's release run; it was stopped after
10 minutes, before any check that it had finished could count, since its
record check would have compared against the figures of release 1.0. The
top's whole run was started again alone, and the release run after it.

Later commits than ca6f8bb change records, documents, the plan's text, and
the density-table script and its make target (ec36fde, 8e84741), which
the build and the sign-off runs do not read.

The checkout started at 459c44d. While the partition's whole run went on,
the timing with fill (below) showed the ports' hold to the top's readout
registers 1 ps short in shift at fast, and the top's fill was given bands
round its clock wires (commit ca6f8bb). The checkout was then moved to
ca6f8bb by a fast-forward. Between the two commits the only files that the
build reads and that changed are ``flow/fill.py`` and ``flow/flow.mk``,
and the partition's fill, which ran again, gave a byte-identical GDS
(SHA-256 acc7f5b5afa8a775..., the digest that the whole run's
``report.json`` lists for the GDS it read). The partition's whole run and the project's checks read
nothing that the change touched (the checks read the databases, netlists
and parasitics, and the TopMetal2 spacing check the unfilled routed GDS),
so they stand for ca6f8bb. The other commits in between change scripts of
the hand-off reports, documents and the tools' README.

Verdicts
--------

The verdict lines of every check are in ``runs/excerpts/ddmp_part/`` and
``runs/excerpts/ddmp_top/`` (``verdicts-ca6f8bb.txt`` and
``release-ca6f8bb.txt``), and each run's density figures in
``density-ca6f8bb.txt`` beside them.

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
     - +0.680 ns, +0.075 ns
     - 0.000 ns (borrowing lockup latches), +0.040 ns
   * - DRC, LVS
     - clean, with the extra and the density rules
     - clean, with the extra and the density rules; the DRC took 76 of
       the run's 77 minutes
   * - Mutants, all and control
     - 28 of 30, 15 of 20
     - 30 of 30 (the proof on mutant 5 finished), 16 of 20
   * - Coverage, lines and branches
     - 98.9%, 97.4%
     - 98.2%, 96.3%
   * - Power, workload run
     - 23.75 mW
     - 114.58 mW

The release runs leave out the DRC's extra rules, which a release of over
10,000 cells does not run; the whole runs of the same commit include them.
Both include the density rules.

Density
-------

The kit's density deck ran in the DRC of every whole and release run, and
no rule of it fired at either level. Its figures for the whole outline are
in each run's ``drc/density.log`` (``runs/excerpts/ddmp_part/density-ca6f8bb.txt``,
``runs/excerpts/ddmp_top/density-ca6f8bb.txt``). The project's density
tables (``make density-tables``, script of commit 8e84741, on the release
build) give the same whole-outline figures and the lowest 800 um window of
the deck's grid; "before" reads the same GDS without its fill shapes.

.. list-table:: Density before and after fill, whole outline, with the lowest 800 um window in brackets
   :header-rows: 1

   * - Layer
     - Rule
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55%; window 25 to 65%
     - 33.65% (34.05%)
     - 36.25% (36.88%)
     - 32.37% (31.33%)
     - 36.27% (34.89%)
   * - GatPoly
     - 15% or more
     - 20.52%
     - 20.52%
     - 20.13%
     - 20.13%
   * - Metal1
     - 35 to 60%; window 25 to 75%
     - 30.70% (30.28%)
     - 44.45% (44.92%)
     - 29.03% (27.42%)
     - 45.29% (43.46%)
   * - Metal2
     - 35 to 60%; window 25 to 75%
     - 18.25% (14.41%)
     - 36.13% (33.84%)
     - 16.72% (13.75%)
     - 37.36% (33.56%)
   * - Metal3
     - 35 to 60%; window 25 to 75%
     - 20.67% (16.87%)
     - 38.11% (36.08%)
     - 19.54% (15.84%)
     - 38.97% (35.70%)
   * - Metal4
     - 35 to 60%; window 25 to 75%
     - 23.23% (19.42%)
     - 43.08% (40.09%)
     - 20.63% (15.40%)
     - 44.55% (40.15%)
   * - Metal5
     - 35 to 60%; window 25 to 75%
     - 8.32% (8.90%)
     - 45.54% (43.88%)
     - 9.06% (6.38%)
     - 44.57% (40.93%)
   * - TopMetal1
     - 25 to 70%
     - 12.82%
     - 37.94%
     - 12.91%
     - 37.48%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 26.58%
     - 12.99%
     - 38.92%

Timing with fill
----------------

The hand-off (``make handoff`` at ca6f8bb on the release build) times
every mode at slow and fast twice: on the extraction of the database, which
holds no fill and is the timing of record, and on the same extraction with
every metal fill shape of the GDS added as grounded metal
(``build/handoff/LEVEL/fill/``). Excerpts are in
``runs/excerpts/handoff/fill_timing.txt``.

.. list-table:: Worst slacks of release 1.0, of release 1.1 without fill, and of 1.1 with the fill as grounded metal (ns)
   :header-rows: 1

   * - Level, check, mode and corner
     - 1.0
     - 1.1, no fill
     - 1.1, fill
   * - Partition, setup, func slow
     - +0.691
     - +0.691
     - +0.670
   * - Partition, setup, capture and shift slow
     - +4.284
     - +4.284
     - +3.991
   * - Partition, hold, func slow
     - +0.178
     - +0.178
     - +0.229
   * - Partition, hold, every mode fast
     - +0.061
     - +0.061
     - +0.072
   * - Top, flip-flop setup, func slow
     - +0.439
     - +0.430
     - +0.416
   * - Top, flip-flop setup, capture and shift slow
     - +2.346
     - +2.538
     - +1.824
   * - Top, hold, func slow
     - +0.178
     - +0.173
     - +0.096
   * - Top, hold, func fast
     - +0.051
     - +0.051
     - +0.001
   * - Top, hold, shift fast
     - +0.041
     - +0.046
     - +0.0004

At the top, setup is met with the lockup latches borrowing in every mode
(worst setup slack 0.000 ns), before and after fill.

Why they move:

- The partition's routed database is that of 1.0, so its figures move by
  the fill alone. Fill adds capacitance to every wire; at slow the long
  data paths of capture and shift lose most (-0.293 ns), and hold gains,
  since the data wires slow more than the partition's short clock tree.
- The top's database differs from 1.0 in its clock tree (16 tree cells
  sized up for the clock slew at sign-off's capacitance), which moves its
  figures by up to 0.19 ns of flip-flop setup in capture and shift (a
  different worst path) and a few picoseconds elsewhere.
- With fill, the top's long, deep clock trees (up to 15 stages from the
  group 3 mux) slow more than the partitions' trees, which costs the hold
  of top registers that capture from a partition or from a port timed
  against a partition's register: 45 to 88 ps. The worst is the ports'
  hold to the readout registers in shift at fast. With fill at the metal
  spacing round the top's clock wires that hold was -0.001 ns; with the
  1.5 um and 1 um bands round them, +0.0004 ns.
- Held at ground, the fill gives every wire at least the capacitance of
  the real floating fill, so these are lower bounds of the slacks.


Figures
-------

.. list-table:: Project checks on the release build
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Routed slack in every mode (flow)
     - setup +0.721 ns, hold +0.074 ns
     - setup 0.000 ns (borrowing lockup latches), hold +0.063 ns
   * - Flat timing, 4 modes at slow and fast
     - no negative slack
     - worst flip-flop setup +0.434 ns, hold +0.038 ns
   * - Clock slew, worst at slow with 1.12 times the wire capacitance
       (limit 0.2 ns)
     - 0.1839 ns
     - 0.1957 ns (flat)
   * - Hold cells (limit 2%)
     - 0.48%
     - 1.91% (design 0.80%)
   * - Utilization (ceiling 62%)
     - 60.4%
     - 50.2%
   * - Stagger shares, the top's flip-flops per group
     - 25.0, 24.9, 25.0, 25.0%
     - 1,875, 1,834, 1,878, 1,862
   * - Group 3 after the latches at slow, smallest mean gap at fast
     - 8.395 ns (10.755 ns from the port), 1.044 ns
     -
   * - Static IR at 1.25 times the load, both levels (limit 2%)
     - func 0.86%, capture 1.45%, bist 1.35%, shift 1.58%
     -
   * - Gate-level runs
     - all 13 pass (scan through all 20 chains, also with the stagger cells
       delayed; BIST of all 20 SRAMs; reset; a cut chain and a missing
       lockup latch fail, and a stuck SRAM bit is reported with its SRAM)
     -
   * - ICL against the RTL
     - 1,815 register bits agree
     -
   * - Fill (``build/LEVEL/fill/fill.rpt``), share of the outline
     - Activ 2.60%, Metal1 13.75%, Metal2 17.87%, Metal3 17.44%, Metal4
       19.85%, Metal5 37.21%, TopMetal1 25.12%, TopMetal2 26.58%
     - in the top cell, of the top's outline: Activ 1.96%, Metal1 6.00%,
       Metal2 7.29%, Metal3 6.41%, Metal4 9.09%, Metal5 7.72%, TopMetal1
       5.80%, TopMetal2 6.08%


Not checked
-----------

- The timing of record holds no fill. The fill's effect is bounded with
  the fill as grounded metal (hand-off), not measured with floating fill,
  which no extraction here models. Activ fill is left out of that bound.
- The clock-path slew with fill was read once by hand (func mode, slow, on
  the hand-off's filled SPEF): 14 partition pins over 0.2 ns (worst
  0.205 ns) and 62 at the top (worst 0.213 ns). No check runs it, and the
  tree was not changed for it.
- The flat timing and stagger checks read the nominal extraction at every
  corner; the clock-slew check and the hand-off read sign-off's corner
  factors.
- The density tables are the project's own reading of the deck's layers
  and windows; the deck itself reports the whole outline only, and windows
  only where they break a rule (none did).
- The routed pictures are drawn from the DEF, which holds no fill.
- The bench's runs are the team's: its SRAM shells and clock gate model stand
  in for the kit's in every bench run on RTL and netlists.
- The ring access in test mode with ``scan_stagger`` high, which the
  interface does not allow, is run only in zero-delay RTL.
