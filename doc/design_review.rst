========================
Grille-SBR design review
========================

The plan of Grille-SBR was reviewed before design work against the requirements alone. Every finding was shown
with a concrete failing case, worked step by step through the plan, and the plan was then fixed. A later reading
of the plan added R16 to R19, a review of the RTL against the requirements after the freeze added R20, and the
delay-range runs added R21. Work on a first functional ECO added R22 to R30, from a cycle model of the
crossbar, its bench runs, a review of the changed crossbar and the ECO's placement and routing on the top of
release 1.0. Findings in release 1.0 against JESD204C and the interface's own rules added R31 to R35. The sources now
hold every fix below. The partition is implemented and signed off again from them, and the top is routed, with its
ECO stage still to finish (runs/36-repairs.rst). The Grille-SBR specification includes
every fix.

A finding is serious when it breaks a requirement or corrupts data without an error in normal operation or at a
rated limit. The last two columns name the testbench run (``+test=NAME``) or the flow stage that covers each
finding, and its result. The testbench results of R1 to R20 come from ``signoff run --only lock,design,bench``
at both levels on release 1.0's RTL, and those of R21 onwards name their run.

.. list-table::
   :header-rows: 1
   :widths: 5 14 31 7 23 12 8

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The latency spread figure could not pass for a correct design
     - On port 0 with carriers 0 and 5 from link 0 at equal delay, carrier 5's container leaves 75 blocks
       (203.5 ns) after carrier 0's, and sample 31 of a container leaves 213 ns earlier relative to its release
       than sample 0. A spread over all carriers and samples is at least 203 ns against 2.712 ns.
     - serious
     - The figure is, per on-grid carrier, the spread across resets of the latency of one fixed sample (frame
       index 0), and the largest over the carriers is reported.
     - test=latency
     - passes (test=latency, runs/03-testbench.rst)
   * - R2
     - An off-grid link brings six unlocked streams and the resampler serves four
     - With link 3 at +2 ppm, its two streams outside the resampler are written at 122.88 MS/s x (1 + 2e-6) and
       read at 122.88 MS/s, so their 64-sample rings wrap every 0.26 s. The throughput run could load the
       resampler or show 24 carriers, never both.
     - serious
     - An off-grid link carries at most four streams, all resampled, and a direct route from it is refused. The
       24-carrier workload uses four on-grid links with four carriers through the resampler at a step of one.
     - test=offgrid, test=packets, test=workload
     - passes (test=offgrid, test=packets, test=workload, runs/03-testbench.rst)
   * - R3
     - A fixed resampler step slips in steady traffic
     - A link 20 ppm off the grid moves the input buffer by 2458 samples/s, so an 8-sample margin overflows
       every 3.3 ms. A step exact to 0.1 ppm still slips within a second of drift.
     - serious
     - A first-order loop trims the step from each channel's input fill, which keeps a link 100 ppm off the grid
       inside its ring, and the fill is reported.
     - test=offgrid
     - passes (test=offgrid, runs/03-testbench.rst)
   * - R4
     - Odd delays split the two-sample memory words
     - With delay 1 on carrier 0, CPRI samples 0 and 1 need ring positions 63 and 0, in words 31 and 0, so
       reading one word per sample pair returns position 63 for sample 1.
     - minor
     - The framer keeps the other half of the last word it read, at one extra read per container.
     - test=delays
     - passes (test=delays, runs/03-testbench.rst)
   * - R5
     - One delay per port narrows the delay window
     - The six containers of a basic frame are read 15 blocks apart, so a port-wide delay loses the 25-sample
       stagger between carriers and leaves a window of about 13 sample periods.
     - minor
     - The delay is programmed per carrier.
     - test=delays
     - passes (test=delays, runs/03-testbench.rst)
   * - R6
     - The resampler's input rate and stalls were open
     - At one input every two cycles, four resampled streams from one link need 10 core cycles per frame
       against 8.65.
     - minor
     - The resampler takes one input sample per core cycle, and its output is a fifth requester at the memory
       write arbiters.
     - test=workload
     - passes (test=workload, runs/03-testbench.rst)
   * - R7
     - A one-sided reset leaves configuration shadows wrong
     - A delay written as 40 and then 35 (load toggle 0, 1, 0), then ``cpri_rst_n`` alone. The shadow resets to
       its default and its toggle copy to 0, equal to the source, so nothing reloads and the framer reads 3
       samples early while the register reads 35. A core reset alone fails the same way.
     - serious
     - Shadows load from a level that ``sbr_cfg`` drops in reset and while a register changes. A receiver loads
       on each rise and once after its own reset while the level is high.
     - test=packets, test=resets
     - passes (test=packets, test=resets, runs/03-testbench.rst)
   * - R8
     - The CPRI sample count breaks as a Gray crossing once it is reloaded
     - ``cpri_rst_n`` at count 5000 steps the count to 0, six Gray bits change at once and the core can see any
       of 64 mixes, so the resampler bursts or stalls for tens of microseconds. A hyperframe pulse off its
       position does the same.
     - serious
     - The count crosses as held data qualified by a per-sample toggle, with an epoch bit on every reload, and
       the resampler re-centres on a new epoch.
     - test=hyperframe, test=resets
     - passes (test=hyperframe, test=resets, runs/03-testbench.rst)
   * - R9
     - The partition's single scan port pair cannot carry two domains
     - ``sbr_link`` has flops on both clocks, and one chain would cross between them with no lockup latch. The
       partition's shift constraints put one ``scan_clk`` on both ports, so the hold miss shows only in flat
       shift timing. A chain ordered by placement can also end on a core-side synchronizer's first stage.
     - serious
     - One ``scan_in`` and ``scan_out`` bit per chain and one chain per domain, joined at the top by ``DLLx1``
       latches. No chain ends on a synchronizer's first stage at either level.
     - scan insertion, ``scripts/check_scan_shift.py``
     - passes at ``sbr_link``: its two chains shift out on the routed database (runs/04-link-route.rst); passes
       on the first routed top: its four chains shift out, and flat shift-mode hold at TT is met once the flat
       script leaves D untimed on scan flops with SE held at 1 (runs/09-top-route.rst)
   * - R10
     - The elastic buffer deskewed one cycle less than stated
     - With ``EB_DEPTH`` 16 and a registered read, the release edge r must satisfy a + s < r <= a + 16, so a
       skew s of at most 15 cycles (81.4 ns) is absorbed, not 86.8 ns.
     - minor
     - Write data are bypassed to the read register, as amended by R16, so the deskew is ``EB_DEPTH`` link
       cycles.
     - test=skew
     - passes (test=skew, runs/03-testbench.rst)
   * - R11
     - The first-cut die left the top at 23% utilization
     - In 256 by 128 um the top's placeable area is about 10,960 um2 for 2,470 um2 of cells.
     - serious
     - The outline is derived from both utilization targets, with a band whose memory pin channels also hold
       logic. The first cut was about 236 by 118 um, and the die as built is 286.2 by 143.1 um.
     - floorplan and placement of ``sbr_top``
     - passes: the top's floorplan is at 56.0% and 56.7% after placement, with every channel at most 10 um
       (floorplan and placement of ``sbr_top``, runs/02-placement.rst)
   * - R12
     - The path into the falling-edge launch registers had half a period
     - From the arbiter to a falling-edge launch register, 470.5 ps less uncertainty, setup, skew, derate and
       clock-to-output leaves 250 to 300 ps against 330 to 380 ps of arbitration, grant fan-out, data muxing and
       wire, at 1,088 endpoints.
     - serious
     - Each falling-edge register is fed directly by a rising-edge register beside it, so the half-period path
       carries no logic.
     - synthesis and placement of both levels
     - passes in ``sbr_link``'s sign-off run (setup +126.5 ps at SS, runs/04-link-route.rst); at the top,
       core_clk is met in the routed top's sign-off run, where the lockup latches borrow time, and cpri_clk has
       +997.7 ps in the flow's final report (runs/11-top-slvt-route.rst)
   * - R13
     - The stage budget still contained the flop
     - 941 ps less 28 ps and 5% is about 867 ps, but the flop's 73 ps clock-to-output, 24 ps setup and about
       15 ps of clock derate leave about 760 ps. A Horner stage cut to 850 ps fails by about 90 ps.
     - serious
     - The budget is 760 ps per stage, and the pipelines are cut to it.
     - synthesis and placement of both levels
     - passes in ``sbr_link``'s sign-off run (setup +126.5 ps at SS, runs/04-link-route.rst) and in the routed
       top's sign-off run, setup met in both modes at SS, TT and FF, with the lockup latches borrowing
       (runs/11-top-slvt-route.rst)
   * - R14
     - The memories draw more than the 3 mW that IR analysis assumes
     - The macro's Liberty charges 1.345 pJ per clock edge, about 4 mW a memory at full rate, and the IR
       setting for macros adds to Liberty rather than replacing it.
     - minor
     - Each memory's write and read clocks are gated by their enables, and the IR setting makes up the rest to
       at least 3 mW a memory.
     - static IR analysis
     - passes: the routed top drops 0.96% (VSS) with ideal supplies at the M9 pins, the partition alone 0.24%
       (runs/11-top-slvt-route.rst, runs/04-link-route.rst)
   * - R15
     - Three-high columns split one port's memory pair
     - Four memories with their halos need 142.4 um against a core height of 136.08 um, so the columns hold
       three, three and two, and one port's A and B pins face different channels.
     - minor
     - The specification names port 1, places its framer in front of memory 1 B and routes the read data of
       memory 1 A over column 2 on M5 and M6.
     - floorplan of ``sbr_top``, routing
     - global routing of the top without overflow (runs/05-top-route.rst); detailed routing not finished
   * - R16
     - The elastic buffer bypass delivered the wrong block at the full rated skew
     - ``EB_DEPTH`` 16 and a skew of 16 cycles. Lane 0 writes block 0 to entry 0 in cycle 0, and lane 1's block
       0 arrives in cycle 16, the release cycle. Both lanes then have write and read pointers at entry 0, but
       lane 0's buffer is full, and a bypass on equal pointers sends its block 16 in place of block 0. The lanes
       stay 16 blocks apart, and nothing is reported because CRC and alignment are checked ahead of the buffer.
     - serious
     - Each lane records at release whether its buffer is empty, and only an empty lane bypasses. A full lane
       reads the stored entry at the edge that overwrites it.
     - test=skew
     - passes (test=skew, runs/03-testbench.rst)
   * - R17
     - The shadow load request had no minimum low time
     - The level could drop for one core cycle (0.94 ns) while a link clock samples it every 5.43 ns. Two quick
       writes of a release offset, of which the link sees the first drop. Its load, two or three link cycles
       after the rise, meets the second change of the register and takes some old and some new bits. The second
       drop falls between two link edges, so no rise follows and the mixed value stays, while readback shows
       the right one. A core reset shorter than a link cycle is missed in the same way.
     - serious
     - The level stays low for 32 core cycles (4 periods of the slowest receiving clock) before the register
       changes, other packets are held meanwhile, and the level is low during a core reset and its stretch.
     - test=packets, test=resets
     - passes (test=packets, test=resets, runs/03-testbench.rst)
   * - R18
     - Every hyperframe pulse re-centred the resampler
     - The pulse comes every 8192 samples (66.7 us) and normally reloads the count with the value it was about to
       reach. A link 100 ppm off the grid holds its trim with a standing fill error of 3.3 samples, and each
       re-centring removes it at once, so samples are skipped or repeated 15,000 times a second on a healthy
       link. A run shorter than a hyperframe never meets a second pulse.
     - serious
     - The epoch bit flips only when a pulse loads a count other than the expected one, and a CPRI reset sets
       it to 1. A channel also re-centres when its link restarts.
     - test=hyperframe, test=offgrid
     - passes (test=hyperframe, test=offgrid, runs/03-testbench.rst)
   * - R19
     - The trim loop destroyed the fixed delay of on-grid carriers in the resampler
     - An on-grid carrier at step 1 with a fraction of 0.25. Frames arrive at alternate gaps of 5.43 and 10.85 ns
       and outputs every 8.14 ns, so for a third of the phases the fill alternates between centre and centre + 1.
       The mean error of half a sample trims the step above one until the read position moves by a sample, and
       the phase then hunts around that boundary. The fraction is lost and the output is modulated, while other
       phases hold, so a single test can pass.
     - serious
     - The trim is off for on-grid links. Their channels take the tap position from the CPRI count and a fixed
       delay, and the fraction from a register, so the delay is fixed and repeats after every reset.
     - test=resampler_grid, test=latency
     - passes (test=resampler_grid, test=latency, runs/03-testbench.rst)
   * - R20
     - The resampler's phase update took two cycles
     - The requirements fix the per-carrier phase update as a one-cycle read-add-write loop (Known risks). The
       RTL added the lower 16 bits in one cycle and the upper 16 bits with the carry in the next. A hyperframe
       pulse off its position, one CPRI cycle after a count change, brings two lookups of one channel 2 to 4
       cycles apart, and the second then reads an upper half that is not yet updated.
     - serious
     - Each channel's next phase is formed in the lookup cycle, with the fill error, the trim and the 32-bit add,
       and written back in the same cycle. The upper half is selected from four sums by the lower half's carry.
     - test=trim, test=offgrid
     - passes (test=trim checks every output of four trimmed channels at fractional steps against the model);
       no test brings two lookups of one channel closer than 7 cycles
   * - R21
     - A resampler channel's outputs in flight took a new RS_CTRL
     - The port and carrier of a resampled output are read when it leaves the resampler, not when it is looked
       up. Writing RS_CTRL as 0 to stop a channel sent the three outputs still in its pipeline to port 0
       carrier 0, over samples that link 0 had just written there (test=delays, seen with
       ``tests/slot_margins.py``). The checker did not flag them, since that slot was not armed.
     - minor
     - The interface (Register map) tells the user to stop a channel by clearing its enable bit with its port
       and carrier kept, and to change them only 32 core cycles later. Carrying the port and carrier with each
       sample from its lookup was tried and made test=packets fail with a memory slot collision, which was not
       analysed further, so the RTL is unchanged.
     - test=delays, test=resampler_grid, test=packets; sign-off [[fault]]
       ``tests/faults/resampler_destination.patch``
     - fixed: the resampler carries the port and carrier with each output (R24). test=resampler_grid, which stops
       a channel with RS_CTRL = 0 beside a direct port 0 carrier 0, passes and catches the fault, which restores
       release 1.0's resampler (runs/36-repairs.rst)

   * - R22
     - The stall allowance of the delay range is not a bound, and frames can be dropped
     - The allowance of 3 stall cycles per frame pair assumed that the serializers keep up. In map
       ``stimulus_runaway`` of ``tests/cases/xbar_maps.json`` (24 direct streams, the bench's own link clocks,
       arbiters from reset) the four serializers lock into about 4 stall cycles a pair each, 0.7 above the
       spare, the backlog grows every pair, the frame FIFOs fill after about 1.4 us and every link drops frames.
       Without a runaway, direct low ends of carriers 1 and 4 read their slot up to 2.9 ns before the write.
       Stalls make writes later, so they move the low ends of the range, not the high ends.
     - serious
     - In the split crossbar (``eco/xbar/01-xbar-requests.patch``) each link requests every memory and the
       resampler input that one of its pending streams targets, in one cycle, so a write waits only for the other
       carriers of its own memory (at most two) and a frame is done within 5 cycles, 7 with resampled streams.
       Releases 1.0 and 1.1 keep the serializer.
     - test=stall; ``model/xbar_cycle.py``, runs/30-stall-bound.rst
     - fixed: the sources hold the split crossbar, and test=stall passes and catches the sign-off [[fault]]
       ``tests/faults/xbar_serializer.patch``, release 1.0's serializer (runs/36-repairs.rst). Release 1.0
       fails test=stall (41 or 42 dropped frames a link, runs/30-stall-bound.rst)
   * - R23
     - The bench could not reach a stall state
     - The bench resolves every synchronizer early, keeps the link clocks a fixed 10 ps apart and cannot preset
       the arbiters, so a run of a bad map could pass on a design that fails in the hub.
     - minor
     - Link clock offsets per link (``+link_offset_ps0`` to ``3``) express a late resolution, and the cycle model
       gives maps that reach the bad state from reset at the bench's phases, checked cycle for cycle against the
       RTL
     - test=stall, ``tests/test_xbar_model.py``
     - the model matches the RTL through FIFO overflows (runs/30-stall-bound.rst); test=stall fails on release
       1.0 (runs/30-stall-bound.rst) and on release 1.1 (runs/35-eco1-rescope.rst)
   * - R24
     - Carrying the port and carrier made test=packets fail, and moves the hazard to the slot that a channel leaves
     - The failure was in the stimulus: test=packets enabled a channel into port 2 carrier 1 while that carrier's
       DELAY was still 0, outside its range of 24 to 60, and the count-35 output met the framer's read of word
       49. Release 1.0 hid it because that output went to port 0 carrier 0 (R21). With the fix, a channel's
       last output reaches its old slot up to 16 core cycles after RS_CTRL changes, 28 after its count, while a
       direct route into that slot is accepted at once.
     - minor
     - test=packets loads a legal delay before it enables the channel. The interface tells you to wait 32 core
       cycles after the response to an RS_CTRL write before you route anything into the old port and carrier.
     - test=packets, test=resampler_grid
     - fixed. Both runs pass, with the channel's last samples checked at their old slot (runs/36-repairs.rst).
       The Grille-SBR interface (Registers) states the wait.
   * - R25
     - A write-before-read check passes survivor 27
     - Survivor 27 (one arbiter with a fixed order) writes port 2 carrier 1 at 27.8 ns in test=delays, 0.95 ns
       before its read, so the right sample leaves the port in simulation. A late synchronizer adds 0.941 ns on
       silicon and leaves 0.01 ns against the 0.35 ns guard.
     - minor
     - The memory model requires each half word that a read uses to be written at least 1.291 ns before it (a
       late synchronizer and the guard) and not overwritten within 0.35 ns after it, at the macro pins, so
       netlist simulation sees it too
     - test=delays
     - the margin check stands in the memory model. Survivor 27 belonged to release 1.0's crossbar, where the
       superseded ECO's fault ``tests/faults/xbar_fixed_order.patch`` showed test=delays catching it
       (runs/35-eco1-rescope.rst). The split crossbar has no such arbiter.
   * - R26
     - Survivors 9 and 96 were judged equivalent with a case left open
     - The case is reachable on release 1.0: with the frame FIFO's output loading only while the crossbar is
       ready, map ``mutant_link2`` makes every link run away (15 to 16 drops a link in 7,000 cycles, the design
       none) and map ``mutant_link3`` writes a low-end sample 0.36 ns after its read in the cycle model (the
       design 5.95 ns before).
     - minor
     - None in the partition. test=delays ends by holding three maps from a
       link reset: ``mutant_link2``, ``mutant_link3_carrier1`` and ``mutant_every_link``. On the bench
       ``mutant_link3`` as stored leaves the fault a lead of 2.32 ns, because its low-end carrier 4 runs at the
       odd delay 9 and reads one CPRI cycle later than the model's margin assumes, so ``mutant_link3_carrier1``
       swaps port 3's memories to put the late stream on carrier 1 at delay 24. The split crossbar carries no
       lateness from one frame pair to the next, so the mutants are expected to change no write time there.
     - ``tests/test_xbar_model.py --case mutant_link2``, test=delays (``eco/eco1/06-fifo-load.patch``)
     - with release 1.0's crossbar the maps catch both (runs/35-eco1-rescope.rst). With the split crossbar the
       first two maps give the same write times with and without the mutant in 85 drawn starts each
       (runs/31-xbar-pipeline.rst), and 9 and 96 survive the top's draw as expected (runs/36-repairs.rst)
   * - R27
     - The split crossbar adds logic to one cycle
     - In the synthesized top the path from a link's frame register through the pick, the round robin and the
       24:1 select to ``write_data_q`` arrives at 774 ps, against 469 ps for release 1.0's stage. Release 1.0
       lost 256 ps on that stage from synthesis to global routing, so the new stage would miss setup at SS by
       about 140 ps once placed. The grant's feedback into ``pending`` arrives at 753 ps.
     - serious
     - Register the pick of each link and target, and where the select still misses, register the grant and do
       the select one cycle later, which restores release 1.0's earliest write
     - placement of the split crossbar's RTL; routed timing in a new implementation of the top
     - the split form places from the floorplan with +165.5 ps on the worst crossbar path at SS
       (runs/31-xbar-pipeline.rst). In the new implementation of the top (runs/36-repairs.rst) placement repair
       meets setup and global routing ends at -2.2 ps at SS on estimates. Routed and extracted, before the ECO
       stage's repair, setup misses by 40.3 ps at SS on six endpoints, and that repair met it before the stage
       stopped in its electrical repair
   * - R28
     - The bound's proof took counts to be at least 8 core cycles apart
     - With the toggle's synchronizer late on one count and early on the next, two rounds can start 7 edges
       apart.
     - minor
     - The proof needs at most one resampled write per carrier in any 4 cycles, which still holds
     - reading of the proof
     - closed for the split crossbar, which alone has the bound: the Grille-SBR specification (Crossbar and
       route table, Stall bound) gives the proof with this condition
   * - R29
     - A direct route moved in one write can write another slot in the split crossbar
     - The split crossbar fixes a stream's memory when it picks the stream and read its ring from the route table
       when it selected the data two cycles later. Moving an enabled direct route from port 0 carrier 0 to port 1
       carrier 4 in one write while link 0 runs stored one sample in port 0's memory A at carrier 4's ring, which
       is port 0 carrier 1's slot. The crossbar of releases 1.0 and 1.1 takes the memory and the ring into one
       request register at the pick and has no such write.
     - serious
     - The select takes each stream's ring and resampler channel from a copy of the route table delayed by two
       cycles, as its pick read them (``eco/xbar/02-xbar-picked-route.patch``)
     - ``tests/test_xbar_model.py`` (60 one-write moves in traffic, every write at the old or new slot);
       test=resampler_grid and test=retarget (a direct route moved in one write, every carrier checked);
       sign-off [[fault]] ``tests/faults/xbar_select_route.patch``
     - fixed. Both runs pass, and test=resampler_grid catches the sign-off fault (runs/36-repairs.rst). Without
       the fix the move case finds 13 stray writes and test=resampler_grid sends stream 5's sample of frame 2308
       on port 0 carrier 3 (runs/34-eco1-route.rst)
   * - R30
     - The crossbar fix cannot be carried by an ECO on the released floorplan
     - On release 1.0's top, rebuilt at ``e7ac28b``, ECO 1 as first planned, with the split crossbar, plans
       8,540 cells added and 3,433 removed. With every old cell locked the legalizer needs a reach of 120 um to
       place them, the half-perimeter wire length rises 57%, and global routing of the 10,532 touched nets
       overflows by 232,718 over the whole logic band.
     - serious
     - ECO 1 carries the resampler's fix and the testbench only, and is release 1.1. The split crossbar moves to
       ``eco/xbar/``, applied after ``eco/eco1/`` by ``make xbar-src``, and waits for a new implementation of
       the top with the logic band placed again from the floorplan. Its functional checks run on its own
       sources (``signoff/sbr_top_xbar.toml`` with ``--only lock,design,bench,coverage,mutants,faults``, and
       ``tests/test_xbar_model.py``, CI target ci-xbar).
     - ``make eco1`` on the released top, runs/34-eco1-route.rst
     - superseded by a new implementation of both levels from the repaired sources (runs/36-repairs.rst). The ECO's
       patch had planned 175 cells added and 43 removed with no old cell moved, and its routing still ended
       with three shorts (runs/35-eco1-rescope.rst)
   * - R31
     - The CRC-12 was not JESD204C's
     - The plan gave the generator x^12 + x^11 + x^3 + x^2 + x + 1 over the descrambled payload. JESD204C uses
       x^12 + x^9 + x^8 + x^3 + x^2 + x + 1 over the scrambled data bits of the 32 blocks of a multiblock, so a
       standard transmitter meets a CRC error on every checked multiblock (18 on each lane in 4.4 us).
     - serious
     - The lane receiver sums the registered line word with JESD204C's generator in the cycle before the block
       reaches the elastic buffer. The model, its case files and the testbench's transmitter follow.
     - test=lanes (counts read 0 before any fault is sent), test=workload
     - fixed. With release 1.0's lane receiver every partition run fails, test=lanes on "counts 002222 with no
       fault sent" (runs/36-repairs.rst)
   * - R32
     - ``pkt_out`` withdrew a response word that was not taken
     - ``pkt_out_ready`` was registered at the port, so each word was offered for one cycle and offered again two
       cycles later. A receiver that raises ready one cycle after valid never took a word: 24 packets unsent after
       20,000 core cycles.
     - serious
     - The output register holds its word until ``pkt_out_ready`` takes it and loads the next at the transfer
     - test=packets (a hold checker, ready low at the first offer, ready following valid, and two-word responses
       in consecutive cycles)
     - fixed. Release 1.0's handler fails at the first offer, "pkt_out_valid fell while response word a0100000
       waited for pkt_out_ready" (runs/36-repairs.rst)
   * - R33
     - The slot check stopped simulations on input that the documents allow
     - The framer armed the sample RAM check from the first pulse after a reset whatever its phase. A CPRI reset
       released so that the counters restart 32 samples off the reference count, with a pulse in the first cycle
       after the release, stopped the simulation on a slot collision in ``u_ram0b`` about 156 ns later.
     - minor
     - The check is armed only from a pulse that finds the count at the end of a ring of 64 samples, the second
       of two pulses that agree on the ring's phase. The testbench sends that second pulse in every run.
     - test=resets (the reset above, then every carrier exact after the reference phase returns)
     - fixed. Release 1.0's framer stops test=resets with "sample RAM slot collision at word 58" 192 ns after
       the release (runs/36-repairs.rst). A chip simulation has the check only from the second agreeing pulse.
   * - R34
     - The CPRI count could change while the core captured it
     - After a pulse off position one CPRI cycle after a sample increment, the count, its epoch and its toggle
       changed again 2.712 ns later, while the core captures them 1.9 to 2.8 ns after the first change plus up
       to 941 ps of path, so a capture could mix old and new bits, and the toggle pulse was seen as two changes.
     - serious
     - The framer changes the count, epoch and toggle together at most once in three CPRI cycles. A reload within
       two cycles of the last change is not shown, and the next increment shows the new count.
     - ``tests/count_capture.py`` (every count, epoch and toggle change delayed by 0 to 941 ps, pulses off
       position at every phase to the increment)
     - fixed. Release 1.0's framer fails 4 of 4 seeds, 1,674 faults on seed 4 of which 79 are values never held
       (runs/36-repairs.rst). Zero-delay simulation cannot show it.
   * - R35
     - Two timing exceptions gave a false reason
     - The delay shadows' and ``cfg_release_offset``'s bounds said the value is held for 32 core cycles before the
       load level rises. It changes one core cycle before the rise.
     - minor
     - The reasons now say that the receiver takes the value only after the level's two-stage synchronizer and
       rise detect, at least one core period and two of its own periods after the change. The bounds stand.
     - reading of ``rtl/sbr_cfg.sv``
     - fixed in the constraints' comments
