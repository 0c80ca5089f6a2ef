Both levels again, with a hold guard at the crossbar's frame registers
=====================================================================

Run 40's routed top missed hold at FF at 277 crossbar frame registers (-35.5 ps), which global routing had read at
+2.6 ps or better, and setup at SS by 38.7 ps on paths across the die that global routing had met by 20 ps. Its ECO
round, which mended most of them after routing, took three hours of routing in the crowded crossbar band and
ended on two shorts. Sign-off also read hold misses in shift at the ``pkt_out_ready`` port that the flow's own
checks did not see, because the two took different reference registers for the port budgets. This run builds both
levels again from an empty build folder with three changes ahead of detailed routing, and judges them at global
routing. The build folder of run 40 was gone, so the partition was built again as well.

Changes
-------

* ``4c4e9a0``: while global routing repairs hold, the clock pins of the crossbar's 796 frame registers
  (``u_xbar.g_link*.frame_*``) take a hold uncertainty above the constraints' 8 ps (``::flow::guard_hold`` in
  ``flow/sbr_top/setup.tcl``). It is set for the repair alone and taken off after it, so no report counts it. In
  that commit the guard was 50 ps, in the tree stage as well.
* ``4c4e9a0``: global routing repairs setup to 45 ps beyond zero (20 ps in run 40).
* ``4c4e9a0``: in a flow session, the shift constraints hold ``scan_en`` at 1 on the scan flops and partitions that
  it reaches, not at the port (below). Sign-off's sessions read the port-held form as before.
* ``687b9eb``: the guard only in global routing's hold repair, and at 28 ps (20 ps above the constraints' 8),
  after the first attempt below.
* ``769dbc5``: no guard, after the second attempt below. The setup margin and the shift constraints stay.

The shift port budgets' reference
---------------------------------

``at_mean_arrival`` (``/opt/signoff/sdc.tcl``) picks, as each port budget's reference, the register whose clock
arrival lies nearest the mean arrival over all registers. A clock gate whose test enable is held at 1 passes no
rising edge in OpenSTA, so with ``scan_en`` held at its port, as the shift constraints wrote it, the flow's
sessions left every register behind a clock gate unclocked when the reference was picked. The probes
``flow/probe/shift_reference.tcl`` (OpenROAD) and ``flow/probe/shift_reference_sta.tcl`` (OpenSTA, on the netlist
that the first writes), one constraints file a session, on the top's ``4_1_cts.odb`` (the tree built, before any
repair) at FF, with the shift constraints of ``573d9b2`` and the same with its ``scan_en`` case analysis taken
out (``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Probe
     - ``scan_clk`` mean arrival
     - Reference register
   * - OpenROAD, no parasitics, ``scan_en`` held at the port
     - 223.8 ps
     - ``u_xbar.g_link[1].pick_q[1]``
   * - the same, with the blocks' clock pins counted among the registers
     - 223.8 ps
     - ``u_xbar.g_link[1].pick_q[1]``
   * - OpenSTA (``sta``), the same netlist and constraints
     - 223.7 ps
     - ``u_xbar.g_link[1].pick_q[1]``
   * - OpenSTA, ``scan_en`` free
     - 209.6 ps
     - ``u_xbar.g_link[0].frame_data[160]``
   * - OpenROAD, placement estimates, ``scan_en`` held at the port
     - 362.1 ps
     - ``scan_lockup0_0``
   * - OpenROAD, placement estimates, ``scan_en`` free
     - 345.9 ps
     - ``scan_lockup0_0``

OpenROAD and OpenSTA pick alike, and counting the partitions' and memories' clock pins changes nothing. The
registers behind clock gates move the mean by 14 to 16 ps here and, without parasitics, the pick. On run 40's
final top, sign-off took a lockup latch clocked at 275 ps at FF and the flow's one-corner probe a register
clocked about 116 ps later; whether the registers behind clock gates account for all of that is not shown,
since the probes found no other difference between the tools' sessions. With ``scan_en`` held at the scan
flops and partitions, the clock gates pass the clock in every OpenSTA session, as in sign-off's timing, which
times the registers behind them. Held so in every session, the constraints failed sign-off's early
``constrained`` check (``signoff run signoff/sbr_top.toml --early build/sbr_top/4_1_cts.odb``, in a copy of the
checkout): ``scan_en`` had no input delay in shift, and the clock gates' SE pins, 215 of them, were unconstrained
endpoints. So only a flow session (one that has loaded ``flow/lib/common.tcl``) holds the enable at the flops;
sign-off reads the port-held form, and whether its pick now matches the flow's can only be seen in a sign-off
run of a routed top, which this run did not reach.

With placement estimates and before repair, hold from ``pkt_out_ready`` at FF in shift read -86.6 ps at
``u_cfg.out_valid_q`` and -68.5 ps at ``u_cfg.pkt_out_data[10]``; the shift repair of the tree stage mends these
against the flow's reference.

Partition
---------

``make BLOCK=sbr_link THREADS=14 final views`` from an empty build folder (alongside the top's synthesis) took
49 minutes and gave run 36's database: setup +111.4 ps at SS and hold +1.5 ps at FF in the final stage's report.
Its sign-off run (``signoff run signoff/sbr_link.toml --record --out build/signoff/sbr_link -j 2``, alongside the
top's stages, in a clone of the repository outside the project's folder, so that ``lock`` read N/A) gave SIGNOFF
PASS with 26 checks passing and run 36's figures (setup +111.58 ps, hold +1.534 ps, 2.636 mW, 16,506 cells); the
mutant draw's survivors are 0, 5, 29 and 94. ``runs/signoff.csv`` is unchanged.

Top, first attempt (guard of 50 ps in the tree stage and global routing)
------------------------------------------------------------------------

``make BLOCK=sbr_top THREADS=13 sbr_link_THREADS=14 grt``. Synthesis, floorplan and placement gave run 40's
figures. The tree stage's functional hold repair, with the guard, found 4,711 endpoints and inserted 8,793 hold
buffers (5,196 in run 40), and the shift repair 1,008 more: 66,270 cells, 9,801 hold buffers (5.51% of the cell
area) and 70.0% of the free core area; setup -6.4 ps at SS (4 endpoints) and hold +19.3, +8.7 and +3.3 ps on
``core_clk`` at SS, TT and FF after the stage. The first global route then overflowed; after 50 extra iterations the
router took the non-default rule off three clock nets (``core_clock``, ``clknet_0_u_xbar.g_link[2].frame_clock``,
``net7507``) and began 50 more. The stage was stopped 65 minutes in, in the 27th iteration of that second round.
The guard's 3,600 extra delay cells lie at the frame registers, in the crossbar band that is already the most
crowded part of the die.

Top, second attempt (guard of 28 ps in global routing only)
-----------------------------------------------------------

In a second checkout at ``687b9eb``, from the first attempt's placement (its stamps renewed by hand for the changed
text of ``flow/sbr_top/setup.tcl`` and of the functional constraints, whose proc line had no effect before the tree
and was taken out again). The tree stage inserted 5,196 hold buffers in func, run 40's count, and 2,581 in
shift (1,574 in run 40), after the shift hold before repair read -134.6 ps at FF at 283 endpoints against the
new reference: 64,246 cells, 7,777 hold buffers (4.43%), 69.2% of the free core area. Hold after the tree stage
+16.5, +9.5 and +3.9 ps on ``core_clk`` at SS, TT and FF in func, and +13.4, +9.6 and +4.1 ps in shift.

Global routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - First route
     - 4.5 minutes, no overflow, 43.90% of the resources
   * - Electrical repair
     - 74 slew and 1 capacitance violations, 150 buffers on 74 nets
   * - Setup repair to 45 ps
     - 35 buffers, 119 cells resized (46 up, 73 to another Vt), 1 cloned; setup 0.0 ps at SS at 3 endpoints
       (``scan_lockup2_2/D``, the lockup latches' borrowing), short of the margin (RSZ-0062)
   * - Hold repair to 5 ps, with the guard of 28 ps
     - 1,335 endpoints, the worst -35.4 ps against the guard at ``u_xbar.g_link[3].frame_data[166]``, total
       -7,051.5 ps; ended with one endpoint left, -15.1 ps against the guard at
       ``u_xbar.g_link[2].frame_data[59]/SI``, a scan path between two frame registers (RSZ-0064), and 0.3% more
       cell area. The repair's closing message counts only its last pass's cells (214).
   * - Legalization and incremental route after the hold repair
     - HPWL up 3%; the incremental route ran on one thread, in the maze router's rerouting of dirty nets, for
       2 h 15 min, and was stopped

A third checkout, from the second attempt's tree stage, ran the same global routing stage with a full global
route in place of each incremental one (``flow/probe/full_route.tcl`` appended to ``flow/sbr_top/route.tcl``;
not in the flow). The full route after the electrical repair went through and the setup repair followed within
minutes; the hold repair found 1,410 endpoints and ended with two at -19.0 ps against the guard (+1.0 ps without
it) and 0.3% more cell area. The legalization after it moved cells 17,774 um in all (28.8 um at most) and
lengthened the wires by 3% (466,766 to 482,144 um), and the full route after it ended with congestion
(GRT-0116) after 25 minutes; the stage stopped there (50 minutes in all). A full route of the tree stage's
placement takes 4.5 minutes with no overflow: what the routes after the hold repair meet is the placement that
its legalization leaves in the crossbar band, not the incremental mode. Run 40's sixth attempt put 621 delay
cells there and routed; its fifth, with about 900, stalled in the same incremental route.

Top, third attempt (no guard)
-----------------------------

At ``769dbc5``, in the third checkout, from the second attempt's tree stage (the tree stage had no guard there,
and the stamps were renewed by hand for the guard's procedure, which the tree stage had not called), the global
routing stage went through in 20 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - First route
     - 5.4 minutes, no overflow, 43.90% of the resources
   * - Electrical repair
     - 150 buffers on 74 nets; legalization HPWL +0%
   * - Setup repair to 45 ps
     - 35 buffers, 119 cells resized; short of the margin (RSZ-0062)
   * - Hold repair to 5 ps
     - 664 endpoints, the worst -15.4 ps at FF at ``u_xbar.g_link[3].frame_data[166]``, total -576.7 ps; 681
       delay cells, ended at +4.9 ps at ``u_xbar.g_link[2].frame_data[59]/SI`` (RSZ-0064); legalization HPWL +1%
   * - End of the stage
     - setup 0.0 ps at SS (3 endpoints, the lockup latches' borrowing); hold +19.9, +9.0 and +1.8 ps on
       ``core_clk`` at SS, TT and FF; 65,113 cells, 8,458 hold buffers (4.78% of the cell area), 69.7% of the free
       core area; ``core_clk`` insertion 513.6 ps at the latest register at SS on global-route estimates, 87.7 ps
       of skew; no antenna violation

The congestion map shows the crossbar band east of the partitions as the most crowded part of the die, as in
run 40:

.. image:: images/sbr_top_grt_41.png

Its detailed routing (``make BLOCK=sbr_top THREADS=13 sbr_link_THREADS=14 route``) started 20 minutes after the
stage ended and was ended with the working session in its first pass; it has no result.

Findings
--------

* A hold guard at the 796 frame registers in the tree stage costs 3,600 delay cells in the crossbar band, and the
  band then overflows in the first global route. At global routing alone, a guard of 28 ps met its target at all
  but one or two endpoints for 0.3% more cell area, but the legalization of its cells in the band lengthened the
  wires by 3%, and no route after it ended. The crossbar band has no room for the delay cells that its frame
  registers' clock skew asks for: a repair there needs room in the band, or a clock that reaches the frame
  registers earlier (run 40: they are the latest registers of the tree, 555.6 ps at SS).
* The routes after the repairs of global routing at the top run on one thread and took 25 minutes to over two
  hours each (runs 40 and 41). The partition (49 minutes), the top to the end of global routing (about an hour
  when it goes through, as in run 40's sixth attempt), a detailed route of about two and a quarter hours and
  sign-off (30 minutes) leave no room in one working session for an ECO round of the length of run 40's, nor
  for a second attempt at any stage.
* OpenROAD and OpenSTA pick the same reference register for the same netlist and constraints; what moves the
  pick in shift is whether the registers behind clock gates are clocked when the constraints are read.
