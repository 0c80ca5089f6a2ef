Ends of the resampler's fixed delay
===================================

The specification derives the legal ``rs_delay`` of 5 to 15 from the resampler as built (Fixed-delay mode), but
only 11 had been simulated, so it advised 10 to 12. This record runs every fixed-delay resampled path at 5 and 15,
at 10, 11 and 12 between them, and at 3, 4, 16 and 17 outside, on the RTL at ``ba957d9``. The RTL was not
changed.

A delay can now be chosen for a run. The bench takes ``+rs_delay=N`` in place of the delay of 11 that it gives
every resampler channel, and ``+rs_fraction=N`` in place of the zero fraction of its on-grid resampled carriers in
test=workload, resets, latency, hyperframe and delays. Without them the sign-off runs are as before. All eleven
logs of ``signoff run signoff/sbr_top.toml --only design,bench -j 2`` match those of ``9f71140`` line for line, but
for paths and run times, and the simulation time of the eleven runs is 30.8 s against 33.9 s before (bar 40 s). A
fraction of one half makes every output depend on all four taps, so a tap written late or overwritten early changes
the sample at CPRI, where the bench checks it exactly. At a zero fraction only x[k] reaches the output.

The write latency probe (``tests/write_latency.sv``) now follows each entry of the four input rings. At every
fixed-delay lookup it checks that the taps hold x[k-1] to x[k+2], and it times the read after the write of x[k+2]
(write side) and before the write of x[k+15] over x[k-1] (overwrite side). It also times the read against the
releases of those two frames. A lookup is judged once its ring holds 16 consecutive samples of a running stream
and the count has run 64 samples without a jump or a pause, which leaves out set-up and resets.
``tests/rs_delay_ends.py`` builds the bench with the probe and runs test=workload, delays, resets, latency,
hyperframe, resampler_grid and trim at each delay, two at a time. It judges each side as simulated, and again at
the bound, with the ring write moved to the end of its derived window (14.7 to 26.8 ns after release, which holds
a late synchronizer and 3 stall cycles per frame pair) and, on the overwrite side, with the read one core cycle
later for a late count synchronizer. A delay passes when every run passes, no judged lookup reads a wrong tap and
all four margins are positive::

    python3 tests/rs_delay_ends.py 5 10 11 12 15
    rs_delay 5: PASS, write side 5.6 ns simulated (channel 0 test=hyperframe), write side 2.3 ns at the bound
      (channel 0 test=workload), overwrite side 88.5 ns simulated (channel 3 test=trim), overwrite side 83.9 ns at
      the bound (channel 3 test=delays)
    rs_delay 15: PASS, write side 87.5 ns simulated (channel 0 test=hyperframe), write side 83.6 ns at the bound
      (channel 0 test=workload), overwrite side 6.6 ns simulated (channel 3 test=trim), overwrite side 2.5 ns at
      the bound (channel 3 test=delays)
    PASS: rs_delay 5, 10, 11, 12, 15

    python3 tests/rs_delay_ends.py 4 16 3 17 --no-build
    rs_delay 4 test=hyperframe: BENCH FAIL
      MISS rs_delay 4: write side -5.9 ns at the bound on channel 0, test=workload
      MISS rs_delay 4: test=hyperframe channel 0: 442 lookups with a wrong tap
      MISS rs_delay 16: overwrite side -5.6 ns at the bound on channel 3, test=workload
      MISS rs_delay 16: test=trim channel 3: 18 lookups with a wrong tap
    FAIL: rs_delay 4, 16, 3, 17; passed none

The smallest simulated write side is on channel 0 in test=hyperframe, where the first channel read takes stream 5
of link 0, the last one written (ring writes 22.0 to 23.5 ns after release). The smallest simulated overwrite
side is on channel 3 in test=trim, the last channel read, whose stream is written as early as 17.6 ns after
release. At the bound the margins agree with the specification's formulas within 0.1 ns, because simulation reads
the taps at the edges that the derivation assumes. The fill at a lookup is ``rs_delay`` - 2 on channel 0 in
test=hyperframe, ``rs_delay`` - 1 in test=workload and delays, and up to ``rs_delay`` on channel 3 in test=trim,
so it reaches 3 at 5 and 15 at 15.

.. list-table:: Margins by ``rs_delay`` (smallest over all runs and channels)
   :header-rows: 1
   :widths: 10 22 17 17 34

   * - ``rs_delay``
     - Before
     - Write side, simulated / at the bound
     - Overwrite side, simulated / at the bound
     - After
   * - 3
     - outside, not run
     - -10.4 / -14.0 ns
     - 104.5 / 100.1 ns
     - fails: six runs fail their exact checks
   * - 4
     - outside (-5.9 ns), not run
     - -1.9 / -5.9 ns
     - 96.0 / 92.0 ns
     - fails: test=hyperframe fails its exact checks
   * - 5
     - derived 2.3 / 83.9 ns, not run
     - 5.6 / 2.3 ns
     - 88.5 / 83.9 ns
     - passes
   * - 10
     - derived 43.0 / 43.2 ns, not run
     - 47.0 / 42.9 ns
     - 47.0 / 43.2 ns
     - passes
   * - 11
     - derived 51.1 / 35.0 ns, run with fill 10
     - 54.6 / 51.1 ns
     - 39.5 / 35.0 ns
     - passes
   * - 12
     - derived 59.2 / 26.9 ns, not run
     - 63.0 / 59.2 ns
     - 31.1 / 26.9 ns
     - passes
   * - 15
     - derived 83.7 / 2.5 ns, not run
     - 87.5 / 83.6 ns
     - 6.6 / 2.5 ns
     - passes
   * - 16
     - outside (-5.6 ns), not run
     - 96.0 / 91.8 ns
     - -0.9 / -5.6 ns
     - fails: test=trim reads 18 overwritten taps, and every run passes the bench
   * - 17
     - outside, not run
     - 103.5 / 99.9 ns
     - -9.4 / -13.8 ns
     - fails: five runs fail their exact checks

The build takes 2 minutes and the five passing delays under a minute more with two jobs, so the script stays
outside sign-off's bench and the CI list.

Found on the way
----------------

* In fixed-delay mode the resampler does not count a fill outside 3 to 15. At ``rs_delay`` 3 with no fraction,
  test=workload reads a fill of 2 on all four channels and no fault (``resampler channel 0 fill 2, 0 faults``),
  and its outputs still pass, because only x[k] reaches them. The specification (Fixed-delay mode) counts such a
  fill as with the trim on, but ``sbr_resampler`` counts only trimmed lookups. This is left to the owner of
  ``rtl/sbr_resampler.sv``.
* With a zero fraction, which every sign-off run uses, no run can see a late x[k+2] or an early overwrite of x[k-1].

Not run or unchecked
--------------------

* A late synchronizer and stall cycles beyond those that the runs meet are not simulated. The margins at the
  bound cover them through the derived window alone.
* A link released off the reference phase is not run. It moves the range.
* The delays 6 to 9, 13 and 14 are not run. The margins move by one sample period (8.1 ns) a step.
* Lookups in a ring's first 16 samples, after a stream pauses and in the 64 counts after the count jumps or pauses
  are not judged by the probe. The bench still checks the outputs that it arms in those windows.
* test=trim does not check its fixed-delay outputs during a re-centre exactly, so its 18 wrong taps at 16 pass the
  bench. Only the probe finds them.
* test=offgrid is not run at the ends, since a trimmed channel does not use ``rs_delay``.
* Gate-level simulation was not run at the new delays.
