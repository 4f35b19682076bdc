Trial synthesis and the choice of LANES
=======================================

We synthesized the partition at four values of ``LANES`` to set the
parameter, as the plan asks, on the RTL of commit 236b5a2. Each run used the
project's synthesis settings (slow-corner Liberty, technology and SRAM LEF,
same-polarity registers, every register kept, no inferred clock gates) with
``read_rtl -parameter LANES=N`` and the partition's functional constraints,
four threads. Cell counts include the four SRAM macros; the area is the
standard-cell area without them.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes ``P``
     - Cells
     - Standard-cell area (um²)
     - Reflections at ``N = 4,092``
   * - 26
     - 10
     - 23,394
     - 475,301
     - 3
   * - 28
     - 10
     - 24,341
     - 494,914
     - 3
   * - 30
     - 9
     - 25,459
     - 518,113
     - 3
   * - 32
     - 8
     - 25,213
     - 516,873
     - 3

At 32 lanes a pass never reaches into a second bin, so the upper NCO and its
copies are left out, which is why 32 comes out smaller than 30. We set
``LANES = 28``, the value nearest the planned 24,000 cells (341 over). It
still admits three reflections at the nominal epoch (123,660 + 688 of
126,852 cycles), while at 26 the margin would be the same and the count
606 under.

Consequences for verification: with ``P = 10`` three reflections need epochs
of at least 1,588 samples, so the workload run uses such epochs, and the
other runs use 560 to 1,024 samples with one or two reflections.

Not measured here: the top's count at 28 lanes (the scheduler's bookkeeping
grows with ``P``) and the outline that 62% gives; both come from the placed
runs recorded in the table of runs.
