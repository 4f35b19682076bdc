Sign-off of the partition
=========================

The routed partition (28 lanes, four 512x64 SRAMs, 30,600 cells in a
907.2 x 1,814.4 um die) was built with ``make part-gds`` on 4 threads and
judged by ``signoff run signoff/ddmp_part.toml`` with every check, in the modes
func, bist, capture and shift at the slow, typical and fast corners. The flow
takes about four minutes from synthesis to GDS. Each whole sign-off run took
40 to 45 minutes at ``-j 4``.

We ran it twice. The first run read a layout built from the tree at 40cdde6.
The second read a layout rebuilt with a buffer on the scan_en port, with the
bench and test cases of aac0f7a. Excerpts of the reports are in
``runs/excerpts/ddmp_part/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL, 24 passed
     - FAIL, 27 passed
   * - Failed checks
     - coverage, power, ir, electrical, record
     - mutants, record
   * - Setup slack (func, slow)
     - +0.629 ns
     - +0.646 ns
   * - Hold slack, worst
     - +0.0001 ns (capture, fast)
     - +0.049 ns (func and capture, fast)
   * - Branch coverage
     - 84.0%
     - 97.3%
   * - Mutants caught (all, control)
     - not valid
     - 22 of 30, 7 of 20
   * - Power, workload at typical
     - not run
     - 25.18 mW
   * - Static IR drop, VDD and VSS
     - not run
     - 0.039% and 0.029% (limit 0.6%)
   * - Gate simulation time
     - 1,312 s
     - 2,076 s

Both runs passed equivalence, the RTL comparison, structure, crossings,
placement, routing (no router violation), grid, antennas, DRC, LVS, macros,
corners, parasitics, slack, clocks, sdc, constrained and exceptions.

Scan enable at the port
-----------------------

The first run failed ``electrical`` (port_buffers) because scan_en met logic
with no buffer. The functional constraints hold scan_en at 0, so the placer's
port buffering leaves it out, and the repair after the clock tree, which times
it in the test modes, split its net with one scan flop
(``g_sram[2].u_sram.read_register[62]``) still on the port. That flop also gave
the worst hold slack, 0.1 ps in capture at the fast corner.

A hook before global routing (``flow/ddmp_part/port_buffers.tcl``, set as
PRE_GLOBAL_ROUTE_TCL in the partition's settings) now puts a buffer at the port
in front of every load. In the second run the port drives only that buffer,
``electrical`` passes and the worst hold path is ``str_smp[2]`` into
``in_smp[2]`` at +0.049 ns.

Bench changes during the first run
----------------------------------

The bench and the test cases were changed while the first run was going. Its
activity run was built with the bench from before the ORDER command and read
cases that already held it, so power and ir stopped on "unknown control word
16". For the same reason 47 of its 50 mutant runs failed whatever the mutant,
and its mutant figure (29 of 30 and 20 of 20) is not valid. The second run
read a bench and cases that agree, and power and ir passed there.

Coverage failed in the first run at 84.0% of branches, because the workload
run never started the memory BIST. The workload of 94a1007 ends with a status
read and a BIST pass, and with its two written exclusions the second run
reached 98.9% of lines and 97.3% of branches.

Open items
----------

- ``mutants``: 22 of 30 over all modules (bar 26) and 7 of 20 in control logic
  (bar 14). The partition's bench is the top's bench with the single workload
  run. Survivors include a reset synchronizer stage that is never reset, the
  BIST engine's element and drain logic, and the BIST hold on the processing
  reset. Four of them were also tried with the resets and mbist runs, and
  survive those too, so more runs alone will not close it. The bench needs
  checks of the BIST sequence and of the reset release.
- ``record``: ``runs/signoff.csv`` has no row for ddmp_part yet. It is written
  by a run with ``--record``, once the layout is final.

IR, views and hand-off
----------------------

The functional workload (25.18 mW at the typical corner, 100% of pins
annotated) drops 0.47 mV on VDD and 0.35 mV on VSS, with the supply taken
ideal at the 14 TopMetal1 pin shapes of each net. The other modes are not
covered by the sign-off command.

The partition's timing views were written from the routed database with
``make part-abstract PART_VIEW_STAGE=6_final``, one session a corner. Clock to
``out_data[0]`` reads 2.53 ns in the slow view and 1.06 ns in the fast view,
which follows the mean clock arrival at each corner (1.57 and 0.67 ns). These
views take the nominal extraction at every corner. ``make handoff`` writes the
hand-off views with 12% more wire capacitance at the slow corner and 12% less
at the fast one, as sign-off extracts, which gives 2.64 and 1.01 ns for the
same arc.

Not checked here: the top's views from its final database (the target was
tried on a copy of the top's routed database), density rules (``drc`` notes
that density was not checked), and static IR in the test modes.
