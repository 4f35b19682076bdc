Sign-off of both levels
=======================

Both levels end SIGNOFF PASS in whole runs from a clean checkout of commit
b339a10, with the specification's locked limits in place: ``make part-gds
top-gds routed-images``, the partition's run with ``--record`` (``-j 6``),
then the top's with ``--record`` (``-j 8``) against it. The layout is the one of
07774bd, rebuilt from the checkout: both final DEFs are byte for byte those
of the earlier builds.

Cause
-----

The top's earlier whole run (8948d93) failed on its mutant bar alone, and
the CI run of that landing failed on it too::

    FAIL  mutants      1 of 2 items passed, 693 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 5 (all): rtl/top/ddmp_buffer_reader.v:63: u_stream.u_reader.wait_start is never reset
            note: survivor 11 (all): rtl/common/ddmp_delay_step.v:25: u_clocks.u_step2.tap[2] stuck at 0 at pin A of u_clocks.u_step2.u_delay3

Mutant 5 changes no output, and its proof sometimes finishes within its
minute (it is then replaced and the top reaches 26), and sometimes does not.
Mutant 11 kills the clocks of groups 2 and 3 while ``scan_stagger`` is high,
which no bench run set.

Fix
---

The ``ring`` run now ends with the ring read in test mode, where the ring
runs on ``clk`` and passes through every stagger group: the closed ring and
the four partition segments, first with ``scan_stagger`` low and then high,
and the closed ring once more back in functional use (commit b339a10). The
testbench changes the test pins with both clocks low and pulses each ring
operation's controls for one ``clk`` cycle inside its ``ring_clk`` cycle.
Mutant 11 is now caught by that run.

.. list-table:: Top mutants
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Whole run, 8948d93
     - 25, mutant 5 undecided
     - 16
   * - Mutants alone, b339a10, unloaded
     - 27, mutant 5 proved
     - 16
   * - CI rehearsal, 32372f3
     - 26, mutant 5 undecided
     - 16
   * - Whole run, b339a10
     - 26, mutant 5 undecided
     - 16

Where the proof of mutant 5 does not finish, the top meets the bar with no
margin. The other survivors are extra reads of sample buffer 0, extra reads
of the code store during writes, and extra shifts of an idle code line;
none changes an output in RTL simulation, and the set-aside analysis for
RAM reads did not finish on them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, hold (worst over modes and corners)
     - +0.608 ns, +0.062 ns
     - 0.000 ns (borrowing lockup latches), +0.044 ns
   * - DRC, LVS
     - clean
     - clean; the whole run took 80 minutes, most of it in DRC
   * - Mutants, all and control
     - 27 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - Power, workload run
     - 25.17 mW
     - 121.69 mW

The verdicts are in ``runs/excerpts/ddmp_part/verdicts-b339a10.txt`` and
``runs/excerpts/ddmp_top/verdicts-b339a10.txt``; the recorded figures in
``runs/signoff.csv`` did not change.

The project's own checks ran on the build of commit 32372f3, whose layout is
the same: routed slack and router checks, flat timing (no negative slack in
four modes at two corners at either level), stagger (largest share 29.5%,
group 3 8.029 ns after the latches at slow, smallest mean gap 1.022 ns at
fast), hold-buffer area (top 1.47%, partition 0.58%), utilization (61.2%),
TopMetal2 spacing, static IR in every mode, and the gate-level scan, BIST
and reset runs.

Not checked
-----------

- The sign-off DRC notes that the kit's density rules were not run, since
  the configuration does not ask for them. The layout has no metal or
  active fill. We ran the density deck once on the partition alone
  (``signoff run --only drc`` with density on, b339a10's layout): it fails
  with Activ at 33.8% (minimum 35%), Metal1 to Metal5 at 30.9, 18.3, 20.6,
  23.3 and 8.3% (35%), TopMetal1 at 12.8% (25%) and no TopMetal2, and the
  fill-specific rules (M2Fil.h to M5Fil.h, AFil.g) mark the missing fill.
  The top's density was not run.
