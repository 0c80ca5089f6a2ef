Proof against the RTL on the routed top
=======================================

Sign-off's proof against the RTL (``rtl``) passed on the floorplan database of the top synthesized from the
current RTL (``18-top-rebuild.rst``), but on the routed top of the run of record it stopped without a verdict::

    ERROR rtl          0 of 1 items passed, 2330 s
          error run: nothing behind [[retimed]] changed in the random cycles (u_resampler.value_t0[19]); check
          the design's clocks and each reset's level

Cause
-----

The check proves the netlist against the RTL register by register. Registers of the RTL that have no partner in
the netlist are listed as ``[[retimed]]``, and what they feed is then judged over random cycles, which must move
some of it. The list held ``u_resampler.sum_t*`` and ``u_resampler.sum_y``: the sum rows of the resampler's
carry-save adders, whose low bits synthesis drops, because the carry rows' low bits are always zero and so the
sum rows' low bits never carry into the bits that are kept (``value_* = total[35:16]``). From an arbitrary start
the RTL's dropped registers can hold anything, so the adder outputs behind them, such as ``value_t0``, can only
rest on the random cycles. Those move only when a resampler channel is programmed with a fractional phase, which
random port stimulus never does. On the floorplan database the solver proved the other points and the random set
held other registers that move; on the database after clock tree synthesis and on the routed one, the set came
down to ``u_resampler.value_t0[19]``, which never moved.

The same error came from the old RTL's database after clock tree synthesis (``4_cts.odb`` of the run of record),
so that stage shows the fault in 13 minutes in place of the routed top's 39::

    signoff run --only rtl -j 2, on a copy of signoff/sbr_top.toml whose odb is build/sbr_top/4_cts.odb
    ERROR rtl          0 of 1 items passed, 785 s
          error run: nothing behind [[retimed]] changed in the random cycles (u_resampler.value_t0[19])

Fix
---

``sbr_resampler`` now registers only the sum bits that reach a kept output: bits 35 to 2 of the three Horner
stages' sum rows, and bits 34 to 6 of the scaling stage's sum row, whose bit 35 is always one. The adders take
the missing bits as constants. ``tests/prove_carry_rows.py`` proves with Yosys, for any register contents, that
the carry rows' bits 1 to 0 (bits 5 to 0 in the scaling stage) are zero and that bit 35 of the scaling sum row is
one, and it must refute the same claim on the sum row's low bits, which carry data. It runs in CI::

    ok   carry row of t2, bits 1:0: tree_t2[37:36] = 2'b00 proved
    ok   carry row of y, bits 5:0: tree_y[41:36] = 6'b000000 proved
    ok   sum row of y, bit 35: tree_y[35] = 1'b1 proved
    ok   sum row of t2, bits 1:0 (carries data, so the proof must fail): tree_t2[1:0] = 2'b00 refuted
    PASS carry rows: the resampler's unregistered sum bits never carry into a kept bit

The resampler entries left ``[[retimed]]`` in ``signoff/sbr_top.toml``. The RTL change is after RTL freeze, with
sign-off's failing check as its reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before (RTL of ``1bdc698``)
     - After (``c1e5eaa``)
   * - Bench, ``--only lock,design,bench``
     - 20 of 20
     - 20 of 20
   * - ``python3 tests/rs_delay_ends.py 5 15`` (half fraction, every resampled output exact)
     - pass (``22-rs-delay-ends.rst``)
     - pass
   * - ``rtl`` on the floorplan database
     - 7 of 7, 86 of 42,559 points on random cycles (``18-top-rebuild.rst``)
     - 7 of 7, 86 of 42,543 points on random cycles (``u_resampler.queue_entry`` bits), 449 s
   * - Mutants, ``--only design,mutants -j 2``
     - 28 of 30 and 19 of 20, survivors 9, 27, 96 (``15-mutants.rst``)
     - 28 of 30 and 19 of 20, survivors 9, 27, 96, 1,126 s
   * - ``rtl`` after clock tree synthesis
     - error, ``value_t0[19]``, 785 s
     - 7 of 7, 86 of 42,543 points on random cycles (``u_resampler.queue_entry`` bits), 366 s
   * - ``rtl`` on the routed top
     - error, ``value_t0[19]``, 2,330 s (``21-run-of-record.rst``)
     - not run yet

The database after clock tree synthesis of the new RTL is that of the release build, made from an empty build
folder with the design inputs of ``3ccd2df`` (``4_cts.odb``, judged with a copy of ``signoff/sbr_top.toml`` whose
odb names it). The old RTL's database at the same stage stopped without a verdict, and the new one passes.

Not run yet: the proof on the new RTL's routed top.
