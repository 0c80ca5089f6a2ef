# Grille-SBR

Grille-SBR is the uplink sample bridge router of a radio hub chip. It receives eight JESD204C lanes
(64B/66B, 12.16512 Gb/s) from four converter links, aligns each link with subclass 1 deterministic
latency, routes the 24 converter streams to 24 antenna-carrier slots, optionally through a cubic
fractional resampler, and sends them on four CPRI option 10 ports. It is built in ASAP7 as two levels:
the link partition `sbr_link`, hardened once and placed four times, and the top `sbr_top` with the
crossbar, resampler, four CPRI framers, packet handler and eight `fakeregfile_128x64` memories. The core
clock is 1.0625 GHz.

![sbr_top after the final stage of run 40 (runs/40-top-margins.rst): the four partitions on the west, the memory columns on the east](runs/images/sbr_top_final_40.png)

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

Run 40 implements both levels again from these sources (runs/40-top-margins.rst). The
partition is routed and signed off: SIGNOFF PASS, 27 checks, with run 36's figures. The top is routed (2 h 15 min
on 13 threads), taken through its ECO round, which ends with two M2 shorts that neither its router nor the
routing repair stage cleared, and through the final stage and GDS. Its sign-off run at `96306e1` gives SIGNOFF
FAIL: setup at SS -39.1 ps (2 endpoints), hold at FF -22.1 ps in func (6 endpoints) and -23.6 ps in shift (66
endpoints at the `pkt_out_ready` port), hold at TT -6.2 ps in shift, slew over 320 ps at 45 pins, the two shorts
(routing and LVS), and the fault check, whose crossbar fault patch no longer applied to the sources; the patch is
mended, and the fault check run again on its own passes. DRC, equivalence, IR drop, power, the bench, gate-level simulation, coverage and the mutant draw
pass there. The top is not signed off, and neither are these sources as a whole. Every miss is listed in
signoff/pending (Open below).

Run 41 builds both levels again from an empty build folder, with setup repaired to 45 ps at global routing,
shift constraints that let the flow pick the port budgets' reference register with the clock gates open, and,
in two attempts that were taken out again, a hold guard at the crossbar's frame registers
(runs/41-top-guard.rst). The partition is signed off again with run 36's figures (SIGNOFF PASS). Its top, with
the flow of `769dbc5`, reached the end of global routing with no overflow, setup 0.0 ps at SS (the lockup latches' borrowing) and hold +19.9, +9.0 and +1.8 ps at
SS, TT and FF on global-route estimates; its detailed routing started and was ended with this working session, so
it was not routed, repaired after routing or signed off.

The new layout of the top has not finished. The last finished top layout is run 40's, at `96306e1`, which fails
sign-off as above; release 1.0 (tag `v1.0`, commit `93723e1`, runs/29-run-of-record.rst) is the last design
signed off at both levels. The six repairs above are not yet in a signed-off layout.

`make` no longer builds release 1.0; check out its tag to rebuild it. The functional ECO planned as release 1.1 (`eco/eco1/`, `eco/xbar/`, `flow/eco1.mk`, `flow/eco_sources.mk`,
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
  control; partition 98.8%, 98.44%, 27 of 30 and 19 of 20 (the sign-off runs of both levels in run 40,
  runs/40-top-margins.rst). Sign-off's fault check at the top catches all three planted faults (run 40, with the
  crossbar fault's patch mended).
- The crossbar's stall bound is proved in the specification (Crossbar and route table, Stall bound), and the
  crossbar's cycle model agrees with the RTL cycle for cycle (`tests/test_xbar_model.py`, in CI). The delay range,
  write latency and frame FIFO level are restated from the repaired pipeline.
- The partition from RTL to GDS (runs 36, 40 and 41): 16,506 cells, setup +111.6 ps at SS, hold +1.5 ps at FF,
  router clean, SIGNOFF PASS with 27 checks in run 40 and again in run 41 (26 checks, with the lock check N/A in a
  clone outside the project's folder), its LEF and SS, TT and FF Liberty written one corner per session.
- The top from RTL to GDS (run 40): 65,854 cells, and in its sign-off run DRC, equivalence against the RTL, static
  drop, power, gate-level simulation of the synthesized and final netlists, bench, coverage and mutants pass.
- Both levels keep the frozen outlines, 151.4 x 34.3 um and 286.2 x 143.1 um.
- CI (`make ci`) as listed under Building, in 17 min 10 s at `b0791d1` (a rehearsal on a clean clone, alongside
  the top's global and detailed routing on 13 threads).

Open (signoff/pending lists the misses that sign-off or a project script measures; the rest are weaknesses found
by tests, probes or reasoning):
- The final top of run 40 misses setup at SS by 39.1 ps at 2 endpoints, `u_cfg.index_q[1]` to
  `u_cfg.read_link_status[3]` and `u_cfg.read_link_count[5]`, the read of the partitions' status and CRC counts.
  The ECO round's setup repair found one endpoint and only moved four cells to another Vt. Flat timing reads
  the same -39.1 ps.
- It misses hold at FF by 22.1 ps in func at 6 crossbar frame registers (`u_link0/smp_data[160]` to
  `u_xbar.g_link[0].frame_data[160]`), and flat timing, with the partitions' own netlists and wires, reads
  -32.4 ps there. The routed top missed by 35.5 ps at 277 endpoints; the ECO round's last
  hold pass timed its new and unrouted nets on estimated wires. Global routing's clock estimates err in opposite
  directions on the two branches of these paths (runs/40-top-margins.rst), which the flow does not yet allow for:
  run 41's hold guards for them stalled global routing in the crowded crossbar band, and its global routing
  without a guard ends at +1.8 ps at FF on estimates, as run 40's did before routing (runs/41-top-guard.rst).
- In shift it misses hold at the `pkt_out_ready` port by 23.6 ps at FF (66 endpoints of `u_cfg.pkt_out_data`) and
  6.2 ps at TT (6 endpoints). Sign-off, one corner at a time, takes the port's input delay from the register
  nearest the mean `scan_clk` arrival (`scan_lockup3_0/CLK`, 275 ps at FF), and the packet registers are clocked
  at 391 ps; the ECO round's shift check read +1.7 ps at FF and no miss there, and a one-corner timing in
  OpenROAD with the same constraints takes `u_resampler.sum_t2[26]` as the reference and meets the port. With
  `scan_en` held at its port, OpenSTA's clock gates pass no clock, so the flow's sessions left the registers behind
  them out of the mean arrival, which moved the mean by 14 to 16 ps in run 41's probes and, on run 40's top, the
  pick from one group of registers to the other. Since run 41 a flow session holds `scan_en` at the scan flops
  and partitions instead (sign-off reads the port-held form, which its early check requires); whether the flow and
  sign-off now pick the same register is not yet seen on a routed top (runs/41-top-guard.rst).
- 45 pins keep more slew than 320 ps at SS, up to 469.5 ps (`hold_eco16434/A`, `wire7410/A`), after the ECO
  round took the routed top's 342 violators down on the extracted wires.
- Two M2 shorts stay among the crossbar's frame multiplexers (`_10945_` with `hold_eco_net16206`, `_20800_` with
  `net5336`), so sign-off's routing and LVS checks fail. The ECO round's held-wire routing reached them in its
  27th pass and kept them to its last (31st, 3 h 05 min); the routing repair stage (`5_6_fix`), which routes the
  nets around remaining markers again with the other wires held, did not converge with 489 or with 63 nets and
  was stopped, so no block uses it now; a probe with only the 7 nets at the shorts stood at 13 markers after 29
  passes. A next round would move the cells at the shorts, or route the whole crossbar band again.
- A hold margin of 10 ps and a margined electrical repair at global routing were tried in run 40 and are not in
  the flow: the first doubled the tree stage's hold buffers and slowed the incremental global routes to over an
  hour, the second stopped in its own legalization (DPL-0036). A hold guard of 50 ps at the crossbar's frame
  registers in the tree stage (run 41) put 3,600 more delay cells in the crossbar band, and the first global
  route overflowed; with a guard of 28 ps in global routing's hold repair alone, the legalization of its cells
  lengthened the wires by 3%, and neither the incremental route after it (2 h 15 min) nor a full route in its
  place (GRT-0116, congestion) ended. The flow has no guard. Its setup margin of 45 ps at global routing has not
  yet been judged on a routed and extracted top.
- The crossbar band has no room for the delay cells that the frame registers' clock skew asks for, and the
  routes after each repair there run on one thread for 25 minutes to over two hours (runs 40 and 41). With the
  partition (49 minutes) and a detailed route of over two hours, the top cannot be built, routed, repaired after
  routing and signed off in one working session.
- Of the project's scripts on run 40, the clock tree, flat timing and floorplan (top utilization) checks fail;
  the hold buffer, TT hold, scan shift, SLVT share and four-state scripts pass (runs/40-top-margins.rst).
- The top's clock insertion delay at SS misses 350 ps: 481.5 ps at the latest register after the tree stage of
  run 36 and 555.6 ps on the final top of run 40 (`u_xbar.g_link[3].frame_data[103]`, behind the link-3 frame
  gate; clock tree script). The skew there is 152.1 ps against 80. The tree builder's latency balancing lifts
  every branch to the latest gated one; without the balancing the skew is 144.5 ps (runs/36-repairs.rst).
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
- The top's starting utilization is 63.1% of the free core area against 56 +- 3 (floorplan script on run 40's
  placement; 62.3% in the floorplan stage's report). The split crossbar adds about 6,000 cells (54,630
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
in its own sign-off run, which runs 40 and 41 repeat with the same figures, and of run 40 (runs/40-top-margins.rst) for
the top: built from an empty build folder with the flow of `9681821` to the end of global routing, routed, taken
through the ECO round and final stage at `96306e1`, and signed off at `96306e1` (the fault check again at
`e7ac5b0`, after its patch was mended).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `sbr_link`, func / shift | met | +111.6 / +157.8 ps | run 36, signoff run |
| Hold at SS, TT and FF, `sbr_link`, both modes | met | +16.8, +6.5, +1.5 ps | run 36, signoff run |
| `core_clk` setup at SS, `sbr_top` | met | -39.1 ps, missed (2 endpoints) | run 40, signoff run |
| Hold at SS, TT and FF, `sbr_top` | met | func +16.9, +8.8, -22.1 ps (6 endpoints at FF); shift +16.9, -6.2, -23.6 ps (6 and 66 endpoints); missed | run 40, signoff run |
| Throughput, `link_words_per_cycle` | at least 1.0 | 1.0 | run 40, sign-off benches of both levels |
| `carriers_out` | 24 | 24 | as above |
| `latency_spread_ps` | at most 2712 | 0 | as above |
| Lines / branches covered | 90% / 90% | 99.669% / 98.41% (top), 98.8% / 98.44% (link) | run 40, signoff runs of both levels |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 (top), 27 / 19 (link) | run 40, signoff runs of both levels |
| Starting utilization, partition | 62% | 64.3% | run 36, floorplan script |
| Starting utilization, top | 56% | 63.1%, missed | run 40, floorplan script |
| Hold buffers, share of cell area, top | at most 8% | 5.09% (final) | run 40, hold buffer script |
| Static IR drop, partition | at most 1% | 0.33% | run 36, signoff run |
| Static IR drop, top | at most 2% | 0.94% (VDD), 0.97% (VSS) | run 40, signoff run |
| Clock skew and insertion delay, top | 80 ps, 350 ps | 152.1 ps, 555.6 ps at SS, missed | run 40, clock tree script |
| DRC, LVS, equivalence, `sbr_link` | clean | clean | run 36, signoff run |
| DRC, LVS, equivalence, `sbr_top` | clean | DRC and equivalence clean; LVS 2 shorts, missed | run 40, signoff run |
| Router markers, `sbr_top` | 0 | 2 (M2 shorts), missed | run 40, ECO round |
| Slew, capacitance, fanout, `sbr_top` | no violator | 45 slew violators at SS, up to 469.5 ps, missed | run 40, signoff run |
| Sign-off, `sbr_link` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 40 |
| Sign-off, `sbr_top` | SIGNOFF PASS | SIGNOFF FAIL (slack, electrical, routing, LVS, faults; 24 checks pass) | run 40 |
| Power, `sbr_link` | none stated | 2.64 mW at TT | run 40, signoff run |
| Power, `sbr_top` with four partitions | none stated | 67.74 mW at TT, test=workload | run 40, signoff run |
| Synthesized cells, `sbr_link` | about 21,000 (estimate); 14,500 planned | 16,506 | runs 36 and 40 |
| Synthesized cells, `sbr_top` own | about 19,000 (estimate); 43,000 planned | 54,630 | runs 36 and 40 |
| Detailed routing time | within one session | 32 min 31 s (partition, 14 threads, run 36); 2 h 15 min (top, 13 threads) and 3 h 05 min for the top's held-wire ECO round, which ended on 2 markers | runs 36 and 40 |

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
| `make eco BLOCK=...` | the ECO rounds alone: both modes timed at SS, TT and FF on the extracted routed database, repair of the failing endpoints, and routing of the touched nets with the others held (at the top, the nets within 0.5 um of a changed cell are routed again too, up to the router's pass 30, the 31st); a block with an `eco2.tcl` in its flow folder gets a second round (`5_4_eco`), which no block has at present; `make final` runs them before the final stage, and their reports are `build/BLOCK/reports/5_3_eco.txt` (and `5_4_eco.txt`); a block with a `fix.tcl` (none at present) then routes again, with the others held, the nets at and near the router's remaining markers (`5_6_fix`, report `5_6_fix.txt`), and the final stage reads that |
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
| `flow/` | the Tcl flow library (`flow/lib/`), each block's setup, floorplan, pins, clock and routing files, and the probes of the run records (`flow/probe/`, outside the build) |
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

In the shift hold reports, as in every flow session's reading of the shift constraints, `scan_en` is held at 1
on the scan flops and partitions that it reaches rather than at its port. With the port held, every clock
gate's SE is at 1 and the timer passes no rising edge through the gate, which leaves the registers behind it
untimed.

