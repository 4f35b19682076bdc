Status handshake at slow ring clocks
====================================

Release 1.4 kept the status snapshot's copy clear of the core's reloads at
the 50 ns ``ring_clk`` of the testbench, but not at slower ring clocks, which
the integration notes allow (20 MHz at most). The snapshot module, which the
top's ring and every partition's ring share, is mended at commit 0433b5a,
and both levels are laid out again (``runs/release-1.5.rst``).

The case
--------

A core reset drops the status handshake's acknowledge. Where the ring's
synchronizer had already passed the acknowledge on when ``rst_n`` fell, the
ring copies the holding register at its next edge. Its two-stage chain
that sees core resets is cleared straight from the reset pin, but the flag
that allows a copy is a ring-clock register, so it still stood at that
first edge. Out of reset, the core end still saw the same request, took it
again and reloaded its holding register about 95 ns after the fall of a
minimum reset (8 ``clk`` cycles, then its synchronizers). At a ``ring_clk``
period longer than that, some point of the ring cycle puts the reload on
the copy edge, and the copy flip-flops (161 at the top, 56 in each
partition) sample a bus that changes at their clock edge.

The mend
--------

The core end of the snapshot keeps a flag that its reset clears and that
is set while the end is idle, the ring is out of reset and no request is
seen. The holding register's clock gate opens on ``take`` and that flag,
so a request that was already up when the core came out of reset is
acknowledged without a load. The core loads once per request, and the
ring's copy of a transfer follows that transfer's load by the
acknowledge's synchronizer at any ``ring_clk`` rate. The ring still copies,
at its next edge, a transfer whose acknowledge had passed its synchronizer
before the reset fell; the holding register then holds that transfer's
value, loaded before the reset. One flip-flop and one gate per snapshot.

The test
--------

A new bench command, ``RING_PERIOD``, runs ``ring_clk`` at another period
(commit 98a56e5). The resets run keeps its 256 minimum core resets at 50 ns
and adds 120 at each of 100 and 200 ns: each falls at one of 20 points of a
``ring_clk`` cycle after a gap of 16 to 21 ``ring_clk`` cycles, which steps
it through the six cycles of one status handshake. Each lasts exactly 8
``clk`` periods. The bench's watch on the clock gates fails a load of a
holding register from the ring edge that sampled the acknowledge until one
``clk`` period after the copy, at the top and in each partition. The run
grows from 242,886 to 339,696 ``clk`` cycles.

On the RTL of release 1.4 with this bench (commit 98a56e5):

- The four-state simulator, with the bench's error limit lifted for the
  count, found 12 resets that each put a load inside that window in all
  five snapshots at once (60 errors): 3 at 100 ns, where the load came
  5.341, 5.563 and 7.079 ns after a copy edge, and 9 at 200 ns, where it
  came 9.893 to 97.867 ns before a copy edge, after the ring had sampled
  the acknowledge. With the bench's limit of 30 errors the run stops at
  the sixth.
- The sign-off command's bench (``make bench``) failed the resets run at
  the partition and at the top, first error
  ``status snapshot of the partition 0: hold loads 5.341 ns after a copy edge``
  at cycle 242,354; every other run passed.

On the mended RTL (commit 0433b5a) all twelve runs pass in the four-state
simulator, and ``make bench`` passes at both levels (bench 35 s at the
partition and 40 s at the top on this machine, beside a layout run).

The layouts
-----------

Both levels were laid out from synthesis. On the first partition layout the
sign-off command's electrical check failed ``port_buffers`` on ``rst_n``
and ``ring_rst_n``: the repairs after the placer's port buffering had
rebuffered the reset nets and left their synchronizer flip-flops, and the
snapshot's reset chain, on the ports (``test_mode`` also had five loads).
Every other check of that whole run passed. The step before global routing
that buffered ``scan_en`` alone now buffers each input port but ``clk``
and ``ring_clk`` whose net no longer leads to exactly one buffer (commit
15779c0); on the new layout it put buffers on ``ring_rst_n``, ``rst_n``,
``scan_en`` and ``test_mode``. The top took that partition from its clock
tree on, where the partition's timing views enter its flow; its placement
is that of 0433b5a.

.. list-table:: Flow's final report of each layout (working builds)
   :header-rows: 1

   * - Layout
     - Partition
     - Top
   * - 0433b5a
     - setup +0.867 ns, hold +0.110 ns, hold cells 0.21%, 30,964 cells
     - setup 0.000 ns, hold +0.071 ns, hold cells 1.87%, 35,733 cells
   * - 15779c0
     - setup +0.882 ns, hold +0.109 ns, hold cells 0.22%, 30,955 cells
     - setup 0.000 ns, hold +0.066 ns, hold cells 1.90%, 35,695 cells

The sign-off and project checks of 15779c0 are in ``runs/release-1.5.rst``.
