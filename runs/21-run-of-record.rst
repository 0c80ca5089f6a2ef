Run of record
=============

The partition's build folders of ``04-link-route.rst`` and the top's of ``11-top-slvt-route.rst`` were lost
with the machine's build cache, so the run of record starts again from synthesis. Its inputs are those of
commit ``382e0c0``: the commits up to ``1bdc698`` changed only documents, run records, tests outside
sign-off's bench and the router probe. It runs as one ``make signoff`` in a clean checkout of ``1bdc698``::

    make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=8

The partition's stages up to detailed routing ran in the checkout of ``4b308f3`` (same inputs) with
``make BLOCK=sbr_link THREADS=8 route``, and their folder was copied into the run's build folder before the run
started. The run's stamps, which hash the inputs' content, accepted them and began at the partition's ECO
stage.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global routing
     - 12 min
     - 15,531 cells from synthesis; no overflow
   * - Detailed routing
     - 1 h 59 min
     - 7,152, 785, 479, 24, 4, 4 and 0 markers after its passes, as in ``04-link-route.rst``
   * - ECO
     - 2 min
     - nothing failing in either mode at SS, TT or FF, database passed on unchanged
   * - Final, GDS and views
     - 3 min
     - setup +126.2 ps at SS, hold +17.9, +8.1 and +2.8 ps at SS, TT and FF
   * - ``signoff run signoff/sbr_link.toml -j 3``
     - 27 min
     - SIGNOFF PASS

Sign-off's verdict::

    PASS  drc          3 of 3 items passed, 1465 s
    PASS  mutants      2 of 2 items passed, 1624 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=15531 die_area_um2=5192.1 core_area_um2=4992.7 cell_area_um2=3563.7
      wire_length_um=1.1409e+05 power_mw=2.5024 period_ns=0.941 setup_slack_ns=0.12654
      hold_slack_ns=0.002755 ...
    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal those recorded in ``signoff.csv`` from ``04-link-route.rst``, so the partition of the current
commit is signed off on a database built from it.

The partition's hand-off (``make handoff-sbr_link THREADS=1`` in the same checkout, from the final database)
wrote its views and reports. Its LEF and its SS, TT and FF Liberty are byte for byte those in
``build/sbr_link/views/``, on which the top is built. The hold reports, one session a mode and corner::

    hold_func_SS: Worst hold slack 17.9 ps at g_buffer[0].u_buffer.g_entry[5].data[8]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.
    hold_func_TT: Worst hold slack 8.1 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.
    hold_func_FF: Worst hold slack 2.8 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.
    hold_shift_SS: Worst hold slack 17.9 ps at g_buffer[0].u_buffer.g_entry[5].data[8]$_DFF_P_/SI, 12056 endpoints timed, 0 below zero.
    hold_shift_TT: Worst hold slack 8.1 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12056 endpoints timed, 0 below zero.
    hold_shift_FF: Worst hold slack 2.8 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12056 endpoints timed, 0 below zero.

Endpoints by hold slack at FF in function mode (``reports/hold_func_FF.txt``)::

    slack_ps             endpoints
    < 0                          0
    0 to 5                     121
    5 to 10                   1419
    10 to 20                  4313
    20 to 50                  2710
    50 to 100                 3132
    100 to 200                 317
    200 to 500                   1
    no hold check              586

Hold buffers: 3,240 from the functional repairs (5.30% of the standard-cell area, 3,222 of them on scan paths)
and 850 from the shift repair (1.39%), 4,090 and 6.69% in all, against 8% per mode.

Top
---

The top's stages up to global routing took 30 minutes at 14 threads (global placement 6 min, clock trees and
repair 15 min, shift-mode hold 2 min, global routing 8 min). Global routing ended with no overflow, setup at
SS -1.9 ps on 6 ``core_clk`` endpoints and hold met at SS, TT and FF, as in ``18-top-rebuild.rst``. Its detailed
routing began at 15:17. Its passes, against those of ``11-top-slvt-route.rst`` (12 threads, full rail via
arrays, older RTL):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time, this run (14 threads)
     - Markers and time, ``11-top-slvt-route.rst``
   * - 0
     - 18,435
     - 0:42
     - 19,204, 0:58
   * - 1
     - 2,058
     - 0:48
     - 2,443, 1:41
   * - 2
     - 1,339
     - 0:42
     - 1,569, 1:01
   * - 3
     - 25
     - 0:28
     - 47, 0:37
   * - 4 and 5 (guides tiles)
     - 1, then 0
     - 0:06
     - 3 and 3, 0:14
   * - 6 (stubborn tiles)
     - not needed
     - -
     - 0, 0:32

Detailed routing ended with no marker after 2 h 46 min (34 h 2 min of CPU time), against 5 h 4 min in
``11-top-slvt-route.rst``, and the stage with antenna check and fill took 2 h 49 min. The working session ended
in the top's ECO stage, and ``make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=8`` in the same build
folder resumed there in the next one. It ran the partition's sign-off again (SIGNOFF PASS, 28 checks, same
figures) beside the top's last stages.

The ECO stage timed both modes at SS, TT and FF on the extracted routed top and found one endpoint failing, a hold
miss of 0.6 ps at FF. It added one delay cell, routed two nets again with every other wire held, and ended with
no router marker in 5 minutes::

    u_xbar.rs_restart[2]$_SDFF_PP0_/SI                           FF      -0.6
    hold repair planned with HB1xp67_ASAP7_75t_L to a margin of 5 ps:
      u_xbar.rs_restart[2]$_SDFF_PP0_/SI                            1 cells, hold      8.7, setup    762.1
    flow: eco: 1 cells added, 0 resized, 0 removed, 2 nets to route again
    flow: eco: router markers after the ECO: 0

This is the first database changed by an ECO that sign-off has judged.

Sign-off of the top
-------------------

``signoff run signoff/sbr_top.toml -j 14`` from ``make signoff``, every check, in 39 minutes::

    PASS  size, placement, grid, structure, design, parasitics, electrical, corners, slack, macros, coverage,
          crossings, bench, lvs, equiv, routing, power, constrained, exceptions, clocks, gatesim, sdc, ir, drc,
          mutants, levels, goals, lock (28 checks)
    ERROR rtl          0 of 1 items passed, 2330 s
          error run: nothing behind [[retimed]] changed in the random cycles (u_resampler.value_t0[19]); check
          the design's clocks and each reset's level
    FAIL  record       15 of 18 items passed, 0 s
          fail excepted_endpoints: 482, recorded as 478 (within 0.02)
          fail synth_cells: 48181, recorded as 46971 (within 939)
          fail wire_length_um: 3.9417e+05, recorded as 3.8634e+05 (within 7.73e+03)
    figures: ... synth_cells=48181 die_area_um2=40955 core_area_um2=40025 cell_area_um2=9182.3
      wire_length_um=3.9417e+05 power_mw=65.197 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.000854 ...
    SIGNOFF FAIL sbr_top (not signed off): 28 passed; failed: rtl, record

``sdc`` passes with the lane and SYSREF budgets counted from the top's link clock registers, and ``slack`` with
the partitions' Liberty views. ``record`` fails because ``signoff.csv`` holds the top of
``11-top-slvt-route.rst``, with the older RTL; ``signoff run signoff/sbr_top.toml --record`` on the same
databases renewed it (``bfe174e``), with the same figures and 28 checks passing, and ``rtl`` stopped there on the
same register. The proof against the RTL stopped without a verdict; its cause and fix are in
``23-rtl-proof.rst``.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on this run's databases
   * - ``check_flat_timing.py``
     - pass in func and shift at SS, TT and FF; ``core_clk`` setup at flops and memories +21.6 ps at SS, from
       ``u_resampler.input_index[1]`` to ``u_resampler.phase[26]`` (the phase loop); lane and SYSREF hold at
       least +203.0 ps at SS, counted from the mean arrival at the capturing registers
   * - ``check_floorplan.py``
     - pass at both levels (top: 57.4% utilization, widest channel 9.78 um, 4 chains of 3,106 to 3,108 flops)
   * - ``check_hold_buffers.py``
     - pass: top 2.51% in func and 0.13% in shift (2.64% in all); partition 5.30% and 1.39%
   * - ``check_scan_shift.py``, ``check_vt_share.py``, ``check_xprop.py``
     - pass
   * - ``check_hold_tt.py``
     - stopped with a traceback, since the flat timing's result had gained two parts; fixed in ``3ccd2df`` and run
       again on the same databases: pass, +5.9 ps in both modes (``cpri_clk``,
       ``u_framer0.g_memory[1].g_entry[7].entry_q[30]``)
   * - ``check_clock_tree.py``
     - stopped on an unparsed line (the lane references that the flat session now prints); fixed in ``d6177a8``
       and run again on the same databases: **fail**, ``cpri_clk`` skew 98.1 ps against 80 ps, from
       ``u_framer3.g_memory[0].read_address_q[5]`` to the clock pin of ``u_ram2b``; ``core_clk`` 59.7 ps in the
       top and across the hierarchy, link clocks 29.9 ps, insertion delay 319.8 ps at the top (350) and 296.8 ps
       into the partitions (600)

The flat timing script counts the lanes and SYSREF from the mean clock arrival at the 133 capturing registers of
each copy, 267.8 to 275.4 ps at SS, 198.2 to 203.3 ps at TT and 159.0 to 163.0 ps at FF in function mode, and
gives their worst slacks::

    lanes and SYSREF into the partitions, worst setup / hold in ps:
      copy                   SS               TT               FF
      u_link0    2523.2 / 203.0   2567.8 / 194.9   2593.2 / 192.2
      u_link1    2523.3 / 203.2   2567.9 / 195.0   2593.3 / 192.3
      u_link2    2524.1 / 204.1   2568.4 / 195.7   2593.8 / 192.8
      u_link3    2523.9 / 204.0   2568.3 / 195.6   2593.7 / 192.7

The ``cpri_clk`` registers alone spread over 62.6 ps at SS after the final stage (218.8 to 281.4 ps), against
42.7 ps in ``11-top-slvt-route.rst``, and the memories' read clock pins, which hang on register leaves behind
their clock gates, arrive at 297.8 to 315.6 ps. The skew of 98.1 ps is the early framer registers against the
latest memory pin. ``11-top-slvt-route.rst`` built the same tree with 70.9 ps.

The hand-off of the top was written from its final database by ``make signoff``. Hold per mode and corner::

    hold_func_SS: Worst hold slack 10.0 ps at u_framer0.g_memory[1].g_entry[7].entry_q[30]$_DFF_P_/SI, 27056 endpoints timed, 0 below zero.
    hold_func_TT: Worst hold slack 5.9 ps at u_framer0.g_memory[1].g_entry[7].entry_q[30]$_DFF_P_/SI, 27056 endpoints timed, 0 below zero.
    hold_func_FF: Worst hold slack 0.9 ps at u_cfg.read_delay[2]$_DFF_P_/SI, 27056 endpoints timed, 0 below zero.
    hold_shift_SS: Worst hold slack 10.0 ps at u_framer0.g_memory[1].g_entry[7].entry_q[30]$_DFF_P_/SI, 27080 endpoints timed, 0 below zero.
    hold_shift_TT: Worst hold slack 5.9 ps at u_framer0.g_memory[1].g_entry[7].entry_q[30]$_DFF_P_/SI, 27080 endpoints timed, 0 below zero.
    hold_shift_FF: Worst hold slack 0.9 ps at u_cfg.read_delay[2]$_DFF_P_/SI, 27080 endpoints timed, 0 below zero.

``make signoff`` ended with ``signoff: failed: signoff:sbr_top check_clock_tree.py check_hold_tt.py``.

.. image:: images/sbr_top_final_rec.png
