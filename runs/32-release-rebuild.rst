Release 1.0 rebuilt as the ECO's start
======================================

ECO 1 starts from the released top's final database, which no checkout keeps, so release 1.0 was built again
from an empty build folder at ``3eb5bbb`` with ``make signoff SIGNOFF_CLEAN=0 THREADS=14 sbr_link_THREADS=14``,
beside the ECO's development on the same machine. The build repeats the run of record step for step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of record (``29-run-of-record.rst``)
     - Rebuild
   * - Partition, markers after the first two routing passes
     - 7,152, 785
     - 7,152, 785
   * - Top, markers after each routing pass
     - 19,707, 2,211, 1,363, 23, 0
     - 19,707, 2,211, 1,363, 23, 0
   * - Top, wire length
     - 390,808 um
     - 390,808 um
   * - Top, ECO stage
     - 8 scan input cells, 16 nets routed again
     - 8 scan input cells, 16 nets routed again

Sign-off on the rebuilt databases gave the run of record's verdicts again::

    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's scripts and the hand-off that follow in ``make signoff`` had not finished when this was written.

The machine was shared with simulations and searches, so the times were longer than the run of record's:
partition detailed routing about 1 h 35 min and the top's about 3 h 10 min at 14 threads, against 29 min and
1 h 1 min. The top's final database was written at the seventh hour of the working session, too late for the ECO
to be carried into it and signed off in that session.

The ECO's scripts (``flow/eco1.mk``, ``flow/lib/functional_eco.tcl``, ``scripts/eco_cones.py``) ran from end to end
on the rebuilt partition with a small test change (62 cells added, 55 removed, none moved, 106 nets routed with no
marker, nothing failing in either mode at SS, TT or FF). On the rebuilt top's global-route database the real patch
of the single-cycle crossbar planned 6,393 cells added and 3,370 removed (752 of 27,495 endpoints changed, every
other endpoint proved equal by ABC), and legalized them with all 53,888 old cells locked, with no failure and at
most 47.3 um of displacement. Routing of that patch on the final database was not completed.
