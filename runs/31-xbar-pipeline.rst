ECO 1 crossbar: one cycle split in two
======================================

The first form of ECO 1's crossbar let each link request every memory that one of its pending streams targets,
straight from its frame register, and selected the granted stream's data with a one-hot 24:1 select into the
write register in the same cycle (design review R22). Its review (R27) found the stage too deep: in the
synthesized top the path from a frame register through the pick, the round robin and the select arrives at
774 ps (release 1.0: 469 ps), and release 1.0 lost 256 ps on that stage from synthesis to global routing.

The crossbar in ``eco/eco1/02-xbar-requests.patch`` keeps the arbitration cycle for cycle and moves both of its
ends to flops. Each link registers its pick and request per target (``g_link[l].pick_q``, ``request_q``), with the
successors worked out beside them from flops, so the grant only steers a 2:1 mux. Each memory registers its grant
and the granted stream (``grant_link_q``, ``grant_stream_q``), and the select into ``write_data_q``,
``mem_wr_address`` and the half registers runs one cycle later, as does the resampler input. Each memory arbiter
reserves the resampler's slot one cycle ahead from the resampler's output queue, so resampled writes keep their
timing. The next frame is loaded at the edge at which the write register takes the select, so the select reads
the old frame for the whole cycle. 342 flops are added, none renamed, and no clock gate.

Each variant was placed from its own synthesis with ``make place BLOCK=sbr_top THREADS=4`` on the partition of
the release 1.0 rebuild, and timed at SS with the functional constraints, estimated parasitics and ideal clocks.
Worst setup slack per group of endpoints in ``u_xbar``, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Release 1.0
     - Single cycle
     - Split (the ECO's)
   * - ``write_data_q`` (256)
     - 220.7
     - 8.8
     - 268.3
   * - ``mem_wr_address`` (56)
     - 229.0
     - 37.6
     - 303.1
   * - ``rs_in_*`` (41)
     - 269.8
     - 38.4
     - 338.7
   * - ``g_link*.pending`` (24)
     - 135.9
     - 26.8
     - 165.5
   * - ``g_link*.ready_q`` (4)
     - 190.4
     - 38.9
     - 194.5
   * - ``memory_last`` (16)
     - 315.1
     - 186.3
     - 261.7
   * - ``g_link*.pick_q``, ``request_q`` (252)
     - -
     - -
     - 186.0, 222.2
   * - Cells after synthesis
     - 48,290
     - 52,105
     - 54,431
   * - Free utilization, placed
     - 56.6%
     - 60.1%
     - 61.5%

The single-cycle form met at placement only after repair had upsized its stage, which agrees with the -140 ps
that the review projects once the clock tree and routing add their share. The split form's worst path through
the crossbar starts at the core reset synchronizer; between crossbar flops it is 214.8 ps. The worst ``core_clk``
path outside the lockup latches is then in the resampler (``u_resampler.phase[122]``, 27.7 ps), as in release
1.0 (29.1 ps).

Every write of a link now reaches the macro one core edge later than in the single-cycle form. The earliest
direct write is release 1.0's again (1.5 link and 6 core cycles, 13.78 ns after release), so every direct high
end of the delay range keeps release 1.0's margin. The latest is 1.5 link and 14 core cycles (21.31 ns, frame
2g + 1 behind a frame with resampled streams), 4.6 ns earlier than release 1.0's 25.9 ns, so carriers 1 and 4
keep 5.8 ns at their low ends instead of 1.2 ns. A frame turns over within 5 cycles (7 with resampled streams),
and ``smp_valid`` to the macro write takes at most 8 core edges (10 with resampled streams).

Bench
-----

With the ECO's testbench every run at the top passes on the split form: test=stall with both maps (no frame
dropped, frame FIFO high-water mark 1 of 8 on every link, against 8 of 8 and 41 or 42 drops on release 1.0),
test=delays, test=workload, test=resampler_grid, test=retarget, test=packets and the other seven. In the stall
phase of test=delays direct writes land 13.79 to 19.34 ns after release, and port 2 carrier 1 at delay 24 keeps
10.64 ns from write to read (release 1.0: 3.78 ns).

Not run
-------

Clock tree, routing, hold and gate-level simulation of the split form. Release 1.0's write stage lost 57 ps more
from placement to global routing, so about +100 ps is expected on the split form's worst crossbar path, not
measured.

Cycle model
-----------

The cycle model of ``30-stall-bound.rst`` takes the split form as ``--version pipe`` and agrees with the ECO's
crossbar cycle for cycle on every port (``python3 tests/test_xbar_model.py --rtl build/eco1/src --version pipe``,
5 passed at ``63e432d``, which CI runs; the reversed arbiter fails at edge 7), and through the FIFO harness on the
stimulus and survivor maps with the RTL's FIFO high-water mark 2 on every link. The search sets p and j_pipe
(``model/search.sh OUT 2 "p j_pipe"``, 57,000 configurations, summaries at ``01f941a``) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Proven
     - Reached
   * - Runaways or dropped frames
     - none
     - none
   * - Wait of a direct write for other carriers
     - 2 core cycles
     - 2 (3 in mixed maps with the resolution drawn per crossing)
   * - Latest direct write after release
     - 21.31 ns
     - 20.26 ns
   * - Earliest direct write after release
     - 13.78 ns
     - 13.78 ns
   * - Frame FIFO level
     - 4 of 8
     - 3
   * - Smallest direct low-end margin at release 1.0's ends
     - 5.8 ns
     - 6.86 ns (carriers 1 and 4)

With the frame FIFO mutant of survivors 9 and 96 on link 2 or 3, the survivor maps give the same write times as
without it in 85 drawn starts each, so on the ECO's crossbar those mutants are expected to be equivalent at the
ports.
