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

ECO round again, routing repair and final stage
-----------------------------------------------

In the next working session ``make BLOCK=sbr_top THREADS=13 sbr_link_THREADS=14 final`` ran again in the same
checkout at ``96306e1``, with the routing cap and the routing repair stage. The partition's ECO round ran its
checks again for the new stamp and found nothing to repair (a copy of ``5_route.odb``); its final stage and views
were unchanged. The top's ECO round made the same repair as before (1,340 cells added, 31 resized, 2,136 nets
and 12,704 nearby nets routed again, 50,998 held), and its router went through the same markers:

    30,627, 11,394, 9,902, 1,863, 844, 602, 483, 456, 333, 303, 214, 159, 126, 106, 92, 71, 46, 46, 16, 16, 15,
    15, 10, 6, 6, 6, 6, then 2 in passes 27 to 30

It ended after its 31st pass (3 h 05 min of routing on 13 threads) on the same two M2 shorts. The round's checks
on its own result, with extracted wires at SS, TT and FF (``5_3_eco_after_func.txt`` and ``_shift.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Routed top
     - After the ECO round
   * - Setup, func, SS
     - -38.7 ps, 3 endpoints
     - -39.1 ps, 2 endpoints (``u_cfg.read_link_status[3]``, ``u_cfg.read_link_count[5]`` at -13.8 ps)
   * - Hold, func, SS / TT / FF
     - +16.8 / +1.3 / -35.5 ps, 277 endpoints
     - +16.9 / +8.8 / -22.1 ps, 6 endpoints (``u_xbar.g_link[0].frame_data[160]``, -11.2 and -7.4 ps on two more
       bits of the same frame register, three of ``u_link2`` and ``u_link3`` within 1.4 ps)
   * - Hold, shift, FF
     - -21.9 ps, 31 endpoints
     - +1.7 ps
   * - Slew, capacitance, fanout
     - 342 violators, worst 846.6 ps
     - 45 violators, worst 469.5 ps at ``hold_eco16434/A``

The routing repair stage then read the two markers. With a radius of 2 um it unrouted 489 nets, 102 of them with
more than 12 pins across the crossbar band, held the other 66,122, and the router started at 9,893 markers and
stood at 7,527 after its third pass (15 minutes); it was stopped. With a radius of 0.2 um, 63 nets, it started at
2,203 markers and stood at 1,056 after its tenth pass (20 minutes), and was stopped too: the nets around the two
shorts are long multi-pin nets among the crossbar's frame multiplexers, and with every wire around them held the
router finds no room that the full ECO round, with 14,840 nets free, did not find. ``flow/sbr_top/fix.tcl`` is
taken out again, so the top's final stage reads the ECO round's result; the stage stays in the flow for a block
that has a ``fix.tcl``, and no block has one.

A later probe ran the same stage on a copy of the ECO round's result with a radius of 0 um (a ``fix.tcl`` outside
the tree, 8 threads): the 7 nets whose wires touch the two markers, the four shorted nets among them, with
66,604 held. Even these few long nets started at 224 markers (shorts and end-of-line keep-outs on M2 to M6 along
250 um of wire), came down to 8 by the 17th pass and rose again to 27, and stood at 13 after the 29th pass
(about 25 minutes), when the probe was stopped. Routed again among held wires, the nets at the shorts do not
find back the room that they had.

The final stage and the GDS (``make BLOCK=sbr_top THREADS=13 sbr_link_THREADS=14 FINAL_INPUT=5_3_eco final``, in
a copy of the build folder, which the flow of the commit that lands this text gives without the setting) took
5 minutes. Final stage report: 65,854 cells, 70.1% of the free core area, 9,056 hold buffers (5.09% of the cell
area), setup -39.1 ps at SS, hold +16.9, +8.8 and -22.1 ps on ``core_clk`` at SS, TT and FF. The final stage reads
the constraints after the parasitics since ``2b28522``; its hold report at FF now equals the sign-off run's
(-22.1 ps against -16.2 and -4.8 ps in run 38).

.. image:: images/sbr_top_final_40.png

Top sign-off
------------

``signoff run signoff/sbr_top.toml --record --out build/signoff/sbr_top -j 8`` on that final top, at ``96306e1``
with ``flow/sbr_top/fix.tcl`` removed, took 28 minutes and gave SIGNOFF FAIL, 24 checks passing::

    FAIL  slack        38 of 42 items passed
          setup/func/SS  -39.1 ps, u_cfg.index_q[1]/QN to u_cfg.read_link_status[3]/D; 2 endpoints
          hold/func/FF   -22.1 ps, u_link0/smp_data[160] to u_xbar.g_link[0].frame_data[160]/D; 6 endpoints
          hold/shift/TT  -6.2 ps, pkt_out_ready to u_cfg.pkt_out_data[2]/D; 6 endpoints
          hold/shift/FF  -23.6 ps, pkt_out_ready to u_cfg.pkt_out_data[2]/D; 66 endpoints
    OPEN  electrical   7 of 13 items passed (slew: 45 pins at SS, 16 at TT, 15 at FF; worst 469.5 ps)
    FAIL  routing      4 of 6 items passed (the two M2 shorts)
    FAIL  lvs          6 of 7 items passed (the two M2 shorts)
    ERROR faults       2 of 3 items passed (xbar_serializer: 1 of 7 hunks failed)
    PASS  drc, equiv, ir (0.94% VDD, 0.97% VSS), power (67.74 mW at TT), bench, gatesim, coverage
          (99.669% / 98.41%), mutants (29 of 30, 19 of 20), crossings, clocks, sdc, rtl and the rest

Hold at SS and TT in func is +16.9 and +8.8 ps. The final stage's hold report and the hand-off's one-corner
reports read the same -22.1 ps at FF in func.

The shift misses at ``pkt_out_ready`` are new. Sign-off takes the port's input delay from
``scan_lockup3_0/CLK``, the register nearest the mean ``scan_clk`` arrival, which it reaches at 275 ps at FF, and
the packet registers are clocked at 391 ps. The ECO round's shift check, with three corners in one session, read
+1.7 ps of hold at FF and no miss at these ports, and the hand-off's one-corner shift reports, which hold the scan
enable at the scan enable pins rather than at the port so that the clock gates pass the clock, read -22.1 ps at
FF on the crossbar endpoint of func and none at the ports. A one-corner timing of the final top at FF in
OpenROAD with the shift constraints and sign-off's FF extraction (``scan_en`` held at the port, as the constraints
write it; ``flow/probe/shift_port_hold.tcl``) took ``u_resampler.sum_t2[26]$_DFF_P_/CLK`` as the reference
register and read +36.9 ps of hold from ``pkt_out_ready`` to ``u_cfg.pkt_out_data[2]`` (+29.0 ps on a register
path to it), where sign-off reads -23.6 ps. The constraints' reference register
(``at_mean_arrival``, the register nearest the mean arrival at every corner) thus differs between sign-off's
timing and the flow's, 116 ps apart at FF; why sign-off picks the lockup latch is not traced.

The project's scripts on this top (each ``scripts/check_*.py``; ``check_floorplan.py`` with ``--block`` on each
level's ``3_place.odb``; ``check_clock_tree.py`` and ``check_flat_timing.py`` after the sign-off run, since they
read its parasitics):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_clock_tree.py``
     - FAIL: ``core_clk`` insertion 555.6 ps at SS at ``u_xbar.g_link[3].frame_data[103]`` (limit 350), skew
       152.1 ps in the top and across the hierarchy (limits 80 and 100); partitions 464.3 ps, skews within limits
   * - ``check_flat_timing.py``
     - FAIL: setup -39.1 ps at SS (``u_cfg.read_link_status[3]``); hold -32.4 ps at FF in func
       (``u_xbar.g_link[0].frame_data[160]``) and -1.4 ps at FF in shift (``u_xbar.g_link[3].frame_data[108]`` at SI)
   * - ``check_floorplan.py``
     - partition PASS (64.3%); top FAIL on utilization only (63.1% against 56 +- 3)
   * - ``check_hold_buffers.py``
     - PASS: 5.09% of the top's cell area (9,056 buffers), 6.08% of the partition's
   * - ``check_hold_tt.py``, ``check_scan_shift.py``, ``check_vt_share.py``, ``check_xprop.py``
     - PASS

``make handoff THREADS=4`` wrote both levels' hand-off; its one-corner hold reports of the top read +16.9, +8.8 and
-22.1 ps at SS, TT and FF in func.

The fault check stopped with an error because the fault patch of the single-request crossbar
(``tests/faults/xbar_serializer.patch``) no longer applied: ``faf2697`` made the crossbar's six per-link arrays
unpacked, and the patch's first hunk removed their old declarations. The hunk now removes the new ones; the
patched crossbar is byte for byte the one that the old patch gave on the sources before ``faf2697``.
``signoff run signoff/sbr_top.toml --only faults --out build/signoff/faults_top -j 4`` at the commit that lands
this text then gave PASS, 3 of 3 items: each of the three faults fails the bench run that it names.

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
* The held-wire ECO round repeats exactly at 13 threads: the second run made the same repair and went through
  the same markers pass for pass. Its repair took the top from 277 hold misses at FF to 6 and from 342 slew
  violators to 45, but not the setup miss, for which the repair only swapped four cells' Vt.
* Routing again, among held wires, the nets around a marker in the crossbar band does not converge: the nets
  there are long and have many pins, and the markers grow with the nets freed. A repair there has to move the
  cells at the markers, or free the band.
* The ECO round's shift check, with the three corners in one session, read no hold miss at the packet ports,
  where sign-off reads -23.6 ps at FF; like the hold report of the final stage before ``2b28522``, the round's
  own checks are not yet a stand-in for sign-off's in shift.
