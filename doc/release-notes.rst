Genista-DDMP release notes
==========================

After release 1.5
-----------------

- Testbench: the admission run adds two intervals on the admission limit
  of three reflections, N = 1,588, which admits three, and N = 1,587,
  which admits two, and reads ``epoch_samples``, ``admitted`` and the
  left-out counters in each (commit fb9fd59, ``runs/admission-limit.rst``).
  A scheduler that admitted three reflections from N = 1,586 had passed
  every run of 1.5. The RTL, the layouts and the hand-off views are
  those of 1.5.

Release 1.5
-----------

Release 1.5 of Genista-DDMP is commit 96fa515. It mends a defect of
release 1.4 in the status handshake, in the snapshot module that the top
and the partition share, so both levels have new RTL and new layouts
(``runs/status-slow-ring.rst``, ``runs/release-1.5.rst``). The top's
ports, outline and supply taps are those of 1.4, and so are the
partition's ports and outline. With the new placements some pins moved
along their edges: at the top ``rst_n`` by 121 um, ``scan_out[19]`` by
93 um, ``ring_si`` by 65 um, ``scan_in[16]`` by 48 um, ``ring_rst_n`` by
40 um, the other ring pins by up to 18 um and ``test_mode`` by 1 um, all
on the north edge. In the partition the north pins were reordered, and
now lie from x = 386.4 to 693.6 um (398.9 to 693.6 um at 1.4). The pin tables of the integration
notes give the new places.

Changes since 1.4
~~~~~~~~~~~~~~~~~

- Status handshake: the core end loads the holding register only for a
  request that it has seen low since its last reset, and acknowledges a
  request that was up across a core reset without a load. With
  ``ring_clk`` slower than about 10 MHz, a minimum core reset that fell
  just after the ring had seen the acknowledge had let the core load
  again at or near the ring's copy edge, so that one capture could take
  bits of two snapshots (interface specification, Handshakes between ring
  and core). The ring still copies, at its next edge, a transfer whose
  acknowledge had passed its synchronizer before ``rst_n`` fell; that copy
  holds a value loaded before the reset.
- Testbench: a ``RING_PERIOD`` command, and the resets run adds 240
  minimum core resets across the status handshake with ``ring_clk`` at
  100 and 200 ns to its 256 at 50 ns. It fails on release 1.4 at both
  levels.
- Integration notes, Clocks and resets: the status handshakes keep their
  copies clear of the core's loads at any ``ring_clk`` below 20 MHz.
- Partition flow: every input port other than ``clk`` and ``ring_clk``
  whose net no longer leads to exactly one buffer gets a buffer at its pin
  before global routing. On the new placement the repairs had left the
  reset ports' synchronizer flip-flops on ``rst_n`` and ``ring_rst_n``,
  which the sign-off command's electrical check failed.
- The partition's placed setup estimate now meets (+0.248 ns), so the
  project's pending row for it was removed after the release commit
  (189a4fc).

Known limits
~~~~~~~~~~~~

- Hold cells take 1.90% of the top's cell area, under the 2% requirement
  and over the 1.5% aim. 591 of its 1,025 hold cells are needed on the
  final layout, as at 1.4 (592); the other 434 meet hold without them.
- The thinnest margins on the fill bound: the worst clock pin 0.1855 ns
  at slow against 0.2 ns, the smallest mean stagger gap 1.064 ns at fast
  against 1 ns, the top's flat hold +0.057 ns and its worst flip-flop
  setup +0.105 ns. Metal2 density after fill is 35.30% in the partition
  and 35.39% at the top, against 35%.
- The thinnest margin of the sign-off command's own timing is the top's
  hold, +0.0464 ns at fast (+0.0266 ns at 1.4).
- The top's repair counts its ports from the mean clock arrival of the
  top's own flip-flops, which lies after the flat one that sign-off takes;
  margins at the port registers cover the difference.
- No chip-level connection to the supply taps was tried.
- The other limits of release 1.4 below stand, except the partition's
  placed setup estimate, which now meets.

Release 1.4
-----------

Release 1.4 of Genista-DDMP is commit 133b239. It mends a defect of
release 1.3 in the status handshake, in the snapshot module that the top
and the partition share, so both levels have new RTL and new layouts
(``runs/status-handshake.rst``, ``runs/release-1.4.rst``). The top's ports,
outline and supply taps are those of 1.3, and so are the partition's ports
and outline. Some of the top's north pins (``scan_in[16]`` and the ring's
pins among them) moved by up to 80 um with the new placement, and so did
the partition's north pins; the pin tables of the integration notes give
the new places.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- Status handshake: the ring copies no status transfer whose request was
  up during a core reset or in the two ``ring_clk`` cycles after
  ``rst_n`` rises. A core reset just after the ring's sampling edge had
  let the core reload its holding register within nanoseconds of the
  ring's copy edge, so that one capture could take bits of two snapshots.
  Status may now show values from before a core reset until 16
  ``ring_clk`` cycles after ``rst_n`` rises (interface specification,
  Handshakes between ring and core). The testbench checks each snapshot's
  holding register and copy at their clock gates, and its resets run
  sweeps 256 minimum core resets across the handshake at both levels; it
  fails on release 1.3.
- Interface specification, E1 segment: an E1 update less than 12
  ``ring_clk`` cycles (20 ``clk`` cycles in test mode) after the previous
  one may replace it before it is written.
- Scan: each lockup latch at the top drives its partition chain through a
  ``sg13g2_buf_4`` placed beside it. Without it one latch drove 0.15 pF
  with 0.96 ns of slew and missed setup with fill.
- Clock trees: the partition's tree cells are sized from 0.14 ns (was
  0.15 ns). At the top, after the routed repair, a clock buffer input over
  0.17 ns on the extracted wires gets a ``sg13g2_buf_16`` repeater
  halfway from its driver. On this layout that is one ``ring_clk`` trunk
  pin, brought from 0.1888 to 0.0815 ns.
- Hold at the ports: the top's repair gives the registers behind
  ``rdo_ready`` 0.15 ns of hold uncertainty.
- Fill: at the top, clock nets with 1 mm of wire or more keep fill 10 um
  off their wires on their own layer and 8 um on the two layers above and
  below. Other clock nets keep it 5 um off their pin patches on their own
  layer and 3 um on the layers beside them. The partition's fill keeps
  clear only of the bands where the top's supply straps cross it, as in
  1.3. The releases 1.1 to 1.3 said that their fill kept clear of the
  clock wires, but the fill script read the wires as centre lines without
  area, so their clearances applied to the pin patches alone.

Known limits
~~~~~~~~~~~~

- Hold cells take 1.53% of the top's cell area, under the 2% requirement
  and just over the 1.5% aim. Over the layouts tried for this release the
  figure followed each placement's tree, between 1.38% and 2.49%.
- The thinnest margins on the fill bound: the top's flat hold +0.024 ns at
  fast against +0.020 ns, its worst flip-flop setup +0.071 ns at slow,
  the worst clock pin 0.1855 ns at slow against 0.2 ns, the smallest mean
  stagger gap 1.058 ns at fast against 1 ns. Metal2 density after fill is
  35.46% in the partition and 35.41% at the top, against 35%.
- The partition's placed setup estimate misses by 0.024 ns (ideal clocks,
  ``out_ready`` into a status counter), a row of the project's own in
  ``signoff/pending``; the routed partition meets setup by +0.857 ns. The
  release runs (``make release``) pass at both levels with it listed.
- The top's repair counts its ports from the mean clock arrival of the
  top's own flip-flops, which lies after the flat one that sign-off takes;
  margins at the port registers cover the difference.
- No chip-level connection to the supply taps was tried.
- The thinnest margin of the sign-off command's own timing is the top's
  hold, +0.0266 ns at fast in capture and shift (+0.0637 ns at 1.3).
- The other limits of release 1.3 below stand, except the mixed status
  capture, now mended.

Release 1.3
-----------

Release 1.3 of Genista-DDMP is commit c9b47bd. It mends three defects of
release 1.2 at the top (the count of calibration skips, an E1 word lost to
a core reset, and supply taps that a chip could not reach) and brings the
top's static drop within its share of the limit in every mode. The
partition's RTL, views and routed layout are those of 1.2, and its fill
follows the top's new supply straps; the top's layout is new
(``runs/release-1.3.rst``).

Changes since 1.2
~~~~~~~~~~~~~~~~~

- Calibration: a skip for a missing peak is counted at the interval start
  that ends the measured interval, as the other causes are, or when the
  compare ends if that is later. A status read between the compare and the
  next strobe no longer shows the skip of an interval still running.
- E1 code loading: the core acknowledges an E1 word to the ring only once
  the code store has written it, so a core reset between the take and the
  write leaves the request up and the word is written after the reset.
- Supply taps: every tap is a 20 um TopMetal2 strap from the die edge to
  its rail's innermost edge line, so a chip strap reaches it in a straight
  line without crossing the other rail. VSS taps stand at 621, 1,913 and
  3,204 um, VDD taps at 671, 1,963 and 3,254 um, on both edges. The
  floorplan check fails on a tap cut off from its edge.
- Supply grid: at each edge the first TopMetal2 strap of each rail inside
  the ring is widened to 29.5 um. The top's worst static drop at 1.25 times
  the load fell from 1.408% to 1.048% (shift), within the top's 1.25%
  share in every mode. The IR check now fails a level over its share.
- Hold at the ports: the top's repair gives the registers behind the
  sample, readout and scan inputs 0.2 ns of hold uncertainty and launches
  ``scan_en`` 0.15 ns earlier in capture, since its port reference, the
  mean clock arrival of the top's own flip-flops, lies after the flat one
  that sign-off takes.
- Fill: the top's fill keeps 5 um off the clock nets' pin patches on their
  own layer and 3 um on the layers beside them (described at release as off
  the clock wires, which the fill script did not reach).
- Interface specification: the rules above, and twelve cases a reader had
  to guess (calibration loads and readiness, the order of the period
  advance, ``SHORT``, E1 to C/A, the stalled readout's depth, the peak and
  start-up status fields, the partition status and BIST fields, and the
  peak link's word 0), are stated as the design does them.

Known limits
~~~~~~~~~~~~

- Hold cells take 1.85% of the top's cell area, under the 2% requirement
  and over the 1.5% aim.
- The thinnest margins on the fill bound: the top's worst clock pin
  0.1982 ns at slow against 0.2 ns, the smallest mean stagger gap
  1.024 ns at fast against 1 ns, the top's flat hold +0.055 ns.
- The top's repair counts its ports from the mean clock arrival of the
  top's own flip-flops, which lies after the flat one that sign-off takes;
  margins at the port registers cover the difference.
- A core reset just after the ring's sampling edge of a status transfer
  could, by analysis, give one status capture of mixed snapshots; the
  handshake module is shared with the partition and was not changed.
- No chip-level connection to the supply taps was tried.
- The release runs (``make release``) were not run for 1.3.
- The other limits of release 1.2 below stand, except the static IR, now
  within each level's share.

Release 1.2
-----------

Release 1.2 of Genista-DDMP is commit e2c9367. It is release 1.1 with
margin for fill in its clock network and hold: the project's checks now
read the fill extracted as grounded metal at the sign-off corners'
capacitance and hold it to the usual limits, and the flow's extraction
takes the technology LEF's cut resistance as sign-off's does. The RTL is
that of 1.1; both levels' layouts are new (``runs/release-1.2.rst``,
``runs/fill-margin.rst``).

Changes since 1.1
~~~~~~~~~~~~~~~~~

- Checks on the fill bound: the flat timing, stagger and clock-slew checks
  read sign-off's corner capacitance (1.12 at slow, 0.88 at fast) and the
  hand-off's extraction with every metal fill shape held at ground. With
  fill, flat timing fails below +0.020 ns of hold or on negative setup, and
  the stagger and clock-slew checks fail their usual limits. Release 1.1
  fails them (``runs/excerpts/fill-bound-1.1``).
- Parasitics: every session of the flow gives the cut layers the
  technology LEF's resistance (20 ohm a Via1 to Via4 cut), where the
  platform's layer file gave a tenth of it. The router's hold now agrees
  with sign-off's within 0.007 ns at both levels, and the project's static
  IR check reads the grid with the LEF's cuts too.
- Supply grid: the top's TopMetal1 straps are about 51 um apart instead of
  about 74 um. With the LEF's cuts, the 1.1 grid's drop in bist was 2.18%;
  now the worst mode reads 1.82% (shift).
- Hold is repaired on the routed layout alone, with no padding: to
  0.11 ns in the partition and 0.07 ns at the top, where the repair also
  counts the fill as 15% more wire capacitance and gives the registers at
  the sample, readout, ring and scan ports 0.1 ns of hold uncertainty.
  ``make hold-cell-classes`` sorts the hold cells by the path class that
  needs them.
- Clock trees: tree cells are sized from 0.15 ns (partition) and 0.135 ns
  (top) at placement. Each SRAM that the tree would give a shorter clock
  lead takes its clock from a tap of one to three buffers; every lead is
  above its 1.1 value (partition 1.15 to 1.21 ns, top 1.28 to 1.58 ns at
  slow). At the top, clock nets that the largest buffer cannot bring under
  the threshold get wires of twice the width and spacing, a repeater where
  their estimate stays over 0.155 ns, and a clock gate over it a buffer
  beside it. ``make clock-trees`` reads both levels' trees from root to
  leaf.
- Stagger: after the tree, the flow evens the mean gaps between the
  stagger groups at fast with delay cells ahead of the muxes of groups 1
  and 2, which move those groups in shift alone; group 3 keeps its place.
  The smallest gap with fill is 1.031 ns (1.000 ns before).
- Partition view: each input's gate area is given on every layer, as
  sign-off's antenna check counts it; the abstract had given it on one
  layer, from which alone the top's router counted it. The top's stages
  now rerun when the partition's views change.
- The design review table has rows R33 to R37.

Known limits
~~~~~~~~~~~~

- Hold cells take 1.76% of the top's cell area, under the 2% requirement
  and over the 1.5% aim of this release; 560 of the 974 cells are on the
  configuration word from the ring (stagger group 1) into the
  configuration bank (group 3), whose trees share only the clock port. A
  trunk ahead of the group muxes, which would narrow that, was not built.
- The thinnest margins on the fill bound: the top's worst clock pin
  0.1967 ns at slow against 0.2 ns, the smallest mean stagger gap
  1.031 ns at fast against 1 ns.
- The routed repair does not time bist mode.
- Static IR is higher than 1.1's figures, which were read with the
  platform's cut resistance and understate 1.1's drop; every mode is
  under 2%.
- The other limits of release 1.1 below stand, except the clock slew with
  fill and the top's hold with fill, which are now met and checked.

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
  partitions, which bring their own, and off its clock nets' pin
  patches.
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
