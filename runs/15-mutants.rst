Mutant survivors: a CRC count and four crossbar mutants
=======================================================

This record covers the control survivor 104 of the ``sbr_link`` draw and the four survivors of the ``sbr_top``
draw that ``08-delay-ends.rst`` judged equivalent at the ports. One of the four is not equivalent and is now
caught. Every figure comes from ``signoff run`` with ``--only design,bench,mutants -j 2`` and its own ``--out``
folder, from the project's root, at the commit named in each table.

Partition survivor 104
----------------------

The mutant inverts bit 0 of the next value of ``u_ctrl.crc_count1`` (``rtl/sbr_link_ctrl.sv:119``), so the
binary CRC count of lane 1 toggles its lowest bit in every link cycle without an error. The Gray copy that
crosses to ``core_clk`` is loaded from that count only when an error arrives. An error that arrives an even
number of link cycles after the reset ends reads the count as it should be, and one that arrives an odd number
reads it one higher.

A lane checks its CRC at one position of the multiblock, 32 link cycles apart, and every link of the testbench
left reset on the same parity of the lane's cycles. Every CRC error therefore came at the parity that hides the
mutant. test=lanes now ends the reset of link 3 an odd number of link cycles after that of link 0, so the CRC
faults that it sends to every lane arrive at one parity on links 0 to 2 and at the other on link 3, on both
lanes of each. The count checks that were already there catch the mutant::

    [  3467.076 ns] link 3 reset with its SYSREF off, 633 link cycles after the reset of link 0 ended
    [  9427.138 ns] ERROR link 3 counts 000b09 after CRC faults, expected 000a09
    BENCH FAIL: 2 errors in lanes

.. list-table:: ``signoff run signoff/sbr_link.toml --only design,bench,mutants -j 2``
   :header-rows: 1

   * - Figure
     - Before, ``b9ae6a9``
     - After, ``78b33bd``
     - Final, ``a130ca1``
   * - Runs passing
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - Mutants caught, all (bar 26 of 30)
     - 29
     - 29
     - 29
   * - Mutants caught, control (bar 14 of 20)
     - 18
     - 19
     - 19
   * - Control survivors
     - 96, 104
     - 96
     - 96
   * - Time of the mutants check
     - 592 s
     - 528 s
     - 559 s

Both control draws hold 21 mutants because one was replaced after a proof that it changes no output. The
remaining survivors, 0 (lane 1's aligned flag held during reset) and 96 (the elastic buffer's read enable of
lane 0 held at 1), are outside this change.

Crossbar survivors of the top
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mutant
     - Verdict
     - Reason
   * - 24, ``rtl/sbr_xbar.sv:197``: bit 0 of the next value of ``u_xbar.g_link[2].pending`` is stuck at 0 in
       every cycle that does not take a new frame
     - not equivalent, now caught
     - ``pending`` was taken to be read only while a frame is valid and set to all ones with the next frame.
       When the last request of a frame waits two cycles, the next frame is taken in the first of them, and in
       the second its stream 0 is still pending while the serializer holds the old request, so the mutant drops
       that stream from every such frame.
   * - 9 (``u_link3``) and 96 (``u_link2``), ``rtl/sbr_frame_fifo.sv:113``: the ``!output_valid`` term of
       ``load`` is forced to 0, so the FIFO's output register loads only while the crossbar is ready
     - equivalent at the ports, one case unproven
     - A frame that arrives while the serializer is busy with the one before is taken one core cycle later, and
       not later at all when that frame's last request is stalled. One core cycle is what a late resolution of
       the write pointer's synchronizer gives, which the delay range allows, so an in-range delay reads the same
       sample. Unproven: the cycle cuts a link's spare time from 3.3 to 2.3 core cycles per frame pair, and a
       route map that stalled a link three cycles in every pair, none on the last request of an even frame,
       would make the mutant's link fall behind. No run or known map does this.
   * - 28, ``index_of`` in ``rtl/sbr_xbar.sv``: bit 1 of the last-grant pointer of every memory arbiter
       (``u_xbar.memory_last``) is written 1
     - equivalent under the specification
     - The round robin restarts at link 3 or link 0 and favours them. The interface leaves the order of writes
       to one memory free, each write masks its own half word, and a waiting request is still granted before
       any other carrier of its memory writes twice, so every wait stays within the delay range's allowance and
       each slot holds the same sample when it is read.

test=delays now ends with three links whose streams 5 write the three carriers of memory A of port 3 in step.
In every even frame link 2 waits two cycles for links 0 and 1 while its odd frame is taken, which is the case
that mutant 24 breaks::

    [ 14973.552 ns] ERROR port 2 carrier 0: frame 1783 value 589e 2762, expected 0fbf6082
    [ 14973.552 ns] ERROR port 2 carrier 0: frame 1785 value 76d5 092b, expected 1edac24b
    BENCH FAIL: 54 errors in delays

.. list-table:: ``signoff run signoff/sbr_top.toml --only design,bench,mutants -j 2``
   :header-rows: 1

   * - Figure
     - Before (``08-delay-ends.rst``)
     - After, ``a130ca1``
   * - Runs passing
     - 10 of 10
     - 10 of 10
   * - Mutants caught, all (bar 26 of 30)
     - 27
     - 28
   * - Mutants caught, control (bar 14 of 20)
     - 19
     - 19
   * - Survivors
     - 9, 24, 28, 96
     - 9, 28, 96
   * - Simulation time of all runs
     - 32.3 s
     - 28.3 s
   * - Time of the mutants check
     - not recorded
     - 1,003 s

The same four survivors came out of a run on the new delay ends before the three-link phase was added. Mutant
12 of the draw, a clock gate's test pin held at 0, was set aside by sign-off's rule and redrawn. test=delays now
takes 2.6 s of the 28.3 s, and test=hyperframe 9.7 s. The same runs took 35.0 s at ``2476ec1`` on a busier
machine, which is near the bar of 40 s.

Not run: coverage and gate-level simulation. Mutants 9 and 96 stay survivors, judged equivalent with the case
above left open, and mutant 28 stays a survivor judged equivalent under the specification.

On the current RTL
------------------

The resampler's one-cycle phase loop (``1a8aa9b``) changed the top's RTL, so its mutant draw changed too. CI's run
at ``e6dfd98`` (``signoff run signoff/sbr_top.toml --only lock,design,bench,coverage,mutants``, with test=trim in
the bench) caught 28 of 30 of the whole draw and 19 of 20 of the control draw. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Judgement
   * - 9 (all)
     - ``u_link3.u_fifo``'s ``!output_valid`` held at 1 in the FIFO's load
     - the FIFO-output case above, judged equivalent with the same case left open
   * - 96 (control)
     - ``u_link2.u_fifo``'s ``!output_valid`` held at 0 in the same expression
     - the same
   * - 27 (all)
     - ``onehot[3] | onehot[2]`` held at 1 in the write of ``u_xbar.memory_last`` (bit 1 of 2)
     - not equivalent; it moves a write past the delay range's allowance, which only the sample RAM's collision
       assertion shows in simulation (below)

The partition's draw, which the top's change does not touch, caught 29 of 30 and 19 of 20 in the same CI run,
with survivors 0 and 96 as above.

Survivor 27 of the current draw
-------------------------------

Sign-off names the change ``'onehot[3] | onehot[2]' stuck at 1 in 'memwr_v2', in the logic of u_xbar.memory_last
(Yosys's $memwr_v2, pin DATA, bit 1 of 2)``. It writes bit 1 of the last-grant pointer of one memory arbiter as 1.
In sign-off's netlist the stuck term feeds element 3 of ``u_xbar.memory_last`` alone, the arbiter of memory B of
port 1 (carriers 3 to 5), so it is mutant 28 of the earlier draw confined to one arbiter. After a grant to link 0
the pointer reads 2 instead of 0, and after a grant to link 1 it reads 3 instead of 1. At that memory links 0 and 1
therefore keep priority over link 2, and link 0 over link 1, whichever link was granted last.

A request still waits at most two cycles there, because each of the three carriers writes once per frame. The
mutant changes which link waits. A cycle that link 2 loses at that memory moves its later requests in the frame
onto other links' requests at other memories, and its stalls add up within the frame pair. The ports can see
only a later write, at a carrier read near the low end of its range.

test=delays now ends with a phase that runs a direct low end at the stall allowance, which no run did before.
Link 3 starts, and 18 streams of the four links take a map in which six memories are written from two or three
links. Link 2 issues all six streams and meets 3 stall cycles in a frame pair, and its sixth stream feeds port 2
carrier 1 at delay 24 with its worst start of 15. The slot probe measures that carrier's writes 21.6 to 25.0 ns
after release, which is the latest direct write of the specification less the one core cycle of the early
synchronizer, and 3.78 ns from a write to its read at the least::

    python3 tests/slot_margins.py "+test=delays +margin_from_ns=17900"
    port carrier  write-to-read  read-to-overwrite  write latency
       2       1          3.776            306.335  21.555 to 24.973

With the mutant applied by hand to a copy of ``rtl/sbr_xbar.sv`` outside the repository (element 3 of
``memory_last`` written with bit 1 set), link 2 meets 7 stall cycles in one frame pair in four. The carrier's
latest write moves to 27.8 ns, beyond the 25.9 ns of the specification. It still reaches the macro 0.95 ns
before its read, so the right sample leaves the port, but the sample RAM's collision assertion stops the run::

    [ 17422.815 ns] link 3 released (status 1f)
    [17598000] %Error: sbr_sample_ram.sv:96: Assertion failed in sbr_tb.dut.u_ram2a: sample RAM slot collision at word 51

Sign-off simulates its mutants in the netlist that Yosys reads, which has no assertions. There the phase passes
(sign-off's mutant bench with ``+test=delays +signoff_mutant=27`` checks 448 samples of port 2 carrier 1 and
none fails), so mutant 27 stays a survivor of the check.

The mutant is not equivalent. On silicon, where the FIFO's synchronizer may resolve one core cycle late, its write
would come 0.01 ns before the read, against the 0.35 ns that the delay range keeps for the memory's clock
insertion delays, and the carrier could read the sample of the previous extended multiblock. Simulation resolves
every synchronizer early, and there the tightest slot of the phase shows a write at the port only if it comes
3.8 ns (4 core cycles) later than with the RTL as it is. A search over route maps with a cycle model of the
serializers and arbiters, which is not kept, found no map within the allowance in which the mutant's latest write
comes more than 3 core cycles after the latest write that the allowance gives. Mutant 28 of the earlier draw
wrote the same bit in all eight arbiters, this one included, so the reason given for it above does not hold
either.

.. list-table:: ``signoff run signoff/sbr_top.toml --only lock,design,bench,mutants -j 2``
   :header-rows: 1

   * - Figure
     - Before, ``9f71140``
     - After, ``33b7f20``
   * - Runs passing
     - 11 of 11
     - 11 of 11
   * - Mutants caught, all (bar 26 of 30)
     - 28
     - 28
   * - Mutants caught, control (bar 14 of 20)
     - 19
     - 19
   * - Survivors
     - 9, 27, 96
     - 9, 27, 96
   * - Simulation time of all runs
     - 30.8 s
     - 35.6 s
   * - test=delays, simulated and wall time
     - 15 us, 2.6 s
     - 19 us, 3.7 s
   * - Time of the mutants check
     - 1,000 s
     - 1,007 s

The second run shared the machine at a load of about 18 on 15 cores, and every run took longer. Run back to back
at that load, test=delays took 2.6 and 3.2 s before the change and 2.9 and 3.5 s after it, about 0.3 s more.

Not run: coverage, gate-level simulation and the partition's draw. The cycle model also showed a full map of 24
direct streams in which, with the RTL as it is, the links meet 4 to 6 stall cycles in a frame pair from some
arbiter states or when one link's synchronizer resolves late. That was not run on the RTL. From the state that
test=delays reaches, the same map keeps every link within 3 stall cycles on the RTL.
