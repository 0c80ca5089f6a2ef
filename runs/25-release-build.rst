Release build
=============

The release build makes both levels from an empty build folder with the resampler RTL of ``c1e5eaa``, and runs
sign-off on each. It is one ``make signoff THREADS=14 sbr_link_THREADS=8`` in its own build folder. The partition's
stages ran in a clean checkout of ``9f71140``, whose partition inputs are those of ``1bdc698``. At the boundary
between the partition and the top, that run was stopped, and ``make signoff SIGNOFF_CLEAN=0 THREADS=14
sbr_link_THREADS=8`` in a clean checkout of ``3ccd2df`` resumed it. The checkout was fast-forwarded to ``bfe174e``
during the top's global placement; the commits between change only run records and ``runs/signoff.csv``, which
sign-off's ``record`` check reads. Every stage of the top and both sign-off runs therefore come from the design
inputs of ``3ccd2df``, with the record file of ``bfe174e``. The clock tree change of ``1d005d0``
(``24-cpri-skew.rst``) came after this build began and is not in it.

Partition
---------

The partition's netlist, DEF, LEF and SS, TT and FF Liberty are byte for byte those of the run of record
(``21-run-of-record.rst``). Its detailed routing took 2 h 17 min at 8 threads beside other runs (1 h 59 min in the
run of record), with the same markers after each pass. Its sign-off::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - Synthesis to placement
     - 10 min
     - 48,181 cells from synthesis, as in the run of record, with a different mapping of the resampler
   * - Clock trees and shift-mode hold
     - 18 min
     - ``rtl`` 7 of 7 on ``4_cts.odb`` (``23-rtl-proof.rst``)
   * - Global routing
     - 8 min
     - no overflow; setup 0.0 ps at the lockup latches, ``cpri_clk`` +1015.8 ps at SS; hold +18.4 ps at SS
   * - Detailed routing
     - 2 h 39 min
     - 19,398, 2,110, 1,716, 23 and 0 markers after its passes (32, 57, 38, 24 and 6 min)
   * - ECO
     - 6 min
     - one hold miss, -0.6 ps at FF at ``u_xbar.g_link[3].data_q[31]``; one delay cell, two nets routed again, no
       marker
   * - Final and GDS
     - 5 min
     - 394,675 um of wire

After the final stage, the flow's clock report at SS puts the ``cpri_clk`` registers at 225.1 to 263.5 ps and the
memories' read clock pins at 285.2 to 295.0 ps, and the ``core_clk`` registers at 246.1 to 323.5 ps. The same tree
construction gave 218.8 to 281.4 ps and up to 315.6 ps for ``cpri_clk`` in the run of record, whose netlist differs
only in the resampler's mapping.

Sign-off of the top
-------------------

``signoff run signoff/sbr_top.toml -j 14`` from ``make signoff``, every check, in 37 minutes::

    PASS  rtl          7 of 7 items passed, 1016 s
    PASS  gatesim      22 of 22 items passed, 1255 s
    PASS  sdc          26 of 26 items passed, 1305 s
    PASS  mutants      2 of 2 items passed, 1746 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=48282 die_area_um2=40955 core_area_um2=40025 cell_area_um2=9197.2
      wire_length_um=3.9468e+05 power_mw=65.215 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=7.9e-05
      timed_endpoints=54264 exceptions=30 excepted_endpoints=482 max_delays_ns=11.548
    SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of this build are signed off by ``signoff run``. The proof against the RTL, which stopped without a
verdict on the run of record's top, passes on the routed top of the new RTL. Hold is met at every corner in both
modes, most thinly at FF: +0.7 ps in func (``u_xbar.g_link[3].index_q[1]``) and +0.08 ps in shift, from the input
port ``pkt_in_last`` to ``u_cfg.in_last_q``. IR drop is 0.96% (VSS) and 0.93% (VDD) against 2%, and the mutants are
28 of 30 and 19 of 20 with the same survivors.

The project's clock tree check passes on this top: ``cpri_clk`` 70.7 ps (98.1 ps in the run of record),
``core_clk`` 59.9 ps in the top and across the hierarchy, the link clocks 29.9 to 30.1 ps, insertion delay 310.9 ps
at the top and 304.5 ps into the partitions. The hold-buffer check passes (partition 5.30% func, 1.39% shift).
Flat timing passes in func and shift at SS, TT and FF, with lane and SYSREF hold at least +202.1 ps at SS counted
from the capturing registers and ``core_clk`` setup at flops and memories of +21.1 ps at SS (the resampler's phase
loop). The floorplan check passes at both levels (top: 57.5% utilization, widest channel 9.78 um), and the
hold-buffer check gives the top 2.47% in func and 0.16% in shift. The others::

    PASS hold at TT: no negative hold slack in func, shift
    PASS scan shift: every chain shifts its pattern out after its length
    PASS vt share: at most 35% SLVT at every level and in all
    PASS xprop: every control output known at every sampled edge after its reset
    signoff: every step passed

Release bars
------------

``signoff run signoff/NAME.toml --release`` ran on both levels of this build, from the clean checkout of
``bfe174e`` with its build folder (``-j 3`` for the partition, ``-j 6`` for the top, each with its own ``--out``),
after the next clean build had started beside it. Both pass, with nothing open::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  rtl          7 of 7 items passed, 2018 s
    PASS  mutants      2 of 2 items passed, 2556 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of the run above. Each ``report.json`` reads ``"release": true`` with no check left out.
This build's stages came from three checkouts, so it is not the single-commit build that a release needs; it
stands as the fallback if that build fails.
