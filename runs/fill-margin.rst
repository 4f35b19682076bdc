Clock trees and hold with margin for fill
=========================================

Release 1.1 met sign-off on the database's extraction, which holds no fill,
but its clock network had no margin left for the fill. With every metal fill
shape extracted as grounded metal at the sign-off corners' capacitance (the
fill bound), clock pins at both levels passed the 0.2 ns limit at slow, the
top's hold at fast came to +0.4 ps and group 3 clocked 8.519 ns after the
lockup latches at slow. This record covers the project's checks on the fill
bound, the reading of both levels' clock trees on the release 1.1 layout,
the hold cells by path class, and the changes made to the trees and the
repair, step by step.

Checks on the fill bound
------------------------

The flat timing, stagger and clock-slew checks now read the sign-off
corners' capacitance (1.12 times the nominal at slow, 0.88 times at fast)
and, beside it, the hand-off's extraction with the fill as grounded metal at
slow and fast. On the fill bound, flat timing fails below +0.020 ns of hold
or on negative setup, and the stagger and clock-slew checks fail their usual
limits. Run on the release 1.1 build (commit ca6f8bb), they fail where the
record says (excerpts in ``runs/excerpts/fill-bound-1.1``):

.. list-table:: Release 1.1 on the fill bound
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Flat timing, top, hold at fast
     - +0.020 ns
     - fails in every mode: +0.0014 ns in func (``scan_in[13]`` into
       ``scan_lockup_13``), +0.0004 ns in shift (``rdo_ready`` into the
       FIFO's output registers)
   * - Flat timing, partition
     - +0.020 ns
     - passes (hold +0.072 ns, setup +0.670 ns)
   * - Stagger, group 3 after the latches at slow
     - 8.5 ns
     - fails at 8.519 ns (8.453 ns without fill)
   * - Clock slew at slow
     - 0.2 ns
     - fails at both levels: 14 partition pins at 0.205 ns, 62 top pins at
       up to 0.2126 ns

On the database's extraction at the corner capacitance every check passes
on release 1.1.

Reading of the trees in release 1.1
-----------------------------------

``make clock-trees`` walks every clock pin back to its port in the flat
timing sessions and reads the routed DEF for each tree net's wire. Figures
below are from the release 1.1 build at slow, without derates.

- The partition's tree has 2,256 cells for 6,270 sinks. Four inverters
  (``inv_4``, ``inv_8``, ``inv_8``, ``inv_16``) carry the clock 0.49 ns
  from the pin at the top edge to the middle of the partition over 430 to
  1,360 um of Metal4 and Metal5 each. Ten more stages follow, with the
  clock gates at depths 5 to 9 and 1,364 leaf inverters (1,023 of them
  ``inv_1``) at a mean fanout of 3.5. The flip-flops clock at 1.50 ns
  (skew 0.12 ns), the SRAMs at 0.63 to 1.05 ns, up to 14 stages.
- At the top the three group muxes sit together next to the clock port at
  (1860, 2340 to 2355). Group 3's mux takes the port directly, group 2's
  after one buffer and group 1's after two, so two groups share at most
  0.41 ns of tree. Below each mux a tree of its own spans the whole die:
  trunk nets of 0.9 to 2.1 mm, each on one ``buf_8`` or ``buf_16``, reach
  the partitions' clock pins at 0.94 to 1.07 ns, and the top's own
  flip-flops at up to 20 stages.

.. list-table:: Insertion in release 1.1 (ns, slow; fast in brackets)
   :header-rows: 1

   * - Tree
     - Sinks
     - Mean
     - Max
     - Stages
     - With fill, mean
   * - Partition, alone
     - 6,141
     - 1.504 (0.605)
     - 1.619
     - 5 to 14
     - 1.645 (+0.141)
   * - Top, group 0
     - 8,035
     - 2.480 (1.003)
     - 2.757
     - 9 to 19
     - 2.772 (+0.292)
   * - Top, group 1
     - 6,720
     - 2.560 (1.044)
     - 2.882
     - 11 to 20
     - 2.799 (+0.239)
   * - Top, group 2
     - 8,021
     - 2.475 (0.993)
     - 2.725
     - 8 to 19
     - 2.742 (+0.268)
   * - Top, group 3
     - 7,444
     - 2.470 (0.995)
     - 2.860
     - 10 to 19
     - 2.745 (+0.274)

.. list-table:: Tree shared by two groups at the top in func and capture (slow)
   :header-rows: 1

   * - Pair
     - Last shared pin
     - Its arrival
     - Non-common insertion, mean
   * - 0 and 1
     - ``clkbuf_leaf_1_clk/X``
     - 0.408 ns
     - 2.07 and 2.15 ns
   * - 0 and 2, 1 and 2
     - ``clkbuf_0_clk/X``
     - 0.251 ns
     - 2.22 to 2.31 ns
   * - 0 and 3, 1 and 3, 2 and 3
     - the port
     - 0
     - 2.47 to 2.56 ns

In shift each group's tree also carries its delay steps: group 3 clocks
at 10.02 ns mean at slow after 26 to 35 stages.

The fill slows the top's trees by 0.24 to 0.29 ns at slow against 0.14 ns
inside the partition, because the top's trunks are long single-driver nets.
The slew misses with fill were not on the trunks but on small ``buf_2``
nets driving six ``buf_1`` leaves, which the tree's sizing at placement
(0.17 ns in the partition, 0.155 ns at the top) had left alone.

Hold cells in release 1.1
-------------------------

``make hold-cell-classes`` times every mode at slow and fast with and
without each chain of hold cells (excerpt in
``runs/excerpts/hold-classes-1.1``). Of the top's 1,510 hold cells
(13,804 um², 1.91% of its cell area) only 52 (769 um²) sit on paths that
fail hold without them. The rest meet hold without their cells, most by
0.05 to 0.1 ns. Of the partition's 350 cells, 3 are needed.

- The largest class is the configuration word from the ring's core
  register (group 1) into the configuration bank (group 3): 832 cells,
  7,176 um², none needed. The derate on the 1 ns of non-common tree at
  fast costs that transfer 0.11 ns, and its data path covers it.
- The cells needed are on ports (``scan_in`` into the lockup latches, 15;
  ``rdo_ready`` into the FIFO in shift, 12), the FIFO's BIST address (11)
  and the scheduler counters into the status snapshot (10).
- The cells came from the repair's padding. After the tree, the placement
  estimate of the trees is 0.2 to 0.3 ns slower than the routed wires, and
  the repair put 739 cells on ends between groups that meet hold once
  routed. On the routed layout the repair found 11 ends missing by up to
  0.014 ns and inserted 1,171 cells, padding ends that met hold narrowly.

A hold exception on the configuration word is not a lever (design review,
row R33), and none was made: the cells on that transfer were not needed in
the first place.

Steps
-----

Each step was built from both levels' synthesis to filled GDS in the
working tree of the day, with the changes of the steps before it; the
commits that hold the final state are listed at the end. Hold-cell shares
are those of the flow's final summary of each level (cells inserted after
placement by the hold repair). Leads are the flow's final figures at slow,
against release 1.1's 0.878, 0.464, 0.692 and 0.670 ns in the partition
and 0.684 (FIFO), 0.802, 0.825 and 0.948 ns (buffers 0 and 1, code store)
at the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Step
     - Change
     - Partition
     - Top
   * - 1.1
     - release 1.1 (ca6f8bb)
     - hold cells 0.48%, setup +0.691 ns (flat, corner capacitance)
     - hold cells 1.91%
   * - A
     - tree sizing from 0.15 ns (partition) and 0.135 ns (top) at
       placement
     - 0.41%; setup +0.957 ns; leads 0.879, 0.458, 0.683, 0.663 ns
     - 1.73%; leads 0.741, 0.730, 0.714, 0.820 ns; with fill: clock slew
       met at both levels, stagger 8.290 ns, but setup -0.084 ns
       (calibration unit) and hold -0.048 ns (``scan_in`` into the lockup
       latches)
   * - B
     - ``sg13g2_dlygate4sd3_1`` on the scan inputs; SRAM taps of one
       buffer; setup repaired to 0.25 ns after global routing at the top
     - 0.25%; hold +0.038 ns at slow: a tap trimmed at placement lost
       0.25 ns of lead in routing (SRAM 2)
     - (not run)
   * - C
     - taps aimed 0.25 ns over the lead
     - 0.36%; setup +0.652 ns; leads 1.024, 0.612, 0.852, 0.638 ns
     - 1.99%: the routed repair padded ends that met hold, 849 cells for 7
       missing ends
   * - D
     - hold repaired on the routed layout alone at the top, to 0.045 ns
       without padding; the routed repair counts the fill (share 0.015)
     - 0.50%
     - 0.44%; leads 1.003, 0.915, 1.240, 1.272 ns; with fill: hold
       +0.017 ns (func) and +0.0045 ns (shift) at fast, and clock slew
       0.2876 ns at the top and 0.4281 ns in the partition behind
       ``sg13g2_buf_1`` lead trims
   * - E
     - trims kept within the slew limit; the top's routed repair aims at
       0.07 ns
     - 1.11%: 614 cells from the repair after global routing, which the
       partition still ran with its 0.1 ns margin
     - 0.24%; hold +0.071 ns
   * - F
     - taps of one to three buffers; the partition's hold repaired on the
       routed layout alone, to 0.09 ns without padding
     - 0.03%; leads 0.914, 0.906, 0.944, 0.880 ns; setup +0.554 ns (flat):
       ``out_ready`` into the record counter lost 0.137 ns
     - 1.14%: 423 cells on the configuration word, whose group 3 end
       clocked 0.2 ns after its group 1 start at fast; with fill every
       flat-timing limit met at both levels
   * - G
     - the partition's setup repaired to 0.75 ns after global routing and
       0.65 ns on the routed layout
     - 0.04%; setup +1.194 ns; hold +0.090 ns
     - 1.07%; with fill: setup -0.019 ns at slow (scheduler pass flags,
       +0.257 ns without fill) and hold +0.011 ns at fast in shift (sample
       port registers)
   * - H
     - the top's routed repair aims at 0.1 ns, setup 0.35 ns after global
       routing and 0.15 ns routed
     - as G
     - 1.78%: the faster paths took the routed hold from -0.32 to -0.56 ns
       before the repair, which put in 1,119 cells
   * - I
     - the top's routed repair back at 0.07 ns and 0.25 ns after global
       routing, setup aimed at 0.2 ns routed, and 0.1 ns of hold
       uncertainty on the 728 registers behind the sample, readout, ring
       and scan inputs
     - as G
     - 1.32%; hold +0.071 ns; leads 1.159, 1.171, 1.384, 1.175 ns
   * - J
     - the taps' nets named apart from their cells (the netlist held a
       cell and a net of one name, which the sign-off command's netlist
       reader refused)
     - as G, to the digit; the whole sign-off run read hold +0.0636 ns at
       fast (lanes), under release 1.1's +0.075 ns, and setup +1.174 ns
     - as I, to the digit
   * - K
     - the partition's routed repair aims at 0.11 ns
     - 0.29%; setup +1.193 ns, hold +0.110 ns (flow); sign-off's hold
       +0.0755 ns, setup +1.176 ns
     - as I, to the digit
   * - L
     - 0.1 ns of hold uncertainty in the top's repair also on the
       retiming flip-flops at the scan outputs
     - as K
     - 0.53%; hold +0.070 ns (flow), sign-off's hold +0.0209 ns; with
       fill hold +0.062 ns at fast, flip-flop setup +0.234 ns at slow, clock
       slew 0.182 ns, but the stagger check fails: groups 0 and 1 are
       0.989 ns apart on average at fast with fill (1.005 ns without),
       under the 1 ns limit
   * - M
     - every session of the flow gives the cut layers the technology LEF's
       resistance, which sign-off's extraction uses (commit e404452;
       section Cut resistance below)
     - 0.21%; setup +1.078 ns, hold +0.111 ns (flow); sign-off's hold
       +0.1048 ns, setup +1.066 ns (``--only slack``)
     - 1.71%; hold +0.062 ns (flow), sign-off's hold +0.0668 ns; with fill
       every flat-timing limit met, stagger 8.250 ns and smallest gap
       1.014 ns, but 6 clock pins over 0.2 ns at slow (worst 0.2117 ns,
       ``clkbuf_leaf_1__00531_/A`` at the end of a 1.43 mm net that a
       ``sg13g2_buf_16`` drives; a clock gate's output at 0.2041 ns)
   * - N
     - clock nets still over the sizing threshold with a
       ``sg13g2_buf_16`` driver get wires of twice the width and spacing
       (11 nets); a clock gate over it gets a ``sg13g2_buf_8`` beside it
       (6 gates)
     - as M
     - 1.72%; hold +0.070 ns (flow), sign-off's hold +0.0431 ns (the
       FIFO's BIST address in bist mode, which the routed repair does not
       time); 3 clock pins still over 0.2 ns with fill (worst 0.2072 ns).
       The widened net ``clknet_2_0_0__00562_`` extracts at 1,087 ohm and
       0.236 pF for 1.94 mm; its driver's own output reads 0.166 ns with
       fill, so the net's capacitance, not its resistance alone, sets the
       slew. Keeping fill 3 um and 2 um off these nets (own and adjacent
       layers, instead of 1.5 and 1 um) moved their capacitance with fill by
       under 0.1%
   * - N2
     - as N, but a ``sg13g2_buf_16`` repeater halfway to the far loads of
       all 11 wire-bound nets instead of the wider wires
     - as M
     - 2.14%, over the 2% requirement; one clock pin at 0.2001 ns with
       fill; with fill the flat hold at fast is +0.005 ns in func (sample
       port) and -0.019 and -0.037 ns in capture and shift (``scan_en``
       into the configuration bank, ``rdo_ready`` into the FIFO's output
       registers); smallest gap 0.986 ns with fill
   * - P
     - as N without the wider wires, the tree builder repeating long wires
       every 400 um (``CTS_BUF_DISTANCE``)
     - as M
     - 1.74%; insertion 0.53 to 3.43 ns (0.17 to 2.85 ns before); sign-off's
       hold +0.0541 ns; 5 clock pins over 0.2 ns with fill (worst
       0.2197 ns), group 3 8.508 ns after the lockup latches at slow (8.583 ns
       with fill), over 8.5 ns. At 200 um the insertion came to 1.53 to
       4.69 ns, and that build was stopped
   * - Q
     - as N, and a ``sg13g2_buf_16`` repeater halfway to the far loads of
       the 4 widened nets whose placement estimate stays over 0.165 ns
       (commit 17776ed)
     - as M
     - 1.77%; hold +0.070 ns (flow), sign-off's hold +0.0521 ns; clock
       slew with fill 0.1960 ns at slow; with fill flat hold +0.022 ns at
       fast (shift) and flip-flop setup +0.076 ns at slow, group 3
       8.419 ns after the latches at slow and smallest mean gap 1.000 ns
       at fast; every project check of the fill bound passes
   * - R
     - TopMetal1 straps near 50 um instead of 75 um, repeaters from
       0.155 ns, and the stagger balance after the tree (section Stagger
       balance below; commit 57e88cc)
     - as M; only its TopMetal2 fill moves, with the top's straps
     - 1.76%; sign-off's hold +0.0468 ns (``--only slack``); clock slew
       with fill 0.1967 ns; with fill flat hold +0.060 ns at fast
       (capture) and flip-flop setup +0.377 ns at slow, group 3 8.264 ns
       after the latches at slow and smallest mean gap 1.031 ns at fast;
       static IR worst 1.82% (shift); every project check passes; the
       top's whole sign-off run fails its antenna check on two nets into a
       partition's inputs (``runs/release-1.2.rst``)
   * - S
     - the partition's view gives each input's gate area on every layer,
       as sign-off's antenna check counts it (commit e2c9367, release 1.2)
     - as M
     - as R to the digit in the flow's summary; the router repairs the two
       nets, and sign-off's antenna check passes (``--only antenna``)

After the steps
---------------

Figures from the build of commit db5eea7 (step J), read with the project's
checks and ``make clock-trees`` and ``make hold-cell-classes``; the
partition's hold figures and hold cells are those of step K, whose top came
out the same to the digit. Flat timing is at the corner capacitance, and
"with fill" is the fill bound.

.. list-table:: Limits on the fill bound, before and after
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Commit db5eea7
   * - Top hold at fast, worst mode, with fill
     - +0.020 ns
     - +0.0004 ns (shift)
     - +0.051 ns (func, bist, capture), +0.052 ns (shift)
   * - Top flip-flop setup at slow, with fill
     - 0
     - +0.416 ns
     - +0.011 ns (func)
   * - Partition hold at fast and setup at slow, with fill
     - +0.020 ns, 0
     - +0.072 ns, +0.670 ns
     - +0.110 ns, +1.016 ns
   * - Top hold and flip-flop setup without fill
     - 0
     - +0.038 ns, +0.434 ns (nominal)
     - +0.064 ns, +0.340 ns
   * - Partition hold and setup without fill
     - 0
     - +0.061 ns, +0.691 ns
     - +0.110 ns, +1.122 ns
   * - Clock slew at slow, with fill
     - 0.2 ns
     - 0.205 ns partition, 0.2126 ns top
     - 0.1814 ns partition, 0.1961 ns top (``clkbuf_3_0_0_clk/A``, a
       ``sg13g2_buf_16`` trunk input)
   * - Clock slew at slow, without fill
     - 0.2 ns
     - 0.184 ns, 0.196 ns
     - 0.169 ns (the partition's clock port), 0.165 ns
   * - Group 3 after the lockup latches at slow, with fill
     - 8.5 ns
     - 8.519 ns
     - 8.349 ns (8.296 ns without fill)
   * - Smallest mean gap at fast, with fill
     - 1 ns
     - 1.055 ns
     - 1.042 ns (1.016 ns without fill)
   * - Group shares; longest top chain
     - 27%; 1,950
     - 25.0%; 1,878
     - 25.0%; 1,878
   * - Hold cells, top; partition; whole design
     - 2% (aims 1.5% and 1%)
     - 1.91%; 0.48%; 0.80%
     - 1.32%; 0.29%; 0.52%

.. list-table:: Trees after the steps (ns, slow; fast in brackets)
   :header-rows: 1

   * - Tree
     - Mean insertion
     - Max
     - Stages
     - Fill adds
   * - Partition, alone
     - 1.532 (0.636)
     - 1.676
     - 3 to 14
     - +0.124
   * - Top, group 0
     - 2.241 (0.924)
     - 2.538
     - 6 to 18
     - +0.263
   * - Top, group 1
     - 2.310 (0.956)
     - 2.458
     - 8 to 19
     - +0.204
   * - Top, group 2
     - 2.426 (1.006)
     - 2.603
     - 8 to 19
     - +0.213
   * - Top, group 3
     - 2.366 (0.970)
     - 2.637
     - 8 to 19
     - +0.265

Groups 0, 1 and 2 now share 0.238 ns of tree (``clkbuf_leaf_0_clk``);
group 3's mux still takes the port directly. SRAM leads at slow: partition
0.911, 0.907, 0.943 and 0.880 ns; top 1.159 (FIFO), 1.171, 1.384 and
1.175 ns. Every lead is above its release 1.1 value.

Of the top's 778 hold cells (9,500 um²), 93 sit on paths that fail hold
without them at the corner capacitance; the other 685 hold the margin for
the fill. 554 of them (7,448 um², 1.03% of the cell area) are on the
configuration word from the ring's core register (group 1) into the
configuration bank (group 3), whose end clocks 0.17 ns after its start at
fast (1.063 against 0.895 ns).

What was weighed and left
-------------------------

- The fill still slows the top's trees by 0.20 to 0.27 ns at slow against
  0.12 ns in the partition; the gap narrowed by about 0.03 ns, from the
  tree sizing. A trunk of repeated segments from the port to each region
  ahead of the group muxes, group muxes moved down the trunk, and clock
  wires with a wider non-default rule were not built: each reworks the
  top's tree builder setup and the stagger chain's timing, and the margins
  above were reached without them. They remain the levers for the spread
  between group 1 and group 3 at the configuration bank.
- Fill was not kept further off clock wires: in release 1.1 Metal2 was
  36.1% and 37.4% after fill, 1.1 and 2.4 points over its 35% minimum.
- No hold exception was made on the configuration word (design review,
  row R33).
- The margin for fill came mostly from the repair: the routed repair's aim
  of 0.07 ns, its model of the fill and the extra hold uncertainty at the
  input registers. The tree reduced the fill's share of the slew.

Whole sign-off runs on the working build
----------------------------------------

The sign-off command was run whole on the working build of commit db5eea7
(partition) and on a copy of it (top), without ``--record``, to find what
the project's checks do not see before a release:

- Partition: every check passes but ``record``, which compares the figures
  with the last recorded run and fails on the setup slack (+1.174 ns
  against +0.680 ns recorded). Sign-off's hold is +0.0636 ns at fast (lane
  to lane), under release 1.1's +0.075 ns, because the router's extraction
  reads the lanes' hold about 0.027 ns better. Step K raises the
  partition's aim to 0.11 ns, and the slack check of its whole run reads
  +0.0755 ns.
- Top: 28 checks pass, DRC with the extra and density rules and LVS among
  them (DRC 85 minutes); ``levels`` and ``record`` fail only because the
  partition's run was not recorded, and ``slack`` fails hold at fast in
  func, bist and capture by 0.025 ns on one end, the FIFO's ``read_register[31]`` (group 3) into
  ``scan_retime_19`` (clk). Sign-off clocks ``scan_retime_19`` at
  1.232 ns and the router's extraction at 1.033 ns: on the top's long trunk
  nets sign-off's extraction has about twice the resistance of the
  router's (``clknet_3_0_0_clk``: 1,856 against 824 ohm, with the same
  capacitance). Release 1.1 shows the same ratio on its trunks
  (``clknet_2_0__f_clk``: 1,378 against 784 ohm), where no hold path
  depended on it. The project's flat timing and clock-slew checks read the
  router's extraction, so they are kinder than sign-off on paths whose two
  ends sit behind trunks of different length; here the flat check read
  +0.115 ns.
- Step L gives the retiming flip-flops at the scan outputs the same
  0.1 ns of hold uncertainty in the repair as the input registers. On its
  build the sign-off command's slack check passes at the top (90 of 90,
  ``--only slack``), with hold +0.0209 ns at fast on the configuration word
  (``u_ring.config_core[348]`` into ``pending_global[24]``), under release
  1.1's +0.040 ns; the top's hold cells came to 0.53% of its cell area. The
  repair still reads the trunks with the router's resistance, so this is
  open: it must see sign-off's parasitics on these nets, or the trunks must
  be shorter.
- On the same build of step L the stagger check fails on the fill bound:
  groups 0 and 1 are 0.989 ns apart on average at fast (1.042 ns on the
  build of step J, 1.055 ns in release 1.1). The layout of main
  therefore misses one limit of the fill bound; the figures of the table
  above are those of step J, where it passed.

Cut resistance
--------------

The trunk resistance that the section above leaves open came from the flow.
The platform's layer file gives each Via1 to Via4 cut 2 ohm and TopVia1
and TopVia2 0.4 and 0.22 ohm, a tenth of what the technology LEF states
(20, 4 and 2.2 ohm), and the router's extraction takes a cut's resistance
from the database, where those values land. Sign-off's extraction sets the
LEF's values on the same rules file. On the build of step L, for the top's
735 clock nets of more than 50 ohm, the router read 1.6 to 6.9 times less
resistance than sign-off (4.5 times on the median net), with the same
capacitance; the excess grows with the number of cuts, so it is largest on
nets with many loads and layer changes, not only on the long trunks.

Step M gives every session of the flow the LEF's cut resistance
(``flow/layer_rc.tcl``, which reads the values from the LEF and fails
when it finds none; shown failing on a copy of the LEF without them). The
router's hold and sign-off's then agree within 0.007 ns at both levels
(partition +0.111 and +0.1048 ns, top +0.062 and +0.0668 ns on the build
of step M), where they differed by 0.034 ns in the partition and 0.050 ns
at the top on the build of step L. The same change makes the trees read
slower in the flow's own extraction, and the fill-bound clock slew at the
top, which had passed on the router's cut values, failed on 6 pins.
Steps N to Q are the attempts on those pins; step Q (commit 17776ed) is
the layout of main.

Release attempt at commit 17776ed
---------------------------------

Commit 17776ed was cloned afresh with an empty build folder and the locked
limits beside it, and the steps of ``make signoff`` and ``make release``
were started there side by side (both levels to filled GDS, the
partition's whole run, then the partition's release run and the top's
whole run, with the project's checks beside them). The final DEFs and
filled GDS of both levels came out byte-identical to the working build of
the same commit, so every figure of step Q above holds for it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make part-gds``, ``make top-gds routed-images``
     - 6 and 10 min; DEFs and GDS identical to the working build
   * - Whole run of the partition, ``-j 5 --record``
     - SIGNOFF PASS, 29 checks; setup +1.066 ns, hold +0.1048 ns; DRC with
       the extra and the density rules, no marker (29 min;
       ``runs/excerpts/ddmp_part/verdicts-17776ed.txt``)
   * - Whole run of the top, ``-j 8 --record``
     - SIGNOFF PASS, 30 checks; setup 0.000 ns (borrowing lockup
       latches), hold +0.0521 ns (the FIFO's BIST address in bist); IR,
       LVS and DRC with the extra and the density rules pass; the run took
       90 minutes, the DRC decks about 51 of them from 10:04 to 10:55
       (``runs/excerpts/ddmp_top/verdicts-17776ed.txt``)
   * - Project checks: routed, flat timing, stagger, clock slew, hold area,
       utilization, TopMetal2 spacing, ICL, ``make gatesim``, fill-timing
       self-test, ``make handoff``, ``make density-tables``
     - all pass, each with its fill-bound limits where it has them
   * - ``make check-ir-modes``
     - fails: the design's static drop in bist is 2.18% on VDD, over the
       2% limit (func 1.86%, shift 1.92%, capture 1.76%; release 1.1:
       func 0.86%, capture 1.45%, bist 1.35%, shift 1.58%)
   * - Release runs
     - the partition's was stopped and the top's not started once the IR
       check had failed, since ``make signoff`` fails with it

The IR check reads the grid's resistance from the database, where
``flow/layer_rc.tcl`` now puts the technology LEF's cut resistance (step
M). Release 1.1's figures were read with the platform's cuts, a tenth of
the LEF's, so they understate its drop in the same way; the sign-off
command's own IR check sets the LEF's values itself and passes at both
levels. On the layout of 17776ed the drop is broad (10 to 14 mV over most
of the top before the 1.25 factor, fed from the 12 supply points on the
north and south edges), with a spot of 18.9 mV among the clock buffers
near the north edge (``clkbuf_9_3_0_clk``).

A trial build with the top's TopMetal1 straps at about 50 um instead of
about 75 um (working tree of 5f23800, not committed) met the IR check in
every mode (func 0.96%, bist 1.62%, shift 1.82%, capture 1.67%), but
changed the top's tree: one ``ring_clk`` pin came to 0.2070 ns at slow with
fill (a 1.21 mm net of a ``sg13g2_buf_16`` whose estimate stayed under the
0.165 ns at which the slew repair repeats a net), and the stagger gap
between groups 0 and 1 at fast fell to 0.987 ns (0.981 ns with fill),
under 1 ns; hold cells 1.67%.
A second trial on the same grid that also repeated the wire-bound nets
whose estimate stayed over 0.155 ns (4 nets) met the clock slew with fill
and the IR check (bist 1.62%, shift 1.82%), with hold cells at 1.83%, but
the gap between groups 0 and 1 came to 0.980 ns (0.976 ns with fill).

Across the builds of steps M to Q and this trial where it was read, the
smallest mean gap at fast with fill was 0.981 to 1.014 ns: the first stagger step (four
``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``) leaves about
as much over 1 ns as the difference between the group trees moves with a
layout change. A longer first step is not free: it moves group 3 as much
later, and group 3 already clocks 8.419 ns after the latches at slow with
fill against 8.5 ns, while the delay cells are about 2.3 times slower at
slow than at fast (the mean gap between groups 0 and 1 is 2.357 ns at
slow and 1.018 ns at fast on this layout, without fill). The gap needs trees whose difference between groups 0 and 1 the
flow holds, or steps built from cells with a smaller slow-to-fast ratio;
the supply grid needs the denser straps. Both change the top's layout
again, so release 1.2 waits for them.

Stagger balance
---------------

Step R takes the first way. The stagger steps stay as they are; after the
tree, the flow measures the mean edge of each group at fast in shift
(``flow/stagger_balance.tcl``: the top's flip-flops at their clock pins,
and each partition's 6,262 flip-flops, counted from its netlist, behind its
clock pin) and puts a delay cell between the stagger chain and the
``clk1`` input of group 1's or group 2's mux wherever that raises the
smallest of the three mean gaps, one cell at a time, trying
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` at each
mux. Such a cell delays that group's clock alone, and only in shift: the
taps of the later steps are ahead of it, so group 3 does not move, and in
every other mode the mux passes ``clk``. Its report is
``stagger_balance.rpt`` among the top's reports.

On the build of step R the estimate after the tree read the gaps at
0.951, 1.032 and 1.006 ns (early edges with the constraints' 0.95 derate);
one ``sg13g2_buf_2`` ahead of group 1 took them to 0.990, 0.993 and
1.006 ns, and no further cell raised the smallest. The stagger check on the
routed layout, without derates:

.. list-table:: Mean gaps at fast (ns)
   :header-rows: 1

   * - Build
     - Groups 0-1
     - Groups 1-2
     - Groups 2-3
     - Group 3 after the latches at slow
   * - Step Q (17776ed), with fill
     - 1.000
     - 1.083
     - 1.039
     - 8.419
   * - Second TopMetal1 trial, with fill
     - 0.976
     - 1.092
     - 1.056
     - (8.200 without fill)
   * - Step R (57e88cc), without fill
     - 1.034
     - 1.038
     - 1.068
     - 8.234
   * - Step R (57e88cc), with fill
     - 1.031
     - 1.042
     - 1.075
     - 8.264

The balance works on the placement estimate, which put the gap between
groups 0 and 1 about 0.02 ns above the routed figure on the second trial's
layout; the smallest gap on the routed layout is the check's, and the
three gaps together are bounded by group 3's place. With fill they sum to
3.148 ns on step R's layout, so no balance can give more than 1.049 ns
each.
