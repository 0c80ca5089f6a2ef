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

The sources hold release 1.0's design with six repairs (design review R21, R22, R24 to R29 and R31 to R35):

- the lane receivers check JESD204C's CRC-12 (x^12 + x^9 + x^8 + x^3 + x^2 + x + 1) over the scrambled line
  bits, so a standard transmitter no longer meets a CRC error on every multiblock;
- the split crossbar, which requests every memory that a link's pending streams target in one cycle, so a
  direct write waits at most twice and no route map drops frames (the stall bound of the specification);
- each resampled output keeps the port and carrier that RS_CTRL held at its lookup;
- `pkt_out` follows the valid/ready rule: a word stays offered until `pkt_out_ready` takes it, one word a cycle;
- the sample RAM's slot check is armed only from the second of two hyperframe pulses that agree on the count's
  ring phase, so a reset or a pulse off the reference phase no longer stops a simulation;
- the framer shows the CPRI sample count to the core at most once in three CPRI cycles, so the core never
  captures a count that the CPRI domain did not hold for a sample period.

Run 36 implements both levels again from these sources (runs/36-repairs.rst), with the frozen outlines and the
flow of `1988f98`. The partition is routed and signed off: SIGNOFF PASS, 28 checks, with every figure
below. Run 38 takes the routed top of run 36 through its ECO stage, now with every net routed again, and through
the final stage and GDS (runs/38-top-eco-reroute.rst). The top's sign-off run fails on two groups: setup at SS
(-43.9 ps, 3 endpoints), hold at FF (-4.8 ps, 18 endpoints) and slew (121 pins at SS). DRC, LVS, equivalence,
IR drop, power, the bench, coverage and the mutant draw pass there. The top is not signed off, and neither are
these sources as a whole. Every miss is listed in signoff/pending (Open below). Run 40 builds both levels again
with the present flow (runs/40-top-margins.rst): its partition gives run 36's figures and SIGNOFF PASS again, and
its top is routed clean (2 h 15 min on 13 threads). The top's ECO round added 1,340 cells for its hold, setup
and slew misses, but its routing came down to two shorts that did not clear and was stopped in its 46th pass,
so the top of run 40 has no final stage or sign-off run.

Release 1.0 (tag `v1.0`, commit `93723e1`, runs/29-run-of-record.rst) is the last design signed off at both
levels before these repairs. `make` no longer builds it; check out its tag to rebuild it. The functional ECO
planned as release 1.1 (`eco/eco1/`, `eco/xbar/`, `flow/eco1.mk`, `flow/eco_sources.mk`,
`flow/lib/functional_eco.tcl`, `scripts/eco_sources.py`, `scripts/eco_frozen.py`, `signoff/sbr_top_eco1*.toml`,
`signoff/sbr_top_xbar.toml`) is superseded by the new implementation. It stays in the tree outside the build and
CI, and runs at commit `b45687f`, where `make eco1-src`, `make xbar-src` and `make eco1` exist; its patches do not
apply to the present sources.

Closed:
- RTL of both levels at full size with the six repairs above, `EB_DEPTH` 24 and the resampler's phase loop in
  one cycle (runs/14-resampler-loop.rst). Each repair has a testbench run that fails on release 1.0's unit and
  passes on the repaired one, and `tests/count_capture.py` shows the count hazard with delayed bits, which no
  zero-delay simulation can (runs/36-repairs.rst).
- The self-checking testbench: twelve runs pass at the top and ten in the partition. test=stall runs the route
  map and link phases that made release 1.0's crossbar read stale samples, and ends on a map where the round robin
  of one memory decides whether a write meets its read (runs/37-round-robin.rst). Sign-off's bench, coverage and
  mutant checks pass at both levels: top 99.669% of lines, 98.41% of branches, 29 of 30 mutants and 19 of 20
  control; partition 98.8%, 98.44%, 27 of 30 and 19 of 20 (top: `signoff run --only lock,design,bench,coverage,mutants` at `dacc988`,
  runs/37-round-robin.rst; partition: its sign-off run in run 36).
- The crossbar's stall bound is proved in the specification (Crossbar and route table, Stall bound), and the
  crossbar's cycle model agrees with the RTL cycle for cycle (`tests/test_xbar_model.py`, in CI). The delay range,
  write latency and frame FIFO level are restated from the repaired pipeline.
- The partition from RTL to GDS (run 36): 16,506 cells, setup +111.6 ps at SS, hold +1.5 ps at FF, router clean,
  SIGNOFF PASS with 28 checks, its LEF and SS, TT and FF Liberty written one corner per session.
- The top from RTL to GDS (runs 36 and 38): 65,268 cells, router clean, and in its sign-off run DRC, LVS,
  equivalence against the RTL, static drop, power, gate-level simulation, bench, coverage and mutants pass.
- Both levels keep the frozen outlines, 151.4 x 34.3 um and 286.2 x 143.1 um.
- CI (`make ci`) as listed under Building, in 11 min 24 s at `567ea28` (a rehearsal on a clean clone).

Open (signoff/pending lists the misses that sign-off or a project script measures; the rest are weaknesses found
by tests, probes or reasoning):
- The final top of run 38 misses setup at SS by 43.9 ps at 3 endpoints, the read of the partitions' CRC counts
  into `u_cfg.read_link_count`, whose starting net the ECO's setup repair could not buffer (RSZ-0075). Flat
  timing reads -32.7 ps on the same path.
- It misses hold at FF by 4.8 ps at 18 endpoints in func and 23 in shift, all resampler ring entries. The ECO
  stage of run 38 sized its delay cells on the wires before the repair, and routing every net again moved them.
- 121 pins keep more slew than 320 ps at SS, up to 787 ps, on nets where one placement buffer drives 17 to 25
  inputs over about 35 um (`place6540`, `place6356`). Run 38's ECO judged them on global-route estimates, which
  put most of them under the limit; the present ECO round sizes and splits on the extracted wires, and has not
  run on a top.
- A second ECO round for these misses (runs/39-top-eco-second-round.rst: drivers sized on the extracted wires,
  nets that no size mends split, delay cells at the top endpoints that flat timing reads under 2 ps of hold) has
  no result: its machine was shut down during the full reroute. Its settings were written for run 38's layout and
  stay outside the build in `eco/top_round2/`; they run at `11f87ac`.
- Run 40 (runs/40-top-margins.rst) builds both levels again so that the routed top needs no full reroute in its
  ECO round: global routing now repairs setup to 20 ps, and the top's ECO round sizes drivers and splits nets on
  the extracted wires and routes its changes with the other wires held. The partition is built and signed off
  again with run 36's figures. With the flow of this commit the top ends global routing at 0.0 ps of setup at SS
  (the lockup latches' borrowing) and +2.6 ps of hold at FF, against -2.2 and -6.0 ps in run 36; its detailed
  routing then ended clean in 2 h 15 min on 13 threads. On the extracted wires the routed top missed setup at
  SS by 38.7 ps (3 endpoints), hold at FF by 35.5 ps in func (277 endpoints, the crossbar's frame registers
  behind `u_link3`, which read +2.6 ps or better at global routing) and by 21.9 ps in shift (31 endpoints), and
  had 342 slew violators. Its ECO round added 1,340 cells, and the held-wire routing of the 14,840 touched and
  nearby nets came down from 30,627 router markers to 2 in 27 passes, two M2 shorts in the crossbar band that
  did not clear in the passes after; it was stopped in its 46th pass after 3 h 30 min of routing, so no final
  stage or sign-off run of the top comes from this flow yet. The flow now caps the top's ECO routing at 30 passes and has a routing repair
  stage for the markers left (`5_6_fix`); neither has run on the top, and the stage has run only as a trial on a
  copy of the partition with one marker written by hand. A hold margin of 10 ps and a margined electrical
  repair at global routing were tried in run 40 and are not in the flow: the first doubled the tree stage's hold buffers and slowed the
  incremental global routes to over an hour, the second stopped in its own legalization (DPL-0036). The top's
  figures here are still run 38's.
- The final stage now reads the constraints after the parasitics. On run 38 it read them before, and its hold
  report gave -16.2 ps at FF against sign-off's -4.8. No final stage has run with the change yet.
- Of the project's scripts on run 38, the clock tree, flat timing (setup -32.7 ps at SS, hold -10.5 ps at FF) and
  floorplan (top utilization) checks fail. The hold buffer, TT hold, scan shift, SLVT share and four-state
  scripts pass, the last after the Icarus fixes of `54dce1e` and `faf2697`
  (runs/38-top-eco-reroute.rst).
- The top's clock insertion delay at SS misses 350 ps: 481.5 ps at the latest register after the tree stage and
  527.4 ps on the final top (clock tree script, run 38). The skew there is 130.5 ps against 80 (77.4 ps after the
  tree stage). The tree builder's latency balancing lifts every branch to the latest gated one, the resampler's ring
  entries; without the balancing the skew is 144.5 ps (runs/36-repairs.rst).
- The tree builder still clones two crossbar frame gates and moves each clock gate among its loads, away from
  its enable's driver. On the top this took the enable of `u_xbar.g_link[1]`'s frame gate 40 um from its driver, and
  global routing needed a second setup repair (runs/36-repairs.rst).
- The placer puts some of the top's logic besides the lane buffers and clock muxes (26 flops and about 60 gates) in
  the 4 um channel west of the partitions, so nets such as `u_link0`'s CRC counts cross a partition. The routed top's
  slew report does not single them out.
- The partition's hold at FF is +1.5 ps on its own.
- test=delays runs every direct end of the delay range, but in simulation the writes at the direct low ends lead
  their reads by 5.2 ns or more (carrier 2 at 18), against 0.39 ns at the specification's latest write. No run
  delays a direct write to the latest time that the specification allows.
- The top's starting utilization is 63.1% of the free core area against 56 +- 3 (floorplan script on run 36's
  placement, run 38; 62.3% in the floorplan stage's report). The split crossbar adds about 6,000 cells (54,630
  against release 1.0's 48,278) inside the frozen outline.
- Survivors 9 and 96 of the top's mutant draw (the frame FIFO loads its output register only while the crossbar
  is ready) are reachable: they take a frame one core cycle later when it becomes visible before the crossbar has
  finished a frame with resampled streams. No bench run can see it, because every write stays before the latest
  write of the specification, and they are not proved equivalent (runs/37-round-robin.rst).
- A chip simulation has the sample RAM's slot check only from the second of two hyperframe pulses that agree on
  the count's ring phase, so a collision before that pulse is not reported.
- The reference model's CPRI counters flip the epoch bit at a CPRI reset (`tests/test_model.py`, cpri_counters),
  where the specification and the framer set it to 1; no check compares the bit across a reset.
- The bench's lane transmitter sends the command field of the sync word as 0.
- The top's bench takes about 52 s of the CI's sign-off bench check, above the 40 s that a short run aims at.
- Sign-off's bench runs the resampler with a zero fraction, where a tap written late or overwritten early cannot
  reach the output; `tests/rs_delay_ends.py` checks the taps outside sign-off (runs/22-rs-delay-ends.rst).
- The partitions' Liberty views carry no hold check at the scan inputs (`write_timing_model` leaves them out), so
  only the flat timing script times those paths, and the ECO stage's padding of one delay cell at each partition
  scan input is a fixed margin, not a repair to a target. The hand-off's shift-mode hold reports of the top rest
  on the same views.

## Targets and results

Figures of run 36 (runs/36-repairs.rst) for the partition, built from the sources of `2b76de7` and signed off
in its own sign-off run, and of run 38 (runs/38-top-eco-reroute.rst) for the top: run 36's routed top through the
ECO stage of `c499a39`, the final stage and the top's sign-off run at `c499a39` with the testbench of `0028e05`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `sbr_link`, func / shift | met | +111.6 / +157.8 ps | run 36, signoff run |
| Hold at SS, TT and FF, `sbr_link`, both modes | met | +16.8, +6.5, +1.5 ps | run 36, signoff run |
| `core_clk` setup at SS, `sbr_top` | met | -43.9 ps, missed (3 endpoints) | run 38, signoff run |
| Hold at SS, TT and FF, `sbr_top` | met | +16.2, +6.0, -4.8 ps, missed at FF (18 endpoints) | run 38, signoff run |
| Throughput, `link_words_per_cycle` | at least 1.0 | 1.0 | run 36, partition bench; top bench at `dacc988` |
| `carriers_out` | 24 | 24 | as above |
| `latency_spread_ps` | at most 2712 | 0 | as above |
| Lines / branches covered | 90% / 90% | 99.669% / 98.41% (top), 98.8% / 98.44% (link) | run 38, signoff runs of both levels |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 (top), 27 / 19 (link) | top at `dacc988`; link run 36; both draws pass in run 38 |
| Starting utilization, partition | 62% | 64.3% | run 36, floorplan script |
| Starting utilization, top | 56% | 63.1%, missed | run 38, floorplan script on run 36's placement |
| Hold buffers, share of cell area, top | at most 8% | 4.81% (final) | run 38, final stage report |
| Static IR drop, partition | at most 1% | 0.33% | run 36, signoff run |
| Static IR drop, top | at most 2% | 0.94% (VDD), 0.97% (VSS) | run 38, signoff run |
| Clock skew and insertion delay, top | 80 ps, 350 ps | 130.5 ps, 527.4 ps at SS, missed | run 38, clock tree script |
| DRC, LVS, equivalence, `sbr_link` | clean | clean | run 36, signoff run |
| DRC, LVS, equivalence, `sbr_top` | clean | clean | run 38, signoff run |
| Router markers, `sbr_top` | 0 | 0 | run 38, ECO stage |
| Slew, capacitance, fanout, `sbr_top` | no violator | 121 slew violators at SS, up to 787 ps, missed | run 38, signoff run |
| Sign-off, `sbr_link` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 36 |
| Sign-off, `sbr_top` | SIGNOFF PASS | SIGNOFF FAIL (slack, electrical; 28 checks pass) | run 38 |
| Power, `sbr_link` | none stated | 2.64 mW at TT | run 36, signoff run |
| Power, `sbr_top` with four partitions | none stated | 67.68 mW at TT, test=workload | run 38, signoff run |
| Synthesized cells, `sbr_link` | about 21,000 (estimate); 14,500 planned | 16,506 | run 36 |
| Synthesized cells, `sbr_top` own | about 19,000 (estimate); 43,000 planned | 54,630 | run 36 |
| Detailed routing time | within one session | 32 min 31 s (partition, 14 threads); 2 h 30 min (top, 12 threads), 3 h 19 min for the top's ECO reroute; 2 h 15 min (top, 13 threads), and over 3 h for the held-wire ECO round without ending | runs 36 and 38; run 40 |

## Building

You need the installed tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for run pictures), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3,
and the `signoff` command, which is the project's sign-off. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels; `sbr_link` through global placement with the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies); `signoff run --early` on `sbr_link`'s placed database and `sbr_top`'s netlist; the model's self-test, the crossbar cycle model's agreement with the RTL and its late-select fault; the floorplan check, its bad-input test and its run on the placed partition; the hold-buffer check's bad-input test |
| `make place BLOCK=sbr_link` | synthesis, floorplan, scan stitching, global and detailed placement of a level; stages rerun when their inputs' content changes |
| `make place BLOCK=sbr_top ABSTRACT_STAGE=3_place BLOCK_TARGETS=views` | the top on an abstract of the placed partition |
| `make final BLOCK=...`, `make views BLOCK=sbr_link` | clock trees, routing, fill and GDS; the partition's LEF and SS, TT and FF Liberty, one corner per session |
| `make eco BLOCK=...` | the ECO rounds alone: both modes timed at SS, TT and FF on the extracted routed database, repair of the failing endpoints, and routing of the touched nets with the others held (at the top, the nets within 0.5 um of a changed cell are routed again too, in at most 30 router passes); a block with an `eco2.tcl` in its flow folder gets a second round (`5_4_eco`), which no block has at present; `make final` runs them before the final stage, and their reports are `build/BLOCK/reports/5_3_eco.txt` (and `5_4_eco.txt`); a block with a `fix.tcl` (the top) then routes again, with the others held, the nets at and near the router's remaining markers (`5_6_fix`, report `5_6_fix.txt`), and the final stage reads that |
| `make handoff THREADS=2` | the hand-off views and reports of both levels from their final databases (below); `make handoff-sbr_link` or `make handoff-sbr_top` writes one level |
| `make signoff THREADS=12 sbr_link_THREADS=14` | both levels from a clean checkout to GDS (the partition at 14 threads and the top at 12, the counts of run 36), then `signoff run` on each, the project's scripts and the hand-off; the partition's sign-off run goes alongside the top's build on 3 more cores, and the target fails if any step failed (steps in `build/signoff/failed.txt`). `SIGNOFF_CLEAN=0` keeps the stages whose inputs have not changed. |

The project's own checks are `scripts/check_*.py` (floorplan and scan targets, scan shift simulation, flat
timing across the hierarchy, TT hold, hold-buffer share, SLVT share, clock skew and insertion delay, and a
four-state Icarus run); `tests/test_checks.py` and `tests/test_model.py` show each one failing on a bad input.
`tests/count_capture.py` simulates the count crossing with every count bit delayed within its bound and
fails on the released framer (`--rtl`).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` has the memory's behavioural model |
| `tb/` | the self-checking top-level testbench (twelve runs at the top, ten in the partition) |
| `model/` | the bit-exact Python reference model, the generator of `tests/cases/`, and the crossbar's cycle model with its search (`xbar_cycle.py`, `search.sh`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each block's setup, floorplan, pins, clock and routing files |
| `scripts/` | the project's own checks and the flow's Python scripts |
| `signoff/` | sign-off configurations of both levels, the locked limits and the list of open items; `sbr_top_eco1*.toml` and `sbr_top_xbar.toml` belong to the superseded ECO and run at `b45687f` |
| `eco/` | the superseded ECO's patches (`eco/eco1/`, `eco/xbar/`) to a copy of release 1.0's sources, which apply at `b45687f`; the settings of run 39's second ECO round on the top (`eco/top_round2/`), which run at `11f87ac` |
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

