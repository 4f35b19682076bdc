Genista-DDMP release notes
==========================

Release 1.1
-----------

Release 1.1 of Genista-DDMP is commit ca6f8bb. It is release 1.0
with both levels filled for the kit's density rules, which the sign-off
DRC of both levels now runs, and with the clock-slew check read at the
sign-off corners' wire capacitance. The RTL, the netlists and the
partition's routed database are those of 1.0; the top's routed database
differs from 1.0 in its clock tree (``runs/release-1.1.rst``).

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Locked limits: both levels set ``[decks] density = true``, so the DRC of
  every whole and release run includes the kit's density deck.
- Fill at both levels (design plan, section Fill): a stage after the
  routed ECO adds Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 fill to
  each level's GDS, in its own top cell. The database, netlists and views
  hold none. The partition's top-metal fill leaves the bands where the
  top's supply straps cross it, and the top's fill keeps out of the
  partitions, which bring their own, and off its clock wires.
- The hand-off GDS is the filled one. The hand-off also times every mode
  again with the fill extracted as grounded metal (``fill/``), and its
  timing reports say what their parasitics hold.
- The clock-slew check reads each corner at sign-off's wire capacitance
  (1.12 times nominal at slow, 0.88 at fast). So read, the 1.0 top had four
  clock pins at 0.2016 ns; the top's tree is now sized from 0.155 ns at
  placement (16 cells), and its worst clock pin is 0.196 ns.
- ``make density-tables`` records each level's densities before and after
  fill, with the lowest and highest 800 um window.

Known limits
~~~~~~~~~~~~

- The timing of record holds no fill. Bounded with the fill as grounded
  metal, every slack is met, but the top's hold in shift at fast keeps
  +0.0004 ns (ports to the readout registers).
- With the fill as grounded metal, the clock-path slew at slow passes
  0.2 ns on some leaves (0.205 ns in the partition, 0.213 ns at the top,
  read once by hand); the limit is met without fill (0.184 and 0.196 ns).
- Metal2 density is the closest to its minimum after fill: 36.1% in the
  partition and 37.4% at the top against 35%.
- The top's die is 9.38 mm², over the requirements' estimate of 7 mm² and
  within the outline goal of the limits.
- Hold cells take 1.91% of the top's cell area, close to the 2% target;
  group 3 of the stagger clocks 8.395 ns after the lockup latches at slow,
  105 ps under its 8.5 ns limit.
- ``scan_stagger`` must be low whenever ``scan_en`` is low; the design does
  not enforce it.
- The other limits of release 1.0 below stand.

Release 1.0
-----------

Release 1.0 of Genista-DDMP is commit bae62a1. It holds the delay-Doppler
map processor ``ddmp_top`` in IHP SG13G2 at 126.852 MHz, with four copies of
the hardened partition ``ddmp_part`` and 20 SRAMs, signed off at both levels
from a clean checkout of that commit (``runs/release-1.0.rst``).

Contents
~~~~~~~~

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
~~~~~~~~~~~~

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
