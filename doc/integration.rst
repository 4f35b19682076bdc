Genista-DDMP integration notes
==============================

These notes are for the team that places ``ddmp_top`` in a chip. The ports,
registers and protocols are in the interface specification, and the
floorplan, clocks and budgets in the design plan.

Block outline and pins
----------------------

- ``ddmp_top`` is a rectangle of 3,875.0 x 2,421.7 um (9.38 mm²) at
  ``LANES`` = 28, as signed off at commit b339a10.
- The sample port is on the west edge, the readout port on the east edge,
  and the clocks, resets, ring and test pins on the north edge between the
  SRAMs.
- Signals use Metal1 to Metal5. The block's supply is on TopMetal2, with
  three taps per rail on the north edge and three on the south edge, at
  about one sixth, one half and five sixths of the width.
- The GDS holds filler cells but no metal or active fill. The kit's density
  rules are left to the chip's fill: on the partition alone the density deck
  reads Activ 33.8% (minimum 35%), Metal1 to Metal5 8.3 to 30.9% (35%) and
  TopMetal1 12.8% (25%).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - 126.852 MHz in use and during memory BIST, 50 MHz in scan
   * - ``ring_clk``
     - 20 MHz at most, asynchronous to ``clk``
   * - ``rst_n``
     - Core reset, low for at least 8 ``clk`` cycles
   * - ``ring_rst_n``
     - Ring reset, low for at least 4 ``ring_clk`` cycles

``clk`` should run while ``rst_n`` is low, and ``ring_clk`` while
``ring_rst_n`` is low, so that every register behind a clock gate is cleared.

Port timing
-----------

The block's budgets, counted from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``smp_*``
     - input delay up to 3.5 ns
   * - ``rdo_data``, ``rdo_valid``, ``rdo_ready``
     - output delay and ready input delay up to 5.1 ns
   * - Ring and test ports
     - half of their clock's period
   * - Every input
     - driven by the equivalent of ``sg13g2_buf_4``; every output loaded
       with 10 fF

Bring-up sequence
-----------------

1. Hold both resets for their minimum time with both clocks running, then
   release them.
2. Open ``sib_config``, shift the configuration with the wanted reflections
   enabled and their load bits set, update, and close the SIB. Load E1 codes
   first through ``sib_e1`` if an E1 reflection is enabled.
3. Give the sample port its epochs. The first strobe after a reset starts
   the first epoch, the second starts processing.
4. Take records from the readout port. Every fifth word from the first after
   reset is a header.
5. For memory BIST, disable every reflection, set ``bist_run``, wait at
   least 6,000 ``clk`` cycles, read the BIST segment, then clear
   ``bist_run``. Processing restarts as after a core reset.

Test modes
----------

- Scan: 20 chains, ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for
  partition ``k`` and bits 19 to 16 for the top's own chains.
- ``scan_en`` and ``scan_stagger`` may change only while ``clk`` is held
  low, at least 20 ns after its last falling edge.
- ``test_mode`` may change only while ``clk`` and ``ring_clk`` are both low,
  because it switches the ring's clock between them.
- With ``scan_stagger`` high, the four groups are clocked in turn within the
  first half of the 20 ns shift period.

Design parameter
----------------

``LANES`` is set once in the partition (``ddmp_part``) and repeated as a
local parameter in ``ddmp_top``, which instantiates the partitions without an
override. The two lines must agree: the top derives the number of passes
from its copy.
