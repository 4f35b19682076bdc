Genista-DDMP design review
==========================

Before the design work we worked concrete cases through the design plan
against the requirements, in two rounds: area and pins against the
floorplan, timing budgets across corners and boundaries, the clock and power
plans, and the hazards of the design itself. Each row is a case that failed
on the plan as it then stood, with its severity, the fix now in the plan and
the interface specification, and the test or run that covers it. Rows R1 to
R7 come from the first round and R8 to R13 from the second. Rows R14 to R22
come from a third round on the changes made during layout (outline sizing,
halos, supply grid, stagger trim cells, the ring in test mode), worked
against the plan as it then stood; figures marked as built come from the
layout of commit 07774bd. Row R23 is the reading of the signed-off layout
that led to the new assignment of the top's units to stagger groups, and
rows R24 to R32 come from a fourth round on that assignment, the split ring
clocks and the clock slew limit. Rows R33 to R37 come from a fifth round on
the clock trees and on hold with a margin for fill, worked against the
layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 32 lanes the lanes alone hold about 4,350 scan flip-flops
       (0.28 mm²). With 24,000 cells the centre column of a
       790 x 1,580 um partition is 67 to 76% full before clock tree and
       repair, well above 62%.
     - blocking
     - The partition width follows the measured cell area at 62%, with the
       height at twice the width. ``LANES`` is set after trial synthesis to
       come nearest 24,000 cells per partition, and the outline is reported
       against the 7 mm² estimate. Accumulators and dump registers are
       17 bits, the worst case.
     - Trial-synthesis record in ``runs/`` with cells and area by
       ``LANES``. Utilization measured on the placed and final partition
       (``make check-utilization``).
   * - R2
     - Two stacked 512x64 SRAMs turned by 90 degrees are 1,568.96 um tall,
       which leaves 11 um of a 1,580 um partition for halos and margins.
     - blocking
     - Partition at least 800 x 1,600 um, leaving 15.52 um at each end of
       the SRAM columns. Die edges of 20 um and channels of 30 um give a
       minimum die of 3,330 x 2,081 um.
     - Floorplan check in CI (macros inside the core with halos,
       orientation, channel widths, aspect ratios).
   * - R3
     - With stagger steps of 2 ns typical (about 3.1 ns at slow), group 3
       clocks at 10.5 to 10.9 ns at slow, after the falling edge of the
       shift clock. Its ``scan_out`` misses the output budget and
       ``scan_in`` fails hold. Switching ``scan_stagger`` 10 ns after the
       last falling edge can catch a delayed clock high and add an edge.
     - blocking
     - Steps sized at slow (about 2.3 ns slow, 1 ns fast), with a short trim
       cell on the first two, group 3 no later than about 8.5 ns after the
       undelayed clock's edge at the lockup latches, adjacent groups at
       least 1 ns apart at fast. Chains of groups 1 to 3 start at a
       negative-level lockup latch and end at a retiming flip-flop on the
       undelayed clock. ``scan_en`` and ``scan_stagger`` change only with
       ``clk`` low, at least 20 ns after its last falling edge.
     - ``make check-stagger`` (arrival times and group shares on the final
       layout at each corner). Sign-off timing and flat timing in shift
       mode. Scan shift simulation through every chain on the final
       netlists (``make gatesim-top``), with a run that delays the stagger
       cells.
   * - R4
     - The 512x64 needs up to 1.05 ns of hold at slow on ``A_DIN`` and
       ``A_BM`` (0.85 ns on ``A_ADDR``) against about 0.3 ns of launch
       delay, so a clock lead of 0.3 to 0.5 ns fails by up to about 0.5 ns.
       Delay cells on about 2,750 SRAM inputs exceed the 2% hold-buffer
       limit.
     - serious
     - The SRAM clock pins lead the flip-flops around them by about 0.95 ns
       at slow and 0.45 ns at fast, built into the clock tree.
     - Sign-off hold at slow and fast in every mode. ``make
       check-hold-area`` on the final layouts.
   * - R5
     - At 32 lanes, four reflections need 32 x 4,122 = 131,904 cycles of a
       126,852-cycle interval. Passes cross the strobe, replay a buffer that
       is being refilled and delay the calibration update.
     - serious
     - Reflections are admitted only while ``R P (N + 30) + T <= 31 N``.
       Those left out are counted and flagged, and passes cut by a strobe
       are abandoned and flagged.
     - Testbench run ``admission``, with epochs on the limit of three
       reflections and one sample short of it.
   * - R6
     - Reading out at each interval moves ``20 L`` words per pass through a
       path of one word per cycle, so short epochs lose records even with
       ``rdo_ready`` high. A long stall of ``rdo_ready`` could also hold the
       product units past the calibration deadline and leave cells
       uncleared.
     - serious
     - Map updates and the peak search never wait for readout. A record
       that finds the record buffer full is dropped whole and counted. The
       specification gives the minimum epoch.
     - Testbench runs ``readout_stall`` (drop counts, maps intact,
       calibration on time) and ``readout_random`` (no loss).
   * - R7
     - With toggle handshakes, a ring reset alone flips the request and the
       core loads defaults. A core reset alone can miss the reload of the
       configuration.
     - serious
     - Four-phase handshakes whose ends reset to idle, a synchronized
       ring-in-reset flag that blocks new transfers, and a reload request
       from the core after its reset.
     - Testbench runs ``resets`` and ``ring``: each reset alone, in
       mid-traffic and in each phase of a transfer, with an access in the
       first cycle after it ends.
   * - R8
     - Three reflections at 32 lanes with a period of ten intervals. A
       strobe after 1,000 samples in the first interval of a period leaves
       17 of 24 passes abandoned. Their cells are neither read out nor
       cleared, later updates add to the old sums, and the next record
       mixes two periods. A reflection left out of that interval fails the
       same way.
     - serious
     - Valid and updated bits per reflection and pass decide the first
       update and the readout, not the interval in the period. The bits
       change only when a pass completes.
     - Testbench run ``period_cut``: this case with a period of ten
       intervals, 15 of 20 passes abandoned and both reflections left out
       of the next interval. Runs ``admission`` and ``mixed``.
   * - R9
     - The gain loop measured the peak ahead of the channel-B gain. With
       ``|A|^2 = 4``, ``|B|^2 = 1`` and ``k = 4`` its error stays at 0.6
       whatever the gain, so the gain passes the correct value of 2 after 27
       intervals and runs on to saturation. A model written from the same
       text agrees with the RTL.
     - serious
     - The peak search and both loops use products formed after the
       channel-B gain and before the shift.
     - Testbench run ``imbalance``, in which channel A is exactly twice
       channel B and the gain settles at 2.0 and stays there. Run
       ``calibration``.
   * - R10
     - Configuration is one segment, so changing the Doppler of reflection 1
       also rewrites the start phase of reflection 0. Taking it at the
       boundary puts an E1 reflection 2 ms off in its code, and ignoring it
       means a new start phase can never be loaded.
     - serious
     - A load bit per reflection (``load_phase``). The start phase is taken
       only with that bit set or at the reload after a core reset, and
       otherwise the phase keeps stepping.
     - Testbench run ``mixed``, in which a transfer that changes the Doppler
       of reflection 0 leaves the running E1 reflection stepping. Run
       ``resets`` loads start phases with the load bit.
   * - R11
     - ``ring_rst_n`` falls after the core has seen a configuration request
       but before it takes the data. The update registers return to their
       defaults at once while the ring-in-reset flag is still in its
       synchronizer, so the core takes defaults or a mix of old and default
       bits.
     - serious
     - The data crosses from holding registers without reset, loaded only
       while the handshake is idle, with the request raised one cycle
       later. The core takes the complete held value or nothing.
     - Testbench run ``resets``, with ring resets at three points of
       transfers that are never repeated, whose records must show the
       complete value or none.
   * - R12
     - At 32 lanes with ``rdo_ready`` high, a product unit that takes a lane
       every 8 cycles makes 640 words in 256 cycles, against the 256 that
       the arbiter can move, so records are dropped in every first-update
       pass. The ``20 L`` minimum epoch covered only readout at each
       interval.
     - serious
     - The product unit starts one lane every 20 cycles, so the four
       partitions make at most one word per cycle. ``T = 20 L + 128``
       includes that time, and the ``20 L`` minimum epoch applies to every
       period length.
     - Testbench runs ``workload`` (no record lost with ``rdo_ready`` high)
       and ``readout_random``.
   * - R13
     - A core reset that ends 1,000 samples into a millisecond makes the
       remaining 3,092 samples look like an epoch. They are processed with
       a replica phase meant for sample 0, so every delay is 1,000 quarter
       chips off, and the result opens a period and can steer the
       calibration.
     - minor
     - After a core reset the samples are ignored until the first strobe.
       The first interval, the period count and the phase stepping start at
       the second strobe.
     - Testbench run ``resets``, with a core reset that ends in mid-epoch.
   * - R14
     - The plan takes the cell area 10% over the synthesized area, but its
       width table was worked at 62% without it. At 0.468 mm² a 848 um
       partition sits at 62% x 1.1 = 68.2% after layout.
     - serious
     - The table is worked with the allowance (839 to 876 um for 0.41 to
       0.47 mm²). The floorplan script sizes the outline from the
       synthesized cells, each flip-flop counted as its scan flip-flop, with
       the allowance, the halos and the core margin: 936.0 x 1,872.0 um as
       built.
     - Utilization check on the final layout (61.2% as built); floorplan
       check in CI on the placed layout.
   * - R15
     - Every die in the plan's table beyond the smallest is over the
       requirements' 7 mm² estimate, and the plan did not say so.
     - minor
     - The plan and the README give the die as built, 3,875.0 x 2,421.7 um
       (9.38 mm²), over the estimate because the partition's cells came out
       about 40% larger than estimated (0.581 mm² with scan flip-flops).
     - Floorplan script output; README table of targets.
   * - R16
     - The halo is planned around each SRAM but counted only on the centre
       side, and the two stacked map SRAMs of a column fill 1,600 um with
       no room for a halo between them.
     - minor
     - The outline script counts a halo on both sides of every SRAM, and the
       partition height as built (1,872 um) leaves 303 um beyond the stack.
       The halo is 20 um in the partition and 10 um at the top (plan,
       Floorplan).
     - Floorplan check in CI (macros in the core with their keep-outs).
   * - R17
     - Step 3 of the delay chain has no trim cell, so groups 2 and 3 are
       1.0 ns apart at fast before the group trees, which moved other gaps
       by up to 40 ps on the first routed top.
     - serious
     - No change. As built the trees give groups 2 and 3 a gap of 1.086 ns
       at fast, and the smallest gap is 1.021 ns, between groups 1 and 2,
       whose step has a trim cell. The gap is a target for the supply
       current, taken at the fast corner without timing derates.
     - Stagger check at every corner on the final layout (smallest mean gap
       1.022 ns).
   * - R18
     - The plan gives the same delay cell 0.55 to 0.6 ns at slow in the
       stagger chain and 0.71 ns for the SRAM hold. At 0.71 ns group 3
       would clock 9.04 ns after the latches, past 8.5 ns.
     - serious
     - The figures hold for different loads (the next delay cell, and a
       flip-flop input with its wire). The chain is judged by its routed
       arrivals: the latest group 3 flip-flop clocks 8.029 ns after the
       earliest lockup latch at slow, with the 5% derates.
     - Stagger check at every corner; shift-mode sign-off timing of the
       lockup latches.
   * - R19
     - The plan gives no insertion delay, so group 3's edge measured from
       the port would be about 9.1 ns, not 8.5 ns.
     - minor
     - The edge is measured from the undelayed clock at the lockup latches,
       which reopen 10 ns after it, so the insertion up to the latches
       (2.26 ns at slow) is common and does not count: it delays the
       falling edge as much. From the port the latest group 3 flip-flop
       clocks at 9.80 ns at slow without derates and 10.29 ns with the 5%
       late derate.
     - Stagger check (from the latches); stage summary of the final top
       (from the port).
   * - R20
     - With the 1,700 ring flip-flops group 1 holds about 9,200
       flip-flops (29%, 310 under the limit), and one top chain per group
       makes group 1's top chain 2,100 to 2,600 flip-flops long, not 1,650.
     - minor
     - No change to the chain count. As built the largest group share was
       29.5%, and the top chains of groups 0 to 3 held 620, 3,121, 3,333
       and 360 flip-flops against 1,565 or 1,566 in each partition chain,
       so a load took 3,333 shift cycles (67 us at 50 MHz). The top's units
       were later assigned anew (R23).
     - Stagger check (group shares); scan chain report; scan shift
       simulation through every chain.
   * - R21
     - The band above partition 1 holds about 0.104 mm² of cells at 62%,
       less than the ring's 1,700 flip-flops, so group 1 cannot be the
       flip-flops placed above partition 1.
     - minor
     - A group is defined by the clock its units take in the RTL, and
       placement is free to spread the ring. Shares are measured by clock
       connection.
     - Stagger check (shares by clock pin).
   * - R22
     - Nothing said when ``test_mode`` may change. It switches the ring's
       clock mux between ``ring_clk`` and ``clk``, and a change while either
       is high can cut a pulse.
     - minor
     - The interface and the integration notes let ``test_mode`` change only
       while both clocks are low.
     - Testbench run ``ring``, which enters and leaves test mode with both
       clocks low.
   * - R23
     - As built at b339a10 the groups held 21.2, 28.9, 29.5 and 20.4% of the
       flip-flops, so an ECO of about 160 flip-flops in group 2 breaks the
       30% limit, and the top's chain of group 2 (3,333) made a load twice
       an even split (1,624).
     - major
     - The top's units are assigned to the four group clocks by their
       measured flip-flop counts, with the ring split between two test-mode
       clocks and the scheduler's configuration bank on a clock of its own
       (plan, sections Clocks and modes and Chains). Each group is held to
       27% and each chain to 1,950.
     - Stagger check (shares, 27%); floorplan check (chain length,
       1,950); gate-level shift through all 20 chains; flat timing in
       shift and capture.
   * - R24
     - The plan gave the ports' budgets in functional use only. In shift
       the readout and ring ports lead to or from delayed groups, and the
       reference for each was not stated.
     - major
     - The plan states the reference of each port in capture (``clk``) and
       in shift (the mean clock arrival of the group behind the port, the
       undelayed clock for the scan ports), as the constraints apply it.
     - Sign-off port budgets in capture and shift; flat timing in both
       modes.
   * - R25
     - Transfers between groups share no clock path below the group muxes,
       so the 5% derate on the whole tree comes off their hold slack (about
       0.1 ns at fast, 0.2 ns at slow). The plan listed one wide transfer
       and gave no estimate of the hold cells against the top's own 2%.
     - major
     - The plan lists the wide transfers that stay between groups and keeps
       the others inside one group. Hold is repaired to zero after the tree
       and closed on the routed layout, where the extraction is close to
       sign-off's.
     - Hold-area check on the final top; sign-off hold in every mode at
       both corners.
   * - R26
     - With ``test_mode`` high, ``scan_en`` low and ``scan_stagger`` high
       (a capture or a ring access with the stagger left on), a later group
       clocks up to 4.9 ns after an earlier one at slow, so a transfer or a
       ring bit from an earlier group into a later one is taken from the
       same edge. No timed mode covers this state.
     - major
     - The interface specification and the integration notes allow
       ``scan_stagger`` high only while ``scan_en`` is high, and ring
       access in test mode with ``scan_stagger`` low. The design does not
       enforce it: the stagger select is ``scan_stagger`` alone.
     - Not covered by a run. The RTL testbench also reads the ring in test
       mode with ``scan_stagger`` high, which in zero-delay RTL shows only
       that the group clocks pass edges.
   * - R27
     - The ring's segments in groups 1 and 3 are clocked through a ring mux
       after their group mux, which adds a cell to group 3's latest edge
       (8.03 ns of 8.5 as built at b339a10). "1 ns apart" was not defined.
     - major
     - The gap is defined on the groups' mean clock arrivals at fast. The
       tree builder balances the ring's segments with their group, and the
       stagger check counts them with it.
     - Stagger check at slow, typical and fast.
   * - R28
     - The top's memory BIST engines run in group 0 but drive the BIST
       inputs of the code store (group 2) and the FIFO (group 3), where the
       SRAMs need 0.85 to 1.11 ns of hold at slow.
     - minor
     - No change: the engines stay together with the sample buffers. The
       hold into the SRAMs' BIST pins is repaired and signed off in the
       ``bist`` mode.
     - Sign-off hold in ``bist`` at both corners; hold-area check.
   * - R29
     - With the top's ring on the group 1 and group 3 clocks in test mode,
       ``test_mode`` changing a few nanoseconds after ``clk`` falls can cut
       a pulse of the delayed group 3 clock at its ring mux.
     - minor
     - ``test_mode`` may change only with both clocks low and the group
       clocks settled low: ``scan_stagger`` low, or one shift period after
       the last falling edge of ``clk``.
     - Not covered by a run: the rule is stated for the tester in the
       interface specification and the integration notes.
   * - R30
     - The chain limit of 1,950 had no stated basis, the share had to be
       traced through the ring muxes in test mode, and two rows of the
       assignment table did not add up.
     - minor
     - 1,950 is 1.2 times an even split over 20 chains (1,624). Shares are
       taken in shift mode, through the muxes as they select there. The
       table is the stitched netlist's.
     - Stagger check (shares in shift mode); scan chain report.
   * - R31
     - The clock slew derivation claimed that a 0.35 ns edge would take the
       SRAM clock lead's hold margin, which has no derate in it, and left out
       the muxes and delay cells, which drive like a ``sg13g2_buf_1``.
     - minor
     - The derivation rests on the SRAM's characterized range and the cells'
       tables, and states that muxes and delay cells each drive one nearby
       cell and that the check reads nominal RC.
     - Clock-slew check at every mode and corner; sign-off hold into the
       SRAMs.
   * - R32
     - The lockup latches reopen at the falling edge, so the shift clock's
       high time, not only its period, bounds group 3. No minimum high time
       was given.
     - minor
     - The integration notes ask for a high time of at least 9 ns, against
       group 3's latest edge of about 8.3 ns after the latches at slow.
     - Stagger check (group 3 after the latches at slow).
   * - R33
     - A hold exception on the configuration word (core register in group 1
       into the bank in group 3) is unsafe in capture, where
       ``scan_stagger`` is low, both groups clock as in functional use and
       ATPG loads arbitrary state, so no handshake holds. Kept in capture,
       the transfer needs every hold cell that functional use needs. Moving
       the whole pipeline into one group puts 8,869 flip-flops in it (27% is
       8,770) and makes a 2,607-bit chain.
     - serious
     - No exception in capture or shift. An exception in func and bist
       saves cells only if capture's check goes too, which is allowed only
       with the bank's load gated off in test mode as case analysis and its
       coverage loss recorded. The hold cells are otherwise taken from their
       cause.
     - Sign-off hold in capture at fast. Hold cells by path class before
       and after (``make hold-cell-classes``).
   * - R34
     - A faster top tree shortens each SRAM's clock lead (0.674 to 0.962 ns
       at slow at the top and 0.464 to 0.878 ns in the partition in release
       1.1) by the same amount, and the SRAM inputs need 0.85 to 1.11 ns of
       hold at slow. About 505 functional SRAM inputs at one delay cell each
       is 1.1% of the top's cell area.
     - serious
     - Each SRAM's lead is recorded before and after and stays at least at
       its release 1.1 value. Where moving the SRAM's clock up the tree
       stops at the slew limit, the SRAM takes its clock through a buffer of
       its own from a higher net of the same polarity.
     - SRAM lead table of each release (final summary of each level).
       Sign-off hold in every mode; hold-cell check.
   * - R35
     - Fill exists only in the GDS, after the routed repair. Reaching
       +0.020 ns of hold with the fill bound by repair alone means repairing
       the top to about +0.07 ns, and the hold-cell share has moved between
       2.46% and 1.42% on repair settings alone.
     - serious
     - The margin for fill comes from the tree and from named paths
       repaired against the filled extraction. The 2% of the requirements is
       a bound in every build; 1.5% is the aim. The share is recorded after
       each step.
     - Hold-cell check (2%) in every build; hold cells by path class;
       share per step in the run records.
   * - R36
     - The hold and stagger targets with fill were only reported: the
       hand-off's comparison fails only below zero and passed the release
       1.1 top at +0.0004 ns.
     - serious
     - The flat timing check fails below +0.020 ns of hold on the fill
       bound, and the stagger and clock-slew checks fail their limits on it.
       Each was shown failing on the release 1.1 build.
     - ``make check-flat-timing``, ``check-stagger`` and
       ``check-clock-slew``, with their failing run on release 1.1.
   * - R37
     - A long clock trunk is wire-dominated: the ring clock's trunk (one
       ``sg13g2_buf_16`` into 286 fF) read 0.180 ns at nominal capacitance,
       about 0.20 ns at 1.12 times and about 0.22 ns with fill. A stronger
       driver cannot fix it.
     - serious
     - Tree cells are sized from a lower slew at placement (0.15 ns in the
       partition, 0.135 ns at the top), and long trunk nets are read by the
       clock-slew check with fill.
     - Clock-slew check with the fill bound, every clock pin.
