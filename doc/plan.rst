Genista-DDMP design plan
========================

Genista-DDMP turns two orthogonally polarized GNSS reflection channels into
delay-Doppler maps of the four Stokes products. It is built in IHP SG13G2 at
126.852 MHz as one top level (``ddmp_top``) holding four identical hardened
partitions (``ddmp_part``, instances ``u_part0`` to ``u_part3``). Ports, ring
registers, records and processing rules are given in the interface
specification, to which this plan refers by section.

What the design does
--------------------

The front end delivers 2-bit I/Q samples of channels A and B at 4.092 MS/s,
with a strobe on the first sample of each millisecond. We process each
millisecond of samples (an epoch) during the next one.

- The top writes the current epoch into one of two sample buffers while it
  replays the previous epoch from the other.
- For each enabled reflection the top generates one replica code (GPS C/A, or
  a Galileo E1 memory code from the code store) and streams samples and code
  in lockstep to the four partitions, once per pass.
- Each partition owns four of the 16 Doppler bins over 64 quarter-chip
  delays. It wipes off the carrier, integrates both channels coherently in
  its lanes and adds ``|A|^2``, ``|B|^2``, ``Re(AB*)`` and ``Im(AB*)`` into
  32-bit maps held in four SRAMs.
- The first update of a map cell in an incoherent period reads the old sums
  out as a record. Records pass through a FIFO at the top to the readout port
  on the east edge.
- A calibration loop at the top measures the channel-B phase and gain error
  on the peak cell and corrects channel B from the next interval on.
- A register ring on its own clock carries configuration, E1 codes, status
  and BIST control.
- All flip-flops are on 20 scan chains with a staggered shift clock, and all
  20 SRAMs are covered by memory BIST.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Core clock
     - 126.852 MHz (7.883 ns), 31 cycles per sample
   * - Epoch
     - 4,092 samples nominal, 1 to 4,096 accepted
   * - Reflections
     - Up to four per interval
   * - Cells per reflection
     - 16 Doppler bins by 64 quarter-chip delays
   * - Lanes per partition (``LANES``)
     - 32 planned, 10 to 40 accepted
   * - SRAMs
     - 20, four at the top and four in each partition
   * - Size
     - About 118,000 cells, 24,000 per partition and 22,000 at the top
       (estimate)

Processing and cycle budget
---------------------------

Interval and passes
~~~~~~~~~~~~~~~~~~~

The core clock is 31 times the sample rate (126.852 / 4.092 = 31), so an
epoch of ``N`` samples arrives in ``31 N`` cycles. That is the length of the
interval in which we must process the previous epoch, 126,852 cycles at the
nominal ``N = 4,092``.

- A partition holds 256 cells per reflection and computes ``L`` of them per
  pass, so a reflection needs ``P = ceil(256 / L)`` passes (8 at ``L = 32``).
- A pass streams the ``N`` buffered samples at one per cycle and is followed
  by 16 idle cycles. In that gap the lanes move their sums to the dump
  registers, the code delay lines swap, and the fields of the next pass
  settle.
- Passes run back to back, so pass ``j`` of an interval starts
  ``256 + j (N + 16)`` cycles after the strobe.

The first 256 cycles after a strobe are the start-up of the interval. They
also give the previous interval time to finish its last products and its
calibration update, which must be ready when the first pass starts.

.. list-table:: Start-up of an interval (planned, cycles)
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - Record the misses, advance the periods, apply the pending
       configuration and step the code phases
     - 4
   * - Admission, comparing ``N`` with one threshold per reflection count,
       fixed by ``LANES``
     - 2
   * - Seek the code phase of the first pass (C/A in jumps of 64, 8 and 1
       chips)
     - up to 29
   * - Send the 63 replica bits that precede the pass
     - 63
   * - Pass fields stable before ``pass_start``
     - 8
   * - Replica alignment and distribution register stages
     - 7
   * - Total, against 256 (estimate)
     - 113

Product rate
~~~~~~~~~~~~

The product unit starts one lane every 20 cycles. The rate is set by the
readout path, not by the multiplier. Four partitions that each make a
five-word record every 20 cycles give 4 x 5 / 20 = 1 word per cycle, which
is what the arbiter moves into the FIFO. The record buffer of two records
then only covers the wait for the round-robin turn, and with ``rdo_ready``
high no record is lost.

- The products of a pass take ``20 L`` cycles (640 at ``L = 32``) and run
  during the next pass.
- They must be done before the next ``pass_end``, ``N + 16`` cycles later.
  This is the reason for the minimum epoch ``N >= 20 L``, which leaves the
  product pipeline up to 36 cycles of latency.
- The limit holds for any period length, because the first interval of a
  period reads out all its cells.

Admission
~~~~~~~~~

The admission rule of the interface specification (section Intervals and
admission) charges each pass ``N + 30`` cycles and adds
``T = 20 L + 128``. It follows from the timeline of an interval:

- A pass takes ``N + 16`` cycles. The 14 cycles per pass charged above that
  and the 128 cycles in ``T`` are the margin for the start-up and the tail,
  checked below.
- ``20 L`` in ``T`` is the product time of the last pass. The rest of the
  tail (product latency, the 13-word peak link, the peak compare, CORDIC and
  divider) is about 50 cycles (estimate), called ``X`` below.
- With the rule met, the last pass ends
  ``256 + R P (N + 16) - 16 <= 31 N + 112 - 14 R P - 20 L`` cycles after the
  strobe. Because ``R P >= 7`` and ``L >= 10``, that is at least 186 cycles
  before the next strobe.
- The tail ends by ``31 N + 112 - 14 R P + X``. This is before the first
  pass of the next interval, at ``31 N + 256``, whenever
  ``X <= 144 + 14 R P``. The tightest case (``R P = 7``) allows 242 cycles.

.. list-table:: Interval at L = 32, N = 4,092, three reflections
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - Start-up
     - 256
   * - 24 passes of 4,108 cycles, less the gap after the last
     - 98,576
   * - End of the last pass
     - 98,832
   * - Products of the last pass
     - 640
   * - Product latency, peak link and calibration (estimate)
     - about 50
   * - End of the tail
     - about 99,522
   * - Admission charge ``R P (N + 30) + T``
     - 99,696
   * - Charge with a fourth reflection
     - 132,672
   * - Interval
     - 126,852

.. list-table:: Reflections per interval at N = 4,092
   :header-rows: 1

   * - LANES
     - P
     - Reflections
     - Largest charge in the range
   * - 10 to 17
     - 26 to 16
     - 1
     - 107,500 at L = 10
   * - 18 to 25
     - 15 to 11
     - 2
     - 124,148 at L = 18
   * - 26 to 36
     - 10 to 8
     - 3
     - 124,348 at L = 28
   * - 37 to 40
     - 7
     - 4
     - 116,344 at L = 40

The table below gives the smallest epoch at which ``R`` reflections are
admitted, the larger of ``20 L`` and the admission limit.

.. list-table:: Minimum epoch N by LANES and reflections admitted
   :header-rows: 1

   * - LANES
     - P
     - T
     - R = 1
     - R = 2
     - R = 3
     - R = 4
   * - 10
     - 26
     - 328
     - 222
     - never
     - never
     - never
   * - 18
     - 15
     - 488
     - 360
     - 1,388
     - never
     - never
   * - 26
     - 10
     - 648
     - 520
     - 520
     - 1,548
     - never
   * - 32
     - 8
     - 768
     - 640
     - 640
     - 640
     - never
   * - 37
     - 7
     - 868
     - 740
     - 740
     - 740
     - 740
   * - 40
     - 7
     - 928
     - 800
     - 800
     - 800
     - 800

Testbench runs that read out at each interval use epochs of at least 1,024
samples, which is above ``20 L`` for all accepted values of ``LANES``.

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Function
     - Notes
   * - Sample capture
     - Registers the sample port at the west edge, finds strobes, counts
       ``N`` and overflows, packs eight samples into a 64-bit word
     - Discards samples until the first strobe after a core reset
   * - Sample buffers
     - Two 512x64 SRAMs in ping-pong, swapped at each strobe
     - One is written once every 248 cycles while the other is read
   * - Buffer reader
     - Reads the closed epoch one word every eight cycles during a pass and
       unpacks one sample per cycle
     - Reads one word ahead, because a read takes two cycles through the
       wrapper
   * - Replica generators
     - Two identical generators that alternate passes. One streams the
       current pass at quarter chip ``phi + n``, while the other seeks
       ``phi - 63`` of the next pass, sends the 63 preceding bits on
       ``str_pre`` and then streams that pass.
     - C/A from G1 and G2 registers. A C/A seek restarts from the first
       chip and jumps 64, 8 and 1 chips per cycle, at most 29 cycles. E1
       from code-store words with the BOC(1,1) subcarrier.
   * - E1 reader and code store
     - 256x64 SRAM holding four codes of 64 words, one access per cycle
     - A word serves 256 cycles of streaming. Generator reads go first and a
       ring write waits at most two cycles.
   * - Scheduler
     - Applies configuration and phase steps at each interval, admits
       reflections, issues passes, abandons passes cut by a strobe
     - Keeps per reflection and pass the valid and updated bits, the
       intervals integrated and the miss flags (32 entries at ``L = 32``)
   * - Distribution
     - Stream and pass fields to the four partitions
     - The same number of register stages to each partition, with one
       register row in the logic band above each
   * - Calibration loop
     - Collects the four peak messages, picks the peak, updates ``phase_B``
       and ``g``
     - 40-bit CORDIC of 16 iterations and a restoring divider of 15
       quotient bits, run side by side
   * - Readout arbiter
     - Round robin over the partitions, one whole record per grant
     - Grants only when the FIFO has room for five words
   * - Readout FIFO
     - Two-port 256x32 SRAM, port A writes and port B reads
     - Read one word ahead
   * - Output stage
     - ``rdo_data`` and ``rdo_valid`` from registers at the east edge,
       ``rdo_ready`` registered, two-entry buffer
     - Ready only selects between registers
   * - Ring
     - SIBs and segments for configuration, E1 loading, status and BIST
     - Four-phase handshakes to the core from holding registers
   * - BIST engines
     - March C- on the four top SRAMs, one engine per geometry, and the
       start of the partition engines
     - Controlled from the BIST segment
   * - Clocks and resets
     - Stagger muxes and delay chains, ring clock muxes, clock gates, reset
       synchronizers
     -

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Function
     - Notes
   * - Ingress
     - Registers all inputs at the north edge
     -
   * - NCOs
     - Two, for the lower and upper bin of the pass, each wiping off both
       channels
     - 24-bit phase ``n f``, channel B offset by ``256 phase_B``, 16-entry
       cos and sin table
   * - Code delay lines
     - Two lines of 64 stages. One shifts ``str_code`` for the current pass
       while the other fills from ``str_pre``. They swap at ``pass_start``.
     - A rotator by ``p L mod 64``, fixed for the pass, gives lane ``k`` its
       tap
   * - Lanes
     - ``L`` lanes, each with four 17-bit accumulators (AI, AQ, BI, BQ) and
       four 17-bit dump registers
     - The add is a one-cycle loop. At ``pass_end`` the sums move to the
       dump registers and the accumulators clear.
   * - Product unit
     - One lane every 20 cycles from the dump registers: channel-B gain,
       the four products, peak search, shift
     - One 19 x 19 signed multiplier with registered operands and two
       pipeline stages, used ten times per lane
   * - Map update
     - Read-modify-write of the word pair of a cell in SRAMs ``2(r/2)`` and
       ``2(r/2)+1`` at address ``{r[0], bin[1:0], delay[5:0]}``
     - Saturating add, or a plain write on a first update. One read and one
       write per SRAM in each 20-cycle slot.
   * - Record buffer
     - Two records, filled with the old words and header of a first update
       with readout
     - A record that finds it full is dropped whole and counted
   * - Peak link
     - Sends the 13-word peak message once the products of the last pass
       are done
     -
   * - Ring segment
     - ``sib_part`` and the partition status, through a handshake
     -
   * - BIST engine
     - March C- on the four map SRAMs
     - Started by ``bist_start``, reports on ``bist_done`` and ``bist_fail``
   * - Clocks and resets
     - Ring clock mux, clock gates, reset synchronizers
     -

Widths follow the worst case and no more, because at 32 lanes the lanes are
most of the partition:

- A coherent sum lies within +/-61,440 (4,096 samples of at most 15), which
  fits 17 bits. A lane has 8 x 17 = 136 flip-flops, 4,352 at ``L = 32``, or
  about 0.28 mm² of scan flip-flops at 63.5 um² each.
- ``BI'`` and ``BQ'`` reach 61,440 x 65,535 / 16,384, about 245,800, so the
  multiplier takes 19-bit signed operands. The ten products per lane are
  ``BI g``, ``BQ g`` and the eight terms of ``PA``, ``PB``, ``RE`` and
  ``IM``.
- ``PB`` needs 37 bits and ``PA`` 33, which the 48-bit fields of the peak
  link hold with room.

The planned pipelines, in register stages:

- Stream: buffer read through the wrapper (2), unpack (1), distribution
  source row (1), logic band row above the partition (1), partition ingress
  (1), NCO wipe-off (1), lane add (1).
- Products: dump register select (1), multiplier (3), product sum and shift
  (2), map read through the wrapper (2), saturating add (1), write (1).
- Calibration: peak link (13 words), compare over the partitions (2), CORDIC
  and divider (about 17), loop update (2).

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 32 8 10 16 18

   * - Memory
     - Macro
     - Count
     - Level
     - Size (um)
     - Placement
   * - Sample buffers
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - top
     - 784.48 x 191.34
     - North row, R0, pins south
   * - E1 code store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - top
     - 784.48 x 118.78
     - North row, R0, pins south
   * - Readout FIFO
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - top
     - 702.83 x 136.97
     - North row, R0, pins south
   * - Stokes maps
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4 per partition
     - partition
     - 191.34 x 784.48 after rotation
     - Two columns, R90 on the west and R270 on the east, pins facing the
       centre

Each SRAM sits behind a wrapper:

- Read data is captured in registers placed at the macro pins, with no logic
  between the macro and the register.
- ``A_CLK`` and ``A_BIST_CLK`` (and ``B_CLK`` and ``B_BIST_CLK`` of the FIFO)
  come from one gated clock, so the timing arcs from ``A_CLK`` also cover
  BIST accesses.
- ``A_DLY`` and ``B_DLY`` are tied to 1. Unused inputs of the FIFO (port B
  data and mask) are tied off.
- The BIST ports are driven by the BIST engine and selected with
  ``A_BIST_EN``.

At the slow corner the 512x64 read takes 6.3 to 6.6 ns of the 7.883 ns
period, and the 256x64 and 256x32 reads take 5.0 to 5.4 ns. At the fast
corner the shortest read is 1.85 ns.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM inputs need far more hold than a flip-flop, and at the slow corner
as much as at the fast one. Figures from the kit's SRAM models (512x64, clock
slew 0.01 to 0.19 ns at the macro):

.. list-table:: SRAM input hold (ns)
   :header-rows: 1

   * - Inputs
     - Slow
     - Fast
   * - ``A_DIN``, ``A_BM``
     - 1.05 to 1.11
     - 0.41 to 0.43
   * - ``A_ADDR``
     - 0.85 to 1.02
     - 0.34 to 0.43
   * - ``A_WEN``, ``A_REN``, ``A_MEN``
     - 0.38 to 0.57
     - 0.18 to 0.28

The shortest launch, a scan flip-flop with a light load, is about 0.27 ns at
slow and 0.12 ns at fast. With the 50 ps hold uncertainty the inputs miss
hold by up to about 0.89 ns at slow and 0.36 ns at fast when the clocks are
balanced.

Delay cells cannot close that within the budget. There are about 2,750
switching SRAM inputs in functional use (16 maps and two sample buffers at 140
each, 139 on the code store, 86 on the FIFO) and as many BIST inputs again.
One ``sg13g2_dlygate4sd3_1`` gives about 0.71 ns at slow for 16.3 um², so
with one or two cells per input the functional inputs alone would take
45,000 to 90,000 um². The 2% hold-buffer limit is about 42,000 um² (118,000
cells at about 18 um² each, estimate).

We therefore clock the SRAMs early:

- The SRAM clock gates are fed from a branch near the root of the tree, so
  the SRAM clock pins lead the flip-flops around them by about 0.95 ns at
  slow. The lead is built from buffer delay, which scales with the corner,
  and comes to about 0.45 ns at fast.
- Hold into the SRAM then has 0.06 to 0.12 ns of margin at slow and about
  0.1 ns at fast, before wire delay.
- Setup into the SRAM loses the lead. The enables need up to 0.85 ns of
  setup at slow, which leaves 7.883 - 0.23 - 0.95 - 0.85 = 5.85 ns for the
  launch and its logic.
- The read path gains the lead. A 6.6 ns read captured at the pins leaves
  about 1.9 ns at slow instead of about 0.95 ns.
- Hold on the read data is safe, because the shortest read (1.85 ns at
  fast) is far longer than the lead.
- The lead is built by moving each SRAM's clock pins up the tree. A move
  that would take the clock slew of the net above past 0.18 ns at
  placement is not made (the limit is 0.2 ns, section Clock slew, and
  routing adds to the estimate).
- Where the moves stop short, the SRAM takes its clock through a tap of its
  own: a chain of one to three ``sg13g2_buf_8`` or ``sg13g2_buf_16`` cells
  from a tree net higher up of the same polarity, the first beside that
  net's driver and the others spread towards the SRAM, so that the long
  wire hangs on the tap and not on the tree net. The step keeps the net and
  chain that give the longest lead within the slew limit, and trims a lead
  that comes out too long with delay buffers, each within the same limit.
- The step aims at the lead plus 0.25 ns, because the placement estimate
  reads the flip-flops' deeper branches about that much slower than their
  routed wires (partition 1.69 against 1.43 ns, top 2.54 against 2.21 to
  2.38 ns at slow), while the SRAM's own path is short.
- The leads of release 1.1 (0.46 to 0.88 ns at slow in the partition, 0.68
  to 0.95 ns at the top) are the floor for later layouts. A shorter lead
  moves the SRAMs' input hold onto hold cells.

Hold repair
~~~~~~~~~~~

Hold is repaired on the routed layout alone, at both levels. The placement
and global-route estimates read the trees 0.2 to 0.3 ns slower than their
routed wires, and a repair on them put cells on ends that meet hold once
routed: on release 1.1, 1,458 of the top's 1,510 hold cells and 347 of the
partition's 350 sat on paths that meet hold without them.

- The routed repair aims at 0.11 ns of hold in the partition and 0.07 ns at
  the top, and pads no end that meets its aim. Its extraction is nominal,
  with the cut resistance of the technology LEF as sign-off's (the
  platform's layer file gives the cuts a tenth of it, and with that the
  router read hold up to 0.05 ns better than sign-off on the top's clock
  trees). Its hold then agrees with sign-off's within 0.007 ns at both
  levels, above that of release 1.1 (+0.075 and +0.040 ns).
- The routed repair times func, capture and shift. The paths that only bist
  mode times (the BIST engines into the SRAMs' BIST pins) are left to the
  hold they have; at the top one of them, the FIFO's BIST address, is the
  sign-off command's worst hold.
- At the top it also counts the fill to come as 15% more wire capacitance,
  near its aim and where hold would fail, and keeps 1.5% of the period in
  hand for setup. The fill as grounded metal adds 14.4% to the top's net
  capacitance and 14.7% to the partition's. The aim of 0.07 ns leaves the
  0.02 ns that the flat timing check asks on the fill bound at fast: at
  0.045 ns, ``rdo_ready`` into the FIFO's output registers kept 0.005 ns
  there in shift.
- The ports count from the mean clock arrival. The repair reads each
  partition as a macro, so its mean is that of the top's own flip-flops,
  while sign-off reads the top flat and counts the partitions' too; the
  top's mean is the later one, by about 0.09 ns at fast and 0.2 ns at slow
  in capture. The registers behind ``smp_*`` and ``scan_in*`` therefore
  take 0.2 ns of hold uncertainty in the repair's constraints, those behind
  ``rdo_ready``, whose paths also carry the port's setup budget, 0.15 ns,
  and those behind the ring inputs 0.1 ns, and ``scan_en``,
  which reaches every flip-flop, is launched 0.15 ns earlier in the
  repair's capture mode.
- No hold exception covers the configuration word between groups 1 and 3.
  In capture and shift no handshake holds while ATPG loads arbitrary state,
  and the transfer meets hold at fast without hold cells.

Clocks and modes
----------------

``clk`` runs the core and ``ring_clk`` runs the ring. The two are
asynchronous. Every multi-bit value crosses between them through the
four-phase handshakes of the interface specification (section Handshakes
between ring and core), and single-bit controls through two-stage
synchronizers. In shift mode each stagger group has a generated clock of its
own, defined at the output of its stagger mux.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``test_mode``
     - ``scan_en``
     - ``scan_stagger``
     - Held by case analysis
   * - ``func`` (main)
     - 7.883 ns
     - 0
     - 0
     - 0
     - The three test pins
   * - ``bist``
     - 7.883 ns
     - 0
     - 0
     - 0
     - The three test pins, and the BIST enable register output at 1
   * - ``capture``
     - 20 ns
     - 1
     - free, timed
     - 0
     - ``test_mode`` and ``scan_stagger``
   * - ``shift``
     - 20 ns
     - 1
     - 1
     - 1
     - All three

- Ring clock muxes select ``clk`` while ``test_mode`` is high, at the top and
  in each partition, so that all flip-flops are scanned from ``clk``. The
  ring-side registers of the top's ring are about 1,810 flip-flops, more than
  one group's top chain can take beside the group's own stream and readout
  registers. The top therefore has two ring clock muxes. In test mode the
  configuration SIB and segment with its holding register take the clock of
  group 1, and the E1, status and BIST SIBs and segments with the ring side of
  the status snapshot take the clock of group 3. In functional use both pass
  ``ring_clk``, so the ring is one clock domain there. The core end of each
  transfer runs in the group of its ring side where it fits: the
  configuration's in group 1, the status snapshot's in group 3, and the E1
  word's in group 2 beside the code store (see the scan plan).
- Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with their test
  enable on ``scan_en``. Among others they gate the lanes, the dump
  registers, the record buffer, the configuration and status registers, and
  the clock of each SRAM.
- Muxes, gates and delay cells on clock paths are instantiated through
  wrappers, so the layout scripts can find them by query.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside
   * - Sample, west
     - Input 3.5 ns (45%)
     - 4.38 ns to the input register at the edge
   * - Readout, east
     - Output and ``rdo_ready`` input 5.1 ns (65%)
     - 2.78 ns from the edge registers to the pins, and from the pin to the
       ready register
   * - Ring, north
     - 50% of 50 ns
     - 25 ns
   * - Test, north
     - 50% of 20 ns
     - 10 ns, on the undelayed shift clock

The readout port is the tight one. The output stage drives data and valid
from registers at the east edge and registers ready, so neither the FIFO nor
the arbiter is on a port path.

In the scan modes every port is timed on the 20 ns clock with half a period
outside. In capture all groups clock together on ``clk``, so every port
counts from ``clk``. In shift each port counts from the mean clock arrival
of the group behind it: the sample port from group 0, the ring inputs from
group 1 (the top's configuration segment), ``ring_so`` and the readout port
from group 3 (partition 3 and the output stage beside the FIFO), and the
scan ports from the undelayed clock, on which the lockup latches and
retiming flip-flops run. Hold from the ring inputs into the segments of
later groups is not checked in shift, for the reason given for the paths
between groups (section Crossing between groups).

Clock slew
~~~~~~~~~~

Every pin of the clock network is held to 0.20 ns of transition, in all four
modes, at every corner and at both levels. The constraints set it once for
all clocks, next to the margins:

.. code-block:: tcl

   set_max_transition -clock_path 0.20 [all_clocks]

Without it a clock pin would be held only to the library's data limit of
2.5 ns. Slow clock edges add OCV and move the falling edge on which the
lockup latches open. An edge beyond the SRAM's characterized range makes the
timer extrapolate.

The value comes from the SRAM Liberty and the tree's cells at slow:

- The SRAMs characterize their clock pins up to 0.5952 ns at slow, 0.476 ns
  at typical and 0.38 ns at fast (``max_transition`` and the last table
  index). One limit serves every corner, so the fast range counts.
- SRAM input hold grows with clock slew, by about 0.9 ns per ns at slow.
  ``A_ADDR`` of the 512x64 needs 0.94 ns at a clock slew of 0.107 ns,
  1.02 ns at 0.192 ns and 1.16 ns at 0.350 ns. The hold figures in section
  SRAM clock lead were read at clock slews up to 0.19 ns, so a slower edge
  raises the hold that the lead and the hold repair must cover (0.14 ns
  more at 0.35 ns). The hold itself is signed off with the 5% derate.
- The tree is built of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` with at most
  8 loads on a net (Liberty's fanout limit), and the clock gates are
  ``sg13g2_slgcp_1``. The table gives their output slew at slow with 0.1 ns
  at the input and 8 flip-flop clock pins (22 fF) as the load. The inner
  tree nets with 6 to 8 loads on the signed-off layout carry a median of
  24 fF of wire, so 25 fF is the usual case and 50 fF a long net.

.. list-table:: Output slew at slow, 8 clock pins (ns)
   :header-rows: 1

   * - Driver
     - Pins only
     - With 25 fF of wire
     - With 50 fF of wire
   * - ``sg13g2_buf_1``
     - 0.15
     - 0.31
     - 0.46
   * - ``sg13g2_buf_2``
     - 0.09
     - 0.16
     - 0.24
   * - ``sg13g2_buf_4``
     - 0.06
     - 0.10
     - 0.13
   * - ``sg13g2_buf_8``
     - 0.04
     - 0.06
     - 0.08
   * - ``sg13g2_buf_16``
     - 0.03
     - 0.04
     - 0.05
   * - ``sg13g2_slgcp_1``
     - 0.15
     - 0.31
     - 0.46

We take 0.20 ns:

- It is a third of the SRAM's range at slow and about half of it at fast,
  and close to the 0.19 ns up to which the SRAM hold figures hold.
- A ``sg13g2_buf_2`` with 8 loads and the usual wire meets it with 25% to
  spare, and ``sg13g2_buf_4`` and larger meet it on a long net too.
- A ``sg13g2_buf_1`` or a clock gate driving a full cluster (0.31 ns), or a
  ``sg13g2_buf_2`` on a long net (0.24 ns), does not. Such a net must be
  split or its driver sized up.
- The stagger and ring muxes (``sg13g2_mux2_2``) and the delay cells drive
  about like a ``sg13g2_buf_1`` (0.18 to 0.19 ns into 25 fF at slow), so
  each drives one tree buffer or the next delay cell nearby.
- The check reads each corner at sign-off's wire capacitance: the
  nominal extraction with 1.12 times the capacitance at slow and 0.88 times
  at fast. Read at nominal RC, as it was up to release 1.0, the check was
  kinder than the timing of record at slow; so read, the 1.0 top had four
  pins at 0.2016 ns.
- The sizing step after the tree (flow/clock_slew_repair.tcl) sizes a tree cell up where
  its net ends slower than 0.14 ns at placement in the partition and
  0.135 ns at the top. At the top, a net still over its threshold whose
  driver is already a ``sg13g2_buf_16`` gets wires of twice the width and
  spacing, and a ``sg13g2_buf_16`` repeater halfway to its far loads where
  its estimate stays over 0.165 ns; a clock gate whose net is over the
  threshold gets a ``sg13g2_buf_8`` beside it. Long nets of 0.9 to 1.8 mm
  behind the largest buffer and a gate with 168 um to its first buffer
  read up to 0.2117 ns with the fill as grounded metal before. On release 1.1, sized from 0.17 and 0.155 ns, the
  worst pins with the fill as grounded metal came to 1.21 and 1.37 times
  the threshold (0.205 and 0.213 ns), on ``sg13g2_buf_2`` nets with six
  leaves rather than on the trunks.

The clock-slew check writes the slew of every clock network pin (ports,
tree buffers, clock gates, muxes, delay cells, and the clock pins of
flip-flops, latches and SRAMs) in the sessions of the flat timing, for each
mode and corner. The partition is timed alone, and the top flat with the
partitions' netlists and parasitics. Each corner reads a copy of the
level's parasitics whose capacitance unit carries the corner's factor, as
the flat timing and the stagger check do. The check then reads every mode
again at slow and fast on the fill bound (section Fill), the top with the
partitions' filled parasitics, and holds it to the same limit. It fails on
a pin over the limit in either reading, and on a missing, empty or
unreadable table.

On the signed-off layout of commit b339a10 every clock pin meets the limit.
The worst pins are the same in all four modes, because case analysis only
turns off mux arcs and leaves every pin in the network.

.. list-table:: Worst clock slew on the layout of b339a10 (ns)
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
     - Pin
   * - Partition
     - 0.167
     - 0.111
     - 0.082
     - At slow and typical ``clkbuf_6_58__f__00267_/X`` (``sg13g2_buf_2``,
       7 loads, 32 fF of wire); at fast ``clkbuf_2_0_0_clk/A``
   * - Top, flat
     - 0.180
     - 0.141
     - 0.120
     - ``clkbuf_2_2__f_ring_clk/A``, at the end of the ``ring_clk`` trunk
       (``sg13g2_buf_16`` with 286 fF of wire)

At slow the SRAM clock pins reach at most 0.147 ns (``A_BIST_CLK`` of the
readout FIFO) and the flip-flop clock pins 0.086 ns. The ``ring_clk`` trunk
is mostly wire, so it gains least at the fast corner.

Resets
------

The behaviour of each reset at the ports is given in the interface
specification (section Resets). Inside, both resets are asserted
asynchronously and released through a two-stage synchronizer in each level
and domain. In test mode the synchronizers are bypassed, so that the reset
pins are controlled directly from the tester.

- ``rst_n`` alone clears processing, the map bookkeeping, the FIFO, the
  readout, the calibration and the core ends of the handshakes. The ring
  keeps its registers. After release the core discards samples until the
  first strobe, runs with all reflections disabled and requests a reload of
  the whole configuration from the update registers of the ring.
- ``ring_rst_n`` alone returns the ring registers to their defaults and the
  ring ends of the handshakes to idle. The holding registers have no reset,
  so a transfer in flight delivers the complete held value or nothing. A
  synchronized ring-in-reset flag stops the core from starting a transfer,
  and processing goes on with the configuration it last took over.
- ``bist_run`` holds processing in reset in the same way as ``rst_n``, and
  its release acts as a core reset, reload included.

The minimum lengths come from the synchronizers and the handshakes:

- ``rst_n`` must stay low for 8 ``clk`` cycles (63 ns). The assertion clears
  all flip-flops with a reset at once. The length is set by the ring ends of
  the status and reload handshakes, which see the request and acknowledge of
  the core through two-stage synchronizers on ``ring_clk``. A low level
  longer than one ``ring_clk`` period (50 ns) plus the sampling window of the
  first stage is always sampled, so the ring end sees the core end return to
  idle and cannot mistake a new reload request for an old one. The 63 ns
  leave 13 ns of margin.
- ``ring_rst_n`` must stay low for 4 ``ring_clk`` cycles (200 ns). The ring
  end drops its request at once. The core sees that through its two-stage
  synchronizer within three ``clk`` cycles (24 ns) and drops its
  acknowledge, well inside one ``ring_clk`` cycle. The acknowledge
  synchronizer of the ring end needs two more ``ring_clk`` cycles to show it
  low, and one more cycle allows for an assertion at any point of a
  ``ring_clk`` cycle. Both ends are then idle when the ring leaves reset.
- With both resets together the longer of the two applies.

Floorplan
---------

Utilization here is standard-cell area over the core area left after the
macros and their halos. We plan halos of 10 um around each SRAM and keep
30 um between a partition and anything placed at the top. As built, the
partition keeps 20 um on every side of its SRAMs and the top 10 um (see
Partition).

Partition
~~~~~~~~~

The partition is twice as tall as it is wide, with its SRAMs in two columns
along the west and east edges and the logic in the centre column.

- Height: two 512x64 SRAMs stacked after a 90-degree rotation are
  2 x 784.48 = 1,568.96 um tall. A height of 1,600 um leaves 15.52 um at
  each end for the halo and the boundary, so the partition is at least
  800 x 1,600 um.
- Width: the SRAM columns take 2 x (191.34 + 10) = 402.68 um. The centre
  column takes the rest, and its width follows the measured cell area at 62%
  utilization. The cell area is taken 10% over the synthesized one, for the
  clock tree, repair and antenna cells added in layout. At 800 x 1,600 um
  the centre column is 397.32 x 1,600 um and holds 0.394 mm² of placed
  cells at 62%, which is 0.358 mm² synthesized.
- Metal1 to Metal4 are closed over the SRAM columns. The centre column holds,
  from north to south, the ingress registers, the NCOs and code delay lines,
  the lanes and the product unit. The map update logic runs along the SRAM
  pin edges.
- SRAMs 0 and 1 sit in the north halves of the west and east columns and
  SRAMs 2 and 3 in the south halves, so the two SRAMs of a pair face each
  other across the centre.
- Pins are on the north edge, over the centre column. The stream enters there
  and no bus crosses an SRAM.

The partition width is to be set from trial synthesis. With the estimated
0.41 to 0.47 mm² of synthesized cells per partition (24,000 cells at 17 to
19.5 um² each) and the 10% allowance, the width comes to about 839 to 876 um
(estimate). Every die in the table but the smallest is over the 7 mm²
estimate of the requirements.

.. list-table:: Partition and die by synthesized cell area per partition (estimate)
   :header-rows: 1

   * - Cell area (mm²)
     - Partition (um)
     - Die (um)
     - Die area (mm²)
   * - 0.358 or less
     - 800 x 1,600
     - 3,330 x 2,081
     - 6.93
   * - 0.413
     - 839 x 1,679
     - 3,487 x 2,179
     - 7.60
   * - 0.440
     - 858 x 1,716
     - 3,561 x 2,226
     - 7.93
   * - 0.468
     - 876 x 1,753
     - 3,636 x 2,272
     - 8.26

As built at release 1.3, at ``LANES`` = 28, the synthesized partition had
24,399 cells and 0.581 mm² once each flip-flop is counted as the scan
flip-flop that replaces it, about 24 um² a cell. The floorplan script sizes
the outline from that area with the 10% allowance, the halos and a 5 um
core margin, and gives 936.0 x 1,872.0 um. At release 1.5, with the
status handshake mended at 1.4 and 1.5, the partition synthesizes to
24,354 cells in the same outline and ends at 61.1% after routing.

The partition keeps 20 um halos on every side of its SRAMs, twice the 10 um
planned. A trial with 10 um (run record Partition halo trial) gave a 921.6 um wide
partition, but at global route it needed 2.65% of its cell area in hold
buffers against 0.58%, over the 2% limit, and lost 0.16 ns of setup slack.

The partition's view (its abstract LEF) carries the antenna figures of its
pins. The abstract gives an input's gate area on the one layer from which
the partition's own wiring reaches a gate; the view gives it on every
layer instead, as sign-off's antenna check counts it, so that the top's
router repairs the wires into the partition's inputs that the check would
fail. The top also puts a diode beside each partition input and beside
each gate that a partition output drives.

Die
~~~

The four partitions sit side by side along the south edge, and the top
takes the band above them.

- Width: 4 W + 3 x 30 + 2 x 20 = 4 W + 130 um, for partitions of width W,
  channels of 30 um (at most 40 allowed) and edges of 20 um. At W = 800 the
  die is 3,330 um wide.
- Height: the outline is 1.6:1, so 3,330 / 1.6 = 2,081 um.
- The stack from south to north needs 20 (edge) + 1,600 (partition) + 30 +
  200 (logic band) + 10 (halo) + 191.34 (SRAM row) + 20 (edge) = 2,071.34 um,
  which leaves 9.66 um. The logic band therefore ends up 209.66 um tall.
- The minimum die is 3,330 x 2,081 um (6.93 mm²). The die is to be set from
  trial synthesis together with the partition width. The height at 1.6:1
  grows faster than the stack, so a wider partition only makes the band
  taller.
- As built, with 936 um partitions and the spacings rounded to the routing
  tracks (20.16 and 30.24 um), the die is 3,875.0 x 2,421.7 um, 9.38 mm².
  That is over the requirements' estimate of 7 mm² for the whole outline,
  because the partition's cells came out about 40% larger than estimated.
- Channels between partitions carry routing and the TopMetal1 straps of the
  top grid, and no logic.

The four SRAMs of the top form a row along the north edge, 20 um from the west,
north and east edges, with pins facing south. At the minimum die the three
gaps between them are (3,290 - 3,056.27) / 3 = 77.91 um wide.

.. list-table:: North SRAM row at the minimum die
   :header-rows: 1

   * - SRAM
     - Size (um)
     - x (um)
   * - Sample buffer 0
     - 784.48 x 191.34
     - 20.00 to 804.48
   * - Sample buffer 1
     - 784.48 x 191.34
     - 882.39 to 1,666.87
   * - E1 code store
     - 784.48 x 118.78
     - 1,744.78 to 2,529.26
   * - Readout FIFO
     - 702.83 x 136.97
     - 2,607.17 to 3,310.00

The logic band below the row spans the die. The sample logic is at its west
end and the readout at its east end, below the FIFO. The distribution
registers for each partition sit above that partition. Under the code store
and the FIFO the band gains 73 um and 54 um, where the E1 reader and the
readout logic go. The band alone is about 0.69 mm², so the estimated
0.40 mm² of top cells (22,000 at about 18 um²) sit near 57%.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Placement
   * - Sample
     - west
     - 10
     - In the height of the logic band, next to the sample capture
   * - Readout
     - east
     - 34
     - In the height of the logic band, next to the output stage
   * - Core clock and reset, ring, test controls
     - north
     - 13
     - Gap between sample buffer 1 and the code store, near the middle of
       the die
   * - Scan, groups 0 and 1
     - north
     - 20
     - Gap between the two sample buffers
   * - Scan, groups 2 and 3
     - north
     - 20
     - Gap between the code store and the FIFO
   * - Supply
     - north and south
     - 6 per rail
     - TopMetal2, see the power plan
   * - Partition
     - north edge of the partition
     - 196
     - Over the centre column, about one pin every 2 um

Power
-----

Grids:

- Partition: Metal1 rails along the rows, Metal5 straps and TopMetal1
  straps. The TopMetal1 straps are the supply pins of the partition. The
  rotation turns the Metal4 supply stripes of the map SRAMs east-west, so the
  TopMetal1 straps cross them and reach them through stacked vias.
- Top: TopMetal1 straps in the top band and in the channels, and TopMetal2
  straps running east-west across the whole die. Where a TopMetal2 strap
  crosses a partition it lands on the TopMetal1 pins of that partition. The
  north SRAMs are reached through stacked vias from the top grid.
- All current enters at the taps on the north and south edges, and with
  5 um ring lines its spread along the edges was most of the top's drop.
  At each edge the first TopMetal2 strap of each rail inside the ring is
  therefore widened into the free space beside it, and each tap runs to
  the innermost of these lines of its rail.
- The partitions' TopMetal1 straps are the only north-south metal over the
  partitions, so they run to the partition's north and south edges, and the
  top joins each end with a short TopMetal1 stub: to the ring below the
  partitions and to the first TopMetal2 strap of the top band. Without them
  the south taps' current reached the partitions through the channel straps
  alone.
- TopMetal2 is used at the top only, and signals stay on Metal1 to Metal5.

As built:

.. list-table:: Supply grid as built
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - Partition
     - Metal1
     - Row rails, 0.44 um
   * - Partition
     - Metal5
     - Straps 2 um wide every 16 rows (60.48 um), each on a rail of its
       own net, stopped at the SRAM grids
   * - Partition
     - TopMetal1
     - VDD and VSS straps 4 um wide and 6 um apart, in pairs about 58 um
       apart so that a VDD strap lies on each SRAM column's VDD! zone, from
       the south edge to the north edge; these are the supply pins
   * - Top
     - TopMetal2
     - Core ring 5 um wide, 5 um apart, VSS outside; straps 5 um wide every
       80 um, VDD and VSS 5 um apart, across the whole die
   * - Top
     - TopMetal2 edge lines
     - At each edge the first strap of each rail inside the ring, widened to
       29.5 um (under the kit's 30 um limit for metal without slits) and 5 um
       from the other rail: south VDD 11.9 to 41.4 um (merged with the
       ring's VDD line) and VSS 46.4 to 75.9 um, north VSS 2,366.4 to
       2,395.9 um and VDD 2,331.9 to 2,361.4 um. TopMetal1 straps and
       partition pins under them get a via every 6 um
   * - Top
     - TopMetal2 taps
     - Straps 20 um wide from the die edge to the innermost edge line of
       their rail. The lines of the other rail that a tap crosses are opened
       5 um clear of it. Under each opening of the VSS ring a TopMetal1
       bridge joins the two pieces; the openings inside the core have none,
       since a bridge there would cut the rows' stacked vias
   * - Top
     - TopMetal1
     - Straps 4 um wide and 6 um apart, in pairs about 51 um apart (a
       pitch that divides the partition pitch), one pair down the middle of
       each channel, in the band and the channels. With pairs about 74 um
       apart the static drop in bist reached 2.18%, over the 2% limit, once
       the grid's cuts took the technology LEF's resistance
   * - Top
     - TopMetal1 stubs
     - At both ends of each partition strap: south to its rail's side of
       the ring, north to the first TopMetal2 strap of its rail (56 stubs
       a rail at the south ends, 40 at the north ends)
   * - Top
     - Metal5
     - Straps 2 um wide, pitch 24 um, over the top's SRAMs

Every two TopMetal2 lines of different rails are at least 5 um apart, which
meets the kit's TM2.bR spacing whichever side of its width threshold a line
is taken to be, and the project's spacing check measures it on the final
layout.

Taps:

- Each rail has six taps on TopMetal2, three on the north edge and three on
  the south edge, near 1/6, 1/2 and 5/6 of the width. VSS taps stand 25 um
  west of those points and VDD taps 25 um east (621, 1,913 and 3,204 um for
  VSS, 671, 1,963 and 3,254 um for VDD).
- Each tap reaches the die edge, so a chip strap meets it in a straight line
  without crossing the other rail. VSS is the ring's outer line, so it is
  opened where a VDD tap passes. The project's floorplan check holds every
  tap to this.
- No point of the die is more than about 1.2 mm from a tap.

TopMetal2 spacing (the kit's TM2.bR):

- Two TopMetal2 lines need 5 um between them where one is wider than 5 um
  and they run side by side for more than 50 um. Straps, taps and any ring
  are included.
- Our TopMetal2 lines run the width of the die and the edge lines are
  29.5 um wide, so each TopMetal2 neighbour, VDD to VSS included, is kept at
  least 5 um away.
- The technology LEF carries the width rule but not the 50 um run length, so
  we measure the spacing on the final layout ourselves.

IR drop split:

- The limit is a 2% static drop per rail at 1.25 times the larger of two
  loads, the sustained three-reflection workload and shift with random fill.
- For a given grid the drop scales with the current, and the drops of the
  two levels add.
- At the power of the larger load we hold 1.0% at the top and 0.6% in the
  partition, 1.6% in all. At 1.25 times that load the sum is
  1.25 x 1.6% = 2.0%.
- At 1.2 V this is 12 mV + 7.2 mV = 19.2 mV, and 1.25 x 19.2 mV = 24 mV.
- The top takes the larger share because its grid brings the current of all
  four partitions from six taps per rail.
- The workload run of the testbench gives the activity for the workload
  power. Each mode is signed off at its own load.

Fill
~~~~

The kit's density rules (its density deck, which the sign-off DRC runs at
both levels) ask for Activ between 35% and 55% of the outline, GatPoly at
15% or more, each of Metal1 to Metal5 between 35% and 60% with 25% to 75%
in every 800 um window, and TopMetal1 and TopMetal2 between 25% and 70%.
Without fill the partition of release 1.0 stood at Activ 33.7%, Metal1
30.7%, Metal2 18.3%, Metal3 20.7%, Metal4 23.2%, Metal5 8.3%, TopMetal1
12.8% and TopMetal2 0%. GatPoly, at 20.5%, needs none. Both levels are
filled: the partition is a hard macro whose abstract obstructs Metal1 to
Metal5 over its whole outline, so nothing outside can fill it, and the
top's channels and SRAM strip belong to the block as well.

Where the fill lives:

- In the GDS alone, as plain shapes on the kit's filler datatype (22) in
  the level's own top cell. The sign-off command allows fill there. The
  database, its DEF, the netlists and the timing views hold none, so the
  stages up to the routed database are the same with or without fill.
- The fill is a stage after the routed ECO and the GDS merge, with its own
  result (``build/LEVEL/fill``): a change before it redoes it, and a
  change to the fill redoes nothing before it.
- Fill shapes are floating islands. They keep 0.43 um from every drawn
  shape of their own metal (rule 0.42 um), so they touch no net: LVS
  extracts them as unconnected metal and finds no short, and the
  GDS-against-database comparison is unchanged, as it takes loose shapes
  in the top cell for fill.

What takes no fill:

- Activ: every cell outline, SRAM and partition, grown by 1.6 um (the
  cells' wells and implants reach 0.4 um outside their outlines, and Activ
  fill keeps 1.1 um from them). Activ fill therefore lies in the halos,
  channels and margins that hold no cell.
- The SRAMs' own layers (Activ, GatPoly, Metal1 to Metal4) over the SRAMs,
  grown by 1.5 um. The SRAMs bring no no-fill shapes of their own; Metal5
  and the top metals take fill over them, as they take wires there.
- At the top, the partitions' outlines grown by 1.5 um, on every layer:
  the partitions bring their own fill, which keeps 1.5 um inside their
  outline, so fill on the two sides stands 3 um apart (the largest fill
  spacing, that of the top metals).
- Pins, grown by 2 um, and a 1.5 um margin inside the outline, for the
  wires and fill that come from outside.
- At the top, a band round every pin patch of a clock net (the short
  shapes at its pins): 5 um on the patch's layer and 3 um on the layers
  above and below. The top's trees are long and deep (up to 15 stages from
  the group 3 mux), and with fill at the metal spacing the extraction with
  grounded fill put 115 ps more on the tree to the readout registers than
  without fill, against 70 ps on the partitions' trees, so that the ports'
  hold in shift at fast fell to -0.001 ns. Bands of 1.5 and 1 um gave back
  1.4 ps of it, at 0.15 points of Metal2 density, but left a
  ``sg13g2_buf_8`` driving 0.11 pF of tree wire at 0.2027 ns of slew with
  fill (0.2018 ns at 2.5 and 1.5 um); 5 and 3 um brought it to 0.1982 ns.
  Bands of 5 and 3 um along every clock wire would cover 34 to 43% of the
  top's outline on Metal1 to Metal5, more than the density rules leave.
- At the top, a band round every wire of a clock net with 1 mm of wire or
  more: 10 um on its own layer and 8 um on the two layers above and below.
  On one layout a 1.5 mm ``ring_clk`` trunk net on Metal5 read 0.1712 ns
  of slew at slow without fill, 0.2135 ns with fill up to its wires, and
  0.1936 ns with these bands.
- The partition's trees are short and its bound passed without bands. Its
  Metal2 stands close to the minimum after fill (35.5%), and bands round
  its clock pin patches took it to 31.4%.
- In the partition, the bands where the top's supply straps cross it:
  every shape of the top's supply grid that lies over a partition
  (TopMetal2 straps, and the ends of the TopMetal1 straps that join the
  partition's) is read from the top's placed DEF, in the partition's own
  coordinates, and kept 3.1 um clear. All four partitions stand unturned
  at the same height, so one set of bands serves each of them; the fill
  stage stops if a partition is ever turned.

How it is drawn (flow/fill.py):

- A scratch layout holds the design's metal, a seal-ring frame on the
  outline and the kit's no-fill layers over everything above. The kit's
  own filler, read in place, fills TopMetal1 and TopMetal2 in it (10 x
  5 um squares, 3 um apart).
- Activ and Metal1 to Metal5 are filled by flow/fill.py itself. The kit's
  patterns for them (3.4 um Activ squares on a 5 um pitch; 1 and 3.5 um
  metal squares on 2.5 to 5.5 um pitches) left the partition at 34.9%
  Activ and 22.6% to 26.9% on Metal1 to Metal5, under the 35% minimum,
  because the space between routed wires is mostly narrower than their
  pitch. Our fill goes in tiers, each in what the one before left: 4 um
  squares, bars of 4 x 1 um along the layer's routing direction, 2 x 1 um
  bars and 1 um squares on Metal1 to Metal4 (0.45 to 0.5 um apart);
  3 um squares 1 um apart, then bars and small squares, on Metal5, which
  is mostly free; 4.8 um squares, bars and 1.2 um squares for Activ,
  0.6 um apart. Every size and spacing lies inside the kit's filler rules
  (width 1 to 5 um, 0.42 um to other fill), and the stage stops if a tile
  reaches outside the free space or over another tile.

Timing with fill:

- Fill adds capacitance that the database's extraction does not see. The
  hand-off measures it: each level's SPEF of each corner is extracted
  again with every metal fill shape of its GDS added to the database as
  grounded metal (flow/fill_spef.tcl), with the corner's capacitance
  factor, and every mode is timed again at slow and fast, the top flat
  with the partitions' filled SPEF. Grounded fill gives each wire at
  least the capacitance of the real floating fill, so the slacks are a
  lower bound. Activ fill, below the first metal and away from every cell,
  is left out of it.
- The timing of record, which the sign-off command and the hand-off
  timing views read, is that of the database without fill. The fill
  bound stands beside it in the hand-off (``fill/LEVEL_fill_timing.rpt``),
  and fails on any negative slack.
- The project's checks read the bound too. The flat timing times every mode
  at slow and fast on the database's extraction at sign-off's wire
  capacitance (section Clock slew) and fails on any negative slack. On the
  fill bound it fails on negative setup slack and on hold slack under
  0.020 ns, because a chip team extracts the block with its fill and that
  margin is the release target. The clock-slew and stagger checks hold the
  bound to their own limits.
- The supply grid is unchanged and fill touches no supply shape, so IR
  needs no new run.

Scan and stagger
----------------

Chains
~~~~~~

- 20 chains: four in each partition and four at the top, one top chain per
  stagger group. ``scan_in`` and ``scan_out`` are ports of both levels, tied
  off in RTL and stitched after synthesis.
- Group ``k`` is partition ``k`` plus the top flip-flops of the units that
  take group ``k``'s clock in the RTL, five chains in all. A group is defined
  by clock connection, and placement is free to spread a group's top units.
- No chain leaves its group except through the lockup latch and retiming
  flip-flop described below.
- No group may hold more than 27% of the flip-flops (see Stagger), and no
  chain more than 1,950, which is 1.2 times an even split of the 32,482
  flip-flops over 20 chains (1,624), so that a scan load stays near the even
  split's time. The partition's four chains hold 1,565 or 1,566 each, so the
  top's 7,434 flip-flops are split into four chains of 1,584 to 1,950.
- The distribution and readout input registers of partition ``k`` (155) stay
  in group ``k``, beside the partition they serve. The rest of the top is
  assigned by unit from the flip-flop counts of the stitched netlist.
- A register-to-register transfer between two groups shares no clock path
  below the group muxes, so the 5% derate on about 1.1 ns of tree at fast
  comes off its hold slack, about 0.1 ns. A wide transfer between groups
  therefore costs a hold cell or two per bit. The wide transfers (the
  configuration word through the ring, its holding register, the core
  register and the configuration bank, the status snapshot, and the E1 word
  into the code store) are kept inside one group where the sizes allow.
- The configuration pipeline from the ring's shift register to the applied
  registers is about 2,480 flip-flops, too many for one group, so one wide
  transfer stays between groups: from the ring's core register (group 1)
  into the configuration bank (group 3). The E1 word crosses from the ring
  (group 3) to its core register beside the code store (group 2), 72 bits.
- Two units are too large to share a group with anything of size: the
  scheduler gives its configuration bank a clock of its own, and the top's
  ring is split between two test-mode clocks (see Clocks and modes).

.. list-table:: Top flip-flops by group (stitched netlist of the first
   layout with this assignment)
   :header-rows: 1

   * - Group
     - Top units
     - Top chain
     - Group share
   * - 0
     - Calibration (1,240), sample capture (180), sample buffers (128),
       buffer reader (42), memory BIST of the top (115)
     - 1,860
     - 25.0%
   * - 1
     - Ring configuration SIB, segment, holding register and transfer
       (1,257), core end of the configuration transfer (422)
     - 1,834
     - 24.9%
   * - 2
     - Scheduler without its configuration bank (1,163), replica generator
       and code store (482), core end of the E1 transfer (76)
     - 1,878
     - 25.0%
   * - 3
     - Configuration bank (773), ring E1, status and BIST SIBs and segments
       with the ring side of the status snapshot (563), core end of the
       status snapshot (168), readout FIFO (163) and arbiter (42)
     - 1,862
     - 25.0%

- Each group also holds its 155 distribution and readout input registers and
  partition ``k``'s 6,262 flip-flops. Groups 1 and 2 hold the two reset
  synchronizers. The design has 32,482 flip-flops, so 27% is 8,770.
- A scan load takes 1,878 shift cycles, 38 us at 50 MHz. An ECO can add
  about 70 flip-flops to group 2 before its top chain reaches 1,950.

Stagger
~~~~~~~

The package and the tester supply cannot take all flip-flop edges at once,
so in shift the clock reaches the four groups at staggered times.

- Group 0 takes ``clk`` itself. At the top, the clock of group ``k`` (1 to 3)
  passes a mux that selects, while ``scan_stagger`` is high, the tap after
  ``k`` steps of one delay chain.
- A step is four ``sg13g2_dlygate4sd3_1`` cells. With the light load of the
  next cell each gives about 0.55 to 0.6 ns at slow, so a step is about
  2.3 ns at slow and 1 ns at fast. Delay cells are about 1.5 times slower at
  slow than typical, so the steps are sized at slow.
- The first two steps carry one ``sg13g2_dlygate4sd1_1`` each (about 0.26 ns
  at slow and 0.1 ns at fast). On the first routed top, without them, groups
  0 to 2 came 0.96 and 0.99 ns apart at fast, because the group trees differ
  by a few tens of picoseconds.
- The lockup latches open again 10 ns after the undelayed clock's edge at
  the latches, so each group's edge is measured from that edge. The top's
  tree balances its flip-flops and the latches against the flip-flops inside
  the partitions, so only the steps and the differences between the group
  trees count. Group 3 then clocks about 3 x 2.3 + 2 x 0.26 = 7.4 ns after
  the latches at slow, and must land no later than about 8.5 ns.
- The mean clock arrivals of adjacent groups stay at least 1 ns apart at
  fast, so their current peaks do not overlap.
- The trims leave about as much over 1 ns as the group trees' difference
  moves with a layout change (0.976 to 1.014 ns between groups 0 and 1 at
  fast with fill over several builds). After the tree, the flow therefore
  evens the gaps: it may put delay cells between the chain and the
  ``clk1`` input of group 1's or group 2's mux, wherever one raises the
  smallest of the three mean gaps at fast in shift. Such a cell moves only
  that group, and only in shift; group 3, whose place the chain sets, does
  not move.
- The top's ring segments of groups 1 and 3 are clocked through a ring mux
  after their group mux, one cell more than the rest of their group. The
  tree builder balances them with their group, and the stagger check counts
  them with it, so group 3's latest edge includes them.
- No group may clock more than 30% of the flip-flops. We hold each group to
  27%, so that an ECO has room, and measure the share on the final netlist
  by clock connection.
- The stagger check reads the arrivals with sign-off's wire capacitance at
  slow and fast (nominal at typical), and again on the fill bound at slow
  and fast (section Fill). The latest edge of group 3, the mean gap and the
  share are held to the same limits in both readings.

Crossing between groups
~~~~~~~~~~~~~~~~~~~~~~~

- The chains of groups 1 to 3 start at a negative-level lockup latch and end
  at a retiming flip-flop, both on the undelayed shift clock and placed at
  the top next to the scan pins. The scan ports are therefore timed on the
  undelayed clock. A ``sg13g2_buf_4`` beside each latch drives its chain,
  which may start in a partition a millimetre away: driven by the latch
  alone (0.96 ns of slew), the half cycle from the latch's opening to the
  partition's first flip-flop failed by 0.27 ns with fill in func mode.
- The latch closes at the rising edge and opens again at the falling edge,
  10 ns later. The first flip-flop of a group must capture before that, which
  is why group 3 must land by about 8.5 ns at slow, leaving 1.5 ns.
- The retiming flip-flop captures the last bit of a group at the next rising
  edge, so the chain ends on the undelayed clock whatever the group delay.
- The kit's scan flip-flops time ``D`` whatever ``SCE`` is. In shift mode the
  functional paths between groups are therefore set false, because ``SCE``
  selects the scan input and ``D`` is not captured.

``scan_en`` and ``scan_stagger`` change only while ``clk`` is held low, at
least one shift period (20 ns) after its last falling edge. A delayed group
clock falls at most about 8.5 ns after ``clk`` falls, so by then each group
clock has been low for more than 11 ns. The stagger mux can then switch
without cutting a pulse or adding an edge, and ``scan_en`` has settled
before the next edge.

Memory BIST
-----------

- Each partition has one engine for its four map SRAMs. The top has one
  engine per SRAM geometry: the two sample buffers together, the code store,
  and the FIFO. All engines run at speed on ``clk`` through the BIST ports of
  the SRAMs.
- The algorithm is March C- (10 operations per word). An engine tests its
  SRAMs in parallel, so a run lasts about 10 x 512 = 5,120 cycles plus a few
  for start and drain, about 41 us (estimate).
- All 20 SRAMs are then active in each cycle. The ``bist`` mode therefore
  has its own static IR load, which is checked against the same limit as the
  other modes.
- The ``bist_run`` bit of the BIST segment (interface specification, section
  BIST segment) starts the top engines, and the top starts the partition
  engines on ``bist_start``. The partitions answer on ``bist_done`` and
  ``bist_fail[3:0]``.
- Results come back to the ring through the status handshakes: done for each
  group, pass or fail for each of the 20 SRAMs, and in each partition the
  address and SRAM of the first failure.
- The BIST must pass in simulation on the final netlist.
