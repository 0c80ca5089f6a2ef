Fill faults in fixed-delay mode
===============================

Commit ``e96e4cb``. RTL simulation and sign-off's function checks only; no layout.

The specification (Fixed-delay mode) computes a fixed-delay channel's fill with k in place of the phase and
counts a fill outside 3 to 15 as a fault, as with the trim on. ``sbr_resampler`` counted only trimmed lookups
(``22-rs-delay-ends.rst``, Found on the way), so a fixed delay outside the ring went uncounted. The fault flag
behind ``err_count`` is now ``look_valid && look_fault`` in both modes. The phase is still updated only with the
trim on, so nothing is re-centred in fixed-delay mode. The register ``look_trim``, which only that term read, is
gone; the ring probe of ``tests/write_latency.sv`` reads the channel's trim bit instead.

Test
----

test=resampler_grid gains a phase after its checked window. The checker is disarmed, resampler channel 0 is
programmed at a fixed delay of 1 and then of 20, and for each the bench reads ``RS_STATUS`` twice about 17 output
periods apart. The fill must read outside 3 to 15, and the fault count must have risen by the number of output
periods between the reads, give or take one. The delay under test is then restored, and the checker is armed
again for one more frame count of exact outputs before the test's resets.

On the new RTL (``signoff run signoff/sbr_top.toml --only lock,design,bench``)::

    [  3671.982 ns] rs_delay 1: fill 0, 18 faults counted in 17 output periods
    [  3870.533 ns] rs_delay 20: fill 19, 17 faults counted in 17 output periods
    [  5296.670 ns] fraction 0.25 after the faults: 6 carriers checked
    PASS  bench        20 of 20 items passed, 73 s

The same bench on the RTL before the change fails, so the phase sees the fault::

    [  3671.982 ns] ERROR rs_delay 1: 0 faults counted in 17 output periods
    [  3870.533 ns] ERROR rs_delay 20: 0 faults counted in 17 output periods
    FAIL  bench        19 of 20 items passed, 73 s

The ring probe judged the lookups of that phase as wrong taps at first, since it compared every fixed-delay
lookup with the tap it should read. It now judges only lookups at the delay under test (``+rs_delay``, 11 by
default), which is what the end-of-range runs measure.

Results
-------

* ``signoff run signoff/sbr_top.toml --only lock,design,bench,coverage,mutants -j 8``: bench 20 of 20,
  coverage 3 of 3, mutants 2 of 2 with the survivors of before (9, 27 and 96, ``15-mutants.rst``).
* ``tests/rs_delay_ends.py 5 15 --jobs 4``: both ends pass with every resampled output exact at a half fraction,
  with the margins of ``22-rs-delay-ends.rst`` unchanged::

    rs_delay 5: PASS, write side 5.6 ns simulated (channel 0 test=hyperframe), write side 2.3 ns at the bound
      (channel 0 test=workload), overwrite side 88.5 ns simulated (channel 3 test=trim), overwrite side 83.9 ns at
      the bound (channel 3 test=delays)
    rs_delay 15: PASS, write side 87.5 ns simulated (channel 0 test=hyperframe), write side 83.6 ns at the bound
      (channel 0 test=workload), overwrite side 6.6 ns simulated (channel 3 test=trim), overwrite side 2.5 ns at
      the bound (channel 3 test=delays)

Not run
-------

* Gate-level simulation and the layout of this RTL: they come with the next ``make signoff``.
* The delays 10 and 12 were not run again; the change touches only the fault count, which no run at 5 to 15
  moves.
