Closure with margin
===================

Both levels signed off at b339a10, but with little room in four places: two
stagger groups held 28.9 and 29.5% of the flip-flops against the 30% limit,
the top's chains of groups 1 and 2 held 3,121 and 3,333 flip-flops, no
constraint limited the slew on clock paths, and the top met its mutant bar
with no margin where one proof did not finish. These runs close each with
room, from the RTL change to the whole sign-off runs of commit bae62a1.

Stagger groups and chains
-------------------------

The top's units were assigned anew to the four group clocks from the
flip-flop counts of the stitched netlist (plan, section Chains). The ring's
ring-side registers (about 1,810) and the scheduler with its configuration
bank (1,936) could not share a group with the 155 distribution and readout
registers that each group keeps, so the ring got a second test-mode clock
and the configuration bank a clock input of its own.

The first assignment kept the whole core side of the ring in group 3, away
from its ring side in groups 1 and 2. Its hold cells came to 2.39% of the
top's area, over the 2% target. The paths that took them were the wide
register-to-register transfers across groups: 914 hold cells between the
configuration holding and core registers, 268 on the status snapshot and 280
on the E1 word. Two registers in different groups share no clock path below
the group muxes, so the 5% derate on about 1.1 ns of tree at fast comes off
their hold, about 0.1 ns. The second assignment keeps each transfer's core
end in the group of its ring side and leaves one wide transfer between
groups, the configuration word from the ring's core register into the bank.

That alone did not bring the hold cells down (2.46%). The top repaired hold
to 0.03 ns after the tree on estimated wires; the routed repair then still
found misses and added 642 cells. Repairing to zero after the tree, and
closing hold on the routed layout with its 0.02 ns margin, gave 1.42 to
1.96% over the builds that followed, where the routed layout's own repair
adds what it needs.

.. list-table:: Trial builds on the working tree before 0d7b8ca (top)
   :header-rows: 1

   * - Build
     - Top chains
     - Hold cells, top
     - Group 3 after the latches, slow
     - Smallest mean gap, fast
   * - First assignment
     - 1,860, 1,892, 1,883, 1,799
     - 2.39%
     - 8.320 ns
     - 1.035 ns
   * - Second assignment
     - 1,860, 1,834, 1,878, 1,862
     - 2.46%
     - 8.291 ns
     - 1.040 ns
   * - Hold repaired to zero after the tree
     - same
     - 1.42%
     - 8.225 ns
     - 1.052 ns
   * - With the clock slew fixes below (layout of 0d7b8ca)
     - same
     - 1.96%
     - 8.464 ns
     - 1.046 ns

Two further misses showed on the way:

- The flat timing failed hold from ``scan_in[4]`` to ``scan_in[15]`` into
  their lockup latches, by up to 0.131 ns at slow in shift. The ports count
  from the mean clock arrival, which in the flat analysis takes in the
  partitions' flip-flops, about 0.3 ns before the top's latches; the top's
  own analysis, with the partitions as timing views, passed. Each latch now
  takes its scan input through a ``sg13g2_dlygate4sd2_1``.
- The partition's stamps did not hold the constraint files that the stages
  source, so after the clock slew line was added the partition's timing
  views and final SDC stayed those of an earlier run while the layout did
  not change, and the top was built against them. Every stage's stamp now
  holds the level's constraint files (commit 2456a92).

Clock slew
----------

Every mode now sets ``set_max_transition -clock_path 0.20`` (plan, section
Clock slew), and ``make check-clock-slew`` reads the slew of every pin of the
clock network at slow and fast in all four modes, the partition alone and the
top flat. On the layout of b339a10 the worst pins were 0.167 ns (partition)
and 0.180 ns (top) at slow. On the first layouts with the limit it missed by
a few picoseconds:

- In the partition the SRAM clock lead had moved the clock pins of two
  SRAMs onto an upper tree net with long wires (0.202 ns at slow). The lead
  no longer moves an SRAM onto a net whose slew would pass 0.18 ns at
  placement, so those SRAMs keep a shorter lead (0.46 to 0.88 ns against
  0.95) and the hold repair covers their inputs. Partition setup stayed
  positive (0.721 ns).
- At the top, seven pins behind one ``sg13g2_buf_2`` of group 3's tree were
  at 0.203 ns. After the tree, a tree cell whose net ends slower than
  0.17 ns at placement now takes the next size (four cells at the top, two
  in the partition).

Mutants
-------

The interface specification now states when each SRAM port is enabled and
when a code line shifts, and the bench checks both at the pins through its
own SRAM shells and clock gate model. The top's survivors 15 and 30 (extra
SRAM reads) and 26 (idle code-line shifts) are caught; survivor 5 (the buffer
reader's ``wait_start`` without reset) changes no port, since the partition
takes ``pass_start`` only with ``str_valid``, and the proof finds it
equivalent when it finishes.

.. list-table:: Mutants caught (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Level
     - Before (b339a10)
     - After (mutants alone, bench of bae62a1)
   * - Top, all modules
     - 26, 27 with the proof
     - 29, 30 with the proof
   * - Top, control logic
     - 16
     - 16
   * - Partition, all modules
     - 27
     - 28
   * - Partition, control logic
     - 15
     - 15

The partition's mutants now run in CI. The bench's instructions fell by 5.5
to 7.5% with the simpler clock gate model, which leaves the runs at about
41 to 42 s on an idle machine, still over the 40 s aim.

Results
-------

Both levels were then built from a clean checkout of bae62a1 (layout
identical to 0d7b8ca) and signed off there (``runs/release-1.0.rst``).

.. list-table:: Before (b339a10) and after (bae62a1)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Group shares
     - 21.2, 28.9, 29.5, 20.4%
     - 25.0, 24.9, 25.0, 25.0%
   * - Top chains (partition chains 1,565 or 1,566)
     - 620, 3,121, 3,333, 360
     - 1,860, 1,834, 1,878, 1,862
   * - Group 3 after the latches at slow; from the port; smallest mean gap
       at fast
     - 8.029 ns; 10.29 ns; 1.022 ns
     - 8.464 ns; 10.813 ns; 1.046 ns
   * - Clock slew, worst at slow and fast, every mode (partition; top flat)
     - 0.167 and 0.082 ns; 0.180 and 0.120 ns (no limit)
     - 0.170 and 0.074 ns; 0.184 and 0.083 ns (limit 0.2 ns)
   * - Setup at sign-off (partition; top)
     - +0.608 ns; 0.000 ns (borrowing latches)
     - +0.680 ns; 0.000 ns (borrowing latches)
   * - Hold at sign-off (partition; top)
     - +0.062 ns; +0.044 ns
     - +0.075 ns; +0.042 ns
   * - Hold cells (partition; top; design)
     - 0.58%; 1.47%; 0.78%
     - 0.48%; 1.96%; 0.81%
   * - Static IR at 1.25 times the load (func, capture, bist, shift)
     - 0.89, 1.43, 1.38, 1.56%
     - 0.86, 1.45, 1.36, 1.58%
   * - Partition utilization, final
     - 61.2%
     - 60.4%
   * - Die area (partition; top), goals 1,761,000 and 9,430,000 um²
     - 1,752,192; 9,384,262 um²
     - 1,752,192; 9,384,262 um²

The clock-slew figures of b339a10 are from the first runs of the check on
that layout; the others are from ``runs/sign-off.rst`` and the project
checks of that layout.
