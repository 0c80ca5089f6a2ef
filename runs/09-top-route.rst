First routed top
================

``sbr_top`` with the LVT clock trees of ``05-top-route.rst`` was routed to the end, finished and streamed out,
and judged by a sign-off run that left out the long function and deck checks. The stages up to global routing
are those of ``make signoff THREADS=8`` at commit ``2fe9b87``. Detailed routing ran at commit ``2318fcf`` at 12
threads, and the final stage and the GDS at ``43c9906``, whose flow files differ from ``2fe9b87`` only in the
scan reorder procedures that the flow no longer calls::

    make BLOCK=sbr_top THREADS=12 route -o build/sbr_top/5_1_grt.odb
    make BLOCK=sbr_top THREADS=12 final -o build/sbr_top/5_1_grt.odb -o build/sbr_top/5_route.odb \
      -o build/sbr_link/6_final.gds -o build/sbr_link/views/sbr_link.lef -o build/sbr_link/views/sbr_link_SS.lib ...

Detailed routing
----------------

The router ended clean after five iterations and 4 hours 32 minutes (42 hours of CPU time), with 388,060 um of
wire and 625,433 vias.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time (h:min)
   * - 0
     - 18,713
     - 0:60
   * - 1
     - 2,190
     - 1:45
   * - 2
     - 1,495
     - 1:00
   * - 3
     - 52
     - 0:38
   * - 4
     - 0
     - 0:08

As at the partition, most markers of the first pass were end-of-line keep-out (4,908) and recheck (3,648)
markers on M2. The second iteration, the slowest, took longer than the first.

Final database
--------------

The flow's own timing on the extracted wires, SS, TT and FF loaded in one session:

.. list-table::
   :header-rows: 1

   * - Figure (flow, 6_final)
     - SS
     - TT
     - FF
   * - ``core_clk`` setup (ps)
     - 0.0 (four lockup latches borrow)
     - -
     - -
   * - ``cpri_clk`` setup (ps)
     - +986.8
     - -
     - -
   * - Hold, worst of ``core_clk`` and ``cpri_clk`` (ps)
     - +12.7
     - +5.1
     - +0.7
   * - ``core_clk`` registers, mean / max insertion (ps)
     - 316.4 / 364.3
     - 232.9 / 265.0
     - 186.4 / 210.6
   * - ``core_clk`` skew, registers / with the partitions (ps)
     - 67.3 / 73.6
     - 45.9 / 50.5
     - 35.0 / 39.0

53,960 cells of 9,134.5 um2 (80.6% of the core with the macros), 5,063 hold buffers (3.23% of the cell area),
125 SLVT cells. The GDS holds 106 cells, with the partitions' layouts and the memories as empty cells.

The flow's report of electrical limits found 12 pins over the 320 ps slew limit, all at the six clock root muxes:
the scan_mode inverter (INVx1) and the scan_clk gate (AND2x2) each drive all six muxes, four at the west edge and
two in the core, and repair had left both nets alone. Commit ``3423520`` gives the two gates drive 6 and a
buffer beside each group of muxes.

Sign-off run
------------

``signoff run signoff/sbr_top.toml --only CHECKS -j 10`` at ``43c9906``, with every check but bench, coverage,
mutants, gatesim, rtl and drc:

Sixteen checks passed and four failed::

    PASS  placement    4 of 4 items passed, 73 s
    PASS  macros       11 of 11 items passed, 154 s
    FAIL  crossings    7 of 8 items passed, 164 s
    FAIL  electrical   7 of 13 items passed, 440 s
    PASS  slack        42 of 42 items passed, 444 s
    FAIL  equiv        5 of 6 items passed, 525 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  power        8 of 8 items passed, 609 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  routing      6 of 6 items passed, 905 s
    PASS  clocks       13 of 13 items passed, 1745 s
    FAIL  sdc          25 of 26 items passed, 1748 s
    SIGNOFF FAIL sbr_top (not signed off): 16 passed; failed: equiv, crossings, electrical, sdc

Setup and hold are met in both modes at SS, TT and FF: setup 0.0 ps (the lockup latches borrow), hold +12.7,
+5.1 and +0.7 ps at SS, TT and FF. Power is 64.2 mW (44.9 mW of it the memories' Liberty and the partitions'
own runs), static IR drop 0.96% with ideal supplies at the M9 pins, clock slew 33.3 ps.

* crossings: scan_in and the lockup latches feed the partitions' scan inputs with no ``[[crossing]]`` entry.
  Commit ``9fa8b79`` lists them, and ``--only crossings`` then passes (9 of 9).
* electrical: the 12 select pins of the clock root muxes above.
* equiv: 8 of 1,772 partition inputs differ from the synthesized netlist, the partitions' ``scan_in`` pins that
  the top's stitching connects. ``[[inserted]]`` names only top-level ports (a trial with the partition pins
  was refused: ``matches no port of the final netlist``), so this stays open as a tool row.
* sdc: the lane and SYSREF input budgets read [0.08, 2.28] ns against the required [0.2, 2.4] ns. The check counts
  them from the mean arrival of the top's own ``jlink_clk`` registers, which are only the lockup latches (191 ps
  at SS), while the SDC counts them from the partitions' clock pins, where the lanes enter. This also stays open
  as a tool row, with the flat timing script standing in.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_scan_shift.py --level sbr_top``
     - pass: 4 chains, each shifts a 256-bit pattern out after its length (about 9,020 cycles)
   * - ``check_hold_buffers.py``
     - pass: 3.23% (top), 6.69% (partition)
   * - ``check_vt_share.py``
     - pass: 0.3% SLVT over all copies
   * - ``check_clock_tree.py``
     - fail: ``cpri_clk`` skew 84.7 ps (limit 80) and 363.5 ps to a memory's ``rclk`` (limit 350); ``core_clk``
       skew 36.1 ps, 37.1 ps across the hierarchy, partition registers at 315.6 ps at most
   * - ``check_hold_tt.py``
     - fail: func +5.1 ps; shift -115.5 ps at ``u_link0/u_ctrl.u_count_sync.stage[12]/D``, not yet traced
   * - ``check_flat_timing.py``
     - fail: in func mode the lanes miss hold at the partitions' first registers by up to 5.1 ps at SS
       (``u_link1/u_lane1.lane_q[39]``), TT and FF met; in shift mode -110.0, -115.5 and -117.9 ps at SS, TT
       and FF at ``u_link0/u_ctrl.u_count_sync.stage[12]/D``; setup met

Later checks on this database
-----------------------------

At commit ``3e85b9b``, on the same databases and sign-off parasitics:

* Shift-mode hold. The path is ``u_link0/u_ctrl.crc_gray1[4]`` (clocked from the partition's ``jlink_clk``
  tree, 244.4 ps at TT) to ``u_link0/u_ctrl.u_count_sync.stage[12]/D`` (clocked from its ``core_clk`` tree,
  404.5 ps): a crossing in function, one ``scan_clk`` in shift. Both flops are ``SDFHx1`` with SE held at 1, so
  the endpoint loads SI and its D pin is not observed; the flat session timed D because OpenSTA does not carry
  case analysis through a flop's own input mux. ``check_flat_timing.py`` now proves from each scan flop's
  Liberty ``next_state`` that with SE at 1 the next state does not depend on D, and then sets a false path to
  those D pins only (36,085 flops, SDFHx1 and SDFLx1). ``check_hold_tt.py --modes shift`` then passes at
  +5.1 ps (``u_resampler.stage_channel[9]/SI``), where it failed at -115.5 ps.
* drc, gatesim and rtl (``--only drc,gatesim,rtl -j 3``): the DRC deck passes (3 of 3 items, 61 minutes, on
  87 of the die's 435 windows; 69,596 markers in 16 rules that stock blocks break too are not judged), the
  gate-level simulation passes 20 of 20 bench runs, and the proof against the RTL fails: synthesis recoded
  ``u_cfg.group_q`` one-hot, and all that it selects differs (``10-rtl-proof.rst``).
* equiv. ``[[inserted]]`` ports still takes only top-level ports with signoff 1.6d, but its ``hold`` takes
  instance pins: with ``u_link*/scan_in*`` held at 0 (with scan_en at 0 they feed only the partitions' scan
  muxes), ``--only equiv`` passes 6 of 6 items in 121 s.
* Lane hold in flat timing. The worst path, ``lane3_data[39]`` to ``u_link1/u_lane1.lane_q[39]`` at SS::

      clock at the reference pin u_link1/delaybuf_2_jlink_clk/A     67.7
      input external delay (the SDC's -min)                       +200.0
      top input buffer, partition input buffer                     +58.2   data 325.9
      clock at the register (partition tree)                       317.1
      uncertainty 8.0, library hold 5.9                                     required 331.0   slack -5.1

  The top's SDC counts the lane budgets from the partition's ``jlink_clk`` pin, while the partition's own SDC
  counts them from its registers' mean arrival, 249 ps later here at SS. Against the pin the minimum budget puts
  the data 49 ps ahead of the registers' edge. The specification counts the budget from the registers' clock
  arrival, against which the top's minimum is about 250 ps more pessimistic at SS (and its maximum as much more
  optimistic; the lanes' setup slack is 2,397.9 ps at SS). 476 lane endpoints over the four copies have less than
  6 ps of hold at SS (121, 130, 109, 116); the worst per copy are -0.5, -5.1, +0.5 and +0.0 ps. TT and FF
  are met, since the partition's tree is shorter there.

  The partition's hand-off clock report (``6_final_clocks.txt`` of its build at ``2fe9b87``) gives its
  ``jlink_clk`` registers a mean insertion of 239.6, 175.0 and 139.5 ps at SS, TT and FF. A trial SDC added the
  smallest to each ``-min`` and the largest to each ``-max`` of the lane and SYSREF budgets, which counts them
  from the partition's registers as its own SDC does. On this database ``check_flat_timing.py --corners SS FF
  --modes func`` then passed: worst ``jlink_clk`` hold +15.8 ps at SS and +1.6 ps at FF (on partition SI pins,
  no longer on the lanes), setup +2,397.9 ps at SS and +2,490.5 ps at FF. Sign-off did not take it: its
  ``sdc`` check (``--only sdc``, 2,729 s) read the lanes as [0.216, 2.516] ns against the lockup latches at
  SS, failing the other end of [0.2, 2.4], and its early check, which takes port delays as written and bars
  measured arrivals in them, read [0.34, 2.64] ns. The trial was committed as ``5059e48`` and reverted in the
  next commit. What remains is more hold margin on the lane inputs in the flow (at the top's repair or the
  partition's), not in the port budgets.

Not run on this database: the function checks (they pass on the RTL at ``8d2b797``) and ``make signoff`` end
to end. The DRC deck, gate-level simulation and the RTL proof ran later (above).

.. image:: images/sbr_top_final_lvt.png
