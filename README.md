# Grille-SBR

Grille-SBR is the uplink sample bridge router of a radio hub chip. It receives eight JESD204C lanes
(64B/66B, 12.16512 Gb/s) from four converter links, aligns each link with subclass 1 deterministic
latency, routes the 24 converter streams to 24 antenna-carrier slots, optionally through a cubic
fractional resampler, and sends them on four CPRI option 10 ports. It is built in ASAP7 as two levels:
the link partition `sbr_link`, hardened once and placed four times, and the top `sbr_top` with the
crossbar, resampler, four CPRI framers, packet handler and eight `fakeregfile_128x64` memories. The core
clock is 1.0625 GHz.

![sbr_top routed in runs/11-top-slvt-route.rst: the four partitions on the west, the memory columns on the east](runs/images/sbr_top_final_slvt.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).
The notes for placing `sbr_top` in the hub are in [doc/integration.rst](doc/integration.rst).

## Status

The design as a whole is **not signed off**. The RTL, constraints and flow files of this commit are those of
commit `382e0c0`; the commits since change only documents, tests outside sign-off's bench, run records and the
router probe.

- `sbr_link` is signed off at this commit's inputs. In the run of record below, `signoff run` gave SIGNOFF PASS
  (28 checks) on the partition built from synthesis with them, with the same figures as its recorded run of
  runs/04-link-route.rst: setup +126.5 ps at SS, hold +2.8 ps at FF, 15,531 cells, 2.50 mW
  (runs/21-run-of-record.rst). Its detailed routing repeated the earlier run marker for marker and ended with
  no marker in 1 h 59 min at 8 threads, and its ECO stage found nothing to repair.
- The run of record, `make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=8` in a clean checkout of commit
  `1bdc698`, signed the partition off and is building the top, which reached global routing with no overflow,
  setup at SS -1.9 ps on 6 endpoints and hold met at SS, TT and FF (runs/21-run-of-record.rst). Its detailed
  routing ended with no marker after 2 h 46 min at 14 threads (5 h 4 min in runs/11), and the run was in the
  top's ECO stage at the end of the working session, so the top has not been judged by `signoff run`. The same
  command in that build folder resumes at the ECO stage. A `make signoff` from a clean checkout now takes about
  7 hours on this machine, and the router cannot resume a stopped run. Nothing of a top built from the current RTL has been judged by `signoff run` except
  the proof against the RTL on its floorplan database (7 of 7, runs/18-top-rebuild.rst).
- The last judged top is that of runs/11-top-slvt-route.rst (commit `3423520` to `10d07a6`, older RTL and
  constraints): 27 checks passed, `rtl` failed (synthesis had recoded `u_cfg.group_q`), and `sdc` failed on the
  lane budgets, which now count from the top's own link-clock registers and pass sign-off's sdc check on those
  databases (runs/17-lane-reference.rst).

Figures below name their run; records are in [runs/](runs/README.rst).

RTL freeze is declared at commit `b2268ba`. Later RTL changes need a reason from a report, a review or a
failing test. Changes since: `u_cfg.group_q` carries `(* fsm_encoding = "none" *)`, because synthesis
recoded it one-hot and sign-off's proof against the RTL then failed on the routed top (runs/10-rtl-proof.rst);
and a review of the RTL against the requirements found the resampler's phase update split into two 16-bit
halves over two cycles, where the requirements fix a one-cycle loop (design review R20), so `sbr_resampler`
now updates all 32 bits in one read-add-write cycle (runs/14-resampler-loop.rst). Sign-off's proof against the RTL then
stopped on the routed top of the run of record, because the resampler's sum registers had bits that synthesis
drops and the random runs meant for such registers never reach the resampler's arithmetic; those bits, proved
never to carry into a kept bit (`tests/prove_carry_rows.py`), are no longer registered (runs/23-rtl-proof.rst).

Closed:
- RTL of both levels at full size, with `EB_DEPTH` 24 chosen by the first synthesis, and the resampler's
  phase loop in one cycle, +3.9 ps at SS after placement (runs/14-resampler-loop.rst).
- The self-checking testbench: eleven runs pass at the top and ten in the partition, which has no resampler. test=trim checks every output of four trimmed
  channels at fractional steps against the model; test=lanes puts CRC errors at both cycle parities; test=delays
  runs the measured ends of the direct and resampled delay ranges (runs/14-resampler-loop.rst,
  runs/15-mutants.rst, runs/16-delay-range.rst). Sign-off's bench, coverage and mutant checks pass at both
  levels in CI (commit `e6dfd98`: mutants 28 of 30 and 19 of 20 at the top, 29 of 30 and 19 of 20 in the
  partition; lines 99.65% and branches 98.33% at the top).
- The delay range in the specification is measured from the pipeline as built and run at its ends
  (runs/16-delay-range.rst).
- `sbr_link` from RTL to GDS, with its LEF and its SS, TT and FF Liberty written one corner per session from
  constraints without a driving cell, and signed off. Its gate-level simulation passes (20 of 20). The scan
  shift, hold-buffer and SLVT scripts pass on it.
- Flat timing across the hierarchy times the lane and SYSREF inputs of all four partitions from the mean clock
  arrival at the partition registers that capture them, as the specification counts them, and passes at SS, TT
  and FF in both modes on the top of runs/11 (lane hold +202.1 ps at worst, SS). This changed the check, not the
  design; before it, the check counted from the partition's clock pin and read -0.8 ps (runs/17-lane-reference.rst).
- The worst `core_clk` setup at flops and memories, which the lockup latches' time borrowing hides in
  sign-off's 0.0 ps, is +67.8 ps at SS in func, from `u_xbar.g_link[0].valid_q` to
  `u_xbar.g_link[0].pending[3]`, on the top of runs/11 (runs/17-lane-reference.rst).
- The ECO stage runs between detailed routing and the final stage at both levels, inside `make final` and
  `make signoff`, and repairs only what fails in either mode at SS, TT or FF, routing only the nets it
  touched with every other wire held. On the routed partition nothing failed and its database passed on
  unchanged; on the routed top with a 3.7 ps hold miss put in, it added one delay cell, routed two nets again
  and ended with no router marker (runs/19-eco.rst).
- The hand-off views and reports of both levels, written by `make handoff` from the routed databases, with
  the hold-buffer share per mode (runs/12-handoff.rst).
- The outlines are frozen at 151.4 x 34.3 um and 286.2 x 143.1 um, and the planned sizes are corrected from
  the first synthesis to 14,500 cells for `sbr_link` and 43,000 for `sbr_top` (sign-off allows 1.5 times).
- CI (`make ci`) as listed under Building.

Open (each also in [signoff/pending](signoff/pending) where sign-off or a project script judges it):
- The run of record: detailed routing, the ECO and final stages, sign-off and the project's scripts of the top
  built from this commit, and a `--record` run for both levels' figures in runs/signoff.csv.
- `rtl` has failed on every routed top so far. It passes on the floorplan database of the current synthesis
  (runs/18-top-rebuild.rst) and waits for the routed top.
- Run time. Detailed routing is most of the flow's time: two hours for the partition at 8 threads, and five
  for the top at 12. The router's first three passes reroute every net, and three quarters of each pass goes
  into marking costs around the shapes near each net, which follows the density of shapes, not the strap
  pitch or the pin access. The partition's passes keep their threads busy, so only more threads shorten them.
  Sparse rail vias save less than a tenth, six access points per pin change nothing, and larger router cells
  cut the first pass's markers by a fifth to a third but halved the top's use of 14 threads
  (runs/13-route-runtime.rst, runs/18-top-rebuild.rst). Neither do the M2 rails or a scan order by clock leaf
  (runs/06-scan-reorder.rst). With sparse rail vias and 14 threads the top's detailed routing took 2 h 46 min
  in the run of record, but a build from synthesis through sign-off still needs about 7 hours on 15 cores,
  more than one working session leaves after its other work.
- The ECO stage has run inside `make signoff` on the partition, where it changed nothing, and sign-off passed on
  the database that it passed on. No database that an ECO changed has been judged by `signoff run`. Router
  markers between held nets are neither checked nor fixed by it.
- A resampler channel's outputs still in its pipeline take a new RS_CTRL's port and carrier (design review
  R21). The interface tells you to stop a channel with its port and carrier kept. Carrying them with each
  sample was tried and made test=packets fail with a memory slot collision that was not analysed, so the RTL
  is unchanged; test=packets still writes RS_CTRL as 0 at its end without checking the stale samples.
- Mutant survivors: the crossbar and FIFO timing mutants listed in runs/15-mutants.rst are judged equivalent at
  the ports, one of them with a case that no run or known route map exercises. Survivor 27 of the top's
  current draw is not analysed.
- `rs_delay` 10 to 12 is the range to use. The derivation from the design as built allows 5 to 15, but only 11
  has been run (runs/20-write-latency.rst).
- The delay range's high ends assume at most 3 crossbar stall cycles per frame pair, which no run exceeded
  but which is not proven for every route map (runs/16-delay-range.rst).
- [doc/integration.rst](doc/integration.rst) gives the hand-off figures of the top of runs/11; those of the run
  of record are to come.
- The packet output offers each word for one cycle and re-offers it two cycles later, at most one word every
  two cycles.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `sbr_link`, func / shift | met | +126.5 / +167.1 ps (routed, extracted) | 04-link-route, signoff run |
| Hold at SS, TT and FF, `sbr_link`, both modes | met | +17.9, +8.1, +2.8 ps | 04-link-route, signoff run |
| `core_clk` setup at SS, `sbr_top` | met | 0.0 ps at the lockup latches (borrowing); +67.8 ps at flops and memories; SLVT trees, routed, extracted | 11-top-slvt-route, signoff run; 17-lane-reference, flat timing script |
| `cpri_clk` setup at SS, `sbr_top` | met | +997.7 ps, SLVT trees, routed, extracted (flow report) | 11-top-slvt-route |
| Hold at SS, TT and FF, `sbr_top` | met | +14.1, +8.2, +0.9 ps (both modes), SLVT trees, routed, extracted, partition views; flat, lanes counted from their capturing registers: +202.1, +194.0, +191.0 ps at worst | 11-top-slvt-route, signoff run; 17-lane-reference, flat timing script |
| Throughput, `link_words_per_cycle` | at least 1.0 | 1.0 | 03-testbench, test=workload |
| `carriers_out` | 24 | 24 | 03-testbench, test=workload |
| `latency_spread_ps` | at most 2712 | 0 | 03-testbench, test=latency |
| Lines / branches covered | 90% / 90% | 99.65% / 98.33% (top), 98.8% / 98.44% (link) | CI at e6dfd98 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 (top), 29 / 19 (link) | 15-mutants, CI at e6dfd98 |
| Starting utilization, partition | 62% | 62.5% (71.7% routed) | 02-placement, 04-link-route |
| Starting utilization, top | 56% | 56.0% | 02-placement |
| Channels between macros | at most 10 um | 9.78 um | 02-placement |
| SLVT share of instances | at most 35% | 0.3% (link), 0.2% (top), 0.3% in all, LVT trees, routed; SLVT trees: 5.3% of the top's cells (flow report) | 09-top-route, script; 11-top-slvt-route |
| Hold buffers, share of cell area | at most 8% at each level, all modes | link 6.69% (func 5.30%, shift 1.39%); top with SLVT trees 2.51% (func 2.30%, shift 0.22%); routed (LVT trees: 3.23%) | 12-handoff, script; 09-top-route |
| Static IR drop, partition | at most 1% | 0.24% (VDD), ideal supplies at the M6 pins | 04-link-route, signoff run |
| Static IR drop, top | at most 2% | 0.96% (VSS), 0.93% (VDD), ideal supplies at the M9 pins | 11-top-slvt-route, signoff run |
| Skew, insertion delay | 80 / 100 ps, 350 / 600 ps | SLVT trees, routed: core_clk 46.4 ps, across the hierarchy 46.4 ps, cpri_clk 70.9 ps; 312.9 ps to a memory clock pin, 304.1 ps into the partitions (LVT trees: cpri_clk 84.7 ps, 363.5 ps) | 11-top-slvt-route and 09-top-route, script |
| DRC, LVS, equivalence, `sbr_link` | clean | clean (no class beyond a stock block's) | 04-link-route, signoff run |
| DRC, LVS, equivalence, `sbr_top` | clean | DRC deck passes on 87 of 435 windows, LVS and equiv pass; rtl fails (u_cfg.group_q recoded) | 11-top-slvt-route, signoff run |
| Sign-off, `sbr_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 21-run-of-record, `make signoff` at 1bdc698 (and 04-link-route, run at 2318fcf) |
| Sign-off, `sbr_top` | SIGNOFF PASS | not judged at this commit; the last judged top (older RTL and constraints): SIGNOFF FAIL, 27 checks pass, rtl, sdc and record fail; sdc passes on the same databases with the current constraints | 11-top-slvt-route, make signoff; 17-lane-reference |
| Power, `sbr_top` with partitions and memories | none stated | 65.6 mW at TT | 11-top-slvt-route, signoff run |
| Synthesized cells, `sbr_link` | about 21,000 (estimate); 14,500 planned | 15,531 | 01-first-synthesis |
| Synthesized cells, `sbr_top` own | about 19,000 (estimate); 43,000 planned | 48,193, one-cycle phase loop (46,971 before) | 18-top-rebuild; 11-top-slvt-route, signoff run |

## Building

You need the installed tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for run pictures), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3,
and the `signoff` command, which is the project's sign-off. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels; `sbr_link` through global placement with the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); `signoff run --early` on `sbr_link`'s placed database and `sbr_top`'s netlist; the model's self-test; the floorplan check, its bad-input test and its run on the placed partition; the hold-buffer check's bad-input test |
| `make place BLOCK=sbr_link` | synthesis, floorplan, scan stitching, global and detailed placement of a level; stages rerun when their inputs' content changes |
| `make place BLOCK=sbr_top ABSTRACT_STAGE=3_place BLOCK_TARGETS=views` | the top on an abstract of the placed partition |
| `make final BLOCK=...`, `make views BLOCK=sbr_link` | clock trees, routing, fill and GDS; the partition's LEF and SS, TT and FF Liberty, one corner per session |
| `make eco BLOCK=...` | the ECO stage alone: both modes timed at SS, TT and FF on the extracted routed database, repair of the failing endpoints only, and routing of only the nets it touched; `make final` runs it before the final stage, and its report is `build/BLOCK/reports/5_3_eco.txt` |
| `make handoff THREADS=2` | the hand-off views and reports of both levels from their final databases (below); `make handoff-sbr_link` or `make handoff-sbr_top` writes one level |
| `make signoff THREADS=14 sbr_link_THREADS=8` | both levels from a clean checkout to GDS (the partition at 8 threads, the count its signed-off databases were built at), then `signoff run` on each, the project's scripts and the hand-off; the partition's sign-off run goes alongside the top's build on 3 more cores, and the target fails if any step failed (steps in `build/signoff/failed.txt`). `SIGNOFF_CLEAN=0` keeps the stages whose inputs have not changed. |

The project's own checks are `scripts/check_*.py` (floorplan and scan targets, scan shift simulation, flat
timing across the hierarchy, TT hold, hold-buffer share, SLVT share, clock skew and insertion delay, and a
four-state Icarus run); `tests/test_checks.py` and `tests/test_model.py` show each one failing on a bad input.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` has the memory's behavioural model |
| `tb/` | the self-checking top-level testbench (eleven runs at the top, ten in the partition) |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each block's setup, floorplan, pins, clock and routing files |
| `scripts/` | the project's own checks and the flow's Python scripts |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |

## Hand-off

`make handoff` writes the views and reports that chip integration takes, for `sbr_link` and for `sbr_top`,
into `build/handoff/LEVEL/`. It reads each level's final databases (`build/LEVEL/6_final.*`) as they stand and
never runs a flow stage, so you run it after `make final` of the level, and for the top after the partition's
`make views` as well. A file is written again only when the inputs it is made from change. The top's views
treat the whole block, with its four partitions and eight memories, as one macro for the hub.

| View | File in `build/handoff/LEVEL/` | Written from |
|---|---|---|
| Layout | `LEVEL.gds` | `6_final.gds`; the top's holds the partitions' layouts, and the memories stay empty cells |
| Abstract | `LEVEL.lef` | `write_abstract_lef` of `6_final.odb` (`flow/lib/views.tcl`) |
| Timing model | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | `write_timing_model` in one session for each corner, from the functional constraints without a driving cell and the final extraction (`flow/lib/views.tcl`) |
| Netlist | `LEVEL.v` | `6_final.v`, without fill and tap cells |
| Parasitics | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | `6_final.spef`. ASAP7 has one set of extraction rules, so the three files hold the same extraction. |
| Constraints | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `constraints/`. They source `/opt/signoff/sdc.tcl`, which sets the port budgets' reference. |
| Hold reports | `reports/hold_MODE_CORNER.txt` | `flow/lib/hold.tcl`, one session for each mode and corner: worst slack per clock, endpoints by slack, the worst endpoints and paths |
| Hold-buffer reports | `reports/hold_buffers_MODE.txt` | `scripts/check_hold_buffers.py`: count, area and share of standard-cell area, the largest groups by clock |
| Checksums | `SHA256SUMS` | every file above, each checked to be non-empty |

The Liberty files of the partition are the same as those in `build/sbr_link/views/`, on which the top is built
and signed off. Timing of the top (its Liberty and its hold reports) rests on the partition's Liberty views
and on the memory's typical-only model, so its figures are estimates.

Hold buffers are told apart by the stage that added them. The flow's hold repair in shift mode
(`flow/lib/shift.tcl`) runs between the databases `4_2_cts.odb` and `4_cts.odb`, so the buffers that the second
has and the first lacks are counted for shift, and every other buffer for func. The functional repairs leave
`scan_en` free, so most of their buffers sit on scan paths within one clock domain. The share is judged
against 8% of the level's standard-cell area in each mode and for both modes together.

In the shift hold reports, `scan_en` is held at 1 on the scan flops and partitions that it reaches rather than
at its port. With the port held, every clock gate's SE is at 1 and the timer passes no rising edge through
the gate, which leaves the registers behind it untimed.

