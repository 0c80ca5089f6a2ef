========================
Grille-SBR specification
========================

Grille-SBR is the uplink sample bridge router of the radio hub. It receives eight JESD204C lanes from four
converter links, aligns them with subclass 1 deterministic latency, routes the 24 converter streams to 24
antenna-carrier slots and sends them out on four CPRI option 10 ports. Up to four carriers can pass through a
cubic fractional resampler, which serves converters off the 3.84 MHz grid and fractional delays on it.

The block is built in ASAP7 as two levels. The link partition ``sbr_link`` is hardened once and placed four
times (``u_link0`` to ``u_link3``). The top ``sbr_top`` holds everything else, including eight two-clock
memories (``fakeregfile_128x64``). Ports, packets and registers are specified in the Grille-SBR interface
document. Figures that still wait for a run are marked *planned* and are collected in
`Planned and measured sizes`_.

Data flow
=========

A sample travels from west to east. Each partition locks and descrambles its two lanes, aligns them to the
extended multiblock and holds them in elastic buffers, which it releases together at a programmed point after
SYSREF. A deframer splits the released data into frames of six complex samples, each tagged with its frame
index, and a FIFO carries the frames to ``core_clk``. In the top, a crossbar writes every stream into its
carrier's ring in the delay memory of its CPRI port, either directly or through the resampler. Each CPRI
framer reads its two memories on ``cpri_clk``, packs the carriers into basic frames and sends one 66-bit block
per cycle.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 7 13 56

   * - Unit
     - Level
     - Clock
     - Function
   * - ``sbr_lane_rx`` (two)
     - link
     - jlink
     - Sync header lock, descrambler, extended multiblock alignment, CRC-12 check
   * - ``sbr_elastic_buffer`` (two)
     - link
     - jlink
     - ``EB_DEPTH`` entries of 64 bits per lane, in flops
   * - ``sbr_lemc``
     - link
     - jlink
     - SYSREF capture, local extended multiblock counter, release point
   * - ``sbr_deframer``
     - link
     - jlink
     - 3:2 gearbox from two lanes to 192-bit frames, frame index
   * - ``sbr_frame_fifo``
     - link
     - jlink to core
     - Eight frames, Gray pointers
   * - ``sbr_link_ctrl``
     - link
     - core, jlink
     - Release offset shadow, status synchronizers and Gray counters
   * - ``sbr_xbar``
     - top
     - core
     - Frame registers, route table, a pick per link and target, memory write arbiters
   * - ``sbr_resampler``
     - top
     - core
     - Four-channel cubic Farrow resampler with step trim
   * - ``sbr_framer`` (four)
     - top
     - cpri
     - Memory reads, rounding to 15 bits, basic frame and hyperframe, 64B/66B encoding and scrambler
   * - ``sbr_cfg``
     - top
     - core
     - Configuration packet handler and register file
   * - ``sbr_sample_ram`` (eight)
     - top
     - core, cpri
     - ``fakeregfile_128x64`` with its launch registers and clock gates
   * - Wrappers
     - both
     - any
     - ``sbr_sync``, ``sbr_reset_sync``, ``sbr_clock_gate`` (``ICGx1_ASAP7_75t_L``), ``sbr_clock_mux``

The one size parameter is ``EB_DEPTH``, the elastic buffer depth per lane. Its legal range is 8 to 24, and it
is set to 24 for the whole design (see `Elastic buffer depth`_).


JESD204C receive
================

Transport and rates
-------------------

Every link uses one transport: L = 2, M = 12, N' = 16, S = 1, F = 12 octets per lane per frame and E = 3
multiblocks per extended multiblock. The twelve converters form six complex streams, and a frame of 24 octets
across both lanes carries one sample of each stream.

.. list-table:: Derived rates
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Lane rate
     - 12.16512 Gb/s, 64B/66B
   * - Link clock, one block per lane per cycle
     - 184.32 MHz (5.425 ns)
   * - Frames per link cycle
     - 2/3 (8 octets per lane per cycle against 12 per frame)
   * - Frame rate, equal to the carrier sample rate
     - 122.88 MHz (8.138 ns)
   * - Payload per link cycle
     - one 128-bit word
   * - Extended multiblock
     - 96 blocks per lane, 64 frames, 520.8 ns
   * - Core cycles per frame
     - 8.65

The extended multiblock is the unit of alignment throughout the design, and every carrier's ring holds exactly
one extended multiblock of samples.

Sync header lock
----------------

The PHY delivers each lane as 66-bit words on the block boundary, with the sync header in bits [65:64] and the
scrambled payload in bits [63:0], bit 63 first on the wire. The receiver never slips bits. Bit 64 is the header
bit sent first on the wire and bit 65 the second, so a header sent as 0 then 1 arrives as 2'b10 and carries sync
bit 1, as in JESD204C. Header 2'b01 carries sync bit 0, and 2'b00 and 2'b11 are invalid.

A lane locks after 64 consecutive valid headers. While it is locked, invalid headers are counted in consecutive
windows of 64 blocks. The first window starts with the first block after lock. A window with 16 or more invalid
headers drops lock, and the lane then searches again. Loss of lock also drops alignment.

Descrambler
-----------

The payload is descrambled with the self-synchronous polynomial 1 + x^39 + x^58, in transmission order. With
``s`` the received bit sequence, the output is ``d[k] = s[k] ^ s[k-39] ^ s[k-58]``. The header is not
scrambled. The first 58 bits after lock are not valid, and alignment takes far longer than that.

Sync word and CRC-12
--------------------

The 32 sync bits of a multiblock form its sync word. Position j is carried by block j of the multiblock.

.. list-table:: Sync word
   :header-rows: 1
   :widths: 35 65

   * - Position
     - Content
   * - 0-2, 4-6, 8-10, 12-14
     - CRC[11:9], CRC[8:6], CRC[5:3], CRC[2:0]
   * - 3, 7, 11, 15, 19, 21, 23
     - 1
   * - 16-18, 20, 24-26
     - Cmd[6:4], Cmd[3], Cmd[2:0], ignored on receive
   * - 22
     - EoEMB, 1 in the last multiblock of the extended multiblock
   * - 27-31
     - Pilot 0, 0, 0, 0, 1

The CRC-12 is that of JESD204C, with the generator x^12 + x^9 + x^8 + x^3 + x^2 + x + 1 (0x30F, or 0x987 in
Koopman form), initial value 0 and no final inversion. It is computed over the 2048 scrambled payload bits of the
32 blocks of multiblock n as they arrive on the line, bit 63 of block 0 first, and is sent in the sync word of
multiblock n + 1. The receiver checks every multiblock from the
first complete one that follows alignment. A mismatch increments the lane's CRC count, and the data are still
delivered.

Multiblock alignment
--------------------

A run of four zero sync bits followed by a one can only end at position 31, so while a lane is locked, the
pilot marks block 31 of a multiblock. Two pilots 32 blocks apart give multiblock alignment. The lane is aligned
once it then sees a multiblock with EoEMB = 1, and from the next block on, every block carries its index 0 to 95
in the extended multiblock. A missing pilot at position 31, or EoEMB in the wrong multiblock, drops alignment.
The lane keeps lock and searches for alignment again.

Each lane hands the elastic buffer one 64-bit descrambled block per link cycle, with its block index and the
aligned flag.


SYSREF, LEMC and release
========================

Local extended multiblock counter
---------------------------------

``sysref`` arrives retimed into the link clock and is registered at the port. Counted at the ports, a SYSREF
rise driven in link cycle s sets the local extended multiblock counter (LEMC) to 0 in cycle s + 2, and the LEMC
then counts 0 to 95 in link cycles. A block driven in cycle c reaches its elastic buffer in cycle c + 2, so
block 0 arrives at LEMC (c - s) mod 96. The first rise after a link reset aligns the LEMC. A later rise that
implies another phase is a SYSREF phase error, which increments the SYSREF error count, realigns the LEMC to the
new rise and restarts the link. A periodic SYSREF must have a period of a multiple of 96 link cycles.

Elastic buffer and release
--------------------------

Each lane writes every aligned block into its elastic buffer, a flop array of ``EB_DEPTH`` 64-bit entries. The
write pointer advances every cycle and wraps at ``EB_DEPTH``, which need not divide 96. The lane records the
entry that receives block 0 of each extended multiblock.

The release point is the cycle in which the LEMC equals the shadowed release offset. The link releases there
when both lanes are aligned and the block index b arriving at each lane in that cycle satisfies
b <= ``EB_DEPTH``. At the next edge, the release edge, each lane's read pointer starts at its block-0 entry, so
the read registers hold block 0 of both lanes. The release edge ends cycle s + 2 + offset. Both lanes are then
read every cycle. If either lane has b > ``EB_DEPTH`` at the release point, the link does not release in that
extended multiblock and tries again at the next release point.

A lane with b = 0 is empty at release, because its block 0 arrives in that very cycle. The lane records this and
bypasses its write data to its read register for as long as the link stays released. A lane with
b = ``EB_DEPTH`` is full. It reads its stored block 0 at the same edge that overwrites that entry, and the flop
array returns the old value. Only an empty lane bypasses. The buffer therefore absorbs every lane skew from 0 to
``EB_DEPTH`` link cycles inclusive, 130.2 ns at the depth of 24.

To choose the release offset, take the LEMC values a0 and a1 at which block 0 arrives on the two lanes. Every
offset with max(a0, a1) <= offset <= min(a0, a1) + ``EB_DEPTH`` (modulo 96) releases the link.

Restart
-------

The link drops its release, and its FIFO writes stop at a frame boundary, when a lane loses lock or alignment,
on a SYSREF phase error, when a release offset that differs from the current one is loaded into the shadow, and
on a link reset. Only a load that changes the release offset restarts the link, one link cycle after the load.
The link releases again at the first release point that meets the rule above.

A partition's path from lane input to ``smp_valid`` is at most 8 link cycles plus 5 core cycles beyond the
release point. For the frame with index f, the bound counts from its release time, the release edge plus f
sample periods.


Deframer and frame FIFO
=======================

On lane l of a link, octet n = 8j + o of the extended multiblock (j the block index, o = 0 to 7 with octet 0 in
bits [63:56]) belongs to frame f = n / 12 (rounded down, 0 to 63) at octet n mod 12 of that frame. Lane l
carries converters 6l to 6l + 5. Converter c occupies octets 2(c mod 6) (MSB) and 2(c mod 6) + 1 (LSB) as a
16-bit two's complement sample. Stream k pairs converters 2k (I) and 2k + 1 (Q), so streams 0 to 2 come from
lane 0 and streams 3 to 5 from lane 1.

The 3:2 gearbox turns blocks 3g, 3g + 1 and 3g + 2 into frames 2g and 2g + 1. Frame 2g is complete with block
3g + 1 and frame 2g + 1 with block 3g + 2. A frame leaves the deframer as 192 bits, stream k in bits
[32k+31:32k] as {I[15:0], Q[15:0]}, with its frame index 0 to 63, which is 0 for the first frame after the
release edge.

The frame FIFO holds 8 entries of 198 bits ({index[5:0], data[191:0]}), besides the frame in its output
register, which drives ``smp_data``, so up to 9 frames wait before one is dropped. It is written on the link clock
and read on ``core_clk`` through Gray-coded pointers. A frame that meets a full FIFO is dropped and counted as an
overflow. Both sides of the FIFO reset while either domain's reset is active, each side using its own
synchronized copy of the other side's reset.


Configuration shadows
=====================

A register that a link or the CPRI domain uses is kept in ``sbr_cfg`` on ``core_clk`` and copied into a shadow
in the receiving domain. The release offset of link l has its shadow in that link, and the 24 carrier delays
have theirs in the CPRI domain. ``sbr_cfg`` drives one load level (``cfg_load``) for each receiving domain.

When you write a shadowed register, ``sbr_cfg`` drops the level, waits 32 core cycles, changes the register at the
edge that leaves its commit state and raises the level one core cycle later. 32 core cycles (30.1 ns) cover 4
periods of the slowest receiving clock (21.7 ns), so the receiver always sees the level low. Other packets are held
off while this runs. The level is also low during a core reset, its stretch and the packet handler's startup wait
of 32 core cycles that follows, and it rises when that wait ends.

A receiving domain loads its shadows from the stable register values on every rise of its synchronized level,
and once after its own reset whenever the synchronized level is high. A shadow therefore always ends equal to
its register, whichever side was reset and however quickly writes follow one another.


Crossbar and route table
========================

The crossbar has a frame register for each link. It takes a frame (``smp_ready``) when the link's previous frame
is done, and a stream whose route is disabled takes no cycle.

The route table has one entry for each link and stream. An enabled direct route writes the stream into the ring
of its carrier (0 to 5) in its port's memory. An enabled resampled route sends the stream to one of the four
resampler channels instead. A link that you mark off-grid may only use resampled routes, so it can carry at most
four active streams. The route rules that the register file enforces are listed in the Grille-SBR interface
document (Route rules).

Each of the eight memories has a write arbiter in which the resampler output has priority and links 0 to 3
share the rest in round-robin order, starting after the last link granted. The resampler never waits, because it
writes at most four samples per count period over eight memories. The resampler input has its own round-robin
arbiter among the four links, which accepts one sample per core cycle.

Arbitration
-----------

A link requests, in the same cycle, every memory and the resampler input that one of its pending streams
targets. For each of these nine targets it keeps a registered pick, the lowest pending stream of its frame that
goes there, and a registered request. While the link is idle the picks of its next frame are kept ready, so the
requests of a frame are registered at the edge that takes it. A memory arbiter registers its grant together with
the granted link's pick, and the stream's sample, ring and frame index are selected into the write register one
cycle after the grant. The resampler input arbiter works in the same way. Because of that cycle, each memory
arbiter reserves the resampler's slot one cycle ahead from the resampler's output queue, so a resampled write
never meets a link's write in the same cycle.

A granted target moves to the link's next stream for it in the following cycle, and the frame is done when every
target that requests has taken its last stream. The link takes its next frame at the edge at which the write
register takes the last select, so the select still reads the old frame. The select takes each stream's ring
and resampler channel from a copy of the route table delayed by two cycles, as its pick read them. A route moved
in one write while its link runs therefore sends each sample whole to its old or its new slot.

The path to a memory is the arbiter, the grant register, the select into a rising-edge write register, a
falling-edge launch register and the macro pins, with no logic between the two registers. The write clock comes
from ``sbr_clock_gate`` on ``core_clk``, enabled by the falling-edge write-enable register.

Stall bound
-----------

A direct write waits at most two cycles for other writes of its memory, and no backlog of frames can form. The
proof has three steps.

1. A request goes to its own memory alone, so only the resampler's reserved slot or a grant to another
   request at that memory can delay it. Each of these is a write of another carrier of the same memory, and a
   memory has three carriers.
2. Each of those carriers is written at most once while the request waits. A carrier has one source, under the
   route rules and the slot reuse rule for RS_CTRL (Grille-SBR interface, Registers). A link that is granted goes
   behind the waiting link in the round robin. A resampler channel writes once per count, and two counts can
   start their rounds 7 core edges apart, when the toggle's synchronizer resolves late on one and early on the
   next. The proof needs at most one resampled write per carrier in any 4 cycles (the three cycles of a write
   that waits twice and the cycle in which the slot is reserved), and rounds 7 edges apart still give that.
3. A link therefore turns a frame over within 5 core cycles, or 7 when the frame has resampled streams. Frame
   2g + 1 arrives one link cycle (5.8 core cycles) after frame 2g and can wait for it, but frame 2g + 2 arrives
   two link cycles (11.5 core cycles) after frame 2g + 1, so no lateness carries from one frame pair to the next,
   no backlog forms and no frame is dropped.

From the proof, a direct write reaches the macro at most 8 core edges after ``smp_valid``, or 10 when it follows
a frame with resampled streams. The write times are given in `Write latency`_ and the frame FIFO level in
`Frame FIFO depth`_. The crossbar's cycle model (``model/xbar_cycle.py``, version ``pipe``) agrees with the RTL
cycle for cycle (``tests/test_xbar_model.py --version pipe``). In 57,000 configurations of drawn route maps, link
and count phases, synchronizer resolution and arbiter states (sets p and j_pipe of ``model/search.sh``) it found
no dropped frame and no direct write later than 20.26 ns after release. The search is a sample, and the bound
rests on the proof.


Resampler
=========

Channels and input rings
------------------------

The resampler has four channels. Each has an enable, a trim enable, a destination port and carrier, a step, a
fixed delay ``rs_delay`` and a fraction ``rs_frac``. A channel's input ring holds 16 complex samples, written at
address (frame index mod 16). Its write count is wr = (last written frame index + 1) mod 64. Each of the 64
ring entries is written through its own clock gate.

The phase of a channel is p[31:0], with the integer sample position (frame index space, modulo 64) in p[31:26]
and the fraction in p[25:0]. The taps are a = x[k-1], b = x[k], c = x[k+1] and d = x[k+2], at ring address
(index mod 16), and mu is a 16-bit unsigned fraction. With the trim on, k = p[31:26] and mu = p[25:10].

Arithmetic
----------

Each output is a cubic Lagrange interpolation in Farrow form, computed separately for I and Q through one real
datapath, so a complex output takes two core cycles. The result is bit-exact as follows (``>>>`` is an
arithmetic shift, that is floor, mu is unsigned, and ``sat16`` clamps to [-32768, 32767]).

::

   C3 = -a + 3b - 3c + d
   C2 = 3a - 6b + 3c
   C1 = -2a - 3b + 6c - d
   t2 = C2 + ((C3 * mu) >>> 16)
   t1 = C1 + ((t2 * mu) >>> 16)
   t0 = (t1 * mu) >>> 16
   y  = sat16(b + ((t0 * 10923 + 32768) >>> 16))

With mu = 0 the output equals b. 10923 / 65536 stands for 1/6.

.. list-table:: Widths that hold every value exactly
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Width
     - Bound
   * - a, b, c, d
     - 16, signed
     - input samples
   * - mu
     - 16, unsigned
     - 0 to 65535
   * - C3, C2, C1
     - 20, signed
     - 393,210
   * - t2, t1, t0
     - 20, signed
     - 442,368
   * - Products with mu
     - 36, signed
     - below 2^35
   * - t0 * 10923 + 32768
     - 34, signed
     - below 2^33
   * - y before saturation
     - 17, signed
     - 40,960

Pacing and the CPRI count
-------------------------

The CPRI domain sends its sample count n (13 bits) to ``core_clk`` as held data with a toggle, together with an
epoch bit and a registered copy of the CPRI reset (``cnt_reset``), which is synchronized in the core domain. The
framer changes the count, the epoch and the toggle together, at the edge where the sample count increments or
reloads, and at most once in three CPRI cycles (one sample period, 8.14 ns). A reload within two cycles of the last
change (a pulse off its position just after an increment) is not shown, and the next increment shows the new count
and epoch. The core therefore never captures a count that the CPRI domain did not hold for a whole sample period,
and around such a pulse one count is not seen by the resampler. For each new count n, the resampler computes one
output for every enabled channel, in channel order, and writes it as the fifth requester into its port's memory at
ring position n mod 64, in the same layout as a direct write with index n mod 64. No count starts a round while the
synchronized ``cnt_reset`` is high.

An output carries the port and carrier that the channel's RS_CTRL held at its lookup, so an RS_CTRL write
reaches only the outputs of later lookups, and the outputs already in the pipeline still go to the old port and
carrier. The rules that follow for you are in the Grille-SBR interface (Registers).

A round looks up one channel every two core cycles. Counting the first core edge that samples the toggle as edge 1,
channel 0's output is offered to the write arbiters (``out_valid``) at edge 18, and channels 1 to 3 follow 2 cycles
apart. Edge 3 captures the count and edge 4 starts the round. Channel 0's taps are read at edge 6, and its
quadrature half leaves the tenth datapath stage at edge 17 and enters the output queue at edge 18. Every output of
test=workload and test=delays is offered at edge 18 + 2c (record ``20-write-latency.rst``).

Fixed-delay mode
----------------

With the trim off, which is the mode for carriers from on-grid links, a channel uses k = (n - ``rs_delay``)
mod 64 and mu = ``rs_frac``. There is no accumulator, so the output for count n is the input at position
n - ``rs_delay`` + ``rs_frac``/65536 after every reset. A step of exactly one and a fixed fraction give a
fractional delay that repeats across resets.

The legal ``rs_delay`` follows from the 16-entry ring. The taps of channel c are read at edge 6 + 2c, counted in
the same way, which is 5 to 13 core cycles after the count changes. The newest tap x[k+2] must be written before it
is read, and the oldest tap x[k-1] must not yet be overwritten by index k + 15. These are also the limits of the
fill, 3 and 15, so a channel inside the range counts no fault.

A resampled stream reaches its ring one core cycle after a direct stream in the same position would reach the
macro, because the crossbar registers it for the resampler and the resampler registers it again before the ring
entry's clock gate (RTL of ``sbr_xbar`` and ``sbr_resampler``). From the `Write latency`_, the earliest ring write
is 14.7 ns (1.5 link and 7 core cycles) after its frame's release. The latest ring write has not been derived for
this crossbar, whose resampler input arbiter is not covered by the proof of the `Stall bound`_. The range below is
judged against a latest ring write of 26.8 ns (2 link and 17 core cycles). In the reference phase, frame k + 2 is
released ``rs_delay`` - 2 sample periods before count n starts and frame k + 15 is released 15 - ``rs_delay``
periods after it. The write side keeps (``rs_delay`` - 2) x 8.138 ns + 5 core cycles - 26.8 ns, and the overwrite
side (15 - ``rs_delay``) x 8.138 ns + 14.7 ns - 13 core cycles. The derivation gives 5 to 15, and you can use any
value in it.

The range is run at both ends and at 10, 11 and 12 (``python3 tests/rs_delay_ends.py 5 10 11 12 15 4 16``). Each
run of the bench with fixed-delay resampled carriers is repeated at the delay with a fraction of one half, so that
every output depends on all four taps, and every resampled output is checked exactly. A probe times each tap read
against the ring writes, and judges it again with the write moved to the end of its derived window. In the
reference phase the margins at the bound agree with the formulas above within 0.1 ns. In test=latency, whose resets
move the phase, channel 3 keeps 0.0 ns at the bound at 5. Simulation keeps more, since it resolves every
synchronizer early, and its ring writes fall 14.7 to 21.2 ns after release.

.. list-table:: Margins of ``rs_delay`` as built
   :header-rows: 1

   * - ``rs_delay``
     - Write side
     - Overwrite side
     - Write side, simulated
     - Overwrite side, simulated
   * - 5
     - 2.3 ns
     - 83.9 ns
     - 8.5 ns
     - 86.6 ns
   * - 10
     - 43.0 ns
     - 43.2 ns
     - 48.9 ns
     - 45.2 ns
   * - 11
     - 51.1 ns
     - 35.0 ns
     - 57.4 ns
     - 36.7 ns
   * - 12
     - 59.2 ns
     - 26.9 ns
     - 64.9 ns
     - 29.2 ns
   * - 15
     - 83.7 ns
     - 2.5 ns
     - 89.4 ns
     - 4.7 ns

At 4 the write side misses by 5.9 ns, and at 16 the overwrite side by 5.6 ns. Both fail in simulation as well.
At 4, test=latency reads the newest tap of channel 3 1.9 ns before it is written and fails its exact checks, and
at 16, test=trim reads an overwritten oldest tap of channel 3 in 18 lookups. A link released off the
reference phase moves the range as it moves the delay range. In simulation the fill at a lookup is
``rs_delay`` - 2 to ``rs_delay``, so the ends reach the fill limits of 3 and 15. The sign-off runs of the bench
use 11 and no fraction.

Trimmed mode
------------

With the trim on, which is the mode for off-grid links, each output updates the phase as follows.

::

   fill     = (wr - p[31:26]) mod 64
   err      = fill - 8                       (signed)
   step_eff = step + (err << 11)
   p       <= p + step_eff                   (mod 2^32)

The update is a one-cycle read-add-write loop over the four channels' phase registers. In the cycle that looks a
channel up, its phase is read, the fill, the error and the new phase are formed from it, and the new phase is
written, so the next lookup of any channel sees it, even one in the next cycle. The step is Q6.26 (1.0 is
0x0400_0000), so the loop adds 2^-15 sample per output for each sample of fill error. This is a first-order loop
with a time constant of 2^15 sample periods (267 us). A link 100 ppm off the grid needs a step correction of
100e-6 * 2^26 = 6711, which the loop holds with a standing fill error of 6711 / 2^11 = 3.3 samples. The fill then
stands near 11.3 for a fast link and 4.7 for a slow one, inside the ring's usable range of 3 to 15 with 1.7 samples
to spare on the slow side.

A re-centre is requested on a new epoch, when the channel is enabled or its trim is turned on, and when the
channel's link restarts (its ``sts_released`` rises). The request is applied at the channel's next output, which
uses k = (wr - 8) mod 64 and mu = 0, and the phase advances by the step from there. A fill outside 3 to 15 at an
output is an underrun or overrun. It is counted and the phase is re-centred at once, and the value of that output
is not specified. The fill of every output is reported, and no deterministic latency is claimed for trimmed
carriers.

In fixed-delay mode the fill is computed with k in place of p[31:26], reported and counted in the same way, and
nothing is re-centred.

Epoch
-----

The epoch bit flips when a hyperframe pulse reloads the count with a value other than the next expected one, and
a CPRI reset sets it to 1. A pulse that lands on its expected position changes nothing, so the periodic pulse
leaves the sample stream of a trimmed channel continuous.

The first count after a CPRI reset is a new epoch for every channel.


Delay memories
==============

Each CPRI port owns two memories. Memory A holds carriers 0 to 2 and memory B carriers 3 to 5. A 64-bit word
holds two consecutive samples of one carrier, even index in bits [31:0] and odd index in bits [63:32], each as
{I[15:0], Q[15:0]}. A write stores one sample through the word mask.

::

   word address = (carrier mod 3) * 32 + (index >> 1)

Each carrier has a ring of 64 samples (32 words) addressed by the frame index, so the ring spans one extended
multiblock. Words 96 to 127, a quarter of every memory, are never written.

Writes use ``core_clk`` through a gated write clock and reads use ``cpri_clk`` through a read clock gated by the
falling-edge read-enable register. The memory inputs on both sides come from falling-edge registers, each fed
directly by a rising-edge register beside it. The macro has no reset, and its contents survive every reset.


CPRI framer
===========

Counters and hyperframe
-----------------------

Each framer counts the block b (0 to 95) of the basic frame, the basic frame X (0 to 255) and the hyperframe Z
(0 to 149). The CPRI sample count is n = 32X + b/3 (rounded down, 13 bits). ``cpri_hfp`` is registered at the
port, and a registered pulse marks the next cycle as block 0 of basic frame 0. A pulse driven on ``cpri_hfp`` in
CPRI cycle k therefore makes cycle k + 2 block 0 of basic frame 0, and each block leaves on ``cpri*_data`` two
cycles after the counters hold it. The pulse is on position when the counters hold block 95 of basic frame 255
in the cycle in which the registered pulse is high. Otherwise the
counters are reloaded to b = 0 and X = 0 at the next edge, Z increments, the epoch flips and the hyperframe
realign count increments. Z also increments, modulo 150, each time X wraps to 0. After a CPRI reset the
counters start at 0 and the epoch bit is 1. Around a pulse off its position, the samples of the basic frame that it
ends and of the next basic frame are not specified.

Basic frame
-----------

Option 10 runs at 24.33024 Gb/s, which with 64B/66B gives 24.33024 Gb/s / 66 = 368.64 MHz blocks, one per
``cpri_clk`` cycle. A basic frame is 96 blocks (3.84 MHz) and carries 6144 payload bits.

.. list-table:: Basic frame
   :header-rows: 1
   :widths: 30 70

   * - Blocks
     - Content
   * - 0 to 5
     - Control word, 384 bits
   * - 6 + 15c to 20 + 15c
     - AxC container of carrier c (0 to 5), 960 bits = 32 samples x 30 bits

Block 0 of the control word is {8'hFB if X = 0 else 8'h50, X[7:0], Z[7:0], 40'h0}, and blocks 1 to 5 are zero.

The container of carrier c in basic frame X carries samples n = 32X + i (i = 0 to 31), each read from ring
position (n - delay) mod 64 of that carrier, with the delay of that carrier. Each 16-bit value is rounded to 15
bits as ``sat15((x + 1) >>> 1)``, with ``sat15`` clamping to [-16384, 16383]. The samples are packed back to
back, sample 0 first, each as {I[14:0], Q[14:0]} MSB first, across block boundaries, and the first container bit
is bit 63 of block 6 + 15c.

Block 0 of basic frame 0 (the hyperframe start) has header 2'b10, and every other block has header 2'b01. The
payload is scrambled with 1 + x^39 + x^58 in transmit form, ``s[k] = d[k] ^ s[k-39] ^ s[k-58]``, and the header
is not scrambled. The scrambler state is cleared by a CPRI reset. While the CPRI reset is active, every port
sends {2'b01, 64'h0}. After it, the framers send containers from whatever the memories hold.

Read schedule
-------------

A memory serves three containers, and each container needs 16 word reads for an even delay and 17 for an odd one,
because the container then starts in the upper half of a word. The framer keeps the unused half of the last word it
read. Each memory issues its reads back to back, container after container, with no idle cycle between containers.
Memory A issues the first read of a basic frame at block 95 of the previous basic frame and memory B at block 44, 7
blocks before each memory's first container is packed. Read j of a container is issued in cycle s + j, and the
macro reads at the next rising edge. A container's start s therefore depends on the delays of the containers read
before it in the same memory.

.. list-table:: Read slots
   :header-rows: 1
   :widths: 15 15 35 35

   * - Carrier
     - Memory
     - Start s (block)
     - Container (blocks)
   * - 0
     - A
     - -1
     - 6 to 20
   * - 1
     - A
     - 15 or 16
     - 21 to 35
   * - 2
     - A
     - 31 to 33
     - 36 to 50
   * - 3
     - B
     - 44
     - 51 to 65
   * - 4
     - B
     - 60 or 61
     - 66 to 80
   * - 5
     - B
     - 76 to 78
     - 81 to 95

The returned words are rounded and paired into a sample FIFO of 8 pairs per memory. With three even delays the FIFO
peaks at 7 pairs, and with three odd delays (51 reads) the second pair of the third container arrives in the cycle
that packs it. The FIFO is emptied at the start of each memory's read sequence.

A new delay from the shadow applies from the next container of that carrier whose reads have not started. A
container already being read keeps its old delay.


Delay range
===========

The memories give a deterministic latency because the frame index is fixed at release, which SYSREF fixes, and
the CPRI sample count is fixed by the hyperframe pulse. The hub keeps SYSREF and the hyperframe pulse in a fixed
phase, and the integration must meet one more requirement. It sets that phase and the release offsets so that
CPRI sample n = 0 (modulo 64) starts at the release edge of frame index 0 of every link. This is the reference
phase, and the range below assumes it. If a link releases a time t later than the reference phase, its direct
writes come t later, and both ends of its direct carriers' ranges move by t / 8.138 ns. The low end moves by that
amount rounded up and the high end by that amount rounded down, so the range narrows by the rounding and never
widens. An earlier release is a negative t, with the same rounding. For exact ends, add t to Wmax and Wmin in the
formulas of `Range`_.

A sample is safe to read when its write has reached the macro and its slot has not yet been overwritten 64
sample periods later. The figures below count in CPRI cycles (2.712 ns, three per sample period) from the start
of the sample period of count n, which in the reference phase is also the release time of frame index n mod 64.
Every write must come at least 0.35 ns before the read of its slot, and every read at least 0.35 ns before the
overwrite, to cover the difference between the insertion delays of the memory's write and read clock pins (each
at most 350 ps).

Write latency
-------------

The write latency runs from the release time of a direct sample's frame, or from the CPRI edge at which a
resampled sample's count begins, to the core edge at which the gated write clock writes the macro. The pipeline
of the RTL sets it as follows.

* Frame arrival. The deframer completes frame 2g in the second link cycle after its release and frame 2g + 1 in
  the link cycle after that, 1.5 link cycles after its own release, and writes it into the frame FIFO. The write
  pointer crosses a two-flop synchronizer, and the FIFO's output register loads at the third core edge after
  the write, or at the fourth when the synchronizer resolves late.
* Crossbar. The crossbar takes the frame at the next edge, or once the link's previous frame is done, and
  registers the frame's requests at that edge. A write that waits for no other is granted at the next edge, the
  write register takes its select at the edge after the grant, and the falling-edge launch register writes the
  macro at the edge after that. Each wait adds one edge, and a write waits at most twice (`Stall bound`_).
* Resampled. Counting the first core edge after the count's toggle changes as edge 1, the resampler offers the
  output of channel c at edge 18 + 2c, and the crossbar writes it to the macro at edge 21 + 2c, or one edge
  later when the toggle's synchronizer resolves late. Resampled writes have priority at the memory and never
  wait, because each memory arbiter reserves the resampler's slot one cycle ahead.

.. list-table:: Write latency
   :header-rows: 1
   :widths: 14 34 34 18

   * - Path
     - Latest write
     - Earliest write
     - Source
   * - Direct
     - 1.5 link and 14 core cycles, 21.31 ns or 7.86 cycles (frame 2g + 1 after a frame with resampled streams,
       late synchronizer)
     - 1.5 link and 6 core cycles, 13.78 ns or 5.08 cycles (frame 2g + 1, no wait)
     - derived from the RTL and the `Stall bound`_
   * - Direct, reached
     - 20.26 ns or 7.47 cycles
     - 13.78 ns or 5.08 cycles
     - cycle model's search (sets p and j_pipe)
   * - Resampled
     - 28 core cycles, 26.3 ns or 9.71 cycles (channel 3, late synchronizer)
     - 20 core cycles, 18.8 ns or 6.94 cycles (channel 0)
     - derived from the RTL

The write-latency probe of ``tests/slot_margins.py`` measures the pipeline in simulation. In test=workload,
test=delays and test=stall every direct write reaches the macro 4 to 6 core cycles after ``smp_valid``, and
resampler channel c writes the macro at edge 21 + 2c, 18.8 to 25.4 ns after the count's CPRI edge in
test=workload. Simulation always resolves a synchronizer early, one core cycle below the latest figures above.

Range
-----

Sample i of the container of carrier c is read at the macro in cycle s + w + 1 of its basic frame, where s is the
container's start from `Read schedule`_ and w the word the sample sits in (i/2 for an even delay, (i+1)/2 for an
odd one, rounded down). Relative to the start of its own sample period 3i, that read comes between s + 1 cycles
later (i = 0) and 77 - s cycles earlier (i = 31, even delay).

A delay D is safe when the latest write of every sample comes before its earliest read and the latest read
comes before the earliest overwrite, each with the 0.35 ns (0.13 cycles) above. Dmin is taken at the smallest
start s of the carrier with the latest write Wmax, and Dmax at the largest start with the earliest write Wmin,
both in cycles from the table in `Write latency`_.

::

   Dmin = floor((Wmax + 0.13 + 77 - s) / 3) + 1
   Dmax = min(63, ceil((191 - s + Wmin - 0.13) / 3) - 1)

The table below gives the range with its margins. The latest resampled write comes 1.86 cycles after the latest
direct write, so four resampled low ends are one sample higher than the direct ones. The resampler's earliest
write also comes 1.86 cycles after the direct one, so three resampled high ends are one sample higher. The margin
is the time that the worst sample keeps between its write and its read, or between its read and the overwrite.

.. list-table:: Delay range in samples
   :header-rows: 1
   :widths: 8 10 8 9 9 9 9 9 9 10

   * - Carrier
     - s
     - Dmin, direct
     - Margin
     - Dmin, resampled
     - Margin
     - Dmax, direct
     - Margin
     - Dmax, resampled
     - Margin
   * - 0
     - -1
     - 29
     - 3.1 ns
     - 30
     - 6.2 ns
     - 63
     - 21.9 ns
     - 63
     - 27.0 ns
   * - 1
     - 15 or 16
     - 24
     - 5.8 ns
     - 24
     - 0.8 ns
     - 59
     - 8.4 ns
     - 60
     - 5.3 ns
   * - 2
     - 31 to 33
     - 18
     - 0.39 ns
     - 19
     - 3.5 ns
     - 54
     - 2.9 ns
     - 54
     - 8.0 ns
   * - 3
     - 44
     - 14
     - 3.1 ns
     - 15
     - 6.2 ns
     - 50
     - 5.6 ns
     - 51
     - 2.5 ns
   * - 4
     - 60 or 61
     - 9
     - 5.8 ns
     - 9
     - 0.8 ns
     - 44
     - 8.4 ns
     - 45
     - 5.3 ns
   * - 5
     - 76 to 78
     - 3
     - 0.39 ns
     - 4
     - 3.5 ns
     - 39
     - 2.9 ns
     - 39
     - 8.0 ns

test=delays runs every end in this table, direct and resampled, at the worst start s of the carrier's reads,
with every sample checked exactly.

The ranges of resampled carriers do not depend on the release phase, because their writes are paced by the CPRI
count. They hold for the resampler's pipeline as built, and a change of its depth moves them. The delays 30 to 39
are legal for every carrier of a port. Where you have a choice, keep a delay away from the ends of its carrier's
range.

In simulation the sample RAM wrapper asserts that a read and a write of one word never touch the same half. The
framer arms this check only from a hyperframe pulse that finds the count at the end of a ring of 64 samples (two
basic frames), that is, from the second of two pulses in a row that agree on the count's ring phase. The first
pulse after a CPRI reset never arms it, and a pulse that moves the ring's phase disarms it until the next pulse
that agrees with it. A reset at any time or a pulse off the reference phase therefore does not stop a
simulation, while a collision in the reference phase stops it once two pulses have agreed.

With the reference phase and delay D, the frame-index-0 sample of carrier c leaves in the basic frame
D / 32 (rounded down) after the one in which it was released, at bit 30 (D mod 32) of container c.

The testbench sets up the reference phase with SYSREF driven in link cycle 90 of every extended multiblock, counted
from the cycle that drives its block 0 on the lanes, a release offset of 16, hyperframe pulses in the CPRI cycles
congruent to 24 modulo 192 and a link clock of exactly twice the CPRI period. Block 0 of a lane then reaches the
elastic buffer at LEMC 6. Every carrier carries frame F of its stream, counted from the first block sent on the
lanes, as CPRI sample F + D + 9, counted in sample periods from the start of the run (test=latency, test=delays).
The 9 samples are the same for every carrier and include the 8.67 sample periods from block 0 on the lanes to the
release edge.

test=delays routes streams 0 to 3 of link 0 directly to carriers 0 to 3 of port 0, stream 4 to carrier 4 of
port 1 and stream 5 to carrier 5 of port 2, and programs the delays below. Each carrier starts at its first delay
and is changed to its second in traffic, and carrier 0 then moves to its third. The delays before a carrier in its
memory set its start s. Memory A of port 0 carries three streams, so at the low ends of carriers 1 and 2 their
writes also wait for one and two writes of the same link. Carrier 0 starts at 46, an even delay that gives carriers
1 and 2 their earliest starts, and carriers 1 and 2 keep their high ends while carrier 0 moves from its low end to
its high end. Carriers 3 to 5 are alone in their memories. The carriers read before carriers 4 and 5 carry no
stream, and they get even delays beside a low end and odd delays beside a high end. Every direct end of `Range`_
is run at its worst start. The run ends with links 1 and 2 started and every stream of links 0 to 2
routed direct, stream k of link l to carrier k of port l and every stream 5 to memory A of port 3, whose three
carriers are then requested in the same cycle of every even frame. Last, link 3 starts and 18 streams of the four
links take a map in which link 2 issues all six streams. Its sixth stream feeds carrier 1 of port 2 at the low
end of 24, at the worst start of 15.

.. list-table:: Direct delays of test=delays
   :header-rows: 1

   * - Carrier
     - Port
     - First delay
     - Second delay
     - Third delay
   * - 0
     - 0
     - 46
     - 29 (Dmin)
     - 63 (Dmax)
   * - 1
     - 0
     - 24 (Dmin, s = 15)
     - 59 (Dmax, s = 16)
     - 59 (Dmax, s = 16)
   * - 2
     - 0
     - 18 (Dmin, s = 31)
     - 54 (Dmax, s = 33)
     - 54 (Dmax, s = 33)
   * - 3
     - 0
     - 50 (Dmax)
     - 14 (Dmin)
     - 14 (Dmin)
   * - 4
     - 1
     - 9 (Dmin, s = 60)
     - 44 (Dmax, s = 61)
     - 44 (Dmax, s = 61)
   * - 5
     - 2
     - 39 (Dmax, s = 78)
     - 3 (Dmin, s = 76)
     - 3 (Dmin, s = 76)

test=delays then passes streams 0 to 3 of link 0 through resampler channels 0 to 3 in fixed-delay mode (step of
one, ``rs_delay`` 11, no fraction) and gives the resampled carriers below the ends of their ranges, first delay
and then second delay in traffic, with every sample checked exactly. Afterwards channels 2 and 3 move to the last
two rows. Each end is taken at the carrier's worst start s. The carriers read before it in its memory carry no
stream and get even delays beside a minimum and odd delays beside a maximum. Carriers 1 and 4, whose minimum has
the smallest margin, go to channel 3, whose output comes last in a round, and carrier 3, whose maximum has the
smallest margin, to channel 0, whose output comes first. Carriers 4 and 5 of ports 1 and 2 stay direct at their
third delays meanwhile, and their starts move with the delays of the resampled rows before them. The other runs
give resampled carriers the middle of their ranges.

.. list-table:: Resampled ends of test=delays
   :header-rows: 1

   * - Channel
     - Port and carrier
     - First delay
     - Second delay
   * - 0
     - 1, carrier 3
     - 51 (Dmax)
     - 15 (Dmin)
   * - 1
     - 1, carrier 0
     - 30 (Dmin)
     - 63 (Dmax)
   * - 2
     - 3, carrier 2
     - 54 (Dmax, s = 33)
     - 19 (Dmin, s = 31)
   * - 3
     - 2, carrier 1
     - 24 (Dmin, s = 15)
     - 60 (Dmax, s = 16)
   * - 2
     - 3, carrier 5
     - 39 (Dmax, s = 78)
     - 4 (Dmin, s = 76)
   * - 3
     - 2, carrier 4
     - 9 (Dmin, s = 60)
     - 45 (Dmax, s = 61)

Resets
======

Every domain has its own asynchronous active-low reset, synchronized inside each level with asynchronous assert
and synchronous deassert. Only the reset synchronizer flops have an asynchronous reset. The link and CPRI
internal resets last at least two of their own cycles. The core internal reset lasts 32 core cycles beyond its
synchronized deassertion, more than 4 link periods, so that every receiving domain sees it. Every crossing
receiver treats its synchronized copy of the other domain's reset as a reset of its own crossing logic. No port
accepts a transfer while the logic behind it is in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Kept, and what follows
   * - ``jlink_rst_n`` of link l
     - Lock, alignment, descramblers, CRC state, LEMC, elastic buffers, deframer, both sides of link l's FIFO,
       the release offset shadow and the link's CRC, SYSREF error and overflow counts.
     - The shadow reloads from LINK_CFG once the reset ends, because the level is high. The LEMC waits for the
       next SYSREF rise and the link releases at the first valid release point after it. The crossbar finishes a
       frame it already holds. Rings fed by link l keep their samples and the framers go on sending them.
       Resampler channels fed by link l re-centre when ``sts_released`` rises.
   * - ``core_rst_n``
     - Registers to their reset values (all routes and resampler channels disabled), packet handler and its
       responses, crossbar, resampler, memory write side, and both sides of every link's FIFO. All ``cfg_load``
       levels are low.
     - Memory contents, link lock, alignment and release, CPRI counters and the Gray counters of the link and
       CPRI domains, which read back again once resynchronized. 32 core cycles after the stretch ends the levels
       rise and every shadow loads its reset value, so a link whose release offset changes restarts and every
       delay becomes 0.
   * - ``cpri_rst_n``
     - Framer counters, scramblers, sample FIFOs, memory read side, the delay shadows and the hyperframe
       realign count. The count stops and ``cnt_reset`` holds off the resampler's rounds, so the resampler
       writes nothing.
     - Direct writes into the rings go on. After the reset the counters start at block 0 of basic frame 0, the
       epoch bit is 1, the first count is a new epoch for every channel, trimmed channels re-centre and the delay
       shadows reload from the registers.

The ports that each reset holds idle are listed in the Grille-SBR interface (Handshakes and resets). An access in
the first cycle after a reset ends meets the following. A packet after a core reset waits until ``pkt_in_ready``
rises, 32 core cycles after the stretch has ended. A link released before the core reset is still released then.
The load of the reset value of its release offset restarts it no earlier than two link periods after
``pkt_in_ready`` rises, because the level rises no earlier than a core cycle before the ready, and the level and
then the released status each cross a synchronizer. A read of LINK_STATUS answered within that time shows the link
released (test=resets, test=latency, test=resampler_grid). Lane data after a link reset start the lock search once
the internal reset has ended. A hyperframe pulse in the first cycle after a CPRI reset is handled like any other
pulse.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 14 12 10 8 38

   * - Clock
     - Link port
     - Frequency
     - Period
     - Edge
     - Reaches
   * - ``jlink_clk0`` to ``jlink_clk3``
     - ``jlink_clk``
     - 184.32 MHz
     - 5.425 ns
     - west
     - one partition's link domain
   * - ``core_clk``
     - ``core_clk``
     - 1.0625 GHz
     - 0.941 ns
     - north
     - top core logic, every partition's FIFO read side, memory write clocks
   * - ``cpri_clk``
     - none
     - 368.64 MHz
     - 2.712 ns
     - east
     - framers, memory read clocks
   * - ``scan_clk``
     - both clock ports
     - 100 MHz
     - 10 ns
     - north
     - every domain in scan shift

Each link clock comes from its link's PHY (lane rate / 66) and is asynchronous to every other clock. The core
clock comes from the hub PLL and the CPRI clock from the CPRI PHY PLL, asynchronous to each other. An on-grid
link clock shares the CPRI clock's reference at half its frequency, in unknown phase, so all crossings are
treated as asynchronous. Every clock carries 28 ps of setup and 8 ps of hold uncertainty.

The crossings are the frame FIFO, the configuration shadows, status through synchronizers and Gray counters,
and the CPRI sample count. SYSREF arrives retimed into its link clock and the hyperframe pulse into
``cpri_clk``, so neither is a crossing. The memories are written and read on different clocks at slots that the
delay range keeps apart.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Clocks and settings
   * - ``func``
     - Functional clocks, ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``scan_mode`` = 1 and ``scan_en`` = 1. At the top, ``sbr_clock_mux`` selects ``scan_clk`` in place of each
       functional clock at its root. The partition has no clock mux, and its constraints create one clock named
       ``scan_clk`` on both of its clock ports.

Scan uses mux-D scan flops. Chains never mix clock domains inside a level. The partition has chain 0 on the link
clock and chain 1 on the core clock, each with its own ``scan_in`` and ``scan_out`` bit. The top joins the
partitions' chains and its own into four chains, with a ``DLLx1`` lockup latch wherever a chain passes from one
domain to another. No chain at either level ends on a synchronizer's first stage. Clock gates take their test
enable from ``scan_en``. They gate the elastic buffer entries, the frame FIFO entries, the release offset and delay
shadows, the configuration registers, the crossbar's frame registers, the resampler's input ring, the framers'
sample FIFOs and the memory clocks.


Floorplan
=========

Outline
-------

The die is a 2:1 rectangle. Its size follows from both utilization targets, 62% in the partitions and 56% in the
top, where the top's utilization is its standard-cell area over the core less the partitions, the memories and
their halos. The first cut, from estimates of 0.145 um2 per partition cell and 0.13 um2 per top cell with 2 um
halos, was a die of 236 by 118 um with partitions of 173 by 28.5 um.

The flow's synthesis gives 0.172 um2 per partition cell (2,666 um2 for the 15,531 cells of ``sbr_link``) and
0.204 um2 per top cell (9,580 um2 for 46,919 cells of ``sbr_top``, the memories' 275 um2 each included). Scan
flops raise the standard-cell areas to 3,095 um2 and 8,293 um2 (floorplans of both levels). The partition's core
height is a flow setting (``LINK_CORE_HEIGHT``, 33.21 um), chosen by ``scripts/flow_outline.py`` so that the top
lands on its target; the partition's width follows from its own target, and the four partitions with their
channels set the die height.

::

   partition core  3,095 / 0.62 = 4,992 um2 at 33.21 um  -> 150.3 x 33.2 um, outline 151.4 x 34.3 um
   top core        from the stacked partitions            = 140.94 um high, 283.99 um wide
   die             140.94 + 2 * 1.08                      = 143.1 um high, 286.2 um wide
   top free area   core less partitions, memories, halos  = 14,805 um2 for 8,293 um2 of cells: 56.0%

The partition stands at 62.5% and the top at 56.0% of its free area (floorplans of both levels at commit
``ecc0d26``); after placement with repair the top's cells take 56.7% (``scripts/check_floorplan.py``).

Arrangement
-----------

The four partitions are stacked along the west edge in link order from north to south, each a strip of 151.4 by
34.3 um whose data flow from its west pins (lanes) to its east pins (frames). A 4 um channel on the west holds
the top's port buffers and link clock muxes, and 1.08 um channels separate the partitions. The band between the
partitions and the memory columns' pin channels is about 59 um wide. The floorplan fixes the partitions, the
memories and the pins, and the top's logic is left to placement.

The memories stand in R0 with their pins facing west, inside 1 um halos. A column of three memories with halos
is 106.8 um high, and four would need 142.4 um against the core height of 140.94 um, so the eight memories stand
in three columns of three, three and two, filled from the east edge. Each column is stacked from the north edge
with 3.1 um between memories, and the columns stand 9.8 um apart, so every channel is at most 10 um
(``scripts/check_floorplan.py``). The south end of each column stays open for the framers' logic.

.. list-table:: Memory columns (floorplan of ``sbr_top``)
   :header-rows: 1
   :widths: 31 23 23 23

   * - Column, from the east edge
     - North
     - Middle
     - South
   * - 1, at the east edge
     - port 0 A
     - port 0 B
     - port 1 A
   * - 2
     - port 1 B
     - port 2 A
     - port 2 B
   * - 3
     - port 3 A
     - none
     - port 3 B

Port 1 straddles columns 1 and 2. The pins of memory 1 A face the channel between columns 1 and 2, and those of
memory 1 B the channel west of column 2. Port 1's framer belongs in that channel in front of memory 1 B, with the
launch and read-data registers of memory 1 A beside that memory's pins, so the read data and read controls of
memory 1 A cross column 2 on M5 and M6, which the memories do not obstruct. The CPRI outputs reach the east edge
over the memories on M6 and M7. Each port's pins take a quarter of the east edge, ports 0 to 3 from north to
south.

Pins
----

A partition has 135 pins on its west edge (two lanes, ``sysref``, clock and reset) and 244 on its east edge. At
two M4 tracks (0.096 um) per pin the east pins take 23.4 um of the 33.2 um edge. The top has 540 pins on the west
edge, each partition's lanes facing that partition, 267 on the east edge and 83 on the north edge.

Layers and power
----------------

Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry only power. Top-level signals cross
the partitions only on M7, which runs north to south. The partition's grid has M1 and M2 rails and M5 and M6
straps, with its supply pins on M6. The top adds M7 straps that drop onto those pins and an M8 and M9 mesh, which
the hub feeds at its M9 straps. The memories' supply strips on M4 connect to M5 straps across each macro.

The static IR drop limit of 3% per rail is divided between the levels because their drops add, 1% inside a
partition and 2% in the top. IR analysis counts at least 3 mW for each memory. The memory clocks are gated by
their enables, because the macro's Liberty charges its clock pins on every edge (about 4 mW at full rate).


Clock trees
===========

Each clock root sits at its port's edge, and at the top the ``sbr_clock_mux`` of each functional clock stands
at its root (the link clock muxes in the west channel). Insertion delay is at most 350 ps at the top's registers
and 600 ps at partition registers, measured from the top's clock port. In ``func`` mode, skew is at most 80 ps
per domain and level, and 100 ps for ``core_clk`` between top and partition registers. The partition's
``core_clk`` tree is short because its core-side logic is small and sits at its east edge, and the top's core tree
is balanced to the partitions' ``core_clk`` pins. The memory clock pins hang on the register trees behind their
clock gates, with no separate macro tree.


Sizes and margins
=================

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 C), a ``core_clk`` stage keeps the following for logic and wire, after 28 ps
of uncertainty, about 15 ps of clock derate, 24 ps of setup, the 73 ps clock-to-output of an LVT scan flop and
the 5% data derate.

::

   (941 - 28 - 15 - 24) / 1.05 - 73 = 759 ps

The resampler, the crossbar and the lane receiver are pipelined to 760 ps per stage. The half-period paths into
the falling-edge launch registers (470 ps on the write side, 1.36 ns on the read side) carry no logic, and the
falling-edge launch gives the same half period of hold margin at the macro pins.

Frame FIFO depth
----------------

A FIFO entry is busy from its write until the write side sees the read pointer pass it. That takes at most 3 core
cycles for the write pointer to cross, the wait for the crossbar and 3 link cycles for the read pointer to cross
back, 19 ns or about 2.3 frame periods when the crossbar is free.

A frame waits for the crossbar only until its link's previous frame is done, and no lateness carries from one
frame pair to the next (`Stall bound`_). A FIFO then holds at most 4 frames, so 4 of its 8 entries are spare and
no frame is dropped. Counting the frame in the output register, the highest level that the testbench reaches on any
link is 3 frames in test=delays, 2 in test=resampler_grid and 1 in test=workload and test=stall, with no frame
dropped (``tests/frame_fifo_levels.py``). The cycle model's search reaches 3.

Elastic buffer depth
--------------------

``EB_DEPTH`` is the value in 8 to 24 that brings the synthesized standard-cell count of ``sbr_link`` nearest to
21,000, and that one value is used everywhere. A quick flat synthesis of ``sbr_link`` (Yosys ``read_slang``,
``synth -flatten`` and ABC on the ASAP7 LVT SS libraries) gives the counts below, about 290 cells for each
entry of both lanes (128 flops and their read multiplexing).

.. list-table:: Partition size against ``EB_DEPTH`` (first synthesis, quick)
   :header-rows: 1
   :widths: 40 60

   * - ``EB_DEPTH``
     - Cells
   * - 8
     - 8,843
   * - 16
     - 11,141
   * - 24
     - 13,458

21,000 cells are out of reach within the legal range, so ``EB_DEPTH`` is 24, the value nearest to it, and
nothing is padded. The flow's synthesis targets delay and adds ABC's buffers, which gives 15,531 cells at 24.
The deskew is 24 link cycles inclusive, 130.2 ns.

Top size
--------

The top's own logic is far above the estimate of 19,000 cells. The flow's synthesis of ``sbr_top``, with the
partitions and memories as black boxes, reports 46,919 cells at commit ``ecc0d26``, the twelve black boxes included. The function is complete, and the count is
neither padded nor cut. Most of it sits in wide flop arrays and in the resampler's
multipliers, as the stand-alone counts of a quick synthesis of each unit show.

.. list-table:: Units of the top (quick synthesis, each unit alone)
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Cells
     - What takes them
   * - ``sbr_resampler``
     - about 16,600
     - A 2,048-flop input ring (four channels of 16 complex samples), clock-gated per entry, and a 10-stage
       Horner datapath of Booth multipliers
   * - ``sbr_framer``, each of four
     - about 4,400
     - Two prefetch sample FIFOs of 8 pairs of 60 bits, one per memory (3,840 flops over the four framers), with
       their selects and the container packer
   * - ``sbr_xbar``
     - about 10,500
     - Frame registers, registered picks and requests per link and target, grant registers and write arbiters
   * - ``sbr_cfg``
     - about 4,100
     - 24 route and 24 delay registers with their route rule checks
   * - Rest
     -
     - Reset synchronizers, clock muxes and the memories' launch registers

Loads
-----

.. list-table:: Loads per sample period of 8.65 core cycles
   :header-rows: 1
   :widths: 30 30 40

   * - Resource
     - Load
     - Reason
   * - Memory write port
     - at most 3 cycles (35%)
     - one source for each of its three carriers
   * - Resampler input arbiter
     - at most 4 cycles (46%)
     - four resampled streams in all
   * - Resampler datapath
     - 8 cycles (92%)
     - four channels at two cycles per output
   * - Memory read port
     - 51 of 96 CPRI cycles (53%)
     - three containers of 17 reads per basic frame

A direct write waits at most two cycles at its memory (`Stall bound`_). A count period is 8.65 core cycles, so
successive counts reach the core 8 or 9 core cycles apart through the toggle synchronizer, or 7 or 10 when it
resolves late on one count and early on the other. A round looks up its four channels in its first 7 cycles, so it
has issued every lookup before the next count starts a new round.

Crossing margins
----------------

The CPRI count and its epoch are held for at least a sample period (8.14 ns), reloads included, and the core
samples them at most 4 core cycles (3.8 ns) after the toggle, which leaves 4.4 ns. A shadowed register changes at
the core edge that leaves the packet handler's commit state and then holds until the next drop of its level.
The level, low from the drop state on, rises one core cycle after that edge. A receiver takes the shadow only
after the level's two-stage synchronizer and rise detect, at least one core period and two receiving-clock periods
after the change, and within 3 of its own cycles after the rise (16.3 ns on a link clock).


Planned and measured sizes
==========================

The figures below are planned until the named run measures them, and the measured column is filled in from
that run.

.. list-table::
   :header-rows: 1
   :widths: 30 16 28 26

   * - Size
     - Planned
     - Measured
     - Run
   * - ``sbr_link`` standard cells
     - 21,000 (requirements' estimate); 14,500 (corrected plan, sign-off allows 1.5 times)
     - 13,458 (15,531 in the flow's synthesis)
     - first synthesis
   * - ``sbr_top`` own standard cells
     - 19,000 (requirements' estimate); 43,000 (corrected plan, sign-off allows 1.5 times)
     - 46,907 (46,919 with the black boxes)
     - flow synthesis of ``sbr_top``, commit ``ecc0d26``
   * - ``EB_DEPTH``
     - 16
     - 24
     - first synthesis
   * - Die outline
     - 236 x 118 um; frozen at 286.2 x 143.1 um (at most 41,160 um2)
     - 286.2 x 143.1 um
     - floorplan of ``sbr_top``, commit ``ecc0d26``
   * - Partition outline
     - 173 x 28.5 um; frozen at 151.4 x 34.3 um (at most 5,220 um2)
     - 151.4 x 34.3 um, 62.5%
     - floorplan of ``sbr_link``, commit ``ecc0d26``
   * - Top utilization
     - 56%
     - 56.0% at the floorplan, 56.7% placed
     - floorplan and placement of ``sbr_top``, commit ``ecc0d26``
   * - Memory halo
     - 2 um
     - 1 um
     - floorplan of ``sbr_top``
   * - Crossbar, arbitration and launch, direct writes
     - 12 core cycles
     - 4 to 6 core cycles from ``smp_valid`` to the macro write in test=workload, test=delays and test=stall; at
       most 8, or 10 after a frame with resampled streams, from the `Stall bound`_
     - ``python3 tests/slot_margins.py "+test=workload +margin_from_ns=2500" "+test=delays +margin_from_ns=14000"
       "+test=stall"``, commit ``b855a61``
   * - Resampler write after a count change
     - 40 core cycles
     - 20 to 27 core cycles (18.8 to 25.4 ns) after the count's CPRI edge, at edge 21 + 2c for channel c; 28
       cycles (26.3 ns) with a late synchronizer
     - the same slot probe run (test=workload), commit ``b855a61``
   * - Resampler tap read after a count change
     - 2 to 20 core cycles
     - 5 to 13 core cycles
     - RTL of ``sbr_resampler``
   * - Read slot start, memory A and B
     - blocks 92 and 41
     - blocks 95 (previous basic frame) and 44
     - RTL of ``sbr_framer``
   * - Delay range
     - 34 to 37 for every carrier of a port, from the planned write bounds
     - 30 to 39 for every carrier of a port, each carrier's ends in `Delay range`_
     - derived from the `Write latency`_ and run by test=delays
   * - Legal ``rs_delay``
     - 10 to 12
     - 5 to 15, run at 5, 10, 11, 12 and 15 with every resampled output exact; 4 and 16 fail
     - ``python3 tests/rs_delay_ends.py 5 10 11 12 15 4 16``, commit ``b855a61``


Testbench figures
=================

The sustained workload routes 24 carriers from four on-grid links, four of them through the resampler in
fixed-delay mode at a step of one. It prints ``FIGURE link_words_per_cycle``, the lowest over the four links of
128-bit payload words delivered to the crossbar per link cycle over whole extended multiblocks (1.0 at full
rate), and ``FIGURE carriers_out``, the number of carriers whose samples all reached CPRI correct (24).

A run that resets each domain several times prints ``FIGURE latency_spread_ps``. For each on-grid carrier it
measures the latency of the frame-index-0 sample from release to its first bit at the CPRI port after every
reset, with settings unchanged. The figure is the largest spread over the carriers, and it must stay within one
CPRI cycle (2712 ps).

test=stall checks the round robin of a memory arbiter. After the stall map it leaves links 0 and 2 alone on memory
B of port 1, link 0 on carriers 4 and 5 and link 2 on carrier 3. A link that is granted goes behind the waiting
link (`Stall bound`_), so link 2 is granted first in every frame and its writes never wait. Carrier 3 runs at
delay 13, one sample below its range, where the read of an odd frame comes 1.59 ns after link 2's latest write.
The memory model requires 1.291 ns, so a write that waits behind both of link 0's writes fails the run.

The twelve testbench runs pass at the top, and the ten that the partition's bench runs pass there (it leaves out
test=trim and test=stall), with ``signoff run --only lock,design,bench`` at commit ``b855a61``. At commit ``dacc988``
the runs cover 99.67% of the lines and 98.41% of the branches, and they catch 29 of the 30 mutants of the top's
draw and 19 of the 20 in control logic. The survivors 9 and 96 load a frame FIFO's output register only while the
crossbar is ready (runs/37-round-robin.rst).

.. list-table:: Testbench figures (``signoff run --only lock,design,bench``)
   :header-rows: 1
   :widths: 34 22 16 28

   * - Figure
     - Required
     - Measured
     - Run
   * - ``link_words_per_cycle``
     - 1.0
     - 1.0
     - test=workload
   * - ``carriers_out``
     - 24
     - 24
     - test=workload
   * - ``latency_spread_ps``
     - at most 2712
     - 0
     - test=latency


RTL freeze
==========

The RTL is frozen at commit ``b2268ba``. Its last change made the sample RAM's collision assertion wait until
its launch registers have been loaded, which leaves the netlists unchanged. The partition's full sign-off run,
and the gate-level simulation of its two netlists and of the top's synthesized netlist, called for no other
change (runs/04-link-route.rst). Any later RTL change needs a reason from a report, a review or a failing test,
and is listed in the README.

Changes since the freeze:

- ``u_cfg.group_q`` in ``sbr_cfg`` carries ``(* fsm_encoding = "none" *)``. Synthesis had recoded it one-hot, and
  sign-off's proof of the routed top against the RTL failed on everything that it selects
  (runs/10-rtl-proof.rst). The attribute changes no function.
- The resampler's phase update in ``sbr_resampler`` is one read-add-write cycle over all 32 bits, in place of two
  16-bit halves over two cycles, because a design review found the split loop against the requirements, which
  fix the update as a one-cycle loop.
