First full pass to GDS
======================

Both levels were built from the RTL to routed GDS by ``make part-gds
top-gds`` on 8 threads, from a clean checkout of commit ea2c776, and judged
by whole runs of ``signoff run`` at each level (all checks, modes func, bist,
capture and shift, slow, typical and fast corners, extracted parasitics and
5% OCV). The project's own checks ran on the same build. The partition took
about 7 minutes to GDS and the top about 6.

Before the timing modes
-----------------------

The first top through the clock tree (flow of commit e898a10) missed setup
by 1.153 ns (TNS -1,382 ns): ``scan_en`` reached the ring flops' ``SCE``
pins through a long chain of repair inverters, timed against one 7.883 ns
period. The repair after the tree had read the functional constraints and
then the capture ones into one constraint set, so the functional case
analysis on ``scan_en`` stayed in force in capture, its buffer tree was never
timed, and the capture repair took back functional slack. With func, capture
and shift as separate timing modes of one repair (commit 127ef6a), setup is
met after the tree and ``scan_en`` has 5.3 ns of slack in capture.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cells, cell area (um²)
     - 30,605, 634,614
     - 36,622, 730,252 (partitions as macros)
   * - Setup WNS, func at slow (flow, sign-off)
     - +0.662, +0.646 ns
     - 0.000 (lockup latch borrowing), -0.036 ns
   * - Hold WNS at fast (flow, sign-off)
     - +0.061, +0.049 ns
     - +0.093 ns, met
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, see below
   * - Sign-off verdict
     - FAIL at ea2c776, only mutants (23 of 30, 7 of 20 in control); OPEN
       on the same layout with the bench of be7130e (27 of 30, 12 of 20,
       pending)
     - see below
   * - Functional power, static IR (sign-off)
     - 25.18 mW, 0.039% VDD (limit 0.6%)
     - passed (limit 1.0%)
   * - Gate-level bench (sign-off gatesim)
     - passed
     - see below

The top's whole run (commit ea2c776) reported, before its DRC had ended:
slack failed by 0.036 ns in func and bist at slow on 11 paths from
``rdo_ready`` to the readout output registers (0.208 ns in all), which the
flow's own extraction had met; exceptions failed on the shift-mode cut from
the ring pins into groups 2 and 3, which matches no path while the
partitions are timed by their views (moved to flat timing in commit
a361ff7); lvs could not show the partition clean while the partition's run
said FAIL; mutants 25 of 30 (pending). Bench 15 of 15, coverage, gatesim
(22 of 22), power, ir, rtl, equiv, structure, crossings, routing, antenna,
macros, electrical, clocks, sdc and constrained passed. A second run of
lvs, levels and exceptions at commit a361ff7, against the partition's OPEN
run, passed lvs (14 items, the partition shown clean by its own run) and
exceptions, with levels open on the partition's mutants. The top's DRC,
whose extra rule decks run on one core, had not ended after two hours.

Whole run with DRC (commit 618a93a)
-----------------------------------

The whole runs were repeated from a clean checkout of commit 618a93a, whose
layout is that of ea2c776 with the flat-timing cut of a361ff7: first the
partition (SIGNOFF OPEN, 28 passed, open only on mutants), then the top with
``--record`` against that run, on 8 jobs. The top's run took 5,180 s to its
DRC. Its verdict was SIGNOFF FAIL, with 26 checks passed:

- drc passed (front, back, well and the six extra rule decks, no marker),
  and lvs passed with the partition shown clean by its own run;
- ir failed. With each partition drawing its own run's 25.0 mW, the top's
  drop is 2.08% on VDD (25 mV at ``u_part3``) and 1.56% on VSS, against the
  top's 1%. The first run had given the partitions almost no power, which is
  why it passed;
- slack stayed open on the 11 ``rdo_ready`` paths (-0.036 ns), mutants on
  25 of 30, and levels on the partition's mutants.

The figures went to ``runs/signoff.csv``, and the excerpts are in
``runs/excerpts/ddmp_top/``. The fixes are in ``runs/layout-closure.rst``.

Flat timing
-----------

``make check-flat-timing`` links the top's netlist with the partition's in
each ``u_partK`` and reads both SPEFs. It fails on one path:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
   * - func, bist
     - 0.000 (latch), flops +0.150
     - +0.173
     - +0.082
   * - capture
     - 0.000 (latch), flops +3.703
     - +0.173
     - +0.075
   * - shift
     - 0.000 (latch), flops +2.938
     - +0.047
     - -0.001

The miss is ``ring_si`` into ``u_ring.config_shift[413]/D`` in shift at fast.
Flat, the port's reference (the mean clock arrival of group 1) includes the
partitions' flip-flops and lands 0.2 ns before the top's ring flop; the
top-level run, which times the partitions by their views, passes. The first
routed top, before the shift-mode hold cut from the ring pins into groups 2
and 3, failed here by 4.262 ns on 134 paths.

Stagger and scan
----------------

``make check-stagger`` passes: groups hold 21.2, 28.9, 29.5 and 20.4% of
the 32,497 flip-flops; group 3's latest edge comes 8.131 ns after the
earliest lockup latch edge at slow (limit 8.5); mean gaps at fast are 1.067,
1.040 and 1.059 ns (limit 1.0). Measured from the ``clk`` port, group 3's
latest edge is 10.416 ns at slow with the late derate. Before the trim cells
the fast gaps were 0.962 and 0.985 ns.

``make gatesim`` passes on the final netlists: all 4 partition chains and all
20 top chains shift at their reported lengths (15 through a lockup latch and
a retiming flop), also with the stagger cells delayed; the BIST of all 20
SRAMs passes from the ring, and a stuck bit in one SRAM copy is reported as
that SRAM (and its address in a partition); no control output is unknown
after reset. A cut chain and a missing lockup latch both fail as they must.

Physical checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold-buffer area, limit 2%
     - partition 0.46%, top 2.72% (FAIL), whole design 0.97%
   * - Utilization, ceiling 62%
     - partition 68.0% final (FAIL), top 55.1%
   * - TopMetal2 spacing (TM2.bR)
     - no violation; no TopMetal2 line is wider than 5 um
   * - Static IR at 1.25 times each mode's load, 2% for both levels
     - func 1.79% VDD (pass), capture 3.30%, bist 3.52%, shift 3.66% (FAIL)

The top's grid carries most of the drop, at the middle of the partitions:
its 5 um TopMetal2 straps and 4 um TopMetal1 channel straps bring about
220 mA per rail from six taps. The project's solver and the sign-off ir check
differ on hotspots (on the partition's workload 2.08 against 0.47 mV), and
the sign-off check passes the top in func where the script reads 1.26% before
the factor. The test-mode loads are estimated (every flop toggling with
probability 0.5 at 20 ns; every SRAM accessed each cycle in bist), not
simulated.

What stays open
---------------

All of the above misses are listed in ``signoff/pending`` or in the README.
Clock-pin slew is not limited by any SDC, so it was not measured.
