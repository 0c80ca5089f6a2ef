Both levels again, with margins ahead of detailed routing
========================================================

Run 39's full reroute was ended when its machine was shut down, and the build folder went with it. Each ECO
round that routes every net of the top again takes over three hours (runs 38 and 39), so the top could not be
built, rerouted and signed off in one working session. This run builds both levels again from an empty build
folder with margins ahead of detailed routing, so that the routed top should need an ECO without a full reroute.

Changes
-------

Commit ``516cab0`` and the clock-rule change below. They touch the top's flow only; the partition's flow is that
of run 36.

* Global routing was to repair slew and capacitance with 20% margins and split every net of more than 16 loads
  (``516cab0``), since on the routed tops of runs 36 and 38 placement buffers that drive 17 to 25 gate inputs
  over about 35 um reached up to 787 ps of slew at SS on extracted wires, where the global-route estimates had
  them under 320 ps. That change is taken out again (below).
* Global routing repairs setup to 20 ps: run 36's extracted top read 40.3 ps worse at SS than its global route.
* Hold was to be repaired to 10 ps from the tree stage on (5 ps before), for the change to extracted wires and
  for flat timing, which read the crossbar's frame registers behind ``u_link2`` up to 10.5 ps worse at FF than
  the partition's views did (run 38). That margin goes back to 5 ps after the fifth attempt (below).
* The settings of run 39's second ECO round were written for run 38's layout and move out of the build to
  ``eco/top_round2/``.

Partition
---------

``make BLOCK=sbr_link THREADS=14 final views`` from an empty build folder took 40 minutes, and the partition's
sign-off run (``signoff run signoff/sbr_link.toml --record --out build/signoff/sbr_link -j 2``, alongside the
top's first stages) gave SIGNOFF PASS with run 36's figures: setup +111.6 ps at SS, hold +1.5 ps at FF, 16,506
synthesized cells, 114,470 um of wire and 2.64 mW at TT. Its ``record`` check reads N/A, since ``--record`` writes
the figures to ``runs/signoff.csv`` in place of comparing them.

Top
---

``make BLOCK=sbr_top THREADS=13 sbr_link_THREADS=14 route``. Synthesis, floorplan and placement gave run 36's
figures: 54,630 cells, 62.3% of the free core area at the floorplan, -177.2 ps after global placement and
0.0 ps after placement repair (the lockup latches' borrowing). The tree stage inserted 8,802 hold buffers in
func and 1,649 in shift (10,451, 5.86% of the cell area; run 36: 5,196), and left hold at +16.6, +13.7 and
+7.2 ps on ``core_clk`` at SS, TT and FF, with 70.3% of the free core area used.

The first global routing stage ended in its incremental route after the electrical repair, which had buffered
about 1,370 nets with about 2,930 buffers::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_resampler.g_ring\[0\].g_entry\[11\].entry_clk
    [ERROR GRT-0183] Net clknet_0_u_resampler.g_ring\[0\].g_entry\[0\].entry_clk: heap underflow during 3D maze routing.

The router drops the tree's non-default rule (double spacing) from crowded clock nets and then failed on one.
The top's clock nets now take the default rule before global routing (``flow/sbr_top/route.tcl``).

The second global routing stage, with the clock nets on the default rule, stopped in the legalization after the
electrical repair::

    [INFO DPL-0035]  wire18340
    [ERROR DPL-0036] Detailed placement failed.

A third attempt moved every standard cell whose centre lay on a partition or memory just outside the block's
nearest edge ahead of each legalization, and a fourth also removed repair buffers that the legalizer could not
place and legalized again (``::flow::pull_off_blocks`` and the ``detailed_placement`` wrapper in
``flow/sbr_top/route.tcl``). Both stopped on ``wire18340`` at the same point, about 35,000 nets into the
electrical repair, and neither wrapper logged anything: the legalization that fails is the one that the
electrical repair runs inside itself, not the stage's own, and ``wire18340`` lies on no block. Each attempt took
about 23 minutes to reach it.

The margined electrical repair, the fanout limit and the clock-rule change are therefore taken out again: the
top's global routing repairs slew, capacitance and fanout as in run 36, and the top's ECO round judges slew on
the extracted wires, sizing drivers and splitting the nets that no size mends (``ECO_ELECTRICAL extracted``).
The setup margin of 20 ps at global routing and the hold margin of 10 ps stay, and so do the two wrappers around
the stage's own legalization.

The fifth global routing stage (``9681821``) went through. Its setup repair to 20 ps found 53 endpoints, inserted
19 buffers and resized 89 cells (56 of them to the other Vt) and could not mend them all (RSZ-0062). Its hold
repair to 10 ps found 568 endpoints, almost all crossbar frame registers fed from ``u_link3`` (worst -29.6 ps
against the margin, ``u_xbar.g_link[3].frame_data[177]``), added about 900 delay cells (67,082 to 67,981 cells)
and stopped at -6.2 ps against the margin on ``u_xbar.g_link[3].frame_index[5]`` (RSZ-0064). The legalization
after it moved cells 14,323 um in all and lengthened the wires by 3%. The incremental global route after the
hold repair took about 25 minutes on one thread, and the one after the second setup repair (15 endpoints, one
buffer, 15 cells resized) was still routing on one thread after an hour, in the maze router's rerouting of dirty
nets (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``).

That stage was stopped after 1 h 40 min in its last incremental route. A sixth attempt ran in a second checkout
of the same commit with the hold margin at 5 ps, the setting of ``flow/sbr_top/config.mk`` from the commit that
lands this text; it took synthesis to placement from this run's top folder. The tree stage gave run 36's
figures (16 min, 5,196 hold buffers in func and 1,574 in shift, hold +16.5, +9.5 and +3.9 ps on ``core_clk`` at
SS, TT and FF), and global routing took 25 minutes:

.. list-table::
   :header-rows: 1

   * - Step of global routing
     - Result
   * - First route
     - 43.18% of the routing resources used, no overflow
   * - Setup repair to 20 ps
     - 60 endpoints, 25 buffers
   * - Hold repair to 5 ps
     - 718 endpoints, 621 delay cells
   * - Setup repair again
     - 7 endpoints, 1 buffer
   * - End of the stage
     - setup 0.0 ps at SS (3 endpoints, the lockup latches' borrowing); hold +19.9, +8.3 and +2.6 ps on
       ``core_clk`` at SS, TT and FF; 64,514 cells, 7,805 hold buffers (4.42% of the cell area), 69.5% of the
       free core area; clock insertion 416.9 to 521.4 ps at SS on global-route estimates, 104.5 ps of skew

Run 36's global routing, without the setup margin, ended at -2.2 ps of setup at SS and -6.0 ps of hold at FF.
The congestion map shows the crossbar's band east of the partitions as the most crowded part of the die:

.. image:: images/sbr_top_grt_40.png

Its detailed routing started at 18:34 on 13 threads and was ended with that working session. In the next
session the same command ran again in the second checkout, now at ``98e517c``, whose ``flow/sbr_top/config.mk``
differs from the sixth attempt's only in a comment; the stage stamps were renewed for that comment by hand, and
detailed routing restarted from the sixth attempt's global route. It took 2 h 15 min (8,118 s) on 13 threads
and ended clean, with the router's markers after each pass at 30,322, 4,692, 3,904, 115, 15, 1, 1 and 0, and no
antenna violation.

ECO round of the top
--------------------

``make BLOCK=sbr_top THREADS=13 sbr_link_THREADS=14 final`` in the same checkout started the ECO round
(``flow/sbr_top/eco.tcl``: hold margin 5 ps, one delay cell at each partition scan input, electrical repair on
the extracted wires, hold timed again after the repairs, changes routed with the other wires held). Its checks
on the routed top, with extracted wires at SS, TT and FF (``5_3_eco_before_func.txt`` and ``_shift.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Routed top
   * - Setup, func
     - -38.7 ps at SS, 3 endpoints (``u_resampler.queue_entry[45]``, ``u_xbar.write_data_q[40]``,
       ``u_cfg.read_link_count[12]``)
   * - Hold, func
     - +16.8 and +1.3 ps at SS and TT; -35.5 ps at FF, 277 endpoints, almost all crossbar frame registers fed
       from ``u_link3`` (``u_xbar.g_link[3].frame_data[1]``)
   * - Hold, shift
     - +11.3 ps at SS; -6.3 ps at TT (6 endpoints) and -21.9 ps at FF (31 endpoints), the packet input
       registers ``u_cfg.in_data_q`` behind the ``pkt_in`` ports
   * - Slew, capacitance, fanout
     - 342 violators, the worst 846.6 ps of slew at ``_57252_/A2``

The crossbar's frame registers behind ``u_link3`` read +2.6 ps or better at FF at the end of global routing, so
the extracted wires took up to 38 ps off their hold. The worst path, ``u_link3/smp_data[1]`` to
``u_xbar.g_link[3].frame_data[1]``, timed at FF alone on ``5_1_grt.odb`` with global-route estimates (+3.3 ps)
and on ``5_route.odb`` with the round's extraction (-35.5 ps), moved on both clock branches:

.. list-table::
   :header-rows: 1

   * - Point of the path at FF
     - Global route (ps)
     - Extracted (ps)
   * - ``u_link3/core_clk``, after the partition's ten-stage clock delay chain
     - 212.5
     - 197.1
   * - ``clkbuf_leaf_32_core_clock`` (BUFx8, 41 to 45 fF), with its input wire
     - 81.7
     - 103.1
   * - ``wire7493``, a repair buffer on the frame gate's clock net, with its input wire
     - 88.6
     - 101.3
   * - Clock at ``u_xbar.g_link[3].frame_data[1]/CLK``
     - 406.6
     - 431.2

The estimates put the short nets of the partition's clock chain about 1 ps a stage slow and the two long clock
wires that reach the link-3 frame gate 13 to 21 ps fast, so the launch came 15 ps earlier and the capture 25 ps
later once routed.

The repair added 1,340 cells and resized 31: split nets behind ``BUFx4f_ASAP7_75t_L`` buffers, delay cells, and
a second hold pass after the repairs, which found 454 endpoints under the margin on the new, not yet routed
nets and left each of them at +6.6 ps or more. The legalization moved 1,371 cells, at most 84.9 um. The 2,136
touched nets and the 12,704 nets with a wire within 0.5 um of a changed cell were unrouted, and the other 50,998
routed nets were held. The router's markers after each pass:

    30,627, 11,394, 9,902, 1,863, 844, 602, 483, 456, 333, 303, 214, 159, 126, 106, 92, 71, 46, 46, 16, 16, 15,
    15, 10, 6, 6, 6, 6, then 2 from the 27th pass on

Pass 0 took 12 minutes and pass 1 18; from the 10th pass on, a pass took from ten seconds to 14 minutes, however
few markers were left, and a pass ran on about one and a half cores. 209 of the 214 markers of the 10th pass
lay in a 15 x 10 um area around (167, 40) um, among the crossbar's frame multiplexers (241 ``OA222x2`` cells and
160 frame flops in the 20 x 15 um around it on the routed top), in the crossbar band that the congestion map above shows as the most crowded. The two that stayed are M2
shorts, ``_10945_`` with ``hold_eco_net16206`` at (166.9, 38.5) um and ``_20800_`` with ``net5336`` at (168.4,
40.0) um. The router runs up to 64 passes; at 01:12 it was in its 46th, and the round, the final stage and sign-off
could not end within this working session. The round was stopped in its 46th pass, after 3 h 30 min of
routing, once the flow changes below had made it due to run again.

For the markers that such a round leaves, the flow now has a routing repair stage after the last ECO round
(``5_6_fix``, ``flow/lib/route_fix.tcl``, for a block with ``flow/BLOCK/fix.tcl``): it routes again the nets
that the router's last markers name and every net with a wire on M1 to M5 within 2 um of one, with the other
wires held. The round itself now ends its routing after 30 passes at the top.

The stage has run only as a trial, on a copy of the partition's routed database with one marker written by hand
on an M2 box at (113.16, 20.31) um: its first run crashed in the router's write-back of access points
(``dbITerm::setAccessPoint``), and with every cell's stored pin access cleared first, as the ECO round does, it
routed the 153 nets within 2 um again in 3.5 minutes on 8 threads with no marker left, and every net of the
result kept its wire. It has not run on the top.

Partition sign-off with the testbench of ``39748db``
----------------------------------------------------

``signoff run signoff/sbr_link.toml --record --out build/signoff/sbr_link -j 2`` on this run's partition, with
the lane transmitter of ``39748db`` (sync word position 21 at 1), gave SIGNOFF PASS with 27 checks (35 min on 2
cores, alongside the top's detailed routing); the only figure that moved is the power at TT, 2.636 mW (2.6357
before), in ``runs/signoff.csv``.

Findings
--------

* The hold margin of 10 ps costs 10,451 hold buffers at the tree stage and about 900 more at global routing,
  against 7,794 in all in run 36 at 5 ps, and the incremental global routes around the repairs slow down to 25
  minutes and more each. The misses that the margin was for are few and known: the crossbar's frame registers
  behind the partitions and the resampler ring entries. A margin for those endpoints alone would cost far less.
* The electrical repair at global routing, with margins and a fanout limit, runs its own legalization and fails
  there (DPL-0036) where the stage's wrappers cannot act.
* Global routing's clock estimates err in opposite directions on the two branches of the crossbar's hold
  paths from ``u_link3``: the link-3 frame gate hangs on two long clock wires behind the repair buffers
  ``wire7491`` and ``wire7493``, which the estimates make 13 to 21 ps too fast at FF, while the partition's
  clock chain of short nets comes out faster once extracted. A hold repair to 5 ps at global routing therefore
  leaves these endpoints 35 ps short on the routed top, and 624 of the ECO round's 703 planned delay cells in
  func went to crossbar endpoints, in the crowded crossbar band.
* The held-wire ECO round brings the markers down in step with a full route for three passes and then slowly,
  in the crowded crossbar band, where single tiles take minutes a pass: from 214 markers at the 10th pass it
  took about an hour to reach 2, which then did not clear. The top's ECO round now ends its routing after 30
  passes (``ECO_ROUTE_END_ITER`` in ``flow/sbr_top/eco.tcl``) and leaves the markers to the routing repair
  stage; neither has run on the top yet.
* From an empty build folder, the partition takes 40 minutes and the top about an hour to the end of global
  routing with the settings of the sixth attempt, ahead of a detailed route of about two and a half hours. Partition, top, a held-wire ECO,
  final stage and sign-off of both levels fill most of one working session when nothing has to be run twice.
