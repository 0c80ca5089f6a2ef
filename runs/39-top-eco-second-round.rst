Second ECO round on the top
===========================

Run 38 left the final top with three kinds of miss in its sign-off run: setup at SS on the read of the partitions'
CRC counts (-43.9 ps), hold at FF on resampler ring entries (-4.8 ps) and slew on nets of placement buffers (121
pins at SS, up to 787 ps). Flat timing also read hold at FF below zero at 83 top endpoints, most of them the
crossbar's frame registers behind ``u_link2`` (down to -10.5 ps). This run takes run 38's repaired and routed top
(``5_3_eco.odb``) through a second ECO round, ``5_3_eco`` to ``5_4_eco``, with the settings of
``flow/sbr_top/eco2.tcl``. The partition is run 36's and was not built again.

Cause and change
----------------

Electrical repair. The first round's ``repair_design`` judged routed nets by its own wire estimate (``EST-0027 no
estimated parasitics. Using wire load models``) and found 46 nets, while the extracted wires leave 31 nets over
the limit at SS. Sized one cell at a time on the extracted wires of the final top, no drive of its family brings
the worst nets under 320 ps: ``place6540`` (17 loads) reads 667 ps at best, ``place6356`` (25 loads) 674 ps, and
single-load nets driven by a BUFx16f still read 316 to 405 ps. The wires themselves are too long, so a size
alone cannot mend them. The round now sizes each driver of a pin over the limit on its extracted wires to
290 ps where some size reaches it (``flow/lib/eco_sizing.tcl``), and splits every other net: its loads go in
groups of at most four, each behind a BUFx4f at the group's centre, and a net of one load gets one buffer
halfway (``ECO_ELECTRICAL extracted``).

Flat hold. ``scripts/flat_hold_endpoints.py`` runs the flat timing sessions of ``check_flat_timing.py`` and lists
the top's own endpoints under 2 ps of hold (func and shift, FF and TT; 185 endpoints, all at FF). It wrote
``flow/sbr_top/eco2_flat_hold.tcl`` from run 38's final netlists and sign-off parasitics, and each of those
endpoints gets one delay cell.

Hold after the repairs. Split nets bring their far loads' data earlier. In a trial on the final top, splitting
left four ``u_resampler.queue_entry`` endpoints at -17.9 ps at FF. The round times hold again after the repairs
and adds delay cells to every endpoint under the margin (``ECO_HOLD_AGAIN``).

The ECO stage reads its input and writes its output by name (``ECO_INPUT``, ``ECO_OUTPUT``), a block with an
``eco2.tcl`` gets the second round in ``flow/eco.mk``, and the final stage reads the last round's database.

Held routing
------------

The first attempt held every routed wire and routed again only the changed nets and the nets whose wires on M1
to M3 pass within 0.5 um of a changed cell (``ECO_ROUTE held``, ``ECO_RIPUP_UM 0.5``), with margins of 4 ps for
hold and 0 for setup::

    flow: eco: 164 endpoints under the hold margin after the repairs
    flow: eco: 411 cells added, 9 resized, 0 removed, 749 nets to route again
    flow: eco: wires of 6574 more nets within 0.5 um of a changed cell removed, their guides kept

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
   * - Markers
     - 26,751
     - 12,796
     - 12,107
   * - Time (12 threads)
     - about 12 min
     - about 10 min
     - about 8 min

The markers fell by 5% in the third pass, so the run was stopped: as in run 36, the held wires are fixed metal
that the router cannot move out of the way of the new cells. The round routes every signal net again on its kept
guides (``ECO_ROUTE all``), as the first round does since run 38.

Full reroute
------------

Since every wire moves in a full reroute (the first round's delay cells, planned to 5 ps, ended 4.8 ps short at
FF in run 38), the round repairs to margins on the views' timing. With 10 ps for hold, 2,999 endpoints were under
the margin after the repairs and the round added 3,314 cells; that trial was stopped before routing. With 7 ps for
hold and 15 ps for setup (``flow/sbr_top/eco2.tcl``)::

    flow: eco: 1220 endpoints under the hold margin after the repairs
    flow: eco: 1488 cells added, 14 resized, 0 removed, 2849 nets to route again
    flow: eco: wires of all 64324 routed nets removed, their guides kept

The setup repair found 9 endpoints under 15 ps, resized 6 cells and swapped the pins of one, and could not buffer
the nets of three memory input registers that feed the scan lockup latches (RSZ-0075), whose 0 ps is the latches'
time borrowing. The round's checks and repair were run in their own build folder by the steps of the make
recipe, at 12 threads.

Not run
-------

The full reroute (12 threads, 23.5 GB at its peak) met 35,635, 8,235, 7,076 and 1,732 markers after its passes 0
to 3, the first in 24 minutes and the fourth about two hours after the start. The machine that ran it was shut
down during its fifth pass, which ended the run and removed its build folder, so the round has no result: no
final stage, GDS, sign-off run or project script ran on it. Its settings stay in the tree outside the build
(``eco/top_round2/``) and run at ``11f87ac``, where they are ``flow/sbr_top/eco2.tcl`` and its list; the list
of flat-timing endpoints belongs to run 38's layout and does not carry to another. Run 40 builds both levels
again (``40-top-margins.rst``).
