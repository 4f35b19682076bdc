Status handshake mend and new layouts
=====================================

The status handshake of release 1.3 is mended in the snapshot module that
the top's ring and every partition's ring share, so both levels were laid
out anew. The layout of commit 3ae9040 missed one project check at the top
(a clock-path slew, below). A routed repeater step mended it at commit
133b239, which is release 1.4 (``runs/release-1.4.rst``). The runs up to
3ae9040 used one working build on this machine, not a fresh checkout. The
partition was built on commit 05c25bf, whose partition inputs are those of
3ae9040, and its final DEF and GDS are byte for byte those of the 3ae9040
build and of release 1.4.

The status handshake
--------------------

A core reset that fell just after the ring had sampled the acknowledge of
a status transfer dropped it. Out of reset, the core end still saw the
ring's request, took again and reloaded its holding register within a few
nanoseconds of the ring's copy edge, so the copy flip-flops could take bits
of two snapshots. The snapshot module now has a two-stage chain on the ring
clock, cleared straight from the core's reset pin, and a flag that stops
the copy of any transfer whose request was up while the chain was low
(commit b1f53f5).

The bench's model of the kit's clock gate watches the gates of each
snapshot's holding register and copy (commit 363944e). A copy fails if its
holding register loaded at or after the ring edge that sampled the
acknowledge, and a load fails within one core clock period after a copy.
The resets run ends with 256 core resets of exactly 8 ``clk`` periods, 0
to 7.5 ns after a ``ring_clk`` edge in 0.5 ns steps, after gaps of 40 to
55 ``ring_clk`` cycles. On the RTL of release 1.3 the sign-off command's
bench failed at the top in the resets and ring runs, and at the partition
in the resets run:

.. code-block:: text

   ERROR ... status snapshot of the top: hold loads 0.523 ns before a copy edge, after the ring sampled the acknowledge
   ERROR ... status snapshot of the partition 0: hold loads 0.670 ns after a copy edge
   ERROR ... status snapshot of the top: hold loads 2.466 ns after a copy edge      (ring run)

With the mended RTL every run of both benches passes. Over the sweep the
first copy after ``rst_n`` rose came at most 583 ns (11.7 ``ring_clk``
cycles) later, within the 16 cycles that the interface specification now
allows.

Layouts
-------

The RTL change moved both layouts, and margins that release 1.3 had only
just kept were lost. Each line below is a new layout from placement or
from the tree, checked with the project's flat, clock-slew, stagger,
floorplan and hold-cell checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layout
     - Outcome
   * - Flow of release 1.3
     - Top: every round of the routed repair that padded hold was undone
       for a setup loss of 0.015 to 0.048 ns with its fill share, and the
       top kept -0.58 ns of hold (-0.183 ns at the final report). A trial
       repair on a copy lost setup at the readout FIFO's output registers
       behind ``rdo_ready``, which also carry the hold padding, and on the
       lockup latches' paths into the partitions.
   * - ``rdo_ready``'s registers at 0.15 ns of hold uncertainty
     - Router's hold +0.017 ns, hold cells 1.24%. With fill: func setup
       -0.268 ns from lockup latch 8 to the first flip-flop of a partition
       chain (the latch drove 0.15 pF with 0.96 ns of slew), hold -0.012 ns.
       Partition clock slew with fill 0.2051 ns.
   * - A ``sg13g2_buf_8`` after each lockup latch, in its span; partition
       fill kept 5 and 3 um off its clock pin patches
     - Flat timing passes with fill. Partition clock slew with fill
       0.2028 ns.
   * - Partition tree sized from 0.14 ns
     - Partition setup +0.887 ns, hold +0.110 ns, clock slew passes. Top:
       router's hold +0.070 ns, hold cells 1.38%; one ``ring_clk`` trunk
       pin 0.2135 ns with fill (0.1712 ns without); latch of
       ``scan_in[17]`` 62 um from its pin (limit 60 um). Partition Metal2
       31.4% and Metal3 34.7% after fill with the clock patch clearance,
       which was dropped.
   * - Fill 10 um and 8 um (two layers either side) off clock nets of
       1 mm or more
     - First no change (0.2133 ns): the fill script read wires as centre
       lines without area and kept fill off the pin patches alone. With
       the lines widened, 0.1936 ns.
   * - Buffer fixed on its own after the latch
     - Latches where 1.3 had them; 1,914 ends below hold after routing,
       hold cells 2.49% (limit 2%).
   * - Buffer in front of the latch; after all latches and flops
     - Hold cells 2.46%; 2.13%.
   * - ``sg13g2_buf_8`` after the tie cell and the latch
     - Hold cells 1.66%, latch 61 um from its pin.
   * - ``sg13g2_buf_4`` after the tie cell and the latch (3ae9040)
     - Hold cells 1.53%, latches within 57 um of their pins, flat timing
       and stagger pass with and without fill; one ``ring_clk`` pin
       0.2092 ns at slow without fill (0.2098 ns with fill), on a net that
       already had a repeater.
   * - Before the routed repair, a repeater for each clock buffer input
       over 0.19 ns on the extracted wires (not kept)
     - The five inputs met the limit, but the routed repair kept -0.147 ns
       of hold.
   * - After the routed repair, a repeater for each clock buffer input
       over 0.17 ns on the extracted wires at nominal capacitance (133b239)
     - One input, 0.1888 ns before and 0.0815 ns after. Top clock slew
       0.1734 ns at slow without fill, every other figure as at 3ae9040.

The hold cells of the top sit mostly on the configuration bank
(``u_stream.u_scheduler``), fed from the ring's configuration word in
another group, and on the status snapshot, and their number follows the
tree that each placement gives, between 1.38% and 2.49% over these
layouts.

Routed clock slew
-----------------

On the layout of 3ae9040 the project's clock-slew check fails at the top:

.. code-block:: text

   FAIL ddmp_top func slow: 1 of 58330 pins over 0.200 ns, worst clkbuf_4_0__f_ring_clk/A (sg13g2_buf_8) 0.2092
   FAIL ddmp_top with fill func slow: 1 of 58330 pins over 0.200 ns, worst clkbuf_4_0__f_ring_clk/A (sg13g2_buf_8) 0.2098

The pin is the far load of a ``ring_clk`` trunk net that the tree's own
slew repair had already given a ``sg13g2_buf_16`` repeater and double-width
wires. One try added a step before the routed repair that puts a
``sg13g2_buf_16`` halfway to each clock buffer input over 0.19 ns on the
extracted wires with 12% more capacitance. It found five such inputs
(0.2012 to 0.2299 ns on that reading) and brought them to 0.070 to
0.090 ns, but the routed repair that followed undid its rounds for setup
losses of 0.013 and 0.023 ns and kept -0.147 ns of hold. The step was not
kept; the top was laid out again at 3ae9040.

On a copy of the routed layout of 3ae9040 the same repeaters, put in after
the routed repair instead, met the limit at all five inputs and moved the
repair's own worst hold from -0.123 to -0.015 ns. The flow now runs that
order (``flow/clock_slew_routed.tcl``, commit 133b239), with the threshold
at 0.17 ns on the wires extracted at nominal capacitance, on which the
failing pin read 0.1888 ns. On the new layout the step found that one
input and brought it to 0.0815 ns:

.. code-block:: text

   Routed clock slew: 1 clock buffer inputs over 0.17 ns
     clkbuf_4_0__f_ring_clk/A 0.1888 ns: repeater clock_routed_1
     after: clkbuf_4_0__f_ring_clk/A 0.0815 ns

The routed repair runs before the step and ends as it did at 3ae9040. The
final netlist differs from that of 3ae9040 by the repeater and its net
alone (compared line by line; the router appends a number to the names
that the step gives). Hold cells
stay at 1.53% of the top's cell area, and the project's clock-slew check
passes with the top's worst pin at 0.1734 ns at slow without fill and the
worst flat pin with fill at 0.1855 ns (a partition's leaf buffer).

Partition sign-off
------------------

The partition's whole run (``-j 6 --record``, working build) ends SIGNOFF
PASS with 29 checks, the locked limits in place; the verdict lines are in
``runs/excerpts/ddmp_part/verdicts-3ae9040.txt`` and the density deck's
figures in ``density-3ae9040.txt`` beside them. The release run of 1.4
repeated it on a clean clone with the same figures (``runs/release-1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - 3ae9040
   * - Setup, hold (sign-off, worst over modes and corners)
     - +1.066 ns, +0.1048 ns
     - +0.857 ns, +0.1025 ns
   * - Cells synthesized; cell area
     - 24,399; 629,809 um²
     - 24,405; 637,303 um²
   * - Wire length
     - 1,766,600 um
     - 2,032,710 um
   * - Power, workload run
     - 24.22 mW
     - 24.85 mW
   * - Metal2 after fill (density deck)
     - 36.10%
     - 35.46% (limit 35%)
   * - Clock slew at slow, without and with fill
     - 0.1696 ns, 0.1864 ns
     - 0.1722 ns, 0.1855 ns

The partition's wire length rose by 15% with the new RTL, before any flow
setting changed (2,045,200 um on the first new layout); the cause was not
looked into.

Outcome
-------

The layout of 133b239 is release 1.4. Its whole sign-off runs and every
project check pass on a clean clone (``runs/release-1.4.rst``), the top's
at 30 checks with sign-off hold +0.0266 ns. The thinnest margins are on the
fill bound: the top's flat hold +0.024 ns at fast against +0.020 ns and its
flip-flop setup +0.071 ns at slow, where release 1.3 had +0.055 and
+0.235 ns.
