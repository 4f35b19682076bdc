Genista-DDMP interface specification
====================================

Genista-DDMP turns two polarized GNSS reflection channels into delay-Doppler
maps of the four Stokes products and sends them out as records. This document
gives everything that is seen at the ports and in the ring registers of
``ddmp_top`` and of its partition ``ddmp_part``, so that the design can be
verified from it. The architecture, the floorplan and the budgets are in the
design plan.

All times are in cycles of ``clk`` unless a ring clock cycle is named. ``L`` is
the parameter ``LANES`` (lanes per partition) and ``P = ceil(256 / L)`` is the
number of passes per reflection. Bit fields are written ``[msb:lsb]``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - Core clock, 7.883 ns functional, 20 ns in scan modes
   * - ``rst_n``
     - in
     - north
     - Core reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - west
     - One sample is present in this cycle
   * - ``smp_epoch``
     - in
     - west
     - With ``smp_valid``: this sample is the first of an epoch (strobe)
   * - ``smp_a_i[1:0]``, ``smp_a_q[1:0]``
     - in
     - west
     - Channel A in-phase and quadrature sample
   * - ``smp_b_i[1:0]``, ``smp_b_q[1:0]``
     - in
     - west
     - Channel B in-phase and quadrature sample
   * - ``rdo_data[31:0]``
     - out
     - east
     - Readout word
   * - ``rdo_valid``
     - out
     - east
     - ``rdo_data`` holds a word
   * - ``rdo_ready``
     - in
     - east
     - The receiver takes the word
   * - ``ring_clk``
     - in
     - north
     - Ring clock, 50 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - north
     - Ring reset, active low, asserted asynchronously
   * - ``ring_sel``
     - in
     - north
     - Ring operations are carried out only while high
   * - ``ring_ce``, ``ring_se``, ``ring_ue``
     - in
     - north
     - Capture, shift and update enables
   * - ``ring_si``
     - in
     - north
     - Ring serial input
   * - ``ring_so``
     - out
     - north
     - Ring serial output
   * - ``test_mode``
     - in
     - north
     - Scan test mode (0 in functional use)
   * - ``scan_en``
     - in
     - north
     - Scan shift enable (0 in functional use)
   * - ``scan_stagger``
     - in
     - north
     - Staggered shift clocks (0 in functional use)
   * - ``scan_in[19:0]``
     - in
     - north
     - Scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - north
     - Scan chain outputs

Every input is sampled on the rising edge of its clock. Every output is
driven from a register. The test pins must be held at 0 in functional use and
during memory BIST.

Sample interface
----------------

Each sample component is two bits in sign and magnitude form.

.. list-table::
   :header-rows: 1

   * - Bits ``[1:0]``
     - Value
   * - ``00``
     - +1
   * - ``01``
     - +3
   * - ``10``
     - -1
   * - ``11``
     - -3

A sample is taken at every rising edge of ``clk`` at which ``smp_valid`` is
high. Samples may arrive at any rate up to one per cycle. The front end
delivers one every 31 cycles, and the interval budget below relies on that
rate. ``smp_epoch`` is ignored while ``smp_valid`` is low.

An epoch is the run of samples from one strobe (a sample with ``smp_epoch``
high) up to the sample before the next strobe. The core buffers one epoch
while it processes the one before. Its sample count ``N`` may be from 1 to
4,096. Samples past the 4,096th of an epoch are discarded and counted in the
status segment (``epoch_overflows``).

After a core reset the core discards every sample until the first strobe. The
first strobe starts the first epoch, and the second strobe starts the first
interval, which processes that epoch. The interval count, the period count and
the code phase stepping start at the second strobe.

Processing
----------

Intervals and admission
~~~~~~~~~~~~~~~~~~~~~~~

Every strobe after the first starts an interval, which processes the epoch
that the strobe has just closed (``N`` samples). At the start of an interval
the core applies a configuration that was taken over from the ring before the
cycle of the strobe, steps the code phases and then admits reflections.

Enabled reflections are admitted in index order while

.. math::

   R \cdot P \cdot (N + 30) + T \le 31 N, \qquad T = 20 L + 128

where ``R`` is the number admitted including the candidate. No reflection is
admitted when ``N < 20 L``. An enabled reflection that is not admitted is
left out. It is counted in ``left_out_count`` of the status segment and
flagged in its next records (``LEFT_OUT``).

At ``L = 32`` and ``N = 4,092`` three reflections are admitted (98,928 +
768 cycles of 126,852) and a fourth is left out.

Passes
~~~~~~

Each admitted reflection runs ``P`` passes, numbered ``p = 0 .. P-1``. In
pass ``p`` lane ``k`` of every partition computes cell ``c = p L + k``; lanes
with ``c > 255`` idle. The passes of an interval run back to back in the
order of reflection index, then pass index. Pass ``j`` of the interval
(counting from 0 across reflections) is complete if the next strobe is
sampled at the sample port at least ``256 + j (N + 16) + N`` cycles after the
strobe that started the interval. Tests should keep strobes more than 16
cycles away from that boundary.

If the next strobe comes before a pass is complete, that pass and every
later pass of the interval are abandoned. Their cells are not updated, they
are flagged ``ABANDONED`` in their next records, and the interval is counted
in ``abandoned_intervals``. The new interval starts on time.

Cells, bins and delays
~~~~~~~~~~~~~~~~~~~~~~

Partition ``j`` owns the global Doppler bins ``4j`` to ``4j + 3``. Cell ``c``
(0 to 255) of a partition is local bin ``b = c / 64`` (global bin ``4j + b``)
and delay ``d = c mod 64`` in quarter chips.

Replica code
~~~~~~~~~~~~

Each reflection has a code phase ``phi`` in quarter chips. The replica of
sample ``n`` of the interval at delay ``d`` is the code at quarter chip
``q = phi + n - d`` taken modulo the code length in quarter chips (4,092 for
C/A, 16,368 for E1). A replica bit of 0 stands for +1 and 1 for -1.

- C/A: chip ``floor(q / 4)`` of the GPS C/A Gold code selected by its G2 tap
  pair ``(a, b)``, each from 1 to 10. G1 and G2 are ten-stage shift registers
  that start at all ones, with feedback ``1 + x^3 + x^10`` (G1) and
  ``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10`` (G2). Chip ``i`` is
  ``G1[10] xor G2[a] xor G2[b]`` after ``i`` shifts, as in the Navstar GPS
  interface specification IS-GPS-200, section 3.2.1.3 and table 3-Ia.
- E1: chip ``m = floor(q / 4)`` of the memory code selected by the
  reflection's E1 code index, read from the code store, combined with the
  BOC(1,1) subcarrier: the replica bit is ``code[m] xor q[1]``.

The phase of each reflection is set to its start phase when a configuration
transfer that has the reflection's load bit set takes effect, and at the
reload after a core reset. At the start of every later interval the phase
advances by its step, ``phi <- (phi + step) mod length``, whether the
reflection is enabled or not. Start phase and step must be below the code
length; other values give an unspecified replica. A change of ``code_type``
from E1 to C/A needs ``load_phase``, because the running phase can exceed the
C/A length; without it the replica is unspecified until the next load.

Carrier wipe-off
~~~~~~~~~~~~~~~~

Global bin ``g`` of reflection ``r`` has the 24-bit frequency word
``f = freq_r + (g - 8) spacing_r`` (two's complement, modulo 2^24). Its
carrier phase at sample ``n`` of a pass is ``theta = n f`` modulo 2^24, so it
starts at 0 in every pass. Channel A uses index ``kA = theta[23:20]``. Channel
B uses ``kB = (theta + 256 phase_B)[23:20]`` modulo 2^24, where ``phase_B`` is
the 16-bit channel-B phase offset of the calibration.

The index ``k`` selects ``(cos, sin)`` from quadrant ``k[3:2]`` and step
``m = k[1:0]``, with ``c = 4 - m`` and ``s = 1 + m``:

.. list-table::
   :header-rows: 1

   * - ``k[3:2]``
     - cos
     - sin
   * - 0
     - ``c``
     - ``s``
   * - 1
     - ``-s``
     - ``c``
   * - 2
     - ``-c``
     - ``-s``
   * - 3
     - ``s``
     - ``-c``

The wiped sample of a channel with components ``I`` and ``Q`` is
``I' = I cos + Q sin`` and ``Q' = Q cos - I sin`` (each from -15 to 15).

Lanes and coherent sums
~~~~~~~~~~~~~~~~~~~~~~~

Over the ``N`` samples of a pass, each lane forms four sums for its cell:
``AI``, ``AQ``, ``BI`` and ``BQ``, the sums of the wiped channel A and B
components times the replica value of its delay. Each sum lies within
+/-61,440.

Products
~~~~~~~~

From the sums of a cell and the channel-B gain ``g`` (16 bits, unsigned, 1.0
is 16,384) the product unit forms, with ``>>>`` an arithmetic shift (floor):

- ``BI' = (BI g) >>> 14`` and ``BQ' = (BQ g) >>> 14``
- ``PA = AI^2 + AQ^2`` and ``PB = BI'^2 + BQ'^2``
- ``RE = AI BI' + AQ BQ'`` and ``IM = AQ BI' - AI BQ'``

The scaled products are ``PA >> s``, ``PB >> s``, ``RE >>> s`` and
``IM >>> s``, with ``s`` the programmed shift. The peak search uses the
unscaled products.

Maps and first update
~~~~~~~~~~~~~~~~~~~~~

Each cell of each reflection holds four 32-bit map words: ``|A|^2`` and
``|B|^2`` (unsigned) and ``Re`` and ``Im`` (two's complement). A map update
adds the scaled products to the words and saturates at 0 to 2^32 - 1 for the
powers and at -2^31 to 2^31 - 1 for ``Re`` and ``Im``. A first update writes
the saturated scaled products without adding.

The incoherent period of a reflection is ``period_length`` intervals (0 acts
as 1). At the start of each interval, after the misses of the ending interval
are recorded, every enabled reflection advances its interval-in-period
counter. When the advanced count reaches ``period_length`` or more, the
counter returns to 0 and a new period begins. The advance uses the enables
and ``period_length`` of the ending interval; a configuration applied at the
same start takes effect after it. A reflection that becomes
enabled, including by the reload after a core reset, starts a new period with
its counter at 0. The core keeps, for each
reflection and pass, whether the map holds unread data (valid) and whether it
has been updated in the current period. A completed pass of a reflection is:

- a first update if its cells have not been updated in the current period.
  If the map holds unread data, every cell of the pass is first read out as a
  record, then overwritten.
- an ordinary update otherwise.

A reflection's map holds no unread data after a core reset or when the
reflection is enabled, so its first update writes without readout. A
reflection that is disabled keeps its map, and its next enable discards it.

Records
~~~~~~~

A record is five words, sent in this order: header, ``|A|^2``, ``|B|^2``,
``Re``, ``Im``. It carries the words read from the map before a first update.

.. list-table:: Record header
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:30]``
     - Reflection
   * - ``[29:26]``
     - Global Doppler bin
   * - ``[25:20]``
     - Delay in quarter chips
   * - ``[19:8]``
     - Intervals integrated into the record (1 to 1,023)
   * - ``[7:3]``
     - 0
   * - ``[2]``
     - ``ABANDONED``: a pass of these cells was abandoned in an interval of
       the period in which the record was integrated
   * - ``[1]``
     - ``LEFT_OUT``: the reflection was left out of an interval of that
       period
   * - ``[0]``
     - ``SHORT``: fewer intervals were integrated than the ``period_length``
       in force when the record is read out

An enabled reflection's pass misses an interval when it does not complete in
it, because the reflection was left out or the pass was abandoned. Misses are
recorded at the start of the next interval, before its period bookkeeping. A
miss is reported in the record of the period in which it happened, including
misses before the period's first update. A period in which a pass never
completes leaves the previous data unread, and its misses are not reported.

Each partition has a record buffer of two records. A record that finds the
buffer full is dropped whole and counted in the partition's
``record_drops``; the map update goes ahead. Records of one partition leave
in the order of their cells. Between partitions the order is free.

Throughput and minimum epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The product unit starts one lane every 20 cycles, so a partition produces at
most one record every 20 cycles, and the four together at most one word per
cycle. With ``rdo_ready`` held high no record is dropped at any admitted
load.

.. list-table:: Minimum epoch ``N`` by use (``L = 32``, ``T = 768``)
   :header-rows: 1

   * - Use
     - Minimum ``N``
   * - Any processing, with or without readout
     - 640 (``20 L``)
   * - One to three reflections per interval
     - 640
   * - Four reflections per interval
     - never (``31 - 4 P < 0``)
   * - No record loss with ``rdo_ready`` high
     - 640

For another ``L``, ``R`` reflections need ``N >= 20 L`` and
``N >= (30 R P + T) / (31 - R P)``.

Calibration
~~~~~~~~~~~

During an interval each partition keeps the cell with the largest
``PA + PB`` over all of its completed passes (the first one found wins a
tie). At the end of the interval the top takes the largest of the four
(lowest partition index wins a tie). It is the peak if ``PA + PB`` is above
``64 peak_threshold``.

If a peak exists, every admitted pass completed, and the calibration loop is
enabled, the top updates, in this order of computation:

- ``e``: the angle of ``RE + j IM`` in units of 2π/65,536, by the CORDIC
  below, taken as a signed 16-bit value (-32,768 to 32,767).
  ``phase_B <- phase_B - (e >>> k_phase)`` (16 bits, modulo 2^16) if the
  phase loop is enabled.
- ``d = trunc(16,384 (PA - PB) / (PA + PB))``, truncated toward zero.
  ``g <- clamp(g + (d >>> k_gain), 0, 65,535)`` if the gain loop is enabled.

The CORDIC takes ``x = RE``, ``y = IM`` and ``z = 0`` in 40-bit two's
complement. If ``x < 0`` it negates both and sets ``z = 32,768``. Then for
``i = 0 .. 15``: if ``y >= 0``, ``x, y, z <- x + (y >>> i), y - (x >>> i),
z + a_i``, else ``x - (y >>> i), y + (x >>> i), z - a_i``, where ``a_i`` is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The
angle ``e`` is ``z`` modulo 2^16.

The threshold, the loop exponents and the loop enables are those in force
during the interval whose peak is measured. The new values are used from the
first pass of the next interval. An update that is not ready when that pass
starts is discarded. An update is ready when that pass starts at least
``20 l + 242`` cycles after the last pass of the measured interval ends, ``l``
being the lanes in use in that pass; at the nominal sample rate every update
is ready.

At each interval start except the first after a core reset, one skip is
counted in ``calibration_skips`` if the ending interval gives no update: no
reflection was admitted, passes were abandoned, no peak was above the
threshold, or the update was not ready. A skip for a missing peak is
counted when the partitions' peak messages have been compared, if that is
after the interval start, and a skip for an update that was not ready at
the first pass of the next interval. The loop enables do not matter for
this count. A configuration transfer with ``load_calibration`` set, and the
reload after a core reset, set ``g`` and ``phase_B`` to ``initial_gain`` and
``initial_phase``; an update of the same interval start is then dropped
without a skip; an ending interval that gave no update still counts one.

Readout interface
-----------------

A word moves at each rising edge of ``clk`` at which ``rdo_valid`` and
``rdo_ready`` are both high. ``rdo_data`` and ``rdo_valid`` hold while
``rdo_ready`` is low. The receiver may hold ``rdo_ready`` low for any time.
Records are never interleaved, so every fifth word from the first after reset
is a header. Records are buffered in a 256-word FIFO at the top, and a
partition's record is moved into it only when the FIFO has room for the
whole record. With ``rdo_ready`` held low, the FIFO and its read path keep 52
records (260 words) and each partition's buffer two more; later records are
dropped and counted.

Ring
----

The ring is a scan network in the style of IEEE 1687, as described in the
BASTION project's prototype tools deliverable (D6.2, section 2.3). It runs on
``ring_clk``. At a rising edge of ``ring_clk`` with ``ring_sel`` high:

- ``ring_ce``: every shift register in the active path captures.
- ``ring_se``: the active path shifts by one bit toward ``ring_so``.
- ``ring_ue``: every update register in the active path loads its shift
  register.

At most one of ``ring_ce``, ``ring_se`` and ``ring_ue`` may be high. With
``ring_sel`` low, or with none of them high, nothing changes. ``ring_so`` is
the last register of the path and changes only after rising edges.

While ``test_mode`` is high the ring runs on ``clk`` instead, at the top and in
every partition, each segment on the clock of its stagger group (the top's
configuration segment in group 1, its other segments in group 3, and each
partition's segment in the partition's group): the ring pins are sampled at
rising edges of ``clk`` and ``ring_so`` changes after them, with the same
operations. The ring is accessed in test mode with ``scan_stagger`` low,
because the path passes from group to group without lockup latches.
``test_mode`` may change only while ``clk`` and ``ring_clk`` are both low and
the group clocks have settled low (``scan_stagger`` low, or one shift period
after the last falling edge of ``clk``), so that the ring's clock muxes cut
no pulse.

The network is also described in ICL, as the clause Instrument connectivity
language of IEEE Std 1687 (IEEE Standard for Access and Control of
Instrumentation Embedded within a Semiconductor Device) defines it. The top is
in ``icl/ddmp_top.icl``, the partition's module in ``icl/ddmp_part.icl`` and
the SIB in ``icl/ddmp_sib.icl``. The ICL gives every register of the tables
below with its width, reset value, capture source and access, and must change
together with this section. ``make check-icl`` compares the path lengths and
reset values that it gives with a simulation of the RTL.

Segment insertion bits
~~~~~~~~~~~~~~~~~~~~~~

A segment insertion bit (SIB) has a shift cell and an update cell. While its
update cell is 0 the SIB is closed, and its shift cell follows its scan input.
While it is 1, its segment is inserted between its scan input and its shift
cell. Capture loads a SIB's shift cell from its update cell. Ring reset clears
both cells, so every SIB is closed.

The active path, from ``ring_si`` to ``ring_so``, is:

.. list-table::
   :header-rows: 1

   * - Order
     - SIB
     - Segment behind it
     - Level
   * - 1
     - ``sib_config``
     - configuration, 414 bits
     - top
   * - 2
     - ``sib_e1``
     - E1 code loading, 72 bits
     - top
   * - 3
     - ``sib_status``
     - status, 144 bits
     - top
   * - 4
     - ``sib_bist``
     - BIST, 26 bits
     - top
   * - 5 to 8
     - ``sib_part`` of partitions 0 to 3
     - partition status, 64 bits
     - partition

With every SIB closed the ring is eight bits long.

Within a segment, bit 0 is nearest ``ring_so``. A shift moves bit ``i + 1``
into bit ``i`` and the segment's scan input into its highest bit, so values
are shifted in and out least significant bit first. Read-only bits capture
their source and ignore updates. Writable bits capture the value of their
update register, so a capture reads back what was written.

Configuration segment
~~~~~~~~~~~~~~~~~~~~~

Fields of reflection ``r`` (0 to 3) lie at offset ``81 r``.

.. list-table::
   :header-rows: 1

   * - Bits (within the reflection)
     - Field
     - Reset
   * - ``[0]``
     - ``enable``
     - 0
   * - ``[1]``
     - ``code_type``: 0 C/A, 1 E1
     - 0
   * - ``[5:2]``
     - ``g2_tap_a`` (1 to 10)
     - 0
   * - ``[9:6]``
     - ``g2_tap_b`` (1 to 10)
     - 0
   * - ``[11:10]``
     - ``e1_code``
     - 0
   * - ``[25:12]``
     - ``start_phase`` in quarter chips
     - 0
   * - ``[39:26]``
     - ``phase_step`` in quarter chips per interval
     - 0
   * - ``[40]``
     - ``load_phase``
     - 0
   * - ``[64:41]``
     - ``freq``: carrier word of bin 8, two's complement
     - 0
   * - ``[80:65]``
     - ``spacing``: bin spacing word, two's complement
     - 0

.. list-table::
   :header-rows: 1

   * - Bits (segment)
     - Field
     - Reset
   * - ``[333:324]``
     - ``period_length`` in intervals
     - 1
   * - ``[338:334]``
     - ``shift``
     - 0
   * - ``[370:339]``
     - ``peak_threshold``
     - 0
   * - ``[374:371]``
     - ``k_phase``
     - 0
   * - ``[378:375]``
     - ``k_gain``
     - 0
   * - ``[379]``
     - ``phase_loop``
     - 0
   * - ``[380]``
     - ``gain_loop``
     - 0
   * - ``[396:381]``
     - ``initial_gain``
     - 16,384
   * - ``[412:397]``
     - ``initial_phase``
     - 0
   * - ``[413]``
     - ``load_calibration``
     - 0

An update of this segment starts a transfer of the whole configuration to the
core. The core takes the transferred values over as pending, and applies them
at the start of the next interval. Load bits of several transfers taken over
before one interval start are combined by OR, so a later transfer with a load
bit at 0 does not cancel an earlier load. A transfer takes at most 12
``ring_clk`` cycles from the update to the core. A reflection whose ``enable``
goes from 0 to 1 starts with an empty map and a new period.

E1 code loading segment
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[5:0]``
     - Word (chips ``64 w`` to ``64 w + 63``)
   * - ``[7:6]``
     - Code index
   * - ``[71:8]``
     - Data: bit ``8 + i`` is chip ``64 w + i``

An update writes the data into the code store. Chips 4,092 to 4,095 of a code
are not used. The store serves one access per cycle, with the replica
generators ahead of a ring write, so a write waits at most two cycles. A
reflection that uses a code while it is written reads old or new words, word
by word: load a code only while no enabled reflection selects it. An update
less than 12 ``ring_clk`` cycles (20 ``clk`` cycles in test mode) after the
previous E1 update may replace it before it is written.

Status segment
~~~~~~~~~~~~~~

All status bits are read-only. They are copied from the core through a
handshake that repeats continuously, so they are at most 16 ``ring_clk``
cycles old when captured.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - ``interval_count``, intervals started since core reset (wraps)
   * - ``[47:16]``
     - ``left_out_count`` of reflections 0 to 3, 8 bits each from bit 16,
       saturating
   * - ``[55:48]``
     - ``abandoned_intervals``, saturating
   * - ``[63:56]``
     - ``calibration_skips``, saturating
   * - ``[79:64]``
     - ``gain``, the channel-B gain, from the interval start (or the later
       cycle) at which an update or load is committed
   * - ``[95:80]``
     - ``phase``, the channel-B phase offset, committed as ``gain``
   * - ``[96]``
     - ``peak_found``: the largest cell of the last evaluated interval was
       above the threshold. Bits 96 to 108 are set when the partitions' peak
       messages of an interval have been compared, and cleared when an
       interval ends without them (abandoned passes or no admitted
       reflection). Bits 97 to 108 give the largest cell whether or not it
       is above the threshold.
   * - ``[98:97]``
     - Peak reflection
   * - ``[102:99]``
     - Peak global bin
   * - ``[108:103]``
     - Peak delay
   * - ``[121:109]``
     - ``epoch_samples``, ``N`` of the last closed epoch
   * - ``[129:122]``
     - ``epoch_overflows``, saturating
   * - ``[130]``
     - ``config_pending``: a configuration, or the reload after a core
       reset, is taken over but not yet applied
   * - ``[131]``
     - ``config_wait``: the core waits for its reload after a reset
   * - ``[135:132]``
     - ``admitted``: the reflections admitted in the current interval
   * - ``[143:136]``
     - 0

Until the reload after a core reset is applied, ``gain`` reads 16,384 and
``phase`` 0; ``epoch_samples`` and the peak fields read 0 until the first
closed epoch and the first compare.

BIST segment
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
   * - ``[0]``
     - ``bist_run``
     - read and write, reset 0
   * - ``[5:1]``
     - ``bist_done`` of the top (bit 1) and partitions 0 to 3
     - read-only
   * - ``[25:6]``
     - ``bist_fail`` of SRAM ``4 m + i`` at bit ``6 + 4 m + i``
     - read-only

Group ``m = 0`` is the top (``i``: sample buffer 0, sample buffer 1, E1 code
store, readout FIFO) and ``m = 1 .. 4`` are partitions 0 to 3 (``i``: map SRAM
0 to 3). ``bist_done`` and ``bist_fail`` come through the status handshake.

Setting ``bist_run`` starts a March C- test of all 20 SRAMs at speed on
``clk``. While it is set, processing is held in reset: sample capture,
scheduling, the maps, the FIFO and the readout stop, and the SRAM contents are
lost. When the engines have finished, ``bist_done`` is set for every group and
``bist_fail`` tells each failing SRAM. Clearing ``bist_run`` clears the
results and restarts processing as after a core reset, including the reload
of the configuration. The host should disable every reflection before it sets
``bist_run``.

Partition status segment
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - ``record_drops``, saturating
   * - ``[31:16]``
     - ``records_sent`` (wraps)
   * - ``[39:32]``
     - ``product_overruns``: passes that ended before the previous pass's
       products were done, saturating
   * - ``[40]``
     - ``bist_done``
   * - ``[44:41]``
     - ``bist_fail`` of map SRAMs 0 to 3
   * - ``[53:45]``
     - Address of the first BIST failure (0 when no SRAM failed)
   * - ``[55:54]``
     - SRAM of the first BIST failure (0 when no SRAM failed)
   * - ``[63:56]``
     - 0

All bits are read-only and copied from the partition's core domain through a
handshake that repeats continuously, so they are at most 16 ``ring_clk``
cycles old when captured.

Clocks, resets and handshakes
-----------------------------

Resets
~~~~~~

Both resets are asserted asynchronously and released through a two-stage
synchronizer in each level and domain. In test mode the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Sample capture, scheduling, maps' bookkeeping, FIFO, readout,
       calibration, status counters, core ends of the handshakes
     - Ring registers
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Every ring register (SIBs closed, configuration at reset values),
       ring ends of the handshakes
     - Processing on the configuration last taken over
   * - both
     - the longer of the two
     - Everything
     -

No port accepts a transfer while the logic behind it is in reset. Samples in
the first three ``clk`` cycles after ``rst_n`` rises are ignored (and every
sample until the first strobe, as above). ``rdo_valid`` is low during a core
reset and until a record is ready. Ring operations at the first two rising
edges of ``ring_clk`` after ``ring_rst_n`` rises are ignored.

Handshakes between ring and core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every multi-bit value crosses between the domains with a four-phase request
and acknowledge handshake whose two ends reset to idle. The sending side loads
a holding register, which has no reset, only while its handshake is idle, and
raises the request one cycle later. The receiving side takes the held value
when it sees the synchronized request, then acknowledges.

- A ring reset during a transfer leaves the holding register unchanged, so
  the core takes either the complete new value or nothing. A synchronized
  ring-in-reset flag stops the core from starting a new transfer while the
  ring is in reset.
- A core reset during a transfer drops the acknowledge. The ring then holds
  its request, and the core takes the same held value again after its reset,
  so no value is lost or mixed. An E1 word is acknowledged only once the code
  store has written it.
- In the status handshakes the core loads the holding register and the ring
  copies it. The core loads it only for a request that it has seen low
  since its last reset; a request that was already up when the core came
  out of reset is acknowledged without a load. So the core loads once per
  request, and the ring's copy of a transfer follows that transfer's load
  by at least two ``ring_clk`` cycles (the acknowledge's synchronizer),
  while the next load waits for the ring to drop and raise its request
  again: a copy never meets a load, at any ``ring_clk`` rate and across
  core resets of any length. The ring copies no transfer whose
  request was up at a ``ring_clk`` edge during a core reset or in the two
  ``ring_clk`` cycles after ``rst_n`` rises, except a transfer whose
  acknowledge had passed the ring's synchronizer before ``rst_n`` fell:
  that one is copied at the next ``ring_clk`` edge and holds a value
  loaded before the reset. The status segments may show values from
  before a core reset until 16 ``ring_clk`` cycles after ``rst_n`` rises.
- After its own reset the core requests a reload of the whole configuration
  from the ring's update registers. The reload acts as if every load bit were
  set. Until it arrives, processing runs with every reflection disabled.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Readout arbiter, several partitions with a record
     - Round robin over partitions 0 to 3, one whole record per grant
   * - FIFO write and read of one address
     - A word is readable from the cycle after its write. The read side
       compares against the previous cycle's write pointer, so the two ports
       never access one address in the same cycle.
   * - Configuration transfer in the cycle of a strobe
     - It takes effect at the following interval start, one interval later
   * - Two configuration transfers in one interval
     - The later values win; load bits are combined by OR
   * - E1 code loading against replica reads
     - Replica reads first; a ring write waits at most two cycles; a code in
       use reads old or new words
   * - BIST against functional access
     - Processing is held in reset while ``bist_run`` is set; functional
       accesses do not happen
   * - Strobe before the passes end
     - Remaining passes abandoned and flagged; the new interval starts on
       time
   * - Ring reset during a configuration transfer
     - The core takes the complete held value or none
   * - Core reset during a configuration transfer
     - The core takes the held value again after its reset
   * - Sample or strobe in the first three cycles after ``rst_n`` rises
     - Ignored

SRAM accesses
-------------

In functional use each SRAM port is enabled only for the accesses in the
table below, and every enabled access is exactly one read or one write: a
write keeps the read enable low, so no word is read through. While BIST runs,
the engines drive the SRAMs' test ports instead. The SRAMs are numbered as in
the BIST segment.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - SRAM
     - Written
     - Read
   * - Sample buffers 0 and 1
     - Once for every eight samples of the epoch being captured, and once
       for a part-filled last word, into that epoch's buffer
     - Once for every eight samples of the replayed epoch, from that epoch's
       buffer only, so the two buffers are never read in the same cycle
   * - E1 code store
     - Once for each word of an E1 code loading update
     - Once for each code word that a replica generator fetches
   * - Readout FIFO
     - Port A, once for each record word that a partition sends
     - Port B, once for each word, in order, ahead of the readout port
   * - Map SRAMs 0 to 3 of a partition
     - The pair of the pass's reflection, once in the product unit's slot of
       each cell
     - The same pair, 16 cycles before each write, also ahead of a first
       update that does not add the old words

Partition interface
-------------------

All partition ports are on its north edge. Inputs are taken into registers at
the partition's edge, and outputs are driven from registers. The stream and
pass-control signals reach all four partitions through the same number of
register stages, so the partitions work in lockstep.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock (the partition's stagger group clock) and core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - Ring clock and reset
   * - ``part_id[1:0]``
     - in
     - Partition index, tied at the top
   * - ``str_valid``
     - in
     - A sample of the current pass is present
   * - ``str_smp[7:0]``
     - in
     - ``{a_i, a_q, b_i, b_q}``, each in the sample port's coding
   * - ``str_code``
     - in
     - Replica bit at delay 0 for this sample
   * - ``str_pre``, ``str_pre_valid``
     - in
     - Replica bits that precede the next pass
   * - ``pass_start``
     - in
     - With ``str_valid``: this is sample 0 of a pass
   * - ``pass_end``
     - in
     - With ``str_valid``: this is sample ``N - 1`` of a pass, which is
       then complete
   * - ``pass_refl[1:0]``, ``pass_index[4:0]``
     - in
     - Reflection and pass of the current pass
   * - ``pass_first``, ``pass_readout``
     - in
     - First update; the old words are to be read out
   * - ``pass_open``, ``pass_close``
     - in
     - First and last pass of the interval
   * - ``pass_flags[2:0]``, ``pass_count[11:0]``
     - in
     - Header flags and intervals integrated, for records of this pass
   * - ``pass_shift[4:0]``
     - in
     - Product shift ``s``
   * - ``pass_gain[15:0]``, ``pass_phase[15:0]``
     - in
     - Channel-B gain and phase offset
   * - ``pass_freq[23:0]``, ``pass_spacing[15:0]``
     - in
     - Carrier word of bin 8 and bin spacing of the reflection
   * - ``out_valid``, ``out_data[31:0]``
     - out
     - Record link to the top's arbiter
   * - ``out_ready``
     - in
     - The top takes the word
   * - ``peak_valid``, ``peak_data[15:0]``
     - out
     - Peak link to the calibration loop
   * - ``bist_start``
     - in
     - Start the partition's BIST and hold processing in reset (level)
   * - ``bist_done``, ``bist_fail[3:0]``
     - out
     - BIST finished; failing map SRAMs. Both are cleared when
       ``bist_start`` falls.
   * - ``ring_sel``, ``ring_ce``, ``ring_se``, ``ring_ue``
     - in
     - Ring controls
   * - ``ring_si``, ``ring_so``
     - in, out
     - Ring path through the partition's SIB
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The partition's four scan chains

Stream and pass control
~~~~~~~~~~~~~~~~~~~~~~~

During a pass ``str_valid`` is high for exactly ``N`` consecutive cycles,
with ``pass_start`` on the first and ``pass_end`` on the last. Between passes
``str_valid`` is low for at least 16 cycles. The ``pass_*`` fields other than
``pass_start`` and ``pass_end`` hold their values from at least 8 cycles
before ``pass_start`` until the cycle of ``pass_end``, and may change only
while no pass is streaming.

``str_code`` with sample ``n`` is the replica at quarter chip ``phi + n``.
``str_pre`` bits are accepted when ``str_pre_valid`` is high. The last 63
accepted before ``pass_start`` are the replica at ``phi - 63`` to
``phi - 1``, in that order. A pass that stops without ``pass_end`` is
abandoned: the partition discards its sums at the next ``pass_start``.

The partition keeps the replica in two code lines. The line of the current
pass shifts once for each sample of the pass, and the other line shifts once
for each accepted ``str_pre`` bit. A line shifts in no other cycle, so while
no sample of a pass is in the partition at most one line shifts.

The partition latches the pass fields at ``pass_end`` for the product unit,
which then starts one lane every 20 cycles. Lane ``k`` is processed in the
``k``-th slot, lanes with ``c > 255`` are skipped without a slot. When the
product unit finishes a pass that had ``pass_close`` set, the partition sends
its peak, and a pass with ``pass_open`` set starts a new peak search.

Peak link
~~~~~~~~~

The peak message is 13 words on ``peak_data``, one per cycle with
``peak_valid`` high, low word first:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``[15]`` a cell was searched since ``pass_open``; with 0, words 1 to
       12 are undefined. ``[9:8]`` reflection, ``[7:6]`` local bin,
       ``[5:0]`` delay, other bits 0
   * - 1 to 3
     - ``PA``, 48 bits, zero-extended
   * - 4 to 6
     - ``PB``, 48 bits, zero-extended
   * - 7 to 9
     - ``RE``, 48 bits, sign-extended
   * - 10 to 12
     - ``IM``, 48 bits, sign-extended

Record link
~~~~~~~~~~~

``out_valid`` and ``out_data`` follow the readout port's rules. A record's
five words are offered back to back. The top raises ``out_ready`` only for
the partition that it has granted, and only when the FIFO has room for the
whole record.
