Runs
====

One line per run that decided something. Timing is at the slow corner with 5%
OCV derates and 0.23 ns setup uncertainty; placed figures use ideal clocks.
Area is standard-cell area without macros. A dash means the stage was not
reached or the figure was not measured.

.. list-table::
   :header-rows: 1
   :widths: 20 9 12 10 10 8 9 7 15

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - Trial synthesis, partition at 26 to 32 lanes (``trial-synthesis``)
     - 236b5a2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 475,301 to 518,113
   * - Partition, 32 lanes (``placed``)
     - 236b5a2
     - placement
     - +0.552
     - 0
     - -
     - -
     - -
     - 637,656
   * - Top, 32 lanes (``placed``)
     - 236b5a2
     - placement
     - +0.561
     - 0
     - -
     - -
     - -
     - -
   * - Partition, 28 lanes (``placed``)
     - 10df444
     - placement
     - +0.402
     - 0
     - -
     - -
     - -
     - 610,965
   * - Top, 28 lanes (``placed``)
     - 10df444
     - placement
     - +0.561
     - 0
     - -
     - -
     - -
     - 661,768
   * - Partition, whole sign-off (``signoff-ddmp_part``)
     - 40cdde6
     - GDS, sign-off
     - +0.629
     - 0
     - +0.0001
     - -
     - 0
     - -
   * - Top, clock tree before the timing modes (``first-full-pass``)
     - e898a10
     - clock tree
     - -1.153
     - -1,382.2
     - +0.100
     - -
     - -
     - 740,511
   * - Partition, first full pass (``first-full-pass``)
     - ea2c776
     - GDS, sign-off
     - +0.646
     - 0
     - +0.049
     - 0
     - 0
     - 634,614
   * - Top, first full pass (``first-full-pass``)
     - ea2c776
     - GDS, sign-off
     - -0.036
     - -0.208
     - +0.093
     - 0
     - 0
     - 730,252
   * - Top, whole run with DRC (``first-full-pass``)
     - 618a93a
     - GDS, sign-off
     - -0.036
     - -0.208
     - +0.018
     - 0
     - 0
     - 730,252
   * - Top, feeds and routed repair (``layout-closure``)
     - 878af6b
     - GDS, sign-off in part
     - 0.000 (latch)
     - 0
     - +0.050
     - 0
     - 0
     - 723,145
   * - Partition, wider outline (``layout-closure``)
     - 07774bd
     - GDS, sign-off PASS
     - +0.608
     - 0
     - +0.062
     - 0
     - 0
     - 635,368
   * - Top, wider partitions (``layout-closure``)
     - 07774bd
     - GDS, sign-off in part
     - 0.000 (latch)
     - 0
     - +0.044
     - 0
     - 0
     - 724,216
   * - Partition, whole run (``sign-off``)
     - b339a10
     - GDS, sign-off PASS
     - +0.608
     - 0
     - +0.062
     - 0
     - 0
     - 635,368
   * - Top, whole run (``sign-off``)
     - b339a10
     - GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.044
     - 0
     - 0
     - 724,216
   * - Partition, 10 um SRAM halos (``halo-trial``)
     - 32372f3
     - global route
     - +0.504
     - 0
     - +0.101
     - 0
     - -
     - 646,238
   * - Top, stagger groups assigned anew, trial builds (``closure-margin``)
     - before 0d7b8ca
     - GDS, project checks
     - 0.000 (latch)
     - 0
     - +0.024 to +0.061 (flow)
     - 0
     - 0
     - 711,149 to 727,028
   * - Both levels, clock slew fixes (``closure-margin``)
     - 0d7b8ca
     - GDS, project checks
     - +0.721, 0.000 (latch)
     - 0
     - +0.074, +0.057 (flow)
     - 0
     - 0
     - 626,550, 721,416
   * - Partition, whole run (``release-1.0``)
     - bae62a1
     - GDS, sign-off PASS
     - +0.680
     - 0
     - +0.075
     - 0
     - 0
     - 626,550
   * - Top, whole run (``release-1.0``)
     - bae62a1
     - GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.042
     - 0
     - 0
     - 721,416
   * - Partition, whole run with fill (``release-1.1``)
     - ca6f8bb (run at 459c44d)
     - filled GDS, sign-off PASS
     - +0.680
     - 0
     - +0.075
     - 0
     - 0
     - 626,550
   * - Top, whole run with fill (``release-1.1``)
     - ca6f8bb
     - filled GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.040
     - 0
     - 0
     - 721,416

   * - Partition, whole run, cut resistance of the LEF (``fill-margin``)
     - 17776ed
     - filled GDS, sign-off PASS
     - +1.066
     - 0
     - +0.105
     - 0
     - 0
     - 629,809
   * - Top, whole run, cut resistance of the LEF (``fill-margin``)
     - 17776ed
     - filled GDS, sign-off PASS; project IR check fails
     - 0.000 (latch)
     - 0
     - +0.052
     - 0
     - 0
     - 722,942
   * - Top, whole run at 57e88cc (``release-1.2``)
     - 57e88cc
     - filled GDS, stopped: antenna check fails on 2 nets
     - -
     - -
     - -
     - 0
     - -
     - 720,729
   * - Partition, whole run (``release-1.2``)
     - e2c9367
     - filled GDS, sign-off PASS
     - +1.066
     - 0
     - +0.105
     - 0
     - 0
     - 629,809
   * - Top, whole run (``release-1.2``)
     - e2c9367
     - filled GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.047
     - 0
     - 0
     - 720,729
   * - Top, grid regenerated on the database of e2c9367 after the tree,
       seven grid and tap trials, shift drop at the placement estimate
       (``supply-edges``)
     - e2c9367
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - Top, new taps and edge lines, calibration and E1 fixes
       (``supply-edges``, ``port-hold``)
     - 6de1a8b
     - filled GDS; flat hold -0.041 ns (-0.081 ns with fill)
     - 0.000 (latch)
     - 0
     - +0.071
     - 0
     - 0
     - 721,861
   * - Top, 0.2 ns hold uncertainty on every port register (``port-hold``)
     - -
     - filled GDS; hold cells 3.28%
     - 0.000 (latch)
     - 0
     - +0.060
     - 0
     - 0
     - 733,453
   * - Top, 0.2 ns on the sample and scan inputs (``port-hold``)
     - -
     - filled GDS; flat hold with fill +0.003 ns
     - 0.000 (latch)
     - 0
     - +0.070
     - 0
     - 0
     - 721,892
   * - Top, readout input added (``port-hold``)
     - dc77bb7
     - filled GDS; one clock pin 0.2027 ns with fill
     - 0.000 (latch)
     - 0
     - +0.069
     - 0
     - 0
     - 722,411
   * - Top, tree cells sized from 0.125 ns (``port-hold``)
     - 7137783
     - filled GDS; flat hold -0.005 ns (-0.039 ns with fill)
     - 0.000 (latch)
     - 0
     - +0.027
     - 0
     - 0
     - 721,532
   * - Top, ports counting from the partitions' flip-flops too
       (``port-hold``)
     - -
     - filled GDS; flat hold -0.036 ns, setup -0.069 ns with fill
     - 0.000 (latch)
     - 0
     - +0.016
     - 0
     - 0
     - 721,320
   * - Partition, whole run (``release-1.3``)
     - c9b47bd
     - filled GDS, sign-off PASS
     - +1.066
     - 0
     - +0.105
     - 0
     - 0
     - 629,809
   * - Top, whole run (``release-1.3``)
     - c9b47bd
     - filled GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.064
     - 0
     - 0
     - 722,411

   * - Top, status handshake mended, flow of 1.3 (``status-handshake``)
     - b1f53f5
     - filled GDS; routed repair's rounds undone
     - 0.000 (latch)
     - 0
     - -0.183
     - 0
     - 0
     - 712,903
   * - Top, ``rdo_ready`` at 0.15 ns of hold uncertainty (``status-handshake``)
     - b1f53f5 and trial settings
     - filled GDS; setup -0.268 ns with fill at a lockup latch's chain
     - 0.000 (latch)
     - 0
     - +0.017
     - 0
     - 0
     - 721,543
   * - Partition, whole run (``status-handshake``)
     - 05c25bf
     - filled GDS, sign-off PASS
     - +0.857
     - 0
     - +0.103
     - 0
     - 0
     - 637,303
   * - Top, lockup latches buffered (``status-handshake``)
     - 3ae9040
     - filled GDS; clock slew 0.2092 ns at one pin
     - 0.000 (latch)
     - 0
     - +0.021
     - 0
     - 0
     - 721,112
   * - Partition, whole run (``release-1.4``)
     - 133b239
     - filled GDS, sign-off PASS
     - +0.857
     - 0
     - +0.103
     - 0
     - 0
     - 637,303
   * - Top, routed clock repeater, whole run (``release-1.4``)
     - 133b239
     - filled GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.027
     - 0
     - 0
     - 721,157
   * - Partition, load flag in the snapshot, whole run (``status-slow-ring``)
     - 0433b5a
     - filled GDS; electrical fails at the reset ports
     - +0.845
     - 0
     - +0.100
     - 0
     - 0
     - 633,786
   * - Partition, input port buffers, whole run (``release-1.5``)
     - 96fa515
     - filled GDS, sign-off PASS
     - +0.870
     - 0
     - +0.100
     - 0
     - 0
     - 633,897
   * - Top, whole run (``release-1.5``)
     - 96fa515
     - filled GDS, sign-off PASS
     - 0.000 (latch)
     - 0
     - +0.046
     - 0
     - 0
     - 721,393

The sign-off figures of the whole runs are in ``runs/signoff.csv``, written
by ``signoff run --record``. ``admission-limit`` records testbench runs
alone, with no new layout.
