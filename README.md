# Grille-SBR

Grille-SBR is the uplink sample bridge router of a radio hub chip. It receives eight JESD204C lanes
(64B/66B, 12.16512 Gb/s) from four converter links, aligns each link with subclass 1 deterministic
latency, routes the 24 converter streams to 24 antenna-carrier slots, optionally through a cubic
fractional resampler, and sends them on four CPRI option 10 ports. It is built in ASAP7 as two levels:
the link partition `sbr_link`, hardened once and placed four times, and the top `sbr_top` with the
crossbar, resampler, four CPRI framers, packet handler and eight `fakeregfile_128x64` memories. The core
clock is 1.0625 GHz.

![sbr_top of the run of record (runs/29-run-of-record.rst): the four partitions on the west, the memory columns on the east](runs/images/sbr_top_final_29.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).
The notes for placing `sbr_top` in the hub are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is signed off at both levels. The run of record is one `make signoff` at commit `93723e1`
(runs/29-run-of-record.rst): both levels built from an empty build folder in one checkout, SIGNOFF PASS for
`sbr_link` (28 checks) and for `sbr_top` (30 checks), and every project script passing. Figures below come
from that run unless a row names another. `make signoff` at `42bd872` built release 1.0 again from an empty
build folder with the same router markers, wire length and verdicts, and every project script and the hand-off
passed (runs/35-eco1-rescope.rst).

Release 1.1 is not built. It is to be release 1.0's top with functional ECO 1, which carries each resampled
output's port and carrier from its lookup (design review R21) and adds the testbench's new runs and margins. The
crossbar that releases 1.0 and 1.1 share can drop frames and read wrong samples under some route maps and link
phases (design review R22). Its fix, the split crossbar in `eco/xbar/`, passes every bench run, but no ECO on the
released floorplan can carry it (runs/34-eco1-route.rst), so it waits for a new implementation of the top, and
test=stall stays in ECO 1's bench as a failing run. On the released top, ECO 1's patch adds 175 cells and removes
43 with no old cell moved, and routes with three M2 shorts against held untouched nets left
(runs/35-eco1-rescope.rst). ECO 1's finished database, sign-off run, scripts and hand-off therefore do not exist
yet (Open, below).

RTL freeze is declared at commit `b2268ba`. Later RTL changes need a reason from a report, a review or a
failing test. Changes since: `u_cfg.group_q` carries `(* fsm_encoding = "none" *)`, because synthesis
recoded it one-hot and sign-off's proof against the RTL then failed on the routed top (runs/10-rtl-proof.rst);
a review of the RTL against the requirements found the resampler's phase update split into two 16-bit
halves over two cycles, where the requirements fix a one-cycle loop (design review R20), so `sbr_resampler`
now updates all 32 bits in one read-add-write cycle (runs/14-resampler-loop.rst); the resampler registers
only the sum bits that reach a kept adder output, since the proof against the RTL stopped on the routed top
(runs/23-rtl-proof.rst); and in fixed-delay mode a fill outside 3 to 15 counts as a fault, as the
specification says (`e96e4cb`, runs/26-fixed-delay-faults.rst). `tests/prove_carry_rows.py` proves, for any
register contents, that the bits left out never carry into a kept bit.

Closed:
- RTL of both levels at full size, with `EB_DEPTH` 24 chosen by the first synthesis, and the resampler's
  phase loop in one cycle (runs/14-resampler-loop.rst). In the run of record the loop is the worst `core_clk`
  path at flops and memories, +27.5 ps at SS, from `u_resampler.input_index[0]` to `u_resampler.phase[86]`.
- The self-checking testbench: eleven runs pass at the top and ten in the partition, which has no resampler.
  test=trim checks every output of four trimmed channels at fractional steps against the model; test=lanes puts
  CRC errors at both cycle parities; test=delays runs the measured ends of the direct and resampled delay ranges
  and a direct low end at the allowance of 3 stall cycles (runs/14-resampler-loop.rst, runs/15-mutants.rst,
  runs/16-delay-range.rst). Sign-off's bench, coverage and mutant checks pass at both levels (run of record).
- In fixed-delay mode a fill outside 3 to 15 counts as a fault; test=resampler_grid checks the count at fixed
  delays of 1 and 20, and fails on the RTL before `e96e4cb` (runs/26-fixed-delay-faults.rst). The run of
  record is the first routed top with this RTL to pass sign-off.
- The delay range in the specification is measured from the pipeline as built and run at its ends
  (runs/16-delay-range.rst), and `rs_delay` is run at 5, 10, 11, 12 and 15 with every resampled output exact
  at a half fraction, so 5 to 15 may be used; 4 and 16 fail (runs/22-rs-delay-ends.rst).
- Both levels from RTL to GDS, with the partition's LEF and its SS, TT and FF Liberty written one corner per
  session from constraints without a driving cell. Gate-level simulation passes at both levels.
- Clock-pin slew at the top: the clock tree stage moves each leaf buffer that stands more than 6 um from its
  registers to their centre (63 leaves, most of them framer memory entries behind their clock gates), which
  took the worst slew at TT from 63.4 ps (runs/28-release.rst) to 32.2 ps against 60 (runs/29-run-of-record.rst).
- Scan input hold across the partitions: the partitions' Liberty views carry no hold check at their scan
  inputs, and flat timing found -2.3 ps in shift at FF into `u_link1`. The top's ECO stage pads each partition
  scan input with one delay cell, and flat timing passes (runs/29-run-of-record.rst).
- Flat timing across the hierarchy times the lane and SYSREF inputs of all four partitions from the mean clock
  arrival at the partition registers that capture them, as the specification counts them, and passes at SS, TT
  and FF in both modes (run of record: lane hold +191.0 ps at worst, FF). This changed the check, not the
  design; before it, the check counted from the partition's clock pin and read -0.8 ps (runs/17-lane-reference.rst).
- The worst `core_clk` setup at flops and memories, which the lockup latches' time borrowing hides in
  sign-off's 0.0 ps, is +27.5 ps at SS in func (run of record, flat timing script).
- The ECO stage runs between detailed routing and the final stage at both levels, inside `make final` and
  `make signoff`, repairs only what fails in either mode at SS, TT or FF, pads the pins that no view times, and
  routes only the nets it touched with every other wire held (runs/19-eco.rst). In the run of record it changed
  nothing in the partition, and in the top it added the eight scan input cells and routed 16 nets again with no
  router marker.
- The hand-off views and reports of both levels, written by `make signoff` from the final databases of the run
  of record, with the hold-buffer share per mode (top 2.16% func and 0.21% shift; partition 5.30% and 1.39%).
- The outlines are frozen at 151.4 x 34.3 um and 286.2 x 143.1 um, and the planned sizes are corrected from
  the first synthesis to 14,500 cells for `sbr_link` and 43,000 for `sbr_top` (sign-off allows 1.5 times).
- Run time. Synthesis to the top's GDS fits in one working session on this machine: partition detailed routing
  29 min and top 1 h 1 min at 14 threads in the run of record. The earlier diagnosis found no single cause in
  the design: three quarters of each pass goes into marking costs around the shapes near each net, which
  follows the density of shapes, not the strap pitch or the pin access (runs/13-route-runtime.rst,
  runs/18-top-rebuild.rst); the 5-hour routing of the earlier runs came from the machine (runs/28-release.rst).
- CI (`make ci`) as listed under Building.

Open (signoff/pending lists ECO 1's test=stall, and its coverage and mutant draw, which need every run to pass;
the rest are weaknesses found by probes, reviews or reasoning):
- Releases 1.0 and 1.1 can drop frames. Their delay range rests on at most 3 crossbar stall cycles per frame
  pair, and that is not a bound: a cycle model of the crossbar and the frame FIFOs, checked cycle for cycle
  against the RTL, finds maps of 24 direct streams whose serializers lock into 4 to 6 stall cycles a pair from
  reset at the testbench's own clocks, so the backlog grows until every frame FIFO overflows, and without a
  runaway direct low ends of carriers 1, 2, 4 and 5 read their slots up to 2.9 ns before the write
  (runs/30-stall-bound.rst, design review R22). Stalls make writes later, so they move the low ends of the range,
  not the high ends. test=stall shows it on release 1.1's RTL: it stops at 3,539 ns on a sample RAM slot
  collision at word 51 of `u_ram0a`, and on the RTL as Yosys reads it gives 29 errors from 4,079 ns
  (runs/35-eco1-rescope.rst). The run stays in ECO 1's bench, so ECO 1's sign-off can end SIGNOFF OPEN at best.
- The split crossbar (`eco/xbar/`) fixes it in the RTL: every bench run passes, test=stall included, with a
  mutant draw of 28 of 30 (one more proved equivalent) and 19 of 20 control, and both of its planted faults
  caught (CI at `7125c57`, runs/35-eco1-rescope.rst). Its survivors are the frame FIFO load mutants 9 and 96,
  which are expected to change no write on that crossbar (R26), and release 1.0's fixed-order arbiter (29, R25). It splits arbitration and data select
  over two cycles (R27), selects with the route as the pick read it (R29), and placed from the floorplan keeps
  +165.5 ps on its worst crossbar path (runs/31-xbar-pipeline.rst). No ECO on the released floorplan carries it:
  on the release rebuilt at `e7ac28b` it planned 8,540 cells added and 3,433 removed, needed a legalizer reach
  of 120 um, raised the wire length 57% and overflowed global routing by 232,718 over the whole band between the
  partitions and the memories (runs/34-eco1-route.rst). It needs a new implementation of the top, which has not
  been run.
- ECO 1's physical patch is not finished. On the release built at `42bd872`, the plan proves 27,787 of 27,927
  endpoints unchanged and adds 175 cells (60 registers) and removes 43, all in the resampler, with no old cell
  moved (12.4 um at most) and 290 nets to route, with no global-routing overflow. Its detailed routing, with every
  untouched net held, ends after 64 passes with three M2 shorts between new nets and held untouched nets, which
  the router cannot move; the next step is to free the named nets and route again (runs/35-eco1-rescope.rst). An
  earlier form of the patch step called `pin_access` before routing and left 1,503 markers on untouched nets.
  Timed before repair, the patched top meets setup as release 1.0 does and misses hold at 15 endpoints, worst
  -43.0 ps at SS, on the resampler's new registers and scan inputs whose chain the patch joined; the top's ECO
  stage plans 44 hold buffers for them. The ECO's final stage and GDS, [frozen] exceptions, goal bounds, sign-off
  run, project scripts on the ECO'd top, hand-off, `--release` run and the tag v1.1 do not exist, and `make
  signoff` runs release 1.0's steps, which pass, and then ECO 1's, whose patch step ends with those shorts.
- ECO 1's coverage and mutant draw cannot run in sign-off while test=stall fails. On a copy of the design file
  without test=stall (not committed) they give 99.654% of lines, 98.326% of branches, and a draw of 30 of 30 and
  20 of 20 control mutants, at `138c5d7` (runs/35-eco1-rescope.rst). Survivors 9 and 96 of release 1.0 (frame FIFO
  load, R26) are caught there by the maps that test=delays now holds at its end; survivor 27 (a fixed-order write
  arbiter) by the write-to-read margin at the memory pins, and it is planted as a sign-off fault (R25).
- Release 1.0's resampler sends a channel's outputs still in its pipeline to a new RS_CTRL's port and carrier
  (design review R21). ECO 1 carries them from the lookup, so a slot that a channel leaves may be reused only 32
  core cycles after the response to the RS_CTRL write; the collision that stopped an earlier attempt came from
  test=packets enabling a channel into a carrier whose delay was still 0 (R24). This is in no layout yet.
- Make warns that `flow/eco1.mk` overrides the ECO build folder's 5_route and 5_3_eco recipes when the synthesis
  sub-make runs with that folder; no target is affected.
- Sign-off's bench runs the resampler with a zero fraction, where a tap written late or overwritten early
  cannot reach the output; `tests/rs_delay_ends.py` checks the taps outside sign-off (runs/22-rs-delay-ends.rst).
- The packet output offers each word for one cycle and re-offers it two cycles later, at most one word every
  two cycles.
- The partitions' Liberty views carry no hold check at the scan inputs (`write_timing_model` leaves them out;
  a shift-mode view with one clock on both clock ports left them out too), so only the flat timing script
  times those paths, and the ECO's padding of one delay cell is a fixed margin, not a repair to a target.
- The hand-off's shift-mode hold reports of the top rest on the same views, so they do not show the partitions'
  scan input paths either.
- `u_link1`'s link clock reaches its registers about 11 ps after the other copies' (lane registers at 173.6 ps
  at FF against 158.8 to 163.0 ps), and the partition's root clock buffer sees 93 ps of slew through the top's clock mux. The
  cause has not been mended in the clock tree stage.

## Targets and results

Run of record: `make signoff` at `93723e1` (runs/29-run-of-record.rst), routed and extracted databases.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `sbr_link`, func / shift | met | +126.5 / +167.1 ps | run of record, signoff run |
| Hold at SS, TT and FF, `sbr_link`, both modes | met | +17.9, +8.1, +2.8 ps | run of record, signoff run and hand-off reports |
| `core_clk` setup at SS, `sbr_top` | met | 0.0 ps at the lockup latches (borrowing); +27.5 ps at flops and memories | run of record, signoff run; flat timing script |
| `cpri_clk` setup at SS, `sbr_top` | met | +997.0 ps | run of record, ECO stage report |
| Hold at SS, TT and FF, `sbr_top` | met | +14.8, +7.9, +2.1 ps (both modes, partition views); flat, both modes: +2.0 ps at worst (FF, shift), lanes counted from their capturing registers +191.0 ps at worst (FF) | run of record, signoff run and hand-off reports; flat timing script |
| Throughput, `link_words_per_cycle` | at least 1.0 | 1.0 | run of record, bench (test=workload) |
| `carriers_out` | 24 | 24 | run of record, bench (test=workload) |
| `latency_spread_ps` | at most 2712 | 0 | run of record, bench (test=latency) |
| Lines / branches covered | 90% / 90% | 99.65% / 98.33% (top), 98.8% / 98.44% (link) | run of record |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 (top), 29 / 19 (link) | run of record |
| Starting utilization, partition | 62% | 62.5% (71.7% routed) | run of record, floorplan script and signoff run |
| Starting utilization, top | 56% | 57.5% | run of record, floorplan script |
| Channels between macros | at most 10 um | 9.78 um | run of record, floorplan script |
| SLVT share of instances | at most 35% | 5.2% (top), 0.3% (link), 2.2% in all | run of record, script |
| Hold buffers, share of cell area | at most 8% at each level, all modes | top 2.17% func, 0.21% shift (2.38% in all); link 5.30% func, 1.39% shift (6.69%) | run of record, script |
| Static IR drop, partition | at most 1% | 0.24% (VDD), ideal supplies at the M6 pins | run of record, signoff run |
| Static IR drop, top | at most 2% | 0.97% (VSS), 0.94% (VDD), ideal supplies at the M9 pins | run of record, signoff run |
| Clock-pin slew at TT, top | at most 60 ps | 32.2 ps | run of record, signoff run |
| Skew, insertion delay | 80 / 100 ps, 350 / 600 ps | core_clk 46.9 ps, across the hierarchy 46.9 ps, cpri_clk 34.1 ps, link clocks 30.1 ps at most; 299.8 ps at the top, 307.6 ps into the partitions | run of record, clock tree script |
| DRC, LVS, equivalence, `sbr_link` | clean | clean (no class beyond a stock block's) | run of record, signoff run |
| DRC, LVS, equivalence, proof against the RTL, `sbr_top` | clean | clean; DRC deck passes; `rtl` 7 of 7 | run of record, signoff run |
| Sign-off, `sbr_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run of record |
| Sign-off, `sbr_top` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run of record |
| Power, `sbr_top` with partitions and memories | none stated | 65.1 mW at TT (44.9 mW of it memories and partitions) | run of record, signoff run |
| Synthesized cells, `sbr_link` | about 21,000 (estimate); 14,500 planned | 15,531 | run of record |
| Synthesized cells, `sbr_top` own | about 19,000 (estimate); 43,000 planned | 48,278 (44,033 without buffers and ties) | run of record, signoff run |
| Detailed routing time, 14 threads | within one session | 29 min (partition), 1 h 1 min (top) | run of record |

## Release 1.0

Release 1.0 is the run of record: the databases that `make signoff` at `93723e1` built and signed off
(runs/29-run-of-record.rst), and the hand-off views and reports that it wrote from them (Hand-off, below). The
release bars, `signoff run signoff/LEVEL.toml --release`, passed at both levels on those databases (SIGNOFF
PASS, release true, no check left out; runs/29-run-of-record.rst). Its sources are commit `93723e1` (tag `v1.0`). The hand-off files
are build outputs and are not in the repository; `make signoff` or `make handoff` writes them again.

## Release 1.1

Release 1.1 is to be release 1.0's top with ECO 1 (`eco/eco1/`): the resampler's output destination in the RTL,
brought into the released routed database by `make eco1`, and the testbench's twelfth run, test=stall, with the
write-to-read margins at the memory pins and the held maps of test=delays. The partition does not change.
Its sign-off configuration, `signoff/sbr_top_eco1.toml`, includes the locked limits of the top and adds a
[frozen] table against the released database and goals on the size of the change. It cannot reach SIGNOFF PASS
while test=stall fails, so release 1.1 will not be signed off for the crossbar's stall bound. It is not built:
its patch does not yet route (Open, above), so it has no database, hand-off, targets table or tag.

## Building

You need the installed tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for run pictures), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3,
and the `signoff` command, which is the project's sign-off. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels; `sbr_link` through global placement with the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); `signoff run --early` on `sbr_link`'s placed database and `sbr_top`'s netlist; the model's self-test and the crossbar cycle model's agreement with the RTL; the floorplan check, its bad-input test and its run on the placed partition; the hold-buffer check's bad-input test; on ECO 1's sources and on the split crossbar's, sign-off's lock, design, bench, coverage, mutant and fault checks, and on ECO 1's netlist `signoff run --early` |
| `make place BLOCK=sbr_link` | synthesis, floorplan, scan stitching, global and detailed placement of a level; stages rerun when their inputs' content changes |
| `make place BLOCK=sbr_top ABSTRACT_STAGE=3_place BLOCK_TARGETS=views` | the top on an abstract of the placed partition |
| `make final BLOCK=...`, `make views BLOCK=sbr_link` | clock trees, routing, fill and GDS; the partition's LEF and SS, TT and FF Liberty, one corner per session |
| `make eco BLOCK=...` | the ECO stage alone: both modes timed at SS, TT and FF on the extracted routed database, repair of the failing endpoints only, and routing of only the nets it touched; `make final` runs it before the final stage, and its report is `build/BLOCK/reports/5_3_eco.txt` |
| `make handoff THREADS=2` | the hand-off views and reports of both levels from their final databases (below); `make handoff-sbr_link` or `make handoff-sbr_top` writes one level |
| `make signoff THREADS=14 sbr_link_THREADS=14` | both levels from a clean checkout to GDS (both at 14 threads, the count of the run of record), then `signoff run` on each, the project's scripts and the hand-off; the partition's sign-off run goes alongside the top's build on 3 more cores, and the target fails if any step failed (steps in `build/signoff/failed.txt`). `SIGNOFF_CLEAN=0` keeps the stages whose inputs have not changed. |
| `make eco1-src` | copies `rtl/`, `tb/`, `design.json` and `tests/*.sv` to `build/eco1/src` and applies `eco/eco1/*.patch` in name order; fails on a patch that does not apply or that changes the partition's RTL |
| `make xbar-src` | the same copy in `build/xbar/src` with `eco/eco1/*.patch` and then `eco/xbar/*.patch`: the split crossbar's RTL, checked with `signoff run signoff/sbr_top_xbar.toml --only lock,design,bench,coverage,mutants,faults` |
| `make eco1-synth` | synthesis of the patched copy with the top's settings into `build/sbr_top_eco1/1_synth.v` |
| `make eco1` | ECO 1 on the released top's database, into `build/sbr_top_eco1/6_final.*`: the changed cones planned from both netlists, new cells legalized with every old cell locked, touched nets routed with every other net held, then the top's ECO stage, final stage and GDS; `make eco1-frozen` writes the cells that it removes into `signoff/sbr_top_eco1.frozen.toml` |
| `make signoff-eco1` | the ECO's build, sign-off run (`signoff/sbr_top_eco1.toml`), project scripts and hand-off alone, beside levels already built and signed off; `make signoff` runs the same steps after release 1.0's |

The project's own checks are `scripts/check_*.py` (floorplan and scan targets, scan shift simulation, flat
timing across the hierarchy, TT hold, hold-buffer share, SLVT share, clock skew and insertion delay, and a
four-state Icarus run); `tests/test_checks.py` and `tests/test_model.py` show each one failing on a bad input.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` has the memory's behavioural model |
| `tb/` | the self-checking top-level testbench (eleven runs at the top, ten in the partition) |
| `model/` | the bit-exact Python reference model, the generator of `tests/cases/`, and the crossbar's cycle model with its search (`xbar_cycle.py`, `search.sh`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each block's setup, floorplan, pins, clock and routing files |
| `scripts/` | the project's own checks and the flow's Python scripts |
| `signoff/` | sign-off configurations (`sbr_top_eco1.toml` for ECO 1, `sbr_top_xbar.toml` for the split crossbar's functional checks), the locked limits and the list of open items |
| `eco/` | the patches of ECO 1 (`eco/eco1/`) and of the split crossbar (`eco/xbar/`) to a copy of the released sources |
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

