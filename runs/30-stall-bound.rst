Crossbar stall bound: release 1.0 drops frames
===============================================

The delay range of release 1.0 rests on an allowance of 3 arbitration stall cycles per frame pair, which was
never a bound of the design. ``model/xbar_cycle.py`` is a cycle model of the crossbar (frame registers,
serializers, the route decode lag, the memory and resampler input arbiters) fed by the four frame FIFOs
(gearbox write times, both pointer synchronizers with early or late resolution, the overflow check) and by the
resampler's writes at edge 18 + 2c of each count. Time is continuous in ps: core 941 ps, link 5,424 ps, CPRI
2,712 ps, as the testbench runs them, so the link-to-core phase walks through every value in 941 link cycles.

The model agrees with the RTL cycle for cycle on every crossbar port (``python3 tests/test_xbar_model.py``, 5
passed at ``e2d54e1``): 3,000 cycles of a contended map against ``sbr_xbar`` alone (``tests/xbar_trace.sv``),
with route writes in traffic, and ``sbr_xbar`` behind four ``sbr_frame_fifo`` on link clocks at three phase
sets (``tests/xbar_fifo_trace.sv``), where the RTL's FIFO high-water mark must equal the model's level. With
memory 0's round robin reversed the test fails at edge 10, and a model that sees the read pointer one link cycle
late fails the level check (3 against 2).

Search on release 1.0
---------------------

A route map class is an assignment of the active (link, stream) entries to memories, since carriers of one memory
differ only in their ring, the memories are alike to the arbiters, and a disabled stream takes no cycle. The full
direct maps alone form about 2.3e12 classes, so the search is a random sample, not an enumeration. Each of
48,000 configurations runs 3,000 core edges (about 170 frame pairs) from drawn map, link phases, count phase,
synchronizer resolution and arbiter states (``model/search.sh``, sets r at ``45951e9`` and ``fae2098``).

A map either keeps every frame FIFO at 3 entries or less, or runs away: the four serializers lock into
back-to-back issue at 4 to 6 stall cycles a pair, above the 3.3 that a pair spares, the backlog grows each pair,
the FIFOs fill and frames are dropped.

.. list-table::
   :header-rows: 1

   * - Maps
     - Configurations
     - Running away
     - Bounded: worst pair
     - Bounded: worst lateness
     - Below the 0.35 ns guard / wrong sample
   * - 24 direct streams
     - 30,000
     - 110 (0.4%), 109 of them dropping within 3,000 edges
     - 8 stall cycles
     - 11 core cycles (10.4 ns)
     - 103 / 35
   * - mixed direct and resampled
     - 18,000
     - 3
     - 9 stall cycles
     - 11 core cycles
     - 92 / 54

In a runaway every write is 67 to 69 core cycles late, as far as the FIFO's 8 entries allow. Without one, the worst
low-end margins of direct carriers 1, 2, 4 and 5 are -2.89, -0.17, -2.26 and -1.11 ns, against the
specification's +1.2 to +3.9 ns, so delays inside the stated range read wrong samples. With the resolution drawn
anew at every crossing (set j at ``889f8be``), 50 of 4,500 direct maps run away and the worst bounded low-end
margin is -4.5 ns.

The bench run
-------------

The runaway needs no special phase. Map ``stimulus_runaway`` of ``tests/cases/xbar_maps.json`` reaches it from
reset at the bench's own link clocks (10 ps apart, no offset) in every one of 85 drawn starts (staggered
releases, drawn arbiter states, routes written one by one in traffic; ``python3 model/xbar_cycle.py robust
--case stimulus_runaway`` at ``fae2098``). The ECO's bench runs it as test=stall, with the low-end check on port
0 carrier 1 at delay 24 and its worst start of 15, and its second map (``+stall_map=2``) writes port 1 carrier
4 at delay 9 after its read without a drop.

.. list-table::
   :header-rows: 1

   * - test=stall
     - Release 1.0 RTL
     - ECO RTL (``eco/eco1``)
   * - map 1
     - slot collision assertion at 3.54 us; with ``+verilator+noassert`` links 0 to 3 drop 41, 41, 42 and 42
       frames, FIFO high-water mark 8 of 8
     - BENCH PASS, no drop, high-water mark 2
   * - map 2
     - wrong samples at port 1 carrier 4, no drop, high-water mark 2
     - BENCH PASS

The high-water marks come from ``tests/frame_fifo_levels.py``, which builds the RTL with a probe, because the
bench may not reach inside the design. Sign-off's [[fault]] ``tests/faults/xbar_serializer.patch`` puts release
1.0's crossbar into the ECO's copy and expects test=stall to fail.

Survivors 9 and 96
------------------

The case left open in ``15-mutants.rst`` is reachable. The model with the frame FIFO's output register loading
only while the crossbar is ready (``python3 model/xbar_cycle.py mutant``, ``e51b527``) tells the mutant apart in
about 11% of drawn maps at the bench's phases. Map ``mutant_link2`` makes all four links run away with the mutant
on link 2 (15 to 16 drops a link in 7,000 cycles, the design none), and map ``mutant_link3`` writes link 3's
stream 3 0.36 ns after its read with the mutant on link 3, where the design keeps 5.95 ns. Both agree with the RTL
(``tests/test_xbar_model.py --case mutant_link2 --mutant 2``, ``--case mutant_link3 --mutant 3``). So both
survivors are not equivalent on release 1.0. On the ECO's crossbar they change no write time in any of 2,000
drawn maps (``a52abbc``), because a frame that arrives while the one before is written waits at most one cycle
and no lateness carries to the next pair.

The ECO's crossbar
------------------

Each link now requests every memory and the resampler input that one of its pending streams targets, in the same
cycle, from its frame register. A write waits only for the other carriers of its own memory, at most two, and a
frame is done within 4 cycles (6 with resampled streams), so no backlog can form. The same 48,000 configurations
and the 9,000 of set j (``model/search.sh`` sets f and j, ``44709e5`` and ``889f8be``) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, reached
     - ECO crossbar, proven
     - ECO crossbar, reached
   * - Frames dropped
     - yes (0.4% of direct maps)
     - none
     - none
   * - Wait of a direct write for other carriers
     - unbounded
     - 2 core cycles
     - 2 (3 with resolution drawn per crossing)
   * - Latest direct write after release
     - 31.7 ns bounded, 83 ns running away
     - 20.37 ns
     - 19.32 ns
   * - Earliest direct write after release
     - 13.78 ns
     - 12.84 ns
     - 12.84 ns
   * - Frame FIFO level
     - 8 of 8
     - 4
     - 3

The model agrees with that RTL cycle for cycle (``python3 tests/test_xbar_model.py --rtl DIR --version fix``).
The smallest direct low-end margin at release 1.0's ends is then 7.8 ns.

Not done
--------

The map search is a sample. For release 1.0 that settles the question, since the worst outcome is reached from
reset. For the ECO's crossbar the bound rests on its proof (specification, Crossbar and route table), which the
search confirms without a counterexample. The frame write times and the resampler's offer at edge 18 + 2c are
inputs of the model, read from the RTL, not simulated with it. A late synchronizer is a 941 ps link clock offset
on the RTL and a drawn resolution in the model, not a model of metastability.

The ECO's crossbar splits that form's single cycle in two to meet timing. The model takes the split form too,
and its figures are in ``31-xbar-pipeline.rst``.
