Genista-DDMP release 1.0
========================

Release 1.0 of Genista-DDMP is commit bae62a1. It holds the delay-Doppler
map processor ``ddmp_top`` in IHP SG13G2 at 126.852 MHz, with four copies of
the hardened partition ``ddmp_part`` and 20 SRAMs, signed off at both levels
from a clean checkout of that commit (``runs/release-1.0.rst``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, ``LANES`` = 28
     - ``rtl/``
   * - Design plan, interface specification, review table, integration
       notes
     - ``doc/``
   * - Ring network in IEEE 1687 ICL, checked against the RTL
     - ``icl/``, ``make check-icl``
   * - Testbench, reference model and test cases
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints of every mode (func, bist, capture, shift)
     - ``sdc/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and repair scripts
     - ``flow/``, ``tools/``
   * - Sign-off configurations and the locked limits
     - ``signoff/``
   * - Project checks (flat timing, stagger, clock slew, hold area,
       utilization, TopMetal2 spacing, IR per mode, floorplan and slack)
     - ``scripts/``
   * - Run records, sign-off figures and report excerpts
     - ``runs/``

``make signoff`` rebuilds both levels from these files and writes the
hand-off views to ``build/handoff/``: GDS, LEF, netlist, the SDC of every
mode as read on the final layout, Liberty and SPEF at slow, typical and fast,
timing reports of every mode at slow and fast, the static IR, stagger and
chain reports, and a manifest with the SHA-256 of every file and the commit.
The views are built, not committed; ``runs/excerpts/handoff/`` holds short
excerpts of the release build's reports.

Known limits
------------

- The top's die is 9.38 mm², over the requirements' estimate of 7 mm² and
  within the outline goal of the limits.
- The GDS has no metal or active fill; fill is left to the chip. The
  partition of b339a10 failed the kit's density deck without fill, and the
  density of this layout was not measured.
- Hold cells take 1.96% of the top's cell area, close to the 2% target, and
  group 3 of the stagger clocks 8.464 ns after the lockup latches at slow,
  36 ps under its 8.5 ns limit. The shift clock's high phase must be at
  least 9 ns.
- ``scan_stagger`` must be low whenever ``scan_en`` is low; the design does
  not enforce it.
- Three of the partition's SRAMs have a clock lead of 0.46 to 0.69 ns, below
  the planned 0.95 ns, where the clock slew limit stopped the lead.
- The test-mode loads of the IR check are estimates.
- The top's mutant survivor 5 has no sound test and is equivalent where its
  proof finishes; the partition has two survivors in the whole draw.
- The bench brings its own models of the kit's SRAM shells and clock gate
  cell, and its runs take about 41 to 42 s together, over the 40 s aim.
- A release run of over 10,000 cells leaves the DRC's extra rules out; the
  whole runs of the same commit include them.
