ECO 1 mutants: every stream through the resampler
==================================================

The mutant check of the ECO configuration caught 26 of 30 mutants of its draw, exactly the bar of 85%, and 19 of
20 control mutants. Of its survivors, 28 was not equivalent but untested. A new phase at the end of
test=resampler_grid now catches it. The RTL and the draw are unchanged, so the mutant numbers are the same in both
runs. Every figure comes from ``signoff run signoff/sbr_top_eco1.toml`` with ``-j 2`` and its own ``--out``
folder, on the copy that ``make eco1-src`` made from the commit named in the table.

Survivor 28
-----------

The tool's report names the data term of the resampler input select in ``sbr_xbar``::

    note: survivor 28 (all): ../../var/cache/sbr-h-mut/eco1/src/rtl/sbr_xbar.sv:381: bit 31 of
      'resampler_data | link_data[l][32*s +: 32]' stuck at 1 in 'if (select) begin', in the logic of
      u_xbar.resampler_data (Yosys's $mux, pin B, bit 31 of 32)

The loop is unrolled for each link and stream. In the tool's mutated netlist the multiplexer is selected by bit 1
of the registered link grant and bit 4 of the registered stream, and takes bits 159 to 128 of that link's frame
register, so the mutant forces bit 31 (the sign of I) to 1 in every sample of link 1 stream 4 that enters the
resampler. The new run below confirms the stream. No run sent it through the resampler. A print of each stream at the resampler input, added to a scratch copy
of the crossbar and not kept, showed which streams the twelve runs resample:

.. list-table::
   :header-rows: 1

   * - Link
     - Resampled in some run
     - Never resampled
   * - 0
     - streams 0 to 3 (test=delays), 0 and 1 (test=resampler_grid), 1 (test=workload, resets, latency), 5
       (test=hyperframe)
     - stream 4
   * - 1
     - stream 2 (test=workload, resets, latency)
     - streams 0, 1, 3, 4, 5
   * - 2
     - streams 0 to 3 (test=trim), 4 (test=workload, resets, latency)
     - stream 5
   * - 3
     - streams 0 to 3 (test=offgrid), 5 (test=workload, resets, latency)
     - stream 4

A fault in any data bit of the other seven missing terms would have gone uncaught as well.

The new phase
-------------

``eco/eco1/06-resample-every-stream.patch`` adds a phase after the channel moves of test=resampler_grid. Links 2
and 3 start, and port 2 carriers 0 to 3 get the middle of their resampled delay range. In each of two rounds every
channel is stopped at its own slot and the resampled routes are cleared. Then four of the eight streams are routed
through channels 0 to 3, channel ch to port 2 carrier ch, at the run's fixed delay and a fraction of 0.25, so that
all four taps reach the port. The slots are armed after the settle time and the resampler fill, and every output is
compared exactly with the model for 64 samples. The other direct routes of the run keep their traffic. The run now
ends at 22.2 us, so its watchdog goes from 25 to 30 us.

The tool's run of mutant 28 with the new testbench (``mutants/runs/28.log``)::

    [ 20389.369 ns] resampled streams, round 0: 11 carriers checked
    [ 21482.352 ns] ERROR port 2 carrier 0: count 1344 value 7688 7df8 matches no frame of link 1 stream 4
    [ 24422.945 ns] ERROR resampled streams, round 1: port 2 carrier 0 checked 10 samples, locked 1
    BENCH FAIL: 347 errors in resampler_grid

The same build without a mutant (``+signoff_mutant=150``) passes, and so does every run on the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, ``93dc877``
     - After, ``1567c5c``
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all (bar 26 of 30)
     - 26
     - 27
   * - Mutants caught, control (bar 14 of 20)
     - 19
     - 19
   * - Survivors
     - 9, 27, 28, 29, 96
     - 9, 27, 29, 96
   * - Streams never resampled
     - 8 of 24
     - none
   * - test=resampler_grid, simulated
     - 18 us
     - 22 us
   * - Simulation time of all runs (bar 40 s)
     - 17.5 s
     - 20.7 to 21.6 s
   * - Lines / branches covered
     - not run
     - 99.67% / 98.38%
   * - Time of the mutants check
     - 765 s
     - 810 s

The detailed router of another run used the other cores throughout, so the times vary by about 20% between
repeats. Run alone, test=resampler_grid took 1.14 to 1.52 s before and 1.42 to 2.36 s after. The after column
comes from one run of ``--only lock,design,bench,coverage,mutants,faults``, as CI runs it, in which the three
planted faults are still caught and coverage ran beside the bench.

Not run
-------

Gate-level simulation of the new phase, and its run at the ends of ``rs_delay``. Survivors 9, 27, 29 and 96 are
outside this change and keep their verdicts.
