Port hold against the flat mean
===============================

The first layout of the top with the new supply grid and the calibration
and E1 fixes routed clean and met hold in the router's own timing
(+0.071 ns), but the project's flat timing check failed it:

.. code-block:: text

   FAIL ddmp_top capture slow: hold WNS -0.0407 ns, TNS -0.041 ns (paths in capture_slow.rpt)
   FAIL ddmp_top capture fast: hold WNS -0.0379 ns, TNS -0.038 ns (paths in capture_fast.rpt)
   FAIL ddmp_top with fill func fast: hold WNS -0.0177 ns, under 0.020 ns, TNS -0.106 ns (paths in func_fast.rpt)
   FAIL ddmp_top with fill capture slow: hold WNS -0.0815 ns, under 0.020 ns, TNS -0.082 ns (paths in capture_slow.rpt)
   FAIL ddmp_top with fill capture fast: hold WNS -0.0553 ns, under 0.020 ns, TNS -0.130 ns (paths in capture_fast.rpt)
   FAIL ddmp_top with fill shift fast: hold WNS -0.0289 ns, under 0.020 ns, TNS -0.307 ns (paths in shift_fast.rpt)

Every failing end was behind an input port: ``scan_en`` into
``u_ring.config_holding[170]`` (SCE) in capture, the sample input
registers ``u_stream.u_capture.in_sample[3]`` and ``[7]``, and the lockup
latches behind ``scan_in``.

Cause
-----

The ports count from the mean clock arrival of their clock's registers.
The router's repair reads the top with the partitions as macros, so its
mean is that of the top's 7,456 flip-flops; sign-off and the flat check
read the layout flat and count the partitions' 25,064 as well. On this
layout, in capture with fill, the two means were (midway between early and
late):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flat mean
     - Top's flip-flops alone
     - Difference
   * - slow
     - 3.036 ns
     - 3.238 ns
     - 0.202 ns
   * - fast
     - 1.275 ns
     - 1.362 ns
     - 0.087 ns

So the repair read every input path that much later than sign-off does,
and the 0.1 ns of hold uncertainty that the flow gives the port registers
no longer covered it. ``config_holding[170]`` takes ``scan_en`` through
two inverters only, while its clock comes late off the ring's clock gate
(2.956 ns at slow), and ``scan_en`` had no uncertainty at all, since it
reaches every flip-flop. With fill, the flat check found 1 ``scan_en`` end
below 0 (17 below 0.1 ns at fast), 3 of the 10 sample registers and 7 of
the 20 lockup latches.

Trials
------

Each trial is a new layout of the top from the same RTL and grid, checked
with the flat timing check with and without fill (limits 0 and
+0.020 ns of hold).

.. list-table::
   :header-rows: 1
   :widths: 46 30 12

   * - Repair's port constraints
     - Flat check
     - Hold cells
   * - 0.1 ns of hold uncertainty on every port register (as in release
       1.2)
     - fails: ``scan_en`` -0.041 ns at slow (-0.081 ns with fill), sample
       and scan inputs down to -0.029 ns with fill
     - 1.83%
   * - 0.2 ns on every port register, ``scan_en`` launched 0.15 ns earlier
       in capture
     - not run
     - 3.28%
   * - 0.2 ns on the sample and scan inputs' registers, 0.1 ns on the
       others, ``scan_en`` 0.15 ns earlier
     - fails with fill: readout output registers +0.003 ns in shift at
       fast, from ``rdo_ready``
     - 1.82%
   * - As above with ``rdo_ready`` among the 0.2 ns inputs (commit
       dc77bb7)
     - passes with and without fill; one clock pin 0.2027 ns with fill
       (limit 0.2 ns)
     - 1.85%
   * - As above, tree cells sized from 0.125 ns instead of 0.135 ns
     - fails: readout output registers -0.005 ns in shift at fast
       (-0.039 ns with fill)
     - 1.55%
   * - 0.1 ns on every port register, ports counting from a mean that
       takes in each partition's flip-flops at its clock pin plus their
       mean latency from it (written with the partition's views)
     - fails: ``scan_en`` -0.036 ns at slow without fill, setup -0.069 ns
       at slow with fill
     - 1.36%

The last trial went for the cause, but the repair can only take one of
the top's own flip-flops as a port's reference, while sign-off takes one
of the partitions'; no flip-flop of the top lies near the flat mean at
both corners at once, and the repair padded less than before. It was
dropped.

What was kept
-------------

The layout of dc77bb7: 0.2 ns of hold uncertainty on the registers behind
``smp_*``, ``rdo_ready`` and ``scan_in*``, 0.1 ns on those behind the ring
ports, and ``scan_en`` launched 0.15 ns earlier in the repair's capture
mode (``flow/ddmp_top/config.mk``, ``flow/timing_modes.tcl``). Its one clock
pin over 0.2 ns with fill, a ``sg13g2_buf_8`` driving 0.11 pF of tree wire
(0.16 ns without fill), is met by keeping the top's fill 2.5 um off the
clock wires on their own layer and 1.5 um on the layers beside them,
instead of 1.5 and 1 um; the layout does not change. The release build's
figures are in ``runs/release-1.3.rst``.
