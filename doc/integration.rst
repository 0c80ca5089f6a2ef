======================
Grille-SBR integration
======================

You place ``sbr_top`` in the radio hub as one hard macro. It contains the four ``sbr_link`` partitions, the
eight ``fakeregfile_128x64`` delay memories and the top's own logic, and you see only its outline, its pins,
its two supplies and its timing views. The function behind the ports is given in the Grille-SBR specification
and the ports themselves in the Grille-SBR interface.

Every figure below names the run record that it comes from. Unless a table says otherwise, it comes from the
final top of the run of record (``runs/29-run-of-record.rst``): ``make signoff`` at commit ``93723e1`` in a clean
checkout, which gave SIGNOFF PASS at both levels with every project script passing. Both levels were built in
that checkout from an empty build folder, so the partitions inside the top are those of the same build, and
the hand-off views and reports were written from its final databases. The top's own timing figures rest on the
partitions' Liberty views, and every figure that involves the memories rests on their typical-only model, so
both are estimates (see Memory model).


Outline and pins
================

The macro is 286.2 by 143.1 um, with its origin at the south-west corner. This outline is frozen in the flow's
settings, so a rebuild keeps it. The abstract (``build/handoff/sbr_top/sbr_top.lef``, written by
``make signoff`` from the final database, ``runs/29-run-of-record.rst``) obstructs M1 to M9 over the whole
outline, so you must not route over it. Signal pins sit on M4 on the west and east edges and on M5 on the north
edge. The south edge has no pins. The sides are fixed by ``flow/sbr_top/pins.tcl``, and the positions below are
those that the pin placer chose in that run, read from the abstract at the pin centres.

.. list-table:: Signal pins (``runs/29-run-of-record.rst``)
   :header-rows: 1
   :widths: 22 34 8 8 8 20

   * - Interface
     - Ports
     - Side
     - Layer
     - Pins
     - Span (um)
   * - Link 0
     - ``lane0_data``, ``lane1_data``, ``sysref0``, ``jlink_clk0``, ``jlink_rst_n0``
     - west
     - M4
     - 135
     - y 107.3 to 140.2
   * - Link 1
     - ``lane2_data``, ``lane3_data``, ``sysref1``, ``jlink_clk1``, ``jlink_rst_n1``
     - west
     - M4
     - 135
     - y 77.2 to 104.9
   * - Link 2
     - ``lane4_data``, ``lane5_data``, ``sysref2``, ``jlink_clk2``, ``jlink_rst_n2``
     - west
     - M4
     - 135
     - y 46.5 to 69.9
   * - Link 3
     - ``lane6_data``, ``lane7_data``, ``sysref3``, ``jlink_clk3``, ``jlink_rst_n3``
     - west
     - M4
     - 135
     - y 11.1 to 35.4
   * - CPRI port 0
     - ``cpri0_data``
     - east
     - M4
     - 66
     - y 126.6 to 141.9
   * - CPRI port 1
     - ``cpri1_data``
     - east
     - M4
     - 66
     - y 71.6 to 77.9
   * - CPRI port 2
     - ``cpri2_data``
     - east
     - M4
     - 66
     - y 35.9 to 42.1
   * - CPRI port 3
     - ``cpri3_data``
     - east
     - M4
     - 66
     - y 29.5 to 35.8
   * - CPRI clock and control
     - ``cpri_clk``, ``cpri_rst_n``, ``cpri_hfp``
     - east
     - M4
     - 3
     - y 6.8 to 74.7
   * - Packets in
     - ``pkt_in_valid``, ``pkt_in_data``, ``pkt_in_last``, ``pkt_in_ready``
     - north
     - M5
     - 35
     - x 162.1 to 177.7
   * - Packets out
     - ``pkt_out_valid``, ``pkt_out_data``, ``pkt_out_last``, ``pkt_out_ready``
     - north
     - M5
     - 35
     - x 182.6 to 192.3
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 2
     - x 217.4 and 159.6
   * - Scan out
     - ``scan_out``
     - north
     - M5
     - 4
     - x 158.7 to 159.0
   * - Scan control
     - ``scan_en``, ``scan_clk``, ``scan_mode``
     - north
     - M5
     - 3
     - x 216.1, 159.1 and 158.7
   * - Scan in
     - ``scan_in``
     - north
     - M5
     - 4
     - x 283.8 to 284.1

This makes 540 pins on the west edge, 267 on the east edge and 83 on the north edge. Each link's pins face its
partition, link 0 to the north, with lane 2k in the north half of the partition's span and lane 2k+1 in the
south half. The script holds each CPRI port to its quarter of the east edge, port 0 to the north, and
``core_clk`` to within 4 um of the middle of the band east of the partitions. The packet, scan and ``core_rst_n``
pins stay on the north edge above that band, from 2 um east of the partitions (x 158.6) to 2 um short of the
east edge. A rebuild can move a pin within these regions.


Supplies and IR drop
====================

The supply pins are ``VDD`` and ``VSS``, on M9 only. They are 26 ``VDD`` and 27 ``VSS`` straps, each 1.6 um
wide, running north to south from y 1.07 to 142.03 um. The two nets alternate, and each repeats every 10.8 um.
M8 and M9 carry only power inside the macro. The top's grid drops from its M9 mesh through M7 straps onto the partitions' M6
supply pins.

The requirements allow 3% static IR drop per rail. Because the drops of the two levels add, the limit is shared
as 2% in the top and 1% in each partition. IR analysis counts at least 3 mW for each memory.

.. list-table:: Static IR drop, with ideal supplies at the level's own supply pins
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - ``sbr_top``
     - 2%
     - 0.94%
     - 0.97%
     - ``runs/29-run-of-record.rst``, sign-off of the final top
   * - ``sbr_link``
     - 1%
     - 0.24%
     - 0.18%
     - ``runs/29-run-of-record.rst``, sign-off of the partition
   * - Sum, a cell inside a partition
     - 3%
     - 1.18%
     - 1.15%
     - sum of the two rows above, not measured as one

The drop in your own grid up to the M9 pins is not in these figures. The power behind them is 65.1 mW at TT on
the sustained workload (``runs/29-run-of-record.rst``). Of this, 34.9 mW is from the memories and 10.0 mW from
the four partitions, each counted with the 2.50 mW of the partition's own sign-off in the same run. The memory
share is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 12 34

   * - Clock
     - Side
     - Frequency
     - Period
     - Reaches
   * - ``jlink_clk0`` to ``jlink_clk3``
     - west
     - 184.32 MHz
     - 5.425 ns
     - one partition's link domain each
   * - ``core_clk``
     - north
     - 1.0625 GHz
     - 0.941 ns
     - top logic, every partition's FIFO read side, memory write clocks
   * - ``cpri_clk``
     - east
     - 368.64 MHz
     - 2.712 ns
     - CPRI framers, memory read clocks
   * - ``scan_clk``
     - north
     - 100 MHz
     - 10 ns
     - every tree in scan shift, through the mux at each clock root

Every clock is asynchronous to every other. The limits are 350 ps of insertion delay at the top's registers and
600 ps at partition registers, measured from the top's clock port, and 80 ps of skew per domain and level.

The table gives the insertion delay from the clock port, midway between early and late arrival, from the flow's
report on the extracted final database after the ECO stage (``build/sbr_top/reports/6_final_clocks.txt``,
``runs/29-run-of-record.rst``). Partition registers are counted as the arrival at the partition's clock pin
plus the clock tree inside, from the partition's Liberty view.

.. list-table:: Insertion delay, mean / max, or min to max over the pins (ps, ``runs/29-run-of-record.rst``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, top registers
     - 275.4 / 310.6
     - 209.8 / 236.6
     - 175.0 / 198.1
   * - ``core_clk``, partition registers
     - 255.6 to 267.6
     - 192.8 to 202.8
     - 158.1 to 166.9
   * - ``core_clk``, memory ``wclk`` pins
     - 288.4 to 304.6
     - 217.0 to 233.8
     - 178.9 to 196.5
   * - ``cpri_clk``, registers
     - 235.6 / 257.8
     - 178.2 / 192.0
     - 146.9 / 159.0
   * - ``cpri_clk``, memory ``rclk`` pins
     - 240.7 to 252.0
     - 181.1 to 190.4
     - 148.1 to 157.1
   * - ``jlink_clk0`` to ``jlink_clk3``, partition registers
     - 238.0 to 290.8
     - 178.5 to 219.3
     - 144.4 to 180.0

The skew of the top's ``core_clk`` registers is 62.6, 47.9 and 40.9 ps at SS, TT and FF, and of the
``cpri_clk`` registers 39.0, 25.6 and 21.4 ps (same report). ``scan_clk`` has no separate figure.
``scripts/check_clock_tree.py`` takes the rising-edge arrival at every register clock pin of the flat design at
SS. In the run of record it found 46.9 ps of skew for ``core_clk`` across the hierarchy, 34.1 ps for
``cpri_clk`` and at most 30.1 ps for a link clock, and at most 299.8 ps of insertion delay at the top's
registers and 307.6 ps at partition registers, all within their limits (``runs/29-run-of-record.rst``).

The lane and SYSREF budgets count from the mean clock arrival at the registers that capture them, in the first
stage of each partition. ``scripts/check_flat_timing.py`` finds those 133 registers per copy on the flat
netlists and reports their mean arrival from the top's clock port. The table gives it from the script's run in
``make signoff`` at ``93723e1`` (``runs/29-run-of-record.rst``), on the final databases of both levels with
extracted parasitics, in function mode.

.. list-table:: Mean clock arrival at the lane and SYSREF registers (ps, ``runs/29-run-of-record.rst``)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``u_link0``
     - ``u_link1``
     - ``u_link2``
     - ``u_link3``
   * - SS
     - 275.4
     - 286.0
     - 267.4
     - 268.0
   * - TT
     - 203.3
     - 213.8
     - 197.9
     - 198.4
   * - FF
     - 163.0
     - 173.6
     - 158.8
     - 159.2

The arrivals of the 133 registers of one copy lie within 10.9 ps of each other at SS (same run).


Port budgets
============

Every budget counts from the mean clock arrival at the registers that launch or capture the port (Grille-SBR
interface, Port timing). Every top port is registered directly, except ``pkt_in_ready`` and ``pkt_out_valid``,
which pass an AND with the core reset after their flops, and ``pkt_out_ready``, which reaches the load enable of
the packet handler's output registers. The block's constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF. Since ``0fd276a`` the hand-off Liberty views are written
without the driving cell, so you add your own drivers when you time with them.

.. list-table:: Port budgets in function mode
   :header-rows: 1
   :widths: 18 24 14 16 28

   * - Interface
     - Ports
     - Clock
     - Delay, max / min (ns)
     - Judged by
   * - Lanes
     - ``lane0_data`` to ``lane7_data``
     - ``jlink_clk`` of the link
     - input 2.4 / 0.2
     - flat timing script, partition's sign-off
   * - SYSREF
     - ``sysref0`` to ``sysref3``
     - ``jlink_clk`` of the link
     - input 2.7 / 0.3
     - flat timing script, partition's sign-off
   * - CPRI
     - ``cpri0_data`` to ``cpri3_data``
     - ``cpri_clk``
     - output 1.1 / 0
     - top's sign-off
   * - Hyperframe pulse
     - ``cpri_hfp``
     - ``cpri_clk``
     - input 1.2 / 0
     - top's sign-off
   * - Configuration packets
     - ``pkt_in_*``, ``pkt_out_*``
     - ``core_clk``
     - input and output 0.38 / 0
     - top's sign-off

The budgets are the requirements' figures. They stand in ``constraints/sbr_top.func.sdc``, and the
``[[timing.port]]`` entries of ``signoff/sbr_top.limits.toml`` (CPRI, hyperframe pulse, packets) and
``signoff/sbr_top.toml`` (lanes and SYSREF) hold sign-off to them. In scan shift
(``constraints/sbr_top.shift.sdc``) the same budgets apply against ``scan_clk``, and ``scan_in`` and
``scan_out`` get 2.0 / 0 ns. In function mode the scan ports keep only a 2 ns bound. The resets are asynchronous
and bounded to one period of their clock, with no removal check.

The lanes and SYSREF have at least +2522.1 ps of setup (SS) and +191.0 ps of hold (FF) against the capturing
registers (``scripts/check_flat_timing.py`` in ``make signoff`` at ``93723e1``, ``runs/29-run-of-record.rst``).
The top's outputs have at least +86.0, +57.6 and +41.0 ps of hold at SS, TT and FF in function mode (sign-off,
``runs/29-run-of-record.rst``). In scan shift, each partition's scan input carries one delay cell at its pin,
since the partitions' views hold no hold check there (Scan). Flat timing then gives at least +2.0 ps of hold
in shift at FF.

Between registers inside the macro, hold is met in both modes at every corner, with the same worst slack in
function and shift mode. The hand-off's hold reports time each level, mode and corner in a session of its own
(``build/handoff/sbr_top/reports/hold_*.txt`` and ``build/handoff/sbr_link/reports/hold_*.txt``), and sign-off's
slack check gives the same worst slacks.

.. list-table:: Worst hold slack inside the macro, either mode (ps, ``runs/29-run-of-record.rst``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - SS
     - TT
     - FF
   * - ``sbr_top``
     - +14.8
     - +7.9
     - +2.1
   * - ``sbr_link``
     - +17.9
     - +8.1
     - +2.8

Hold buffers take 2.17% of the top's standard-cell area in function mode and 0.21% in shift mode, and 5.30%
and 1.39% of the partition's, against 8% per mode (``scripts/check_hold_buffers.py``,
``runs/29-run-of-record.rst``).

Lane and SYSREF reference
-------------------------

The specification counts the lane and SYSREF budgets from the capturing registers inside the partitions. The
top's timer sees each partition only through its Liberty view, so it cannot name those registers. The top's
functional SDC (since ``9bb9c24``) therefore counts these budgets from the top's own ``jlink_clk`` registers,
which are the scan lockup latches, and that is where the top's sign-off measures them. The latches are clocked
earlier than the capturing registers. The table gives the mean arrival in the Clocks section less the latch's
arrival in the flow's clock report of the same run:

.. list-table:: Capturing registers' mean arrival less the lockup latches' (ps, ``runs/29-run-of-record.rst``)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``jlink_clk0``
     - ``jlink_clk1``
     - ``jlink_clk2``
     - ``jlink_clk3``
   * - SS
     - 85.7
     - 63.9
     - 81.2
     - 92.8
   * - TT
     - 59.4
     - 41.7
     - 56.0
     - 66.9
   * - FF
     - 46.9
     - 32.1
     - 43.8
     - 54.0

For you this means the following.

* Your PHY must meet the specification's window. A lane bit must change no earlier than 0.2 ns and no later
  than 2.4 ns (SYSREF 0.3 and 2.7 ns) after the link clock edge reaches the capturing registers, that is after
  the edge at ``jlink_clkN`` plus the mean arrival in the Clocks section (275.4 ps for link 0 at SS).
* If you time your side against the top's SDC, its reference lies 32 to 93 ps ahead of the specification's,
  so the window that it states is that much earlier. It shows less hold margin and more setup margin at these
  ports than the block has.
* The hand-off of the run of record carries the current SDC unchanged, and the top was built and its hold
  repaired against the same reference.
* Setup against the specification's reference is measured only by the flat timing script, since the top's
  sign-off uses the latches.


Resets
======

Each domain has its own asynchronous active-low reset: ``jlink_rst_n0`` to ``jlink_rst_n3``, ``core_rst_n`` and
``cpri_rst_n``. Each is synchronized inside the macro (asynchronous assertion, synchronous release), so you can
assert and release it at any time. No port accepts a transfer while the logic behind it is in reset. The
specification (Resets) gives what each reset clears and keeps, and the interface (Handshakes and resets) gives
the ports that it holds idle. In brief:

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 44 38

   * - Reset
     - Effect
     - What follows
   * - ``jlink_rst_n`` of link l
     - Clears link l's lock, alignment, LEMC, elastic buffers, deframer and both sides of its frame FIFO.
       Its lanes and SYSREF are ignored.
     - The link locks again, waits for the next SYSREF rise and releases at the first valid release point.
       Memories fed by the link keep their samples, and the framers go on sending them.
   * - ``core_rst_n``
     - Returns every register to its reset value, so every route and resampler channel is disabled. The
       packet ports are idle.
     - ``pkt_in_ready`` rises about 67 core cycles after ``core_rst_n`` rises. The shadows then load their
       reset values, so every delay becomes 0 and a link whose release offset changes restarts. You must
       program the routes and delays again by packet.
   * - ``cpri_rst_n``
     - Clears the framers, the memory read side and the delay shadows. ``cpri0_data`` to ``cpri3_data`` send
       {2'b01, 64'h0} and ``cpri_hfp`` is ignored.
     - The framers restart at block 0 of basic frame 0 and the delay shadows reload from the registers.
       Direct writes into the memories go on during the reset.

The latency from release to the CPRI output repeats within one CPRI cycle across resets of any domain, because
the hub keeps SYSREF and the hyperframe pulse in a fixed phase.

The sample RAM wrapper checks in simulation that a read and a write of one memory word never meet on the same
half (specification, Delay range). In a chip simulation you get this check from the second of two hyperframe
pulses in a row that agree on the count's ring phase. It is off after a CPRI reset until then, and after a pulse
that moves the phase until the next pulse that agrees with it, so a reset or a pulse off the reference phase does
not stop your simulation.


Scan
====

The macro has four scan chains of mux-D scan flops, with bit k of ``scan_in`` and ``scan_out`` for chain k.
Chain k runs through partition ``u_link<k>``'s link clock chain, the same partition's core clock chain, a top
``core_clk`` segment and a top ``cpri_clk`` segment, with a ``DLLx1`` lockup latch between each two segments.

.. list-table:: Scan chains (``build/sbr_top/reports/scan_chains.txt``, ``runs/29-run-of-record.rst``)
   :header-rows: 1
   :widths: 12 17 17 17 17 10 10

   * - Chain
     - Link segment
     - Partition core segment
     - Top ``core_clk`` segment
     - Top ``cpri_clk`` segment
     - Flops
     - Latches
   * - 0
     - 5,578
     - 306
     - 1,768
     - 1,338
     - 8,990
     - 3
   * - 1
     - 5,578
     - 306
     - 1,769
     - 1,339
     - 8,992
     - 3
   * - 2
     - 5,578
     - 306
     - 1,769
     - 1,338
     - 8,991
     - 3
   * - 3
     - 5,578
     - 306
     - 1,769
     - 1,339
     - 8,992
     - 3

The partition segments come from ``build/sbr_link/reports/scan_chains.txt`` of the same run. The chains were
stitched after placement of the top in that run. No chain ends on a synchronizer's first stage.

To shift, set ``scan_mode`` and ``scan_en`` to 1, hold every reset high (released) and the functional clocks
low, and clock ``scan_clk`` at up to 100 MHz. ``scan_mode`` selects ``scan_clk`` at the root of every clock,
and ``scan_en`` also opens every clock gate. Change ``scan_in`` after the rising edge of ``scan_clk`` and sample
``scan_out`` before the next one. ``scripts/check_scan_shift.py`` simulates exactly this on the final netlist
and passed on this database, with a 256-bit pattern through each chain (``runs/29-run-of-record.rst``).
Falling-edge flops (the memories' launch registers) that follow a rising-edge flop directly add no shift cycle,
so the number of cycles from ``scan_in`` to ``scan_out`` can be less than the flop count. In that run it was
8,988, 8,990, 8,988 and 8,992 cycles for chains 0 to 3.

The partitions' Liberty views carry no hold check at their ``scan_in`` pins, so the top's ECO stage puts one
delay cell in front of each of the eight pins. Only the flat timing script times these paths. Without the cells
it read -2.3 ps in shift at FF from ``scan_in[1]`` into the first flop of ``u_link1``'s link clock chain, whose
clock arrives later than the other copies' (Clocks); with them it passes (``runs/29-run-of-record.rst``).


Memory model
============

The memory macro ``fakeregfile_128x64`` comes with a single Liberty view for typical conditions
(``tt_1.0_25.0``, 25 C), and that view is used unchanged at SS, TT and FF. The constraints derate the memory's delays
by 10% early and late, twice the 5% of the other cells. Every figure that involves the memories is therefore an
estimate: the clock arrivals at their ``wclk`` and ``rclk`` pins, setup and hold at their pins, the top's own
Liberty views, the power and the IR drop. The memories' power is what their Liberty gives, made up to at least
3 mW each (``power.macro_mw`` in ``signoff/sbr_top.toml``). The memory has an abstract but no layout in the PDK,
so the GDS of ``sbr_top`` holds empty memory cells, and DRC and LVS take the memories as their LEF pins.


Sources after the run of record
===============================

Every figure of this document comes from the macro that the run of record built at ``93723e1``. The sources now
differ from that macro in the points below. The latest implementation of both levels from them has signed off
the partition and taken the top to GDS (``runs/40-top-margins.rst``). That top is not signed off. It misses setup
at SS by 39.1 ps, hold at FF by 22.1 ps in function mode and by 23.6 ps in shift mode, and the slew limit at 45
pins, it has two metal shorts, and its clock reaches the top's registers up to 555.6 ps after the port. The
physical and timing figures above do not cover it.

* The crossbar is the one that the specification gives (Crossbar and route table). A direct write waits at most
  two cycles at its memory, no route map drops frames, and the delay ranges are those of the specification
  (Delay range).
* Each resampled output keeps the port and carrier that its channel's RS_CTRL held at its lookup. You can stop a
  channel with any value, RS_CTRL = 0 included, or move it to another port and carrier in one write, and you must
  then wait 32 core cycles after the response before you route anything into its old port and carrier
  (interface, Registers). The route rules do not enforce this wait.
* The lane receivers check the CRC-12 of JESD204C over the scrambled line bits (specification, Sync word and
  CRC-12).
* ``pkt_out`` follows the valid/ready rule, and ``pkt_out_ready`` is not registered at the port (interface,
  Handshakes and resets).
* The framers show the CPRI count to the core at most once in three CPRI cycles (specification, Pacing and the
  CPRI count) and arm the simulation slot check as described in Resets above.


What is not signed off
======================

Nothing that sign-off or the project's scripts judge is open at ``93723e1``. These limits of the figures above
remain:

* Timing of the top rests on the partitions' Liberty views and on the memory's typical-only model.
* The hand-off's shift-mode hold reports of the top use the same views, so they do not show the paths into
  the partitions' scan inputs. The flat timing script times them.
* The link clock of ``u_link1`` reaches its registers about 11 ps after the other copies' (173.6 ps at FF against
  158.8 to 163.0 ps at the lane registers), since the partition's root clock buffer sees 93 ps of slew through
  the top's clock mux. Every check passes with it, and it has not been mended in the clock tree stage.

The changes listed in Sources after the run of record have no signed-off top yet, so no hand-off of them is
given here.
