Run of record
=============

One build of both levels from an empty build folder, in one clean checkout, at 14 threads for both levels,
on the machine of ``28-release.rst``. The design inputs are those of ``e96e4cb`` with two changes to the top's
flow, the first made while the partition was routing and before the top's clock tree stage first ran, the
second after the first ``make signoff``:

- ``d90e66c``: the top's clock tree stage moves each leaf buffer that stands more than 6 um from the centre of
  its registers to that centre, and the scan, packet and core reset ports keep to the north edge above the band
  east of the partitions.
- ``6edf143``: ``runs/signoff.csv`` renewed for the top by ``signoff run signoff/sbr_top.toml --record`` on the
  routed top of this build (below).
- ``359be9d``: the top's power record renewed once the partition's own sign-off run was in place (below).
- ``93723e1``: the top's ECO stage pads each partition scan input with one delay cell (below).

The run of record is ``make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=14`` in the same checkout at
``93723e1``. The top's ECO and final stage of ``93723e1`` had run just before it in the same checkout
(``make BLOCK=sbr_top THREADS=14 final``), and each stage's stamp hashes the content of its inputs, so it found
every stage of both levels up to date and ran the two sign-off runs, the project's scripts and the hand-off.
The working tree held the uncommitted run record and its pictures, and, from the run's third minute, one commit
that changes only ``doc/integration.rst``. No step reads either.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - Synthesis to global routing
     - 7 min (19:07 to 19:14)
     - 15,531 cells, no overflow
   * - Detailed routing
     - 29 min 10 s (5 h 31 min of CPU time)
     - 7,152, 785, 479, 24, 4, 4 and 0 markers after its passes, as in ``28-release.rst``
   * - ECO
     - 76 s
     - nothing fails in either mode at SS, TT or FF; ``5_3_eco.odb`` is a copy of ``5_route.odb``
   * - Final, GDS and views
     - 3 min
     - the LEF and the SS, TT and FF Liberty, one corner a session

The partition's inputs are unchanged since ``e96e4cb``, and its passes and figures are those of
``28-release.rst``.

Top: first attempt, stopped in global routing
---------------------------------------------

The clock tree stage moved 63 leaf buffers, from 6 to 27 um each. 48 of them drive the flops of framer memory
entries behind their clock gates: the tree builder had put each gate's eight leaves beside the gate, up to
27 um from their ten to twelve flops (``clkbuf_3_2__f_u_framer0.g_memory[0].g_entry[3].entry_clock`` moved
27.4 um to its ten flops at 231.4, 118.9 um). The leaf whose flops broke the clock slew limit in
``28-release.rst`` (``...g_entry[5]...``) is one of them. In the partition the same rule moves nothing (its
farthest leaf stands 5.2 um from its registers).

Global routing then stopped in its repair::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO DPL-0035]  wire9635
    [ERROR DPL-0036] Detailed placement failed.

A session on the clock tree database, with the same global route and repair, showed the cause. Both nets carry
scan data from the band across a partition to buffers on the west strip (``wire6091`` at x = 158 um to
``wire6090`` at x = 3.4 um, then the port buffer ``scan_output0`` at 2.1, 141.9 um). The pin placer, free on the
whole north edge, had put the scan ports above the north partition. No route crosses a partition: the global
router took the 1 um channels between partitions and the strip above ``u_link0`` on M2, 155 um of M2 each, and
their ends saw 360.9 and 327.3 ps of slew against the buffers' limit of 320 ps. A BUFx24 driver gave 340 ps, so
the wire, not the driver, set it. Repair put a buffer in the middle, above the partition, where no row lies within
the legalizer's reach. The same ports stood there in every earlier build; these nets were just inside the limit.

``d90e66c`` keeps the scan, packet and core reset ports on the north edge above the band (from 2 um east of the
partitions to 2 um short of the east edge), where their chains and logic are. The top was started again from its
floorplan.

Top: the build
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - Synthesis
     - 35 s
     - 48,278 cells
   * - Floorplan to placement
     - 3 min 15 s
     -
   * - Clock trees and shift-mode hold
     - 7 min 23 s
     - 63 leaf buffers moved; ``core_clk`` register skew 48.7 ps and ``cpri_clk`` 53.1 ps at SS with estimated
       wires
   * - Global routing
     - 4 min 37 s
     - no overflow; one slew repair buffer, legal; setup 0.0 ps at the lockup latches, ``cpri_clk`` +993.4 ps
       at SS; hold +19.4, +10.4 and +5.0 ps at SS, TT and FF
   * - Detailed routing
     - 1 h 1 min 13 s (12 h 53 min of CPU time)
     - 19,707, 2,211, 1,363, 23 and 0 markers after its passes; 390,808 um of wire
   * - ECO
     - 2 min 52 s
     - nothing fails in either mode at SS, TT or FF (hold +2.1 ps at FF in func, +3.0 ps in shift);
       ``5_3_eco.odb`` is a copy of ``5_route.odb``
   * - Final and GDS
     - 2 min 20 s
     -

From the floorplan to the top's GDS the second attempt took 1 h 22 min. Detailed routing needed five passes,
against seven in ``28-release.rst`` (1 h 23 min there).

Record
------

``signoff run signoff/sbr_top.toml --record --out ... -j 14`` on this routed top (12 minutes) passed every check
but ``levels`` and wrote the top's rows of ``signoff.csv`` (``6edf143``)::

    PASS  clocks       13 of 13 items passed, 698 s
            slew/func/TT: 32.236 ps (at most 60), u_xbar.g_link[0].data_q[17]$_DFF_P_/CLK; 0 of 12444 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail sbr_link: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sbr_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The worst clock-pin slew at TT fell from 63.4 ps (``28-release.rst``) to 32.2 ps. But that run came before the
partition's own sign-off run of this build, which ``levels`` wants and from which the top takes each partition
copy's power: it recorded 55.09 mW, where the memories give 34.85 mW and the partitions nothing, against
65.26 mW in ``28-release.rst`` with 4 x 2.50 mW of partitions. The first ``make signoff`` at ``6edf143`` ran the
partition's sign-off (SIGNOFF PASS, 28 checks, every figure as recorded) and was stopped as the top's run began,
since its ``record`` would have failed on that power. The record was then written again with the partition's
run in place (below).

First ``make signoff``, at ``359be9d``
---------------------------------------

``make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=14`` found every stage up to date and gave SIGNOFF
PASS at both levels (``sbr_link`` 28 checks, ``sbr_top`` 30, ``record`` among them). Every project script passed
but the flat timing::

    shift at FF: flat timing of sbr_top with every copy of sbr_link
      hold  scan_clk            -2.3 ps  u_link1/u_fifo.g_entry[6].data[98]$_DFF_P_/SI
    MISS shift FF hold scan_clk: -2.3 ps at u_link1/u_fifo.g_entry[6].data[98]$_DFF_P_/SI
    FAIL flat timing: negative slack

The path starts at the top's ``scan_in[1]``, runs through the port buffer and u_link1's scan input buffers and
hold cells, and ends at the first flop of the partition's ``jlink_clk`` chain (arrival 376.5 ps at FF). Its
capture clock comes through the top's ``jlink_clk1`` scan mux into the partition's tree and reaches the flop at
365.0 ps; the same path into ``u_link0`` is captured at 356.2 ps and has +2.8 ps. ``u_link1``'s root clock
buffer sees 93.3 ps of slew, and its lane registers' mean arrival is 173.6 ps at FF against 158.8 to 163.0 ps
for the other copies (162.2 ps in ``21-run-of-record.rst``). The top's sign-off and its ECO stage did not see the
miss: the partition's Liberty views have no hold check at ``scan_in`` in either mode (134 hold arcs against 146
setup arcs in the FF view; the scan inputs have setup arcs only).

Two fixes were tried in the ECO stage. A margin of 10 ps at the partitions' input pins found nothing, since the
views hold no check there. Shift-mode views of the partition, written from its shift constraints, also had no
timing at ``scan_in[0]``: the shift constraints put one clock on both clock ports, and the timing model kept no
check for the scan input of the ``jlink_clk`` chain. Both were taken out again, and the partition's functional
views were written again byte for byte, so no stage of the top ran again.

``93723e1`` pads each of the eight partition scan inputs with one delay cell (HB1xp67) at the top, placed at the
partition pin, as a fixed margin where no view times hold. The ECO stage on the routed top::

    padded with 1 delay cell each: u_link0/scan_in[0], u_link0/scan_in[1], ..., u_link3/scan_in[1]
    flow: eco: 8 cells added, 0 resized, 0 removed, 16 nets to route again
    flow: eco: router markers after the ECO: 0

It took 4 min 12 s for the repair and 10 min with its checks and the final stage. The flat timing script on the
new final database, with the flow's extraction in place of sign-off's, then passed in both modes at SS, TT and
FF (worst shift hold +2.0 ps at FF, at ``u_link1/g_buffer[1].u_buffer.read_data[28]``).

The run of record, at ``93723e1``
---------------------------------

``make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=14`` ended with ``signoff: every step passed`` (exit 0),
from 00:04 to 00:54::

    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_flat_timing.py``
     - pass in func and shift at SS, TT and FF; ``core_clk`` setup at flops and memories +27.5 ps at SS, from
       ``u_resampler.input_index[0]`` to ``u_resampler.phase[86]``; worst shift hold +2.0 ps at FF; lanes and
       SYSREF at least +2522.1 ps of setup (SS) and +191.0 ps of hold (FF) from the mean arrival at their
       capturing registers
   * - ``check_clock_tree.py``
     - pass: ``core_clk`` skew 46.9 ps in the top and across the hierarchy, ``cpri_clk`` 34.1 ps, link clocks
       30.1 ps at most; insertion delay 299.8 ps at the top (350) and 307.6 ps into the partitions (600)
   * - ``check_floorplan.py``
     - pass at both levels (top 57.5% utilization, widest channel 9.78 um, chains of 3,106 to 3,108 flops;
       partition 62.5%)
   * - ``check_hold_buffers.py``
     - pass: top 2.17% in func and 0.21% in shift (2.38% in all); partition 5.30% and 1.39% (6.69%)
   * - ``check_hold_tt.py``
     - pass: +7.5 ps in both modes at ``u_link1/g_buffer[1].u_buffer.read_data[28]``
   * - ``check_vt_share.py``
     - pass: SLVT 5.2% of the top's instances, 0.3% of the partition's, 2.2% in all
   * - ``check_scan_shift.py``, ``check_xprop.py``
     - pass

Sign-off's figures of the top: 48,278 cells from synthesis, 9,159.2 um2 of cells, 390,809 um of wire, 65.10 mW
at TT (44.86 mW of it memories and partitions), IR drop 0.97% (VSS) and 0.94% (VDD) against 2%, clock-pin slew
32.2 ps at TT, lines 99.65% and branches 98.33%, mutants 28 of 30 and 19 of 20; and of the partition, every
figure as recorded (setup +126.5 ps, hold +2.8 ps, 15,531 cells, 114,086 um of wire, 2.50 mW).

The hand-off of both levels was written from the final databases. Its hold reports, one session a mode and
corner::

    hold_func_SS sbr_top: Worst hold slack 14.8 ps at u_framer1.g_memory[1].g_entry[2].entry_q[41]$_DFF_P_/SI, 27054 endpoints timed, 0 below zero.
    hold_func_TT sbr_top: Worst hold slack 7.9 ps at u_resampler.g_ring[1].g_entry[12].data[29]$_DFF_P_/SI, 27054 endpoints timed, 0 below zero.
    hold_func_FF sbr_top: Worst hold slack 2.1 ps at u_framer1.g_memory[1].g_entry[0].entry_q[27]$_DFF_P_/SI, 27054 endpoints timed, 0 below zero.
    hold_shift_FF sbr_top: Worst hold slack 2.1 ps at u_framer1.g_memory[1].g_entry[0].entry_q[27]$_DFF_P_/SI, 27078 endpoints timed, 0 below zero.
    hold_func_FF sbr_link: Worst hold slack 2.8 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12013 endpoints timed, 0 below zero.
    hold_shift_FF sbr_link: Worst hold slack 2.8 ps at g_buffer[1].u_buffer.g_entry[19].data[57]$_DFF_P_/SI, 12056 endpoints timed, 0 below zero.

Left open: the partitions' views still carry no hold check at their scan inputs, so the top's shift hold
reports leave those paths out and the padding is a fixed margin that only the flat timing script checks; and
``u_link1``'s link clock reaches its registers about 11 ps after the other copies', which no change here mends.

.. image:: images/sbr_top_final_29.png

.. image:: images/sbr_link_final_29.png

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` on the databases of the run of record, from the checkout of
``10deb0d`` (whose changes since ``93723e1`` are documents and an empty ``signoff/pending``), the two levels side
by side at 6 and 9 jobs::

    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``report.json`` reads ``"release": true`` with no check left out (``not_run`` empty). The top's run took
15 minutes, its DRC deck 13 of them. Release 1.0 is tagged on the commit that records these results.
