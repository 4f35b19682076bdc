Admission on its limit
======================

No run of the testbench of release 1.5 put an epoch within 16 samples of an
admission limit, so the scheduler's thresholds were checked only from afar.
A scheduler that admitted three reflections from N = 1,586 instead of
1,588 (28 lanes) passed every run. The RTL is unchanged; the admission run
now takes two epochs on the limit (commit fb9fd59).

The limit
---------

The interface specification (section Intervals and admission) admits
enabled reflections in index order while ``R P (N + 30) + T <= 31 N``. At
28 lanes ``P`` = 10 and ``T`` = 688, so three reflections need
``30 (N + 30) + 688 <= 31 N``, that is ``N >= 1,588``, where both sides are
49,228 cycles. One and two reflections need only the minimum epoch of
``20 L`` = 560 samples, and four never fit (``31 - 4 P < 0``). The
scheduler computes each threshold as the ceiling of
``(30 R P + T) / (31 - R P)``, raised to ``20 L``. With its rounding term
``+ divisor - 1`` written ``- divisor - 1``, the threshold for three
reflections (divisor 1) drops to 1,586, and those for one and two stay at
560.

The test
--------

The admission run keeps its five intervals and their reads, and then
enables all four reflections again, with the calibration loops off, for
two more intervals: N = 1,588, where reflections 0 to 2 are admitted and
3 is left out, and N = 1,587, one sample shorter, where 0 and 1 are
admitted and 2 and 3 are left out. ``epoch_samples``, ``admitted``,
``left_out_count2``, ``left_out_count3`` and ``interval_count`` are read
in each of them, and the records of reflection 0's period (intervals 4 to
6) leave during the second. The run grows from 128,604 to 245,970 ``clk``
cycles and from 1,920 to 2,944 records.

The loops are off in those two intervals because, at the limit, the peak
compare of a full interval can end after the next strobe, and the model
does not predict a loop update then (it refuses the run). The reflections
admitted in each interval are asserted in the model (``Run.claim``): at 32
lanes, where the limit of three is 640 = ``20 L`` and one sample less
admits nothing, the generator refuses the run with "interval 7 does not
admit reflections 0 and 1 alone one sample short of it". A model unit test,
``test_admission_lanes_28``, pins the model's admission at 28 lanes to the
formula (three at 1,588, two at 1,587, two at 560, none at 559); it fails
on a model that admits one sample early.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Run
     - Commit
     - Result
   * - Admission run, four-state simulator, RTL
     - fb9fd59
     - BENCH PASS, 251,822 cycles, 2,944 records matched, 6 ring checks
   * - The same with line 94 of the scheduler changed to ``- divisor - 1``
     - fb9fd59 with the change
     - BENCH FAIL: "ring check 6: 3 of 566 bits wrong, first at bit 38",
       the status read of interval 7; every record matched
   * - The sign-off command's bench (Verilator), top, with the same change
     - fb9fd59 with the change
     - bench FAIL, ``run/test=admission`` alone, the same error
   * - The sign-off command's bench at both levels, RTL (``make bench``)
     - fb9fd59
     - PASS, 16 of 16 items at the top, 8 of 8 in the partition
   * - The sign-off command's gatesim, top, on the synthesized and final
       netlists of the build of fb9fd59 (final netlist byte-identical to
       release 1.5's, sha256 5a088e0f8b53)
     - fb9fd59
     - PASS, 24 of 24 items
   * - CI rehearsal on a clean clone with an empty HOME
     - fb9fd59
     - "CI: 12 passed, 0 failed" in 25 min; mutants top 30 of 30 (control
       16 of 20), partition 28 of 30 (15 of 20), the survivors of 1.5;
       coverage top 98.38% of lines and 96.56% of branches, partition
       98.97% and 97.46%

The RTL bench's time at the top was 45.6 s in the CI rehearsal, beside
that rehearsal's layout and a gate-level run of the sign-off command,
52.3 s in a ``make bench`` beside a layout build and a second bench, and
54.3 s in a second CI rehearsal (clean clone of 3661bc4, documents only
after fb9fd59: "CI: 12 passed, 0 failed" in 22 min) beside its own layout
alone, against the aim of 40 s; the partition's was 15.7, 16.0 and
18.3 s. At 96fa515 it was 29.9 s and 46.3 s at the top in two CI
rehearsals.

Not done
--------

- The minimum epoch is still checked from afar: the runs admit one or two
  reflections at N = 576 and above, and admit none at 16, 112 and 200
  (model of fb9fd59, every interval of every run); none runs at 559 or
  560.
- At the limit of three reflections the model does not predict the
  calibration loop's update, so no run checks a loop update after an
  interval on the limit.
