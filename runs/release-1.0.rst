Release 1.0
===========

Release 1.0 is commit bae62a1. It was cloned afresh, with an empty build
folder and the locked limits beside it, and built and checked there with the
steps of ``make signoff`` and ``make release``, run side by side rather than
one after the other to fit the time:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make part-gds top-gds routed-images``
     - both levels to GDS; final DEFs byte-identical to the build of
       0d7b8ca
     - 14 min
   * - Project checks (routed, flat timing, stagger, clock slew, hold area,
       utilization, TopMetal2 spacing, IR per mode, ICL)
     - all pass
     - 27 min
   * - ``make gatesim``, then ``make handoff``
     - all runs pass; every view and report written
     - 20 min, 2 min
   * - Whole run of the partition, ``-j 6 --record``
     - SIGNOFF PASS, 29 checks
     - 42 min
   * - Release run of the partition, ``-j 2 --release``
     - SIGNOFF PASS, 30 checks (the second run; see below)
     - 33 min
   * - Whole run of the top, ``-j 12 --record``
     - SIGNOFF PASS, 30 checks
     - 89 min
   * - Release run of the top, ``-j 10 --release``
     - SIGNOFF PASS, 31 checks
     - 30 min

A first whole run of the top was started while the partition's run was
still going. Its LVS check reached the partition before the partition's run
had ended and found nothing that showed the partition clean ("nothing shows
that this macro is clean"), so it would have ended in error; every other
check it had finished passed. It was stopped, and the top's whole run was
made again once the partition's had passed. A first start of the top's
release run beside the top's whole run was stopped too, because the two
DRC runs together would not have fitted in the machine's memory; it was
started again when only the whole run's last DRC deck was left.

The first release run of the partition ended SIGNOFF FAIL on its record
check alone ("power_mw: 23.752, recorded as 25.172"). Before it compared,
``runs/signoff.csv`` in the checkout had been reset by hand to the committed
file, which held the figures of b339a10, so the whole run's record of the
partition was lost. Its 15 rows were written again from that run's
``report.json`` (the same figures it had recorded), and the partition's
release run was made again; every other check of the first run had passed.

Verdicts
--------

The verdict lines of every check are in ``runs/excerpts/ddmp_part/`` and
``runs/excerpts/ddmp_top/`` (``verdicts-bae62a1.txt`` and
``release-bae62a1.txt``).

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
     - 0.000 ns (borrowing lockup latches), +0.042 ns
   * - DRC, LVS
     - clean
     - clean; the DRC took 88 of the run's 89 minutes
   * - Mutants, all and control
     - 28 of 30, 15 of 20
     - 30 of 30 (the proof on mutant 5 finished), 16 of 20
   * - Coverage, lines and branches
     - 98.9%, 97.4%
     - 98.2%, 96.3%
   * - Power, workload run
     - 23.75 mW
     - 114.61 mW

The release runs leave out the DRC's extra rules, which a release of over
10,000 cells does not run; the whole runs of the same commit include them.

Figures
-------

.. list-table:: Project checks on the release build
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Routed slack in every mode (flow)
     - setup +0.721 ns, hold +0.074 ns
     - setup 0.000 ns (borrowing lockup latches), hold +0.057 ns
   * - Flat timing, 4 modes at slow and fast
     - setup +0.719 ns, hold +0.074 ns
     - worst flip-flop setup +0.443 ns, hold +0.033 ns
   * - Clock slew, worst at slow (limit 0.2 ns)
     - 0.170 ns
     - 0.184 ns (flat)
   * - Hold cells (limit 2%)
     - 0.48%
     - 1.96% (design 0.81%)
   * - Utilization (ceiling 62%)
     - 60.4%
     - 50.2%
   * - Stagger shares, top chains
     - 25.0, 24.9, 25.0, 25.0%
     - 1,860, 1,834, 1,878, 1,862
   * - Group 3 after the latches at slow, smallest mean gap at fast
     - 8.464 ns (10.813 ns from the port), 1.046 ns
     -
   * - Static IR at 1.25 times the load, both levels (limit 2%)
     - func 0.86%, capture 1.45%, bist 1.36%, shift 1.58%
     -
   * - Gate-level runs
     - scan through all 20 chains (also with the stagger cells delayed),
       BIST of all 20 SRAMs and reset pass; a cut chain and a missing
       lockup latch fail, and a stuck SRAM bit is reported with its SRAM
     -
   * - ICL against the RTL
     - 10 path lengths and 1,815 register bits agree
     -

Not checked
-----------

- Density: the sign-off DRC runs without the kit's density rules, which the
  configuration does not ask for, and the layout has no fill. The density
  deck was run once, on the partition of b339a10 (``runs/sign-off.rst``);
  this layout's density was not measured.
- The hand-off manifest says the tree was not clean: the three tracked files
  that differ are the run's own outputs (``runs/signoff.csv`` and the two
  routed pictures, which came out identical to those committed afterwards).
- The stagger report of the hand-off said in its heading that its edges
  carry no derates; they do. The text was corrected afterwards (commit
  3f19f0b); the figures stand.
- The bench's runs are the team's: its SRAM shells and clock gate model stand
  in for the kit's in every bench run on RTL and netlists.
- The ring access in test mode with ``scan_stagger`` high, which the
  interface does not allow, is run only in zero-delay RTL.
