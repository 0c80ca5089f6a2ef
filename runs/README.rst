Runs
====

Each row is a run that decided something; its record is the file named in the first column. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specified uncertainty, on the worst ``core_clk``
path, in ps; hold is the worst hold slack over the corners that the run timed. A dash means the run did not
reach the stage that gives the figure. Pictures are in ``images/``, written by the flow's picture step and
reduced with ``convert -resize 900x -colors 64``. ``signoff.csv`` holds the main figures that ``signoff run
--record`` wrote, against which sign-off's ``record`` check compares every later run (2%): the partition's
rows from ``signoff run signoff/sbr_link.toml --record`` on the repaired partition (``36-repairs.rst``, which
rebuilt the same database), the top's from ``signoff run signoff/sbr_top.toml --record``
on the final top of ``38-top-eco-reroute.rst`` (commit ``c499a39``, with the testbench of ``0028e05``).

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``01-first-synthesis.rst``
     - ``1b7fae0``
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,666 (link), 9,643 (top)
   * - ``02-placement.rst``, lockup paths untimed
     - before ``21b13b4``
     - ``sbr_top``
     - placement
     - -132.5
     - -525.4
     - -
     - -
     - -
     - 8,254
   * - ``02-placement.rst``
     - ``ecc0d26``
     - ``sbr_link``
     - placement
     - +166.3
     - 0
     - -
     - -
     - -
     - 3,100.5
   * - ``02-placement.rst``
     - ``ecc0d26``
     - ``sbr_top``
     - placement
     - 0.0
     - 0
     - -
     - -
     - -
     - 8,266.2
   * - ``03-testbench.rst``
     - ``fff1ea6``
     - both
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``04-link-route.rst``
     - ``2fe9b87``
     - ``sbr_link``
     - GDS, views, full sign-off run
     - +126.5
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 3,563.7
   * - ``05-top-route.rst``, trial on the partition's tree views
     - ``2fe9b87``
     - ``sbr_top``
     - clock tree, then stopped in detailed routing
     - 0.0
     - 0
     - +1.7 (FF, cpri_clk)
     - 0
     - -
     - 9,109.4
   * - ``05-top-route.rst``
     - ``2fe9b87``
     - ``sbr_top``
     - global routing; detailed routing stopped in its first pass
     - 0.0
     - 0
     - +4.8 (FF)
     - 0
     - -
     - 9,134.5
   * - ``06-scan-reorder.rst``, chains by clock leaf
     - ``2f03c47``
     - ``sbr_link``
     - global routing
     - +112.8
     - 0
     - +5.0 (FF)
     - 0
     - -
     - 3,384.2
   * - ``07-top-clock-vt.rst``, SLVT clock trees (trial)
     - ``2318fcf`` and the tree cells of ``17aa948``
     - ``sbr_top``
     - clock tree
     - 0.0
     - 0
     - +0.8 (FF, cpri_clk)
     - -
     - -
     - 9,056.7
   * - ``08-delay-ends.rst``
     - ``2318fcf`` and the testbench change
     - both
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``09-top-route.rst``, LVT trees
     - ``2fe9b87`` to global routing, ``2318fcf`` routing, ``43c9906`` final
     - ``sbr_top``
     - GDS, sign-off run without function and deck checks
     - 0.0
     - 0
     - +0.7 (FF)
     - 0
     - deck passes (87 of 435 windows, at ``3e85b9b``)
     - 9,134.5
   * - ``10-rtl-proof.rst``
     - ``3e85b9b`` on the first routed top; trials on floorplan databases
     - ``sbr_top``
     - sign-off's proof against the RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``11-top-slvt-route.rst``, SLVT trees
     - ``3423520`` to global routing; routing, final and sign-off in ``make signoff`` from ``736be65`` to
       ``10d07a6``
     - ``sbr_top``
     - GDS, full sign-off run, project scripts
     - 0.0
     - 0
     - +0.9 (FF)
     - 0
     - deck passes (87 of 435 windows)
     - 9,072.6
   * - ``12-handoff.rst``
     - databases of ``04-link-route.rst`` and ``11-top-slvt-route.rst``
     - both
     - hand-off views and reports
     - -
     - -
     - +2.8 (link, FF), +0.9 (top, FF)
     - -
     - -
     - 3,563.7 (link), 9,072.6 (top)
   * - ``13-route-runtime.rst``, router probes
     - ``0b7e911`` on the database of ``04-link-route.rst``
     - ``sbr_link``
     - first pass of detailed routing
     - -
     - -
     - -
     - -
     - 2,284 to 1,705 at 60% of the pass
     - -
   * - ``13-route-runtime.rst``, call stacks and pin access
     - ``4b308f3`` (rebuild), ``fbb0863`` (probe)
     - ``sbr_link``
     - first two passes of detailed routing
     - -
     - -
     - -
     - 0
     - 7,152 and 785 after passes 0 and 1; 7,015 after pass 0 with 6 access points
     - 3,563.7
   * - ``14-resampler-loop.rst``, one-cycle phase loop
     - ``1a8aa9b``, ``e7b3748``
     - ``sbr_top``
     - synthesis, placement
     - +3.9 into the loop (placement)
     - -
     - -
     - -
     - -
     - 9,701.2 (synthesis)
   * - ``15-mutants.rst``
     - ``78b33bd`` to ``a130ca1``, ``33b7f20``
     - both
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``16-delay-range.rst``
     - as ``15-mutants.rst``
     - ``sbr_top``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``17-lane-reference.rst``, lanes timed from the partition registers
     - ``42dcd79`` and ``9bb9c24`` on the databases of ``11-top-slvt-route.rst``
     - ``sbr_top``
     - flat timing, sign-off's sdc and early checks
     - 0.0 (+67.8 at flops and memories)
     - 0
     - +0.9 (FF)
     - -
     - -
     - -
   * - ``18-top-rebuild.rst``
     - ``897bdeb``
     - ``sbr_top``
     - global routing, detailed routing started
     - -1.9 (6 endpoints)
     - -4.8
     - +5.0 (FF)
     - 0
     - -
     - 9,182.2
   * - ``19-eco.rst``, nothing failing
     - ``8bc8f7a``
     - ``sbr_link``
     - ECO (database passed on unchanged), final
     - +126.5
     - 0
     - +2.8 (FF)
     - -
     - 0 (router, unchanged)
     - 3,563.7
   * - ``19-eco.rst``, hold miss put in
     - ``8bc8f7a``
     - ``sbr_top``
     - ECO (one delay cell, two nets routed again)
     - 0.0
     - 0
     - +1.1 (FF)
     - -
     - 0 (router)
     - 9,072.6
   * - ``20-write-latency.rst``
     - ``12cfd5a``
     - ``sbr_top``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``21-run-of-record.rst``
     - ``1bdc698`` (inputs of ``382e0c0``)
     - ``sbr_link``
     - ``make signoff``: final, SIGNOFF PASS
     - +126.5
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router)
     - 3,563.7
   * - ``21-run-of-record.rst``
     - ``1bdc698`` (inputs of ``382e0c0``)
     - ``sbr_top``
     - ``make signoff``: detailed routing (stopped in the ECO stage)
     - -1.9 (global routing)
     - -4.8
     - +5.0 (FF, global routing)
     - 0
     - 0 (router)
     - -
   * - ``22-rs-delay-ends.rst``
     - ``ba957d9``
     - ``sbr_top``
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``23-rtl-proof.rst``
     - ``c1e5eaa``
     - ``sbr_top``
     - floorplan (proof against the RTL)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``24-cpri-skew.rst``
     - ``1d005d0`` on the placed top of ``21-run-of-record.rst``
     - ``sbr_top``
     - clock tree, both modes' repair
     - 0.0
     - 0
     - -0.2 (FF, as in the run of record)
     - -
     - -
     - 9,167.1
   * - ``25-release-build.rst``
     - ``3ccd2df`` to ``bfe174e``
     - both
     - sign-off
     - 0.0 (latches)
     - 0
     - +0.08 (FF, shift)
     - 0
     - 0 (router)
     - 9,197.2
   * - ``26-fixed-delay-faults.rst``
     - ``e96e4cb``
     - ``sbr_top``
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``27-release.rst``, build folder lost
     - ``e96e4cb``
     - both
     - partition signed off; top routed, not judged
     - 0.0 (latches, global routing)
     - 0
     - +4.8 (FF, global routing)
     - 0
     - 0 (router)
     - 9,172.6 (global routing)
   * - ``28-release.rst``
     - ``e96e4cb``
     - both
     - partition signed off; top sign-off on its first ECO: clock slew and record fail
     - 0.0 (latches)
     - 0
     - +0.3 (FF, ECO)
     - 0
     - 0 (router)
     - 9,172.7
   * - ``29-run-of-record.rst``
     - ``93723e1``
     - both
     - signed off: SIGNOFF PASS at both levels, every project script passing
     - 0.0 (latches); +27.5 at flops and memories
     - 0
     - +2.1 (FF)
     - 0
     - 0 (router)
     - 9,159.2
   * - ``30-stall-bound.rst``, cycle model and RTL bench
     - ``e2d54e1``, ``f59fabb``
     - ``sbr_top``
     - RTL simulation: release 1.0 drops frames in test=stall, ECO 1's RTL passes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``31-xbar-pipeline.rst``, ECO 1 crossbar split in two cycles
     - split form in ``eco/eco1`` (patches of ``1ee4545``)
     - ``sbr_top``
     - placement of three crossbars, and the ECO's bench
     - +165.5 on the worst crossbar path (split form)
     - -
     - -
     - -
     - -
     - 9,104.1 placed
   * - ``32-release-rebuild.rst``, release 1.0 rebuilt
     - ``3eb5bbb``
     - both
     - routed and final, as the run of record; ECO 1 placed on the top's global route
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
   * - ``33-eco-resampler-inputs.rst``, ECO 1 mutants
     - ``1567c5c``
     - ``sbr_top``
     - RTL simulation: every stream resampled in test=resampler_grid, ECO 1's draw 27 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``34-eco1-route.rst``, ECO 1 on the rebuilt release
     - ``e7ac28b`` (release), patches of ``c991734``
     - ``sbr_top``
     - release 1.0 routed again; ECO 1 legal placement, global routing overflowed
     - -
     - -
     - -
     - 232,718 (ECO global route)
     - 0 (release router)
     - 9,872.2 (ECO, placed)
   * - ``35-eco1-rescope.rst``, release 1.0 rebuilt, ECO 1 re-scoped
     - ``42bd872`` (release), ECO 1 of ``3cb3f7e``
     - both
     - release 1.0 signed off again; ECO 1 (resampler only) legal and routed, timed before repair
     - 0.0 (ECO, latches)
     - 0
     - -43.0 (ECO, before repair)
     - 0 (ECO global route)
     - 0 (release router); 3 shorts (ECO router)
     - -
   * - ``36-repairs.rst``, both levels from the repaired sources
     - ``2b76de7`` (partition), ``1988f98`` (top)
     - both
     - partition signed off; top routed, its ECO stage stopped (RSZ-0074)
     - +111.6 (link); -40.3 (top, routed, before repair)
     - 0 (link); -83.3 (top, routed, before repair)
     - +1.5 (link, FF); -41.4 (top, FF, routed, before repair)
     - 0 (both)
     - 0 (both routers)
     - 3,637.4 (link); 10,299.6 (top, global route)
   * - ``37-round-robin.rst``, mutant survivors of the split crossbar
     - ``2b76de7``, ``dacc988``
     - ``sbr_top``
     - RTL simulation, coverage and mutants: survivor 29 caught by test=stall, 9 and 96 stay
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``38-top-eco-reroute.rst``, the top's ECO with every net routed again, final stage and sign-off
     - ``c499a39``
     - ``sbr_top``
     - GDS and sign-off run: SIGNOFF FAIL (slack, electrical)
     - -43.9
     - -57.1
     - -4.8 (FF)
     - 0
     - 0 (router), clean (sign-off DRC)
     - 10,344.4
   * - ``39-top-eco-second-round.rst``, a second ECO round on the top: sizing on extracted wires, net splits,
       flat-timing hold padding
     - ``2b28522``
     - ``sbr_top``
     - ECO repair; the held-wire routing stopped at 12,107 markers after its third pass; the full reroute was
       ended in its fifth pass (1,732 markers after the fourth) when its machine was shut down, and has no result
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``40-top-margins.rst``, both levels again with setup and hold margins ahead of detailed routing
     - ``9681821``
     - ``sbr_link``
     - GDS, views and sign-off run: SIGNOFF PASS, run 36's figures
     - +111.6
     - 0
     - +1.5 (FF)
     - 0
     - clean (sign-off DRC)
     - 3,637.4
   * - ``40-top-margins.rst``
     - ``9681821``, sixth attempt with the hold margin of the next commit
     - ``sbr_top``
     - global routing with a hold margin of 10 ps stopped after 1 h 40 min; with 5 ps (sixth attempt), global
       routing ended, and detailed routing ended clean in a later session (2 h 15 min on 13 threads); the held-wire
       ECO round's routing came down to 2 markers and was stopped in its 46th pass after 3 h 30 min
     - 0.0
     - 0.0
     - +2.6 (FF, global route)
     - 0
     - -
     - -
   * - ``40-top-margins.rst``, the top's ECO round again, routing repair, final stage and sign-off
     - ``96306e1``
     - ``sbr_top``
     - ECO round ended on 2 M2 shorts after 31 router passes; routing repair stopped unconverged; GDS and
       sign-off run: SIGNOFF FAIL (slack, electrical, routing, LVS, faults)
     - -39.1
     - -52.9
     - -22.1 (FF, func); -23.6 (FF, shift)
     - 0
     - 2 shorts (router and sign-off)
     - 10,379.4
   * - ``41-top-guard.rst``, both levels again with a hold guard at the crossbar's frame registers
     - ``4c4e9a0``
     - ``sbr_link``
     - GDS, views and sign-off run: SIGNOFF PASS, run 36's figures
     - +111.6
     - 0
     - +1.5 (FF)
     - 0
     - clean (sign-off DRC)
     - 3,637.4
   * - ``41-top-guard.rst``, guard of 50 ps in the tree stage and global routing
     - ``4c4e9a0``
     - ``sbr_top``
     - tree stage (8,793 hold buffers in func); first global route overflowed and was stopped after 65 minutes
     - -6.4 (tree stage)
     - -6.4
     - +3.3 (FF, tree stage)
     - overflow
     - -
     - -
   * - ``41-top-guard.rst``, guard of 28 ps in global routing only
     - ``687b9eb``
     - ``sbr_top``
     - global routing: the route after the hold repair stopped after 2 h 15 min (incremental) and ended with
       congestion (full route, GRT-0116)
     - 0.0 (before the hold repair)
     - 0.0
     - -
     - overflow (full route)
     - -
     - -
   * - ``41-top-guard.rst``, no guard
     - ``769dbc5``
     - ``sbr_top``
     - global routing in 20 minutes; detailed routing started and ended with the working session
     - 0.0
     - 0.0
     - +1.8 (FF, global route)
     - 0
     - -
     - 10,319.2
