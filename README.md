# Grille-SBR

Grille-SBR is the uplink sample bridge router of a radio hub chip. It receives eight JESD204C lanes
(64B/66B, 12.16512 Gb/s) from four converter links, aligns each link with subclass 1 deterministic
latency, routes the 24 converter streams to 24 antenna-carrier slots, optionally through a cubic
fractional resampler, and sends them on four CPRI option 10 ports. It is built in ASAP7 as two levels:
the link partition `sbr_link`, hardened once and placed four times, and the top `sbr_top` with the
crossbar, resampler, four CPRI framers, packet handler and eight `fakeregfile_128x64` memories. The core
clock is 1.0625 GHz.

![sbr_top after placement: the four partitions on the west, memory columns on the east](runs/images/sbr_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The design as a whole is **not signed off**. `sbr_link` is signed off: a full `signoff run` at commit
`2318fcf` gave SIGNOFF PASS (28 checks) on the databases that `make signoff THREADS=8` built at commit `2fe9b87`
(runs/04-link-route.rst). `sbr_top` has been routed once, with clock trees of LVT cells, to a clean route and a
GDS; a sign-off run without the function and deck checks passed 16 checks, timing in both modes among them, and
failed four (runs/09-top-route.rst). From commit `17aa948` on, the top's clock trees are built of SLVT cells
(runs/07-top-clock-vt.rst), and from `3423520` the clock muxes' select nets are buffered. With both, the top
was rebuilt inside `make signoff SIGNOFF_CLEAN=0 THREADS=12 sbr_link_THREADS=8` (checkout `736be65` to
`10d07a6`, no flow file changed) to a clean route and a GDS: `core_clk` registers at 299.9 ps at most at SS,
`cpri_clk` skew 42.7 ps, hold +14.1/+8.2/+0.9 ps at SS/TT/FF in the flow's report (runs/11-top-slvt-route.rst).
In the same run the partition's sign-off gave SIGNOFF PASS again. Figures below name their run; records are in
[runs/](runs/README.rst).

The flow library and the partition's flow files are as they were at `2fe9b87` (commit `e7de938`), so
`make signoff THREADS=12 sbr_link_THREADS=8` keeps the partition's signed-off databases and rebuilds only the
top. A later commit changes the top's inputs and has not been built: `8a76c86` (an FSM-encoding attribute in
`sbr_cfg`, for sign-off's proof against the RTL, runs/10-rtl-proof.rst). The next `make signoff` rebuilds the
top from synthesis.

RTL freeze is declared at commit `b2268ba`. Later RTL changes need a reason from a report, a review or a
failing test. One change since: `u_cfg.group_q` carries `(* fsm_encoding = "none" *)`, because synthesis
recoded it one-hot and sign-off's proof against the RTL then failed on the routed top (runs/10-rtl-proof.rst).
It changes no function and only the top's synthesis; no top built from it exists yet.

Closed:
- RTL of both levels at full size, with `EB_DEPTH` 24 chosen by the first synthesis.
- The self-checking testbench: ten runs pass at both levels on the RTL, and sign-off's bench, coverage and
  mutant checks pass at both levels (commit `8d2b797`). test=delays programs the ends of the direct and the
  resampled delay ranges (runs/08-delay-ends.rst).
- `sbr_link` from RTL to GDS, with its LEF and its SS, TT and FF Liberty written one corner per session from
  constraints without a driving cell, and signed off (SIGNOFF PASS at `2318fcf`). Its gate-level simulation also
  passes with the testbench of `8d2b797` (20 of 20). The scan shift, hold-buffer and SLVT scripts pass on it.
- `sbr_top` on the routed partition, with LVT trees: placement, clock trees, global and detailed routing with
  no marker left, and GDS; setup and hold met at SS, TT and FF in both modes in sign-off's timing, LVS,
  routing, power (64.2 mW) and IR drop (0.96%) pass (runs/05-top-route.rst, runs/09-top-route.rst).
- CI (`make ci`) as listed under Building.

Open (each also in [signoff/pending](signoff/pending) where sign-off or a project script judges it):
- `sbr_top` on the current flow (SLVT trees, buffered mux selects) is routed and streamed out
  (runs/11-top-slvt-route.rst); its full sign-off run in both modes and the project's scripts, the last steps of
  `make signoff`, are not recorded yet. The first routed top (LVT trees) failed sign-off's
  electrical check (670 ps of slew at the clock muxes' select pins, fixed in `3423520`, not yet built), sdc (a
  tool row in signoff/pending, with the reason), equiv (passes with the partitions' scan_in pins held at 0 from
  `3e85b9b`) and crossings (fixed in `9fa8b79`). Later runs on it: the DRC deck and gate-level simulation pass,
  the proof against the RTL fails (next item).
- Sign-off's proof against the RTL (`rtl`) fails on the first routed top: synthesis recoded `u_cfg.group_q`
  one-hot. With the attribute above and a `[[retimed]]` entry for RTL registers that synthesis merges or
  drops, it passes (7 of 7) on a floorplan database of the new synthesis (runs/10-rtl-proof.rst); the top
  rebuilt in this session predates that change. The DRC deck and gate-level simulation (20 of 20) pass on the
  first routed top.
- Project scripts on the first routed top: scan shift (4 chains), hold buffers (3.23%) and SLVT share pass. The
  clock-tree script fails on `cpri_clk` (84.7 ps skew, 363.5 ps insertion to a memory clock pin), and flat
  timing finds the lane inputs 5.1 ps short of hold at SS inside the partitions: the top's SDC counted the lane
  budgets from the partition's clock pin, 249 ps ahead of the lane registers' clock at SS. A trial SDC that added
  the partition's own mean insertion made the flat script pass at SS and FF, but sign-off takes port delays as
  written, so it was reverted; more hold margin on the lanes in the flow is left to do. The shift-mode hold
  miss (-115.5 ps at TT) was the flat session timing D on scan flops whose SE is held at 1; from `3e85b9b` the
  script proves from Liberty that D is then unobserved and leaves it untimed, and TT hold passes in both modes
  (runs/09-top-route.rst).
- Run time. Detailed routing is most of the flow's time at both levels: two hours for the partition at 8
  threads, and over four for the top at 12. Most markers of the first pass are end-of-line keep-out and recheck
  markers on M2, at both levels (runs/06-scan-reorder.rst). The next full build needs more than one working
  session unless the top's routing gets faster or can be resumed.
- The top's insertion delay: 364.3 ps at most to the `core_clk` registers at SS on the routed top with the LVT
  trees, over the 350 ps limit; with the SLVT trees 312.5 ps at global routing, not yet judged on a routed top.
- The ECO stage has run once, as a trial on a copy of the routed partition at its 8 ps hold margin: it added
  1,037 hold buffers and unrouted 2,073 nets, and its detailed routing had left 1,160 markers after the first
  pass (44 minutes) when the session's runs ended. No ECO result is used.
- Sizes: `sbr_top`'s own logic is 46,919 synthesized cells against the requirements' estimate of 19,000; the
  specification (Top size) gives the reasons. The locked `cells` limits (42,000 and 38,000) are twice the
  requirements' estimates of 21,000 and 19,000 instances.
- Four mutants that change cycle timing around the crossbar survive and are judged equivalent at the ports
  under the specification (runs/08-delay-ends.rst). The partition's control survivor 104 (a lane's CRC count)
  may survive only because the testbench's CRC errors come at a fixed cycle parity; that is not checked.
- The delay range in the specification is still planned, from an assumed write-path bound.
- The resampler's 32-bit phase update is split into two 16-bit halves over two cycles (the result equals the
  one-cycle loop, since a channel's next update comes at least 8 cycles later); the packet output offers each
  word for one cycle and re-offers it two cycles later, at most one word every two cycles.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `sbr_link`, func / shift | met | +126.5 / +167.1 ps (routed, extracted) | 04-link-route, signoff run |
| Hold at SS, TT and FF, `sbr_link`, both modes | met | +17.9, +8.1, +2.8 ps | 04-link-route, signoff run |
| `core_clk` setup at SS, `sbr_top` | met | 0.0 ps at the lockup latches (borrowing), routed, extracted | 09-top-route, signoff run |
| `cpri_clk` setup at SS, `sbr_top` | met | +986.8 ps, routed, extracted | 09-top-route |
| Hold at SS, TT and FF, `sbr_top` | met | +12.7, +5.1, +0.7 ps (both modes), routed, extracted, partition views; flat: -5.1 ps at SS on the lanes | 09-top-route, signoff run and flat timing script |
| Throughput, `link_words_per_cycle` | at least 1.0 | 1.0 | 03-testbench, test=workload |
| `carriers_out` | 24 | 24 | 03-testbench, test=workload |
| `latency_spread_ps` | at most 2712 | 0 | 03-testbench, test=latency |
| Lines / branches covered | 90% / 90% | 99.6% / 97.6% (top), 98.8% / 98.4% (link) | 03-testbench |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 19 (top), 29 / 18 (link) | 08-delay-ends |
| Starting utilization, partition | 62% | 62.5% (71.7% routed) | 02-placement, 04-link-route |
| Starting utilization, top | 56% | 56.0% | 02-placement |
| Channels between macros | at most 10 um | 9.78 um | 02-placement |
| SLVT share of instances | at most 35% | 0.3% (link), 0.2% (top), 0.3% in all, routed | 09-top-route, script |
| Hold buffers, share of cell area | at most 8% | 6.69% (link), 3.23% (top), routed | 09-top-route, script |
| Static IR drop, partition | at most 1% | 0.24% (VDD), ideal supplies at the M6 pins | 04-link-route, signoff run |
| Static IR drop, top | at most 2% | 0.96%, ideal supplies at the M9 pins | 09-top-route, signoff run |
| Skew, insertion delay | 80 / 100 ps, 350 / 600 ps | LVT trees, routed: core_clk 36.1 ps, across the hierarchy 37.1 ps, cpri_clk 84.7 ps; 363.5 ps to a memory clock pin, 315.6 ps into the partitions; SLVT trees at the tree stage: 323.5 ps max | 09-top-route (script), 07-top-clock-vt |
| DRC, LVS, equivalence, `sbr_link` | clean | clean (no class beyond a stock block's) | 04-link-route, signoff run |
| Sign-off, `sbr_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 04-link-route, run at 2318fcf |
| Sign-off, `sbr_top` | SIGNOFF PASS | 16 of 20 checks run pass (LVT trees); drc, gatesim, rtl and the function checks not run | 09-top-route |
| Power, `sbr_top` with partitions and memories | none stated | 64.2 mW at TT | 09-top-route, signoff run |
| Synthesized cells, `sbr_link` | about 21,000 (estimate) | 15,531 | 01-first-synthesis |
| Synthesized cells, `sbr_top` own | about 19,000 (estimate) | 46,919 | 02-placement |

## Building

You need the installed tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for run pictures), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3,
and the `signoff` command, which is the project's sign-off. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels; `sbr_link` through global placement with the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); `signoff run --early` on `sbr_link`'s placed database and `sbr_top`'s netlist; the model's self-test; the floorplan check, its bad-input test and its run on the placed partition |
| `make place BLOCK=sbr_link` | synthesis, floorplan, scan stitching, global and detailed placement of a level; stages rerun when their inputs' content changes |
| `make place BLOCK=sbr_top ABSTRACT_STAGE=3_place BLOCK_TARGETS=views` | the top on an abstract of the placed partition |
| `make final BLOCK=...`, `make views BLOCK=sbr_link` | clock trees, routing, fill and GDS; the partition's LEF and SS, TT and FF Liberty, one corner per session |
| `make eco BLOCK=...` | the last setup and hold repairs on the routed database (not yet run) |
| `make signoff THREADS=12 sbr_link_THREADS=8` | both levels from a clean checkout to GDS (the partition at 8 threads, the count its signed-off databases were built at), then `signoff run` on each and the project's scripts; the partition's sign-off run goes alongside the top's build on 3 more cores, and the target fails if any step failed (steps in `build/signoff/failed.txt`). `SIGNOFF_CLEAN=0` keeps the stages whose inputs have not changed. |

The project's own checks are `scripts/check_*.py` (floorplan and scan targets, scan shift simulation, flat
timing across the hierarchy, TT hold, hold-buffer share, SLVT share, clock skew and insertion delay, and a
four-state Icarus run); `tests/test_checks.py` and `tests/test_model.py` show each one failing on a bad input.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` has the memory's behavioural model |
| `tb/` | the self-checking top-level testbench (ten runs) |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each block's setup, floorplan, pins, clock and routing files |
| `scripts/` | the project's own checks and flow helpers |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | the run table and a record of each run that decided something |
