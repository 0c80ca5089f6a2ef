Top with SLVT trees, routed, from make signoff
==============================================

``sbr_top`` on the current flow (SLVT clock trees from ``17aa948``, buffered clock-mux selects from ``3423520``)
built to GDS and judged inside one ``make signoff`` run. The stages up to global routing ran at commit
``3423520`` (``make BLOCK=sbr_top THREADS=12 sbr_link_THREADS=8 grt``, ``07-top-clock-vt.rst``). The run::

    make signoff SIGNOFF_CLEAN=0 THREADS=12 sbr_link_THREADS=8

started at commit ``736be65`` and went on at ``3e85b9b``, ``aec44ae`` and ``10d07a6`` (the checkout was moved forward
between steps; those commits change documents, the project's check scripts and ``signoff/``, and no flow,
constraint or RTL file). Every stage's stamp held up to global routing, so the run resumed at detailed routing.
The partition's databases are those of ``make signoff THREADS=8`` at ``2fe9b87`` (``04-link-route.rst``),
kept because their stamps held.

Detailed routing
----------------

Clean after seven iterations and 5 hours 4 minutes at 12 threads (49.7 hours of CPU time), with 386,344 um of
wire and 620,083 vias:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time (h:min)
   * - 0
     - 19,204
     - 0:58
   * - 1
     - 2,443
     - 1:41
   * - 2
     - 1,569
     - 1:01
   * - 3
     - 47
     - 0:37
   * - 4 (guides tiles)
     - 3
     - 0:11
   * - 5 (guides tiles)
     - 3
     - 0:03
   * - 6 (stubborn tiles)
     - 0
     - 0:32

As in ``09-top-route.rst``, most markers of the first pass were end-of-line keep-out (5,049) and recheck
(3,675) markers on M2. The three that stayed after iteration 4 were metal spacing on M3 and M4 and a recheck
on M2; the stubborn-tiles pass that cleared them took 5.7 hours of CPU time.

Final database
--------------

The flow's report on the extracted wires (``6_final``), SS, TT and FF loaded in one session:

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
     - +997.7
     - -
     - -
   * - Hold, worst of ``core_clk`` and ``cpri_clk`` (ps)
     - +14.1
     - +8.2
     - +0.9
   * - ``core_clk`` registers, mean / max insertion (ps)
     - 265.8 / 299.9
     - 202.2 / 224.9
     - 167.8 / 185.4
   * - ``core_clk`` skew, registers / with the partitions (ps)
     - 55.8 / 55.8
     - 39.1 / 40.4
     - 31.3 / 35.0
   * - ``cpri_clk`` registers, max insertion / skew (ps)
     - 281.5 / 42.7
     - 210.0 / 28.6
     - 175.7 / 26.4

The memories' ``rclk`` pins are reached at 308.8 ps at most at SS (355.9 ps in the same report with the LVT
trees). 52,860 cells of 9,072.6 um2 (61.3% of the free core area), 3,910 hold buffers (2.51% of the cell
area), SLVT 5.3% of the cells. The GDS holds 114 cells, the partitions' layouts and empty memory cells among
them.

Against the LVT top of ``09-top-route.rst``: the ``core_clk`` registers' maximum insertion fell from 364.3 to
299.9 ps at SS, the ``cpri_clk`` registers' skew from 67.3 to 42.7 ps (same report, SS), and hold buffers
from 5,063 to 3,910.

Sign-off run
------------

``signoff run signoff/sbr_top.toml -j 12`` from ``make signoff`` at checkout ``10d07a6``, every check, in
48 minutes, after the partition's run (SIGNOFF PASS, 28 checks, 42 minutes at ``-j 3``, alongside the
top's routing)::

    PASS  placement, size, design, grid, structure, electrical, parasitics, corners, slack, macros,
          equiv, crossings, coverage, bench, lvs, power, routing, exceptions, constrained, clocks, ir,
          gatesim, drc, mutants, levels, goals, lock (27 checks)
    FAIL  rtl          3 of 6 items passed, 2750 s
    FAIL  sdc          25 of 26 items passed, 1824 s
    ERROR record       runs/signoff.csv has no row for sbr_top: run once with --record, and commit it
    SIGNOFF FAIL sbr_top (not signed off): 27 passed; failed: rtl, sdc, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - Setup, func and shift (ps)
     - 0.0 (lockup latches borrow)
     - 0.0
     - 0.0
   * - Hold, func and shift (ps)
     - +14.1
     - +8.2
     - +0.9
   * - Output hold, func (ps)
     - +92.7
     - +63.4
     - +45.3

Power 65.6 mW at TT on test=workload (44.9 mW of it the memories' Liberty and the partitions' own runs),
static IR drop 0.96% (VSS) and 0.93% (VDD) with ideal supplies at the M9 pins, clock-pin slew 57.7 ps at TT
(limit 60), port skew 4.2 ps for ``core_clk`` at SS, 46,971 synthesized cells (42,798 logic cells against
57,000 at most), and 100,658 cells over all levels. The DRC deck passes on 87 of 435 windows (69,547 markers
in 16 rules that stock blocks break too are not judged). LVS traces the GDS's metal and vias to the cells'
pins. Gate-level simulation passes 20 of 20 bench runs; mutants, bench and coverage pass.

* electrical, which failed on the LVT top at the clock muxes' select pins (673 ps), passes 13 of 13 with the
  buffered selects of ``3423520``.
* equiv passes 6 of 6 with the partitions' ``scan_in`` pins held at 0 (``3e85b9b``).
* rtl fails as on the LVT top: synthesis recoded ``u_cfg.group_q`` one-hot (``10-rtl-proof.rst``); 1,171
  of 13,023 registers, 57 of 299 outputs and 752 of 1,772 macro inputs differ. The fix, ``8a76c86``, came
  after this top's synthesis.
* sdc fails on the lane and SYSREF budgets, read as [0.067, 2.267] to [0.098, 2.298] ns against the lockup
  latches' mean arrival at SS, where [0.2, 2.4] is required: the tool row in signoff/pending.
* record had no row for the top. ``signoff run signoff/sbr_top.toml --only bench,size,placement,routing,power,
  slack,sdc,constrained,exceptions,record --record -j 10`` on the same databases then wrote the top's 16 main
  figures to ``runs/signoff.csv`` (``N/A record: 16 figures were written ... not compared``; the same sdc
  failure as above), so that later runs are compared with them.

Project scripts
---------------

The last step of the same ``make signoff``, with the scripts at checkout ``10d07a6``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_clock_tree.py``
     - pass: ``core_clk`` skew 46.4 ps in the top and across the hierarchy, ``cpri_clk`` 70.9 ps (with the
       memories' ``rclk`` pins), 312.9 ps to ``u_ram1b``'s ``rclk`` (limit 350), 304.1 ps into the partitions
   * - ``check_flat_timing.py``
     - fail: func mode at SS, ``jlink_clk1`` hold -0.8 ps at ``u_link1/u_lane1.lane_q[0]/D`` (the other copies
       +4.5, +5.0, +4.9 ps); func TT and FF and shift mode at every corner met (worst +0.9 ps, shift FF);
       setup met
   * - ``check_floorplan.py``
     - ``sbr_link`` passes; ``sbr_top`` fails keepouts on ``3_1_gpl.odb``, the global placement: 74, 33, 63,
       45, 60 and 82 cells and two more groups inside six memories' keep-outs. On ``3_place.odb``, the legal
       placement, every item passes (and on ``6_final.odb`` keepouts pass too); the LVT top's global placement
       fails the same way. The Makefile ran it on the global placement; it now runs it on ``3_place.odb``.
   * - ``check_hold_buffers.py``
     - pass: 2.51% (top), 6.69% (partition)
   * - ``check_hold_tt.py``
     - pass: +7.4 ps in func and in shift (``u_link1/g_buffer[1].u_buffer.read_data[28]/SI``)
   * - ``check_scan_shift.py``
     - pass: the partition's 2 chains and the top's 4 chains (9,020 to 9,022 flops, 3 lockup latches each)
   * - ``check_vt_share.py``
     - pass: 5.3% SLVT in the top, 0.3% in the partition, 2.2% over all copies
   * - ``check_xprop.py``
     - pass: every control output known after its reset

``make signoff`` ended with ``signoff: failed: signoff:sbr_top check_flat_timing.py check_floorplan.py:sbr_top``
and exit status 1, having run every step.

.. image:: images/sbr_top_final_slvt.png
