Genista-DDMP integration notes
==============================

``ddmp_top`` is a hard block in IHP SG13G2 that holds the whole delay-Doppler
map processor. Four copies of the hardened partition ``ddmp_part`` stand along
its south edge, the four top-level SRAMs along its north edge, and the top's
logic fills the band between them. The block has one supply (``VDD`` and
``VSS``), a core clock, a ring clock and no analog parts. It is built at
``LANES`` = 28.

The block handed off is release 1.5 (commit 96fa515,
``runs/release-1.5.rst``). Each table names the build it
was measured on, which is the release build of 96fa515 wherever nothing else
is said. Both levels have new RTL and new layouts at 1.5, since the status
snapshot module that the top's ring and every partition's ring share was
changed, and the partition's flow now buffers every input port that its
repairs had left unbuffered.

The ports, the ring registers and the protocols are defined in the interface
specification. The floorplan, clocks and budgets are derived in the design
plan. These notes give what a chip team needs to place and time the block.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases,
into ``build/handoff/ddmp_top/`` and ``build/handoff/ddmp_part/``, and the
reports that cover both levels into ``build/handoff/`` itself. A chip needs
only the top's views. The partition's views serve a flat analysis of the
top.

.. list-table:: Files of each level (``<level>`` is ``ddmp_top`` or ``ddmp_part``)
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout. The top's GDS holds the partitions and the kit's SRAMs merged
       in, filler cells, and the fill of both levels (Density and fill).
   * - ``<level>.lef``
     - Abstract with the signal pins, the supply pins and the obstructions
   * - ``<level>.v``
     - Routed netlist. The top's netlist instantiates ``ddmp_part`` four
       times and the kit's SRAM macros.
   * - ``<level>.sdc``
     - Functional constraints as the flow wrote them on the final layout
   * - ``<level>_<mode>.sdc``
     - Constraints of each mode (``func``, ``bist``, ``capture``, ``shift``)
       as read on the final layout
   * - ``<level>_<corner>.lib``
     - Timing model of each corner (``slow``, ``typ``, ``fast``)
   * - ``<level>_<corner>.spef``
     - Extracted parasitics of each corner
   * - ``<level>_scan_chains.tsv``
     - Scan chains as traced on the final layout
   * - ``timing/``
     - Timing of every mode at slow and fast, and a summary with the slacks
       and the clock latency from the ports (the top flat with the
       partitions' netlists)
   * - ``fill/``
     - SPEF of slow and fast with the fill extracted as grounded metal, the
       timing of every mode on it, and a comparison with the timing without
       fill (Density and fill)
   * - ``../scan_stagger.rpt``
     - Stagger groups and the chains of both levels
   * - ``../ir_static.rpt``
     - Static IR drop of every mode and rail, for both levels
   * - ``../MANIFEST``
     - Every file with its size and SHA-256, the commit it was built from
       and the final DEFs of both levels

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Library corner
     - Wire capacitance
   * - ``slow``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
   * - ``typ``
     - ``typ_1p20V_25C``
     - nominal
   * - ``fast``
     - ``fast_1p32V_m40C`` (the SRAMs' ``fast_1p32V_m55C``)
     - 0.88 times nominal

- Each Liberty file is written in a session of its own, from the functional
  constraints without their ``set_driving_cell`` lines, so that no input
  drive delay is folded into the arcs. The model describes functional use.
  For scan and memory BIST at chip level, time the netlist with its SPEF and
  the mode's SDC.
- The SRAM views (``RM_IHPSG13_*``) are the kit's own and are not copied
  into the hand-off. The chip takes them from the PDK.
- The ring's registers and segments are specified in the interface
  specification (section Ring), and ``icl/`` describes the same network in
  IEEE 1687 ICL.

Outline and floorplan
---------------------

The block is a rectangle of 3,875.04 x 2,421.72 um (9.38 mm², 1.6:1). Its
core runs from x = 20.16 to 3,854.88 um and from y = 18.90 to 2,400.30 um,
and the supply ring lies in the margin around it.

.. list-table:: Hard instances of ``ddmp_top`` (final DEF, release build of 96fa515)
   :header-rows: 1
   :widths: 34 30 22 14

   * - Instance
     - Cell, size (um)
     - Origin (um)
     - Orientation
   * - ``u_part0`` to ``u_part3``
     - ``ddmp_part``, 936.00 x 1,872.00
     - x 20.16, 986.40, 1,952.64 and 2,918.88, y 20.16
     - R0
   * - ``u_stream.u_buffers.u_buffer0.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34
     - 20.16, 2,208.96
     - R0
   * - ``u_stream.u_buffers.u_buffer1.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34
     - 1,063.68, 2,208.96
     - R0
   * - ``u_stream.u_replica.u_code_store.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78
     - 2,107.68, 2,281.52
     - R0
   * - ``u_readout.u_fifo.u_sram.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97
     - 3,151.68, 2,263.33
     - R0

Keep-outs:

- The top's abstract obstructs every routing layer, Metal1 to TopMetal2,
  over the whole outline. The chip must not route across the block.
- Signal pins are reached from outside the outline on their own layer,
  Metal2 on the north edge and Metal3 on the east and west edges. The south
  edge has no signal pins.
- The supply taps are reached on TopMetal2 across the north and south edges
  (Supply).
- We set no halo outside the outline. The chip's own spacing rules apply at
  the boundary.

Pins
~~~~

The tables below are generated from the final DEF by ``scripts/pin_table.py``.
The north pins sit at a 0.96 um pitch in the three gaps between the north
SRAMs. The west and east pins sit at a 0.84 um pitch in the height of the
logic band, next to the sample capture and the output stage. The pin placer
put each bus in the order of its bit names as text (``rdo_data[0]``,
``rdo_data[10]``, ``rdo_data[11]`` and so on), so the position of each bit
must be taken from the LEF.

.. include:: generated/pins_top.rst

Partitions
~~~~~~~~~~

Each partition's abstract obstructs Metal1 to TopMetal1 over its whole
outline and leaves TopMetal2 free. Over the partitions the top has only its
TopMetal2 supply lines and their vias down onto the partitions' TopMetal1
strap pins: straps 5 um wide at an 80 um pitch, and the two 29.5 um edge
lines of the south edge (Supply). The partitions keep 10 um halos at the top,
and so do the top's SRAMs. Inside a partition the map SRAMs keep 20 um halos.
The partition's tables below are generated from its abstract.

.. include:: generated/pins_part.rst

Supply
------

The block has one supply domain, ``VDD`` and ``VSS`` at 1.2 V nominal. Each
rail has six taps on TopMetal2, three on the north edge and three on the
south edge. The ``VSS`` taps are at x = 621, 1,913 and 3,204 um and the
``VDD`` taps at x = 671, 1,963 and 3,254 um, 25 um either side of a sixth,
a half and five sixths of the width. Each tap is a TopMetal2 strap 20 um
wide that runs from the die edge to the innermost of its rail's edge lines
(below, and the supply pin table above). A chip strap therefore reaches
every tap in a straight line on TopMetal2 without crossing the other rail.
The project's floorplan check holds every tap to this, with 2 um of spacing
to the other rail. Its tap rules pass on both the placed and the final
layout of the release build.

Inside the outline:

- Every line of the other rail that a tap crosses is opened 5 um clear of
  it. Under each opening of the ``VSS`` ring line, the outer one, a
  TopMetal1 bridge joins the two pieces. The openings in lines inside the
  core have no bridge, and their pieces are joined through the grid.
- At each edge the first TopMetal2 strap of each rail inside the ring is
  29.5 um wide: on the south edge ``VDD`` from y = 11.9 to 41.4 um (merged
  with the ring's ``VDD`` line) and ``VSS`` from 46.4 to 75.9 um, on the
  north edge ``VDD`` from 2,331.9 to 2,361.4 um and ``VSS`` from 2,366.4 to
  2,395.9 um. The taps end on these edge lines, which spread the current
  along the edges (design plan, section Power).

A chip-level connection to the taps has not been tried.

.. list-table:: Load and current per mode, typical corner, before the 1.25 factor (project IR check, release build of 96fa515)
   :header-rows: 1
   :widths: 12 16 30 14 14 14

   * - Mode
     - Power (mW)
     - Load
     - Rail current (mA)
     - Mean per tap (mA)
     - One partition (mW)
   * - ``func``
     - 119.2
     - Workload run of three reflections, simulated on the final netlist
     - 99.3
     - 16.5
     - 24.7
   * - ``bist``
     - 269.6
     - Estimate, every SRAM read and written in each cycle, processing held
       in reset
     - 224.6
     - 37.4
     - 52.7
   * - ``shift``
     - 269.2
     - Estimate, random fill (every register toggles with probability 0.5 a
       cycle)
     - 224.3
     - 37.4
     - 53.5
   * - ``capture``
     - 240.4
     - Estimate, as shift with ``scan_en`` low
     - 200.3
     - 33.4
     - 47.9

The power includes the four partitions. The per-tap figure is the rail
current divided evenly among the six taps. The real split between the taps
was not solved.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 2% per rail at 1.25 times the
larger of two loads (the workload and random-fill shift), for both levels of
the block together. It is measured from ideal sources at the taps. The plan
gives the top 1.0% and the partition 0.6% at that load, which is 1.25% and
0.75% at 1.25 times it. Every mode is checked at 1.25 times its own load, and
the project's IR check fails a mode where either level is over its share or
the two together are over 2%.

.. list-table:: Worst static drop at 1.25 times each mode's load, % of 1.2 V (project IR check, release build of 96fa515)
   :header-rows: 1

   * - Mode
     - Top, VDD and VSS
     - Partition, VDD and VSS
     - Both levels, VDD and VSS
   * - ``func``
     - 0.491, 0.476
     - 0.273, 0.204
     - 0.764, 0.680
   * - ``bist``
     - 1.041, 0.883
     - 0.272, 0.206
     - 1.313, 1.089
   * - ``shift``
     - 1.061, 0.916
     - 0.318, 0.294
     - 1.379, 1.210
   * - ``capture``
     - 0.949, 0.819
     - 0.312, 0.288
     - 1.261, 1.107

- The 2% covers the drop from the taps to the cells. The drop from the
  chip's supply to the taps is outside it and belongs to the chip.
- Timing was signed off at 1.08 V at the cells (slow corner), and the static
  drop was checked separately.
- The sign-off command's own IR check, on the workload alone, reads 0.15% on
  ``VDD`` and 0.11% on ``VSS`` at the top (limit 1%) and 0.03% on both rails
  in the partition (limit 0.6%).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - 126.852 MHz (7.883 ns) in functional use and memory BIST, 50 MHz in
       scan capture and shift
   * - ``ring_clk``
     - 20 MHz at most, asynchronous to ``clk``, held low in scan test. The
       status handshakes keep their copies clear of the core's loads at
       any lower rate; the bench runs ``ring_clk`` at 50, 100 and 200 ns
   * - ``rst_n``
     - Core reset, low for at least 8 ``clk`` cycles
   * - ``ring_rst_n``
     - Ring reset, low for at least 4 ``ring_clk`` cycles

Both resets are asserted asynchronously and released through two-stage
synchronizers inside. ``clk`` should run while ``rst_n`` is low, and
``ring_clk`` while ``ring_rst_n`` is low, so that every register behind a
clock gate is cleared. In test mode the synchronizers are bypassed and the
reset pins reach the registers directly.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the mean clock arrival at the block's registers,
measured from the port by the sign-off command on extracted wires. The port
budgets below count from that arrival, so the chip's tree should reach
``clk`` early by this delay to clock its registers together with the block's.

.. list-table:: Mean insertion delay from the port (ns, sign-off timing of the release build of 96fa515)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - ``func``, ``bist``
     - 2.769
     - 1.752
     - 1.171
   * - ``clk``
     - ``capture``
     - 2.757
     - 1.747
     - 1.170
   * - ``ring_clk``
     - ``func``, ``bist``
     - 2.293
     - 1.440
     - 0.954
   * - ``clk``
     - ``shift``
     - 2.710
     - 1.711
     - 1.147
   * - ``group1_clk`` (ring inputs)
     - ``shift``
     - 5.114
     - 3.227
     - 2.186
   * - ``group3_clk`` (readout port, ``ring_so``)
     - ``shift``
     - 10.202
     - 6.446
     - 4.403
   * - ``clk`` of ``ddmp_part``, from its own pin
     - ``func``
     - 1.818
     - 1.153
     - 0.770

Each top figure is the arrival at the register that the sign-off timing
takes as the budgets' reference pin, the one nearest the mean. The
partition's figures are the sign-off command's means. At the partition's
port registers the spread about the mean is at most 0.237 ns on ``clk``
(limit 0.5 ns) and 0.020 ns on ``ring_clk`` (limit 1.5 ns), both at slow,
and the worst clock-pin slew at the typical corner is 91 ps (limit 150 ps).
The top passes the same clock check of the sign-off command.

The hand-off timing reports give the whole range of clock latency from the
port, over every register and SRAM clock pin, with the constraints' 5% early
and late derates. The top is timed flat with the partitions' netlists. The
earliest ``clk`` pins are SRAM clock pins, which lead the flip-flops (SRAM
clock lead below).

.. list-table:: Clock latency from the port, earliest to latest (ns, hand-off timing reports of the release build of 96fa515)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow
     - Fast
   * - ``clk``
     - ``func``, ``bist``
     - 0.767 to 3.216
     - 0.324 to 1.370
   * - ``clk``
     - ``capture``
     - 0.767 to 3.216
     - 0.324 to 1.375
   * - ``clk``
     - ``shift``
     - 0.767 to 2.977
     - 0.324 to 1.249
   * - ``ring_clk``
     - ``func``, ``bist``
     - 1.487 to 2.602
     - 0.600 to 1.095
   * - ``clk`` of ``ddmp_part``, from its own pin
     - all
     - 0.678 to 2.032
     - 0.288 to 0.848
   * - ``ring_clk`` of ``ddmp_part``, from its own pin
     - ``func``, ``bist``
     - 0.977 to 1.136
     - 0.378 to 0.453

The stagger groups' clock edges in shift are in the scan figures below.

Clock slew
~~~~~~~~~~

The constraints hold every pin of the clock paths to 0.2 ns of transition,
in every mode and at every corner. The project's clock-slew check reads each
pin of the clock network at slow and fast, on the partition alone and on the
top flat with the partitions' netlists, with sign-off's wire capacitance of
each corner (1.12 times the nominal extraction at slow, 0.88 times at fast).
It reads every mode once without fill and once with every metal fill shape
of the GDS extracted as grounded metal, which bounds the fill's effect, and
holds both readings to the limit. The worst pins are the same in all four
modes.

.. list-table:: Worst clock-path slew in all four modes (ns, project clock-slew check, release build of 96fa515)
   :header-rows: 1

   * - Level
     - Slow
     - Fast
     - Slow with fill
     - Fast with fill
   * - Partition
     - 0.1757
     - 0.0804
     - 0.1824
     - 0.0821
   * - Top, flat
     - 0.1731
     - 0.0856
     - 0.1855
     - 0.0986

The partition's worst pin is ``clkbuf_0_clk/A`` (``sg13g2_buf_16``), the
root buffer of its ``clk`` tree, at both corners without fill and at fast
with fill. With fill its worst pin at slow is ``clkbuf_leaf_516__00268_/A``
(``sg13g2_buf_1``), a leaf buffer of the tree behind the clock gate
``u_accumulate_gate``. Without fill the top's worst pins are a partition's
``clkbuf_leaf_514__00268_/A`` (``sg13g2_buf_1``), on that same gated tree,
at slow and ``clkbuf_6_0_0_clk/A`` (``sg13g2_buf_16``) on the top's ``clk``
tree at fast. With fill they are ``clkbuf_0__00532_/A`` (``sg13g2_buf_4``),
the root buffer of the tree behind the clock gate
``u_stream.g_dist[1].u_dist.u_fields_gate``, at slow and
``clkbuf_8_0_0__00531_/A`` (``sg13g2_buf_8``), on the tree of group 2's clock
mux, at fast.
At slow without fill the SRAM clock pins reach at most 0.0995 ns
(``B_BIST_CLK`` of the readout FIFO) and the flip-flop clock pins
0.146 ns. The chip should take the block's clock-path slew as up to 0.2 ns at
slow where it extracts the block with its fill.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM inputs need far more hold time than a flip-flop, so each SRAM's
clock is taken from near the root of the tree and leads the flip-flops
around it (design plan, section SRAM clock lead). Where a move up the tree
would take a net's slew past 0.18 ns at placement, the SRAM takes its clock
from a tap of one to three buffers on a higher tree net instead. The lead is
part of the block's tree and is already in its timing views. It is not seen
at the ports.

.. list-table:: SRAM clock lead over the flip-flops around it (ns, flow's final report of each level, release build of 96fa515)
   :header-rows: 1

   * - SRAM
     - Slow
     - Fast
   * - ``u_stream.u_buffers.u_buffer0.u_macro``
     - 1.515
     - 0.683
   * - ``u_stream.u_buffers.u_buffer1.u_macro``
     - 1.849
     - 0.865
   * - ``u_stream.u_replica.u_code_store.u_macro``
     - 1.455
     - 0.632
   * - ``u_readout.u_fifo.u_sram.u_macro``
     - 1.371
     - 0.653
   * - ``g_sram[0]`` in each partition
     - 0.976
     - 0.454
   * - ``g_sram[1]`` in each partition
     - 0.999
     - 0.439
   * - ``g_sram[2]`` in each partition
     - 1.017
     - 0.468
   * - ``g_sram[3]`` in each partition
     - 0.982
     - 0.428

Port timing
-----------

Each port is timed against the clock of the registers behind it, with its
external delay counted from that clock's mean arrival at the block's
registers (the insertion delay above). The minimum delays are 0 throughout,
so an input may change from the moment the edge reaches those registers, and
an output may change from then on.

.. list-table:: Port budgets (external delay)
   :header-rows: 1
   :widths: 26 16 16 24 18

   * - Ports
     - ``func``, ``bist``
     - ``capture``, ``shift``
     - Reference clock
     - Left inside (``func``)
   * - ``smp_*`` (in)
     - 3.5 ns
     - 10 ns
     - ``clk``
     - 4.38 ns to the input registers
   * - ``rdo_ready`` (in), ``rdo_data``, ``rdo_valid`` (out)
     - 5.1 ns
     - 10 ns
     - ``clk``, and ``group3_clk`` in shift
     - 2.78 ns to and from the edge registers
   * - ``ring_sel``, ``ring_ce``, ``ring_se``, ``ring_ue``, ``ring_si`` (in)
     - 25 ns
     - 10 ns
     - ``ring_clk``, ``clk`` in capture, ``group1_clk`` in shift
     - 25 ns
   * - ``ring_so`` (out)
     - 25 ns
     - 10 ns
     - ``ring_clk``, ``clk`` in capture, ``group3_clk`` in shift
     - 25 ns
   * - ``test_mode``, ``scan_en``, ``scan_stagger``, ``scan_in`` (in),
       ``scan_out`` (out)
     - half the period (held constant)
     - 10 ns
     - ``clk``
     - 10 ns in the scan modes
   * - ``rst_n``, ``ring_rst_n`` (in)
     - 7.883 ns to any register
     - 10 ns to any register
     - none, a maximum delay with clock latency ignored
     - the whole bound, with no hold check

- Every input is driven by the equivalent of ``sg13g2_buf_4`` and every
  output is loaded with 10 fF.
- Setup uncertainty is 0.23 ns and hold uncertainty 0.05 ns, with a 5%
  early and late derate, at every corner.
- The readout port is the tight one. ``rdo_data`` and ``rdo_valid`` come
  straight from the readout FIFO's output registers. ``rdo_ready`` is not
  registered: through at most two gates it enables those output registers and the
  two that record that a word moved. The FIFO's bookkeeping and the arbiter
  run on that registered move, so neither is on a port path.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``test_mode``
     - ``scan_en``
     - ``scan_stagger``
   * - ``func``
     - 7.883 ns
     - 0
     - 0
     - 0
   * - ``bist``
     - 7.883 ns
     - 0
     - 0
     - 0
   * - ``capture``
     - 20 ns
     - 1
     - timed as data
     - 0
   * - ``shift``
     - 20 ns
     - 1
     - 1
     - 1

``clk`` and ``ring_clk`` are asynchronous. Every path between them is bounded
to one ``clk`` period and has no hold check, since single bits cross through
two-stage synchronizers and words through handshakes whose holding registers
are stable while they are copied.

Bring-up
--------

1. Hold both resets for their minimum time with both clocks running, then
   release them.
2. Open ``sib_config``, shift in the configuration with the wanted
   reflections enabled and their load bits set, update, and close the SIB.
   Load the E1 codes first through ``sib_e1`` if an E1 reflection is enabled.
3. Give the sample port its epochs. The first strobe after a reset starts the
   first epoch, and the second starts processing.
4. Take records from the readout port. Every fifth word from the first after
   reset is a header.

Memory BIST
-----------

One March C- engine in each partition tests its four map SRAMs, and three at
the top test the sample buffers, the code store and the FIFO. All run at
speed on ``clk`` through the SRAMs' BIST ports, controlled from the BIST
segment of the ring.

1. Disable every reflection in the configuration segment. The test pins stay
   at 0 and ``clk`` runs at its functional period.
2. Open ``sib_bist``, shift ``bist_run`` = 1 into the BIST segment and
   update. Processing is held in reset from then on, and the SRAM contents
   are lost.
3. Wait at least 6,000 ``clk`` cycles, then capture and shift out the BIST
   segment until ``bist_done`` is set for all five groups.
4. Read ``bist_fail``. For a failing map SRAM, open that partition's
   ``sib_part`` and read the address and SRAM of its first failure.
5. Clear ``bist_run``. Processing restarts as after a core reset, and the
   core reloads its configuration from the ring.

.. list-table:: Result registers (interface specification, sections BIST segment and Partition status segment)
   :header-rows: 1

   * - Segment
     - Bits
     - Field
   * - BIST
     - ``[0]``
     - ``bist_run``, read and write
   * - BIST
     - ``[5:1]``
     - ``bist_done`` of the top (bit 1) and partitions 0 to 3
   * - BIST
     - ``[25:6]``
     - ``bist_fail`` of SRAM ``4 m + i`` at bit ``6 + 4 m + i``, with
       ``m`` = 0 the top and 1 to 4 the partitions
   * - Partition status
     - ``[40]``, ``[44:41]``
     - ``bist_done``, ``bist_fail`` of map SRAMs 0 to 3
   * - Partition status
     - ``[53:45]``, ``[55:54]``
     - Address and SRAM of the first failure

.. list-table:: BIST on the final netlists of the top and partitions (gate-level runs, release build of 96fa515)
   :header-rows: 1

   * - Item
     - Result
   * - Partition engines done
     - 5,141 ``clk`` cycles after the start (40.5 us)
   * - ``bist_done`` of all groups read through the ring
     - 8,461 ``clk`` cycles after the start (66.7 us), with the bench's
       polling
   * - All 20 SRAMs
     - pass
   * - Bit 37 of word 165 stuck at 1 in map SRAM 2 of partition 1
     - ``bist_fail`` bit 16 set, first failure at address 165 of SRAM 2
   * - Bit 37 of word 165 stuck at 1 in sample buffer 1
       (``u_stream.u_buffers.u_buffer1.u_macro``)
     - ``bist_fail`` bit 7 set, all other SRAMs pass

In ``bist`` all 20 SRAMs are active in every cycle, which makes it the
heaviest of the estimated supply loads, just above random-fill ``shift``
(Supply).

Scan test
---------

The block has 20 scan chains. Chains ``4k`` to ``4k + 3`` run through
partition ``k`` (``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``), and chain
``16 + k`` through the top's flip-flops of stagger group ``k``. Group ``k``
is partition ``k`` and the top's flip-flops on its clock. Group 0 takes
``clk`` itself, and groups 1 to 3 take taps of a delay chain while
``scan_stagger`` is high. The chains of groups 1 to 3 start at a
negative-level lockup latch and end at a retiming flip-flop, both on ``clk``
beside the scan pins, so every scan port is timed on the undelayed clock.
The retiming flip-flop adds one shift cycle to each of those chains. Each
lockup latch takes its ``scan_in`` bit through a delay cell, which closes
hold from the scan port at the latch, and drives its chain through a
``sg13g2_buf_4`` beside it, since the chain's first flip-flop may stand in a
partition far from the pin.

Rules:

- Shift at 50 MHz (20 ns) with ``test_mode``, ``scan_en`` and
  ``scan_stagger`` high, and a 50% duty cycle. The lockup latches open again
  at the falling edge, so the high phase must last at least 9 ns: group 3
  clocks up to 8.45 ns after the latches' rising edge at slow, and its
  flip-flops must capture before the latches open. With ``scan_stagger``
  high the four groups are clocked in turn within the first half of the
  period. We hold each group to 27% of the flip-flops, against the
  requirements' 30%.
- Drive ``scan_in`` at the falling edge of ``clk``. ``scan_out`` changes
  after the rising edge and is valid within 10 ns of it (port budgets), so
  strobe it in the second half of the period.
- Capture at 20 ns with ``scan_stagger`` low. ``scan_en`` is timed as data
  in capture and falls before the capture edge. All groups capture together
  on ``clk``.
- ``scan_en`` and ``scan_stagger`` may change only while ``clk`` is held
  low, at least one shift period (20 ns) after its last falling edge. A
  delayed group clock then has been low for more than 11 ns, and the
  stagger muxes switch without cutting a pulse.
- ``scan_stagger`` is high only while ``scan_en`` is high. With
  ``scan_stagger`` high, paths from an earlier group into a later one are
  not timed for hold, and the ring passes from group to group without
  lockup latches, so a capture or a ring access with ``scan_stagger`` high
  can take a bit from the same edge. Access the ring in test mode with
  ``scan_stagger`` low.
- ``test_mode`` stays high through the whole scan test and may change only
  while ``clk`` and ``ring_clk`` are both low, with ``scan_stagger`` low or at
  least one shift period after the last falling edge of ``clk``, because it
  switches the ring's clock muxes, which take the group clocks in test mode.
  ``ring_clk`` is held low in scan test. The top's configuration segment
  then runs on the clock of group 1, the top's other segments on that of
  group 3, and each partition's segment on its own group's clock.
- ``rst_n`` and ``ring_rst_n`` act directly on the registers in test mode
  and must stay still while the tester shifts and captures.

The stagger targets are checked on the final netlists at the slow, typical
and fast corners, and again at slow and fast with every metal fill shape
extracted as grounded metal. Group 3 must clock no later than 8.5 ns after
the lockup latches' edge at slow, adjacent groups must stay at least 1 ns
apart on average at fast, and no group may hold more than 27% of the
flip-flops.

.. list-table:: Scan figures (hand-off scan report and project stagger check, release build of 96fa515)
   :header-rows: 1
   :widths: 7 10 15 17 12 9 13 9 8

   * - Group
     - Chains
     - Top chain, flip-flops (shift cycles)
     - Partition chains, flip-flops (shift cycles)
     - Flip-flops (share)
     - Mean edge, slow (ns)
     - Latest edge, slow (ns)
     - Mean edge, fast (ns)
     - Mean gap, fast (ns)
   * - 0
     - 0 to 3, 16
     - 1,861 (1,861)
     - 1,566 and 1,567 (1,566 and 1,567)
     - 8,142 (25.0%)
     - 2.626
     - 2.977
     - 1.124
     - -
   * - 1
     - 4 to 7, 17
     - 1,834 (1,835)
     - 1,566 and 1,567 (1,567 and 1,568)
     - 8,100 (24.9%)
     - 5.089
     - 5.530
     - 2.180
     - 1.056
   * - 2
     - 8 to 11, 18
     - 1,879 (1,880)
     - 1,566 and 1,567 (1,567 and 1,568)
     - 8,145 (25.0%)
     - 7.583
     - 8.191
     - 3.255
     - 1.075
   * - 3
     - 12 to 15, 19
     - 1,866 (1,867)
     - 1,566 and 1,567 (1,567 and 1,568)
     - 8,132 (25.0%)
     - 10.031
     - 10.922
     - 4.326
     - 1.070
   * - All
     - 20
     - Longest load 1,880 shift cycles (37.6 us)
     -
     - 32,519
     -
     - Group 3, 8.441 after the lockup latches
     -
     - 1.056 smallest

Edges are measured from the ``clk`` port with the constraints' 5% early and
late derates, on sign-off's wire capacitance of each corner and without
fill. The latest edge is a late arrival, the mean is taken over the early
and late arrivals of every flip-flop, and the mean gap is taken to the group
before. With the fill extracted as grounded metal, group 3 clocks 8.447 ns
after the lockup latches at slow and the smallest mean gap at fast is
1.064 ns, between groups 2 and 3.

Every chain shifted at its length in the gate-level runs on the final
netlists of the release build, also with the stagger cells delayed, and the
delayed run failed the one chain whose lockup latch was made a buffer.

Density and fill
----------------

Both levels are filled, and the sign-off DRC of both runs the kit's density
rules. The fill lies in each level's GDS alone, as plain shapes on the
kit's filler datatype (22) in the level's own top cell: the partition's in
``ddmp_part``, which the top instantiates, and the top's in ``ddmp_top``
outside the partitions' outlines. The LEF, netlist, SDC, Liberty and SPEF
hold none. How it is drawn and what it keeps clear of is in the design plan
(section Fill).

What the chip must still do:

- Fill around the block's outline. The block's fill keeps 1.5 um inside its
  outline on every layer, so the chip's fill outside must keep the kit's
  fill spacing to it (0.42 um on Activ and Metal1 to Metal5, 3 um on the top
  metals) and 0.42 um (3 um on the top metals) to the block's pins.
- Nothing over the block: TopMetal1 and TopMetal2 are filled inside the
  outline, to 35.7% and 40.1% of the top (release build of 96fa515).
- The chip's own density windows of 800 um that straddle the block's edge
  take the block's densities below as they are.

.. list-table:: Density of each layer before and after fill: whole outline, and in brackets the lowest 800 um window (project density table on the release build of 96fa515; its whole-outline figures equal the kit's density deck's in the whole sign-off runs)
   :header-rows: 1

   * - Layer
     - Rule
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55%; window 25 to 65%
     - 33.74% (34.12%)
     - 36.27% (36.84%)
     - 32.32% (31.02%)
     - 36.61% (34.91%)
   * - GatPoly
     - 15% or more
     - 20.45%
     - 20.45%
     - 19.94%
     - 19.94%
   * - Metal1
     - 35 to 60%; window 25 to 75%
     - 30.84% (30.43%)
     - 44.38% (44.92%)
     - 29.07% (27.18%)
     - 45.10% (43.38%)
   * - Metal2
     - 35 to 60%; window 25 to 75%
     - 18.79% (15.25%)
     - 35.30% (32.33%)
     - 17.13% (13.87%)
     - 35.39% (30.19%)
   * - Metal3
     - 35 to 60%; window 25 to 75%
     - 20.65% (16.63%)
     - 37.60% (35.37%)
     - 19.52% (15.77%)
     - 37.38% (31.19%)
   * - Metal4
     - 35 to 60%; window 25 to 75%
     - 25.16% (22.35%)
     - 40.95% (37.14%)
     - 22.11% (15.71%)
     - 41.03% (34.74%)
   * - Metal5
     - 35 to 60%; window 25 to 75%
     - 8.44% (8.48%)
     - 45.49% (43.46%)
     - 9.15% (6.03%)
     - 43.66% (36.53%)
   * - TopMetal1
     - 25 to 70%
     - 12.82%
     - 37.94%
     - 13.91%
     - 35.67%
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 25.89%
     - 16.80%
     - 40.12%

The timing of record, that of the sign-off command and of the hand-off
Liberty, SPEF and timing reports, is extracted from the database and holds
no fill. The hand-off adds a bound on the fill's effect: every metal fill
shape is added to the extraction as grounded metal, which gives every wire
at least the capacitance of the real floating fill, and every mode is timed
again at slow and fast (``fill/<level>_fill_timing.rpt``). Every slack with
fill is met, and the project's flat timing check holds the hold slack with
fill to at least +0.020 ns. The largest setup losses and hold changes are
below.

.. list-table:: Worst slacks without fill and with the fill extracted as grounded metal (ns, hand-off of the release build of 96fa515)
   :header-rows: 1

   * - Level, check
     - Mode and corner
     - Without fill
     - With fill
   * - Partition, setup
     - func slow
     - +0.850
     - +0.723
   * - Partition, setup, largest loss
     - capture and shift slow
     - +2.915
     - +2.587
   * - Partition, hold
     - every mode, fast
     - +0.100
     - +0.104
   * - Partition, hold, largest loss
     - capture and shift slow
     - +0.300
     - +0.299
   * - Top, flip-flop setup
     - func slow
     - +0.285
     - +0.185
   * - Top, flip-flop setup, largest loss
     - capture and shift slow
     - +0.599
     - +0.105
   * - Top, hold
     - func and bist fast
     - +0.060
     - +0.057
   * - Top, hold
     - capture fast
     - +0.060
     - +0.057
   * - Top, hold
     - shift fast
     - +0.061
     - +0.068

At the top, setup is met with the lockup latches borrowing in every mode,
with and without fill. In func at slow the fill adds 0.14 to 0.16 ns to the
mean insertion delay of the top's four group trees and 0.12 ns to that of the
partition's ``clk`` tree (``make clock-trees``). It lowers no hold slack of
the partition by more than 0.001 ns. At the top it takes at most 0.021 ns of
hold slack, in capture at slow, and 0.003 ns from the worst hold at fast. In
these figures the fill is held at ground. Real fill floats, and adds less.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 52 32 16

   * - Limit
     - Figure
     - Run
   * - The timing of record holds no fill. Bounded with the fill as
       grounded metal, the top's worst hold is at fast in func, bist and
       capture (Density and fill)
     - +0.057 ns with fill and +0.060 ns without, against +0.020 ns
     - hand-off, release build of 96fa515
   * - The top's flip-flop setup at slow with the fill as grounded metal
       has little margin left (Density and fill)
     - +0.105 ns in ``capture`` and ``shift`` (+0.599 ns without fill)
     - hand-off, release build of 96fa515
   * - TopMetal2 in the partition and Metal2 at both levels are the layers
       closest to their minimum density after fill
     - TopMetal2 25.89% against 25%, Metal2 35.30% (partition) and
       35.39% (top) against 35% (Density and fill)
     - release build of 96fa515
   * - The supply current is known per rail, not per tap, and no
       chip-level connection to the taps was tried
     - 224.6 mA a rail in ``bist``, 37.4 mA a tap on average
     - release build of 96fa515
   * - The test-mode supply loads are estimates, not simulated
     - ``bist`` 269.6 mW, ``shift`` 269.2 mW
     - release build of 96fa515
   * - Group 3's latest edge in shift at slow is close to its 8.5 ns target
     - 8.447 ns with fill, 53 ps of margin (8.441 ns without)
     - release build of 96fa515
   * - The smallest stagger gap at fast is close to its 1 ns target
     - 1.056 ns without fill, 56 ps of margin (1.064 ns with fill)
     - release build of 96fa515
   * - The top's chains are longer than a partition's, so they set the
       length of a scan load
     - 1,880 shift cycles against 1,568 in a partition
     - release build of 96fa515
   * - The clock-path slew at slow is close to its limit, in the flat top
       and in the partition, read at sign-off's 1.12 times the wire
       capacitance with the fill as grounded metal
     - 0.1855 ns in the top and 0.1824 ns in the partition, against
       0.200 ns (Clock slew)
     - release build of 96fa515
   * - The die is over the requirements' estimate, since the partition's
       cells came out about 40% larger than estimated (design plan,
       section Floorplan)
     - 9.38 mm² against 7 mm²
     - release build of 96fa515
   * - One mutant at the top (``wait_start`` of the buffer reader left
       without reset) has no test that catches it, and counts only where
       its equivalence proof finishes in time
     - 30 of 30 caught, with that mutant proved equivalent and one other
       set aside by rule
     - whole sign-off run, release build of 96fa515
   * - The testbench uses its own shells of the three SRAMs around the kit's
       core models, to inject read faults and to watch the SRAM ports, and
       its own model of the kit's clock gate cell. The gate-level runs use
       the kit's shells and cell models.
     - every bench run on RTL and netlists, the clock gate model only in
       the levels that a run holds as RTL
     - testbench of 96fa515
   * - The testbench's runs on RTL took from 29.9 to 54.3 s at the top,
       against an aim of 40 s, and from 10.6 to 18.3 s in the partition;
       the time varies with what else the machine runs. The admission run
       of fb9fd59 is 117,366 cycles longer
     - 30.1 s and 11.0 s in the whole sign-off runs, beside the project's
       checks; 29.9 s and 10.6 s, then 46.3 s and 17.5 s, in two CI
       rehearsals on clean clones; 45.6 s and 15.7 s, then 54.3 s and
       18.3 s, with the longer admission run
     - whole sign-off runs, release build of 96fa515; CI steps of 96fa515,
       0ff3b19, fb9fd59 and 3661bc4
   * - The top's DRC takes most of its whole sign-off run, in the extra rule
       decks that run on one core
     - 32 of the top's 47 minutes, nearly all of them in one extra deck
     - whole sign-off run, release build of 96fa515
   * - Hold cells take a large share of the top's cell area, mostly on the
       configuration word that passes from stagger group 1 to group 3
     - 1.90% against the 2% target, 514 of the 1,025 hold cells on that
       word
     - release build of 96fa515
   * - Nothing in the design keeps ``scan_stagger`` low while ``scan_en`` is
       low. The tester must (Scan test)
     - not timed with the stagger on outside shift
     - RTL of 96fa515
