Release build
=============

The design inputs of ``e96e4cb`` built from an empty build folder in one clean checkout, on a machine whose
router ran each pass in a third of the CPU time of the earlier runs. Every stage up to detailed routing came
from a checkout of ``e96e4cb``; the ECO stage was then changed for one clock slew miss (``b1efc0c``), and
the ECO, final stage, sign-off, scripts and hand-off ran from checkouts of later commits whose only other
changes are records. Each stage's stamp records the content of its inputs, so a clean checkout of the last
commit rebuilds every stage from the same inputs; the stages before the ECO did not run again, since their
inputs had not changed.

Both levels ran at 14 threads: the partition was started at 8, the count of its earlier signed-off
databases, stopped in its clock tree stage and started again at 14 from an empty partition folder. The top's
synthesis ran with ``make BLOCK=sbr_top synth THREADS=14`` beside the partition, with the settings that
``make signoff`` gives it, so ``make signoff`` found it up to date.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - Synthesis to global routing
     - 5 min 28 s (13:02:52 to 13:08:21)
     - 15,531 cells
   * - Detailed routing
     - 27 min 24 s (5 h 10 min of CPU time)
     - 7,152, 785, 479, 24, 4, 4 and 0 markers after its passes; 114,086 um of wire
   * - ECO
     - 73 s
     - nothing fails in either mode at SS, TT or FF; ``5_3_eco.odb`` is a copy of ``5_route.odb``
   * - Final, GDS and views
     - 3 min 16 s
     - setup +126.5 ps at SS, hold +17.9, +8.1 and +2.8 ps at SS, TT and FF

The router's passes found the same markers, pass for pass, as the partition's runs at 8 threads
(``13-route-runtime.rst``: 7,152 and 785 after the first two), and every figure of sign-off equals the
recorded one: 15,531 cells, 114,086 um of wire, 2.50 mW, setup +126.5 ps, hold +2.8 ps. The first pass took
1 h 5 min of CPU time against 3 h 2 min for the same pass in ``13-route-runtime.rst``, and the whole routing
5 h 10 min against 14 h 50 min, so the shorter run comes from the machine, not from a change of the design
or the flow. The ECO stage's change for clock slew checked the partition again and found nothing to move.

Its sign-off, alongside the top's build on 3 cores::

    PASS  mutants      2 of 2 items passed, 888 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - Synthesis
     - 31 s
     - 48,278 cells
   * - Floorplan to placement
     - 4 min 48 s
     - 56.8% of the free core area
   * - Clock trees and shift-mode hold
     - 7 min 37 s
     -
   * - Global routing
     - 4 min 3 s
     - no overflow; setup 0.0 ps at the lockup latches, ``cpri_clk`` +985.2 ps at SS; hold +20.1, +10.2 and
       +4.8 ps at SS, TT and FF
   * - Detailed routing
     - 1 h 22 min 42 s (16 h 29 min of CPU time)
     - 19,485, 2,270, 1,573, 59, 8, 8 and 0 markers after its passes (21, 15, 9, 5, 0 and 19 min)
   * - ECO, first
     - 8 min 28 s
     - one hold miss, -5.6 ps at FF at ``u_resampler.stage_index[39]`` (SI); one delay cell, two nets routed again,
       no marker; hold +0.3 ps at FF afterwards
   * - Final and GDS
     - 4 min 15 s
     - 392,427 um of wire

From the partition's synthesis to the top's GDS the build took 2 h 29 min.

Sign-off on the first ECO
-------------------------

``signoff run signoff/sbr_top.toml -j 14`` in ``make signoff`` took 11 minutes and failed two checks::

    FAIL  clocks       11 of 13 items passed, 668 s
            fail slew/func/TT: 63.398 ps (at most 60), u_framer0.g_memory[0].g_entry[5].entry_q[56]$_DFF_P_/CLK; 6 of 12444 pins over
            fail slew/shift/TT: 63.398 ps (at most 60), u_framer0.g_memory[0].g_entry[5].entry_q[56]$_DFF_P_/CLK; 6 of 12444 pins over
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 480, recorded as 482 (within 0.02)
    SIGNOFF FAIL sbr_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Every project script passed on this database (flat timing at SS, TT and FF in both modes, TT hold, hold-buffer
share, SLVT share, clock tree, floorplan and scan, scan shift, four-state simulation), and the hand-off was
written.

- Clock slew. The six pins are flops of one entry of a framer's sample memory, behind one clock gate. Their
  leaf buffer (``clkbuf_3_2__f_u_framer0.g_memory[0].g_entry[5].entry_clock``, BUFx12) stood with the
  gate's other seven leaves beside the gate at x = 252 um, while its ten loads lie at x = 228 to 236 um: 12.0 fF of
  wire against 4.7 fF of pins. Its output switched in 11.8 ps and the far flops saw 63.4 ps. A BUFx16f or
  BUFx24 in its place gave 61.6 and 60.9 ps with the same wire, so the wire, not the driver, sets the slew.
  The ECO stage now reports, in function mode, every clock net with a register or latch clock pin over 58 ps
  at TT (the pins that sign-off counts: 1 net, the same 6 pins), and moves each such net's driving buffer or
  inverter to the middle of its loads, where legalization finds it a site; only its input and output nets are
  routed again (``b1efc0c``).
- Record. The excepted endpoints fell from 482 to 480 with ``e96e4cb``, which removed the resampler's
  ``look_trim`` register. The count is recorded exactly, so the record is renewed from this build once it
  passes.

Clock driver move in the ECO stage
----------------------------------

Three ECO runs on the routed top of this build (``make BLOCK=sbr_top final`` in clean checkouts of each
commit, 14 threads):

.. list-table::
   :header-rows: 1

   * - Commit
     - ECO stage
     - Result
   * - ``b1efc0c``
     - moves the driver of each clock net with a register or latch clock pin over 58 ps at TT to the middle of
       its loads, routes its two nets again with every other net held
     - the check found the one net that sign-off found (63.4 ps); the move, the hold cell and four nets routed
       again left one M6 spacing marker between the leaf's input net
       (``clknet_0_u_framer0.g_memory[0].g_entry[5].entry_clock``) and a held net (``net5211``)
   * - ``882d244``
     - routes the nets that a marker names again, with the rest held, up to three times
     - the second route stopped with ``[ERROR DRT-0218] Guide is not connected to design for net net5211``:
       the router rejects the guides that a held net gets back
   * - ``b868936``
     - gives those nets new guides from an incremental global route first
     - the same error; the incremental global route does not route a net again only because its wire was
       removed, so ``net5211`` kept the guides it got back

The ECO stage went back to that of ``e96e4cb``, whose database routes clean and fails sign-off only on the
slew of these six pins and on the record. The slew miss stays open in ``signoff/pending``. Two ways remain
untried: a new leaf buffer among the loads, fed by the old one, which leaves the held wires as they are; and
the same move before detailed routing, in the clock tree stage, where the router is still free to give way.
The top of this build was therefore not signed off, ``signoff run --record`` and ``--release`` were not run on
it, and its hand-off views are those of the first ECO database.

Release bars of the partition
-----------------------------

``signoff run signoff/sbr_link.toml --release --out ... -j 3`` on this build's partition, beside the top's
routing, from the checkout of ``e96e4cb``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ``report.json`` reads ``"release": true`` with no check left out. A first try with ``--release --record``
together stopped with "SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own"; the partition's figures equal the record, so none was written.

Hand-off reports of the first ECO database
------------------------------------------

``make signoff`` wrote the hand-off of both levels from the final databases of the first ECO (before the
clock driver move), at 15:50. First lines of the hold reports (func; shift gives the same worst slacks)::

    hold_func_SS sbr_top: Worst hold slack 16.8 ps at u_framer1.g_memory[1].g_entry[7].entry_q[8]$_DFF_P_/SI, 27054 endpoints timed, 0 below zero.
    hold_func_TT sbr_top: Worst hold slack 8.3 ps at u_resampler.held_quadrature[23]$_DFFE_PP_/SI, 27054 endpoints timed, 0 below zero.
    hold_func_FF sbr_top: Worst hold slack 0.3 ps at u_xbar.rs_in_data[30]$_DFF_P_/SI, 27054 endpoints timed, 0 below zero.
    hold_func_SS sbr_link: Worst hold slack 17.9 ps at g_buffer[0].u_buffer.g_entry[5].data[8]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.
    hold_func_TT sbr_link: Worst hold slack 8.1 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.
    hold_func_FF sbr_link: Worst hold slack 2.8 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.

Hold buffers: top 2.30% of standard-cell area in func and 0.18% in shift; partition 5.30% and 1.39%.
Sign-off's figures of that top: 48,278 cells, 9,172.7 um2 of cells, 392,427 um of wire, 65.26 mW at TT,
IR drop 0.97% (VSS) and 0.94% (VDD) against 2%, lines 99.65% and branches 98.33%, mutants 28 of 30 and 19 of 20.
