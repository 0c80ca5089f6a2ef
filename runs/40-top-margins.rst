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

Partition sign-off with the testbench of ``39748db``
--------------------------------------------------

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
* From an empty build folder, the partition takes 40 minutes and the top about an hour to the end of global
  routing with the settings of the sixth attempt, ahead of a detailed route of about two and a half hours. Partition, top, a held-wire ECO,
  final stage and sign-off of both levels fill most of one working session when nothing has to be run twice.
