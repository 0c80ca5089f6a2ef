Release build of e96e4cb
========================

One ``make signoff THREADS=14 sbr_link_THREADS=8`` in a clean checkout of commit ``e96e4cb``, with ``build/``
a link to an empty folder. No stage came from another checkout or an earlier build: the checkout stayed at
``e96e4cb`` from the first stage to the last, and later commits went to other checkouts. The partition was
built at 8 threads, the count of its signed-off databases, and the top at 14. Beside the partition's routing ran
``signoff run --release`` on the previous build (``25-release-build.rst``) and a CI rehearsal, on the cores that
the partition left free.

``e96e4cb`` differs from the previous build's design inputs in two ways: the top's clock tree stage of
``1d005d0`` (``24-cpri-skew.rst``), and the fixed-delay fault count of ``sbr_resampler``
(``26-fixed-delay-faults.rst``). The partition's inputs are those of ``1bdc698``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis to global routing
     - 16 min
     - 15,531 cells; 5,884 scan flops in two chains of 5,578 and 306
   * - Detailed routing
     - 2 h 16 min
     - 0 markers; 114,086 um of wire
   * - ECO
     - 3 min
     - nothing fails in either mode at SS, TT or FF; ``5_3_eco.odb`` is a copy of ``5_route.odb``
   * - Final and GDS
     - 2 min
     - setup +126.5 ps at SS, hold +2.8 ps at FF

Its netlist, DEF, database, LEF and SS, TT and FF Liberty are byte for byte those of the run of record
(``21-run-of-record.rst``) and of the previous build; only the GDS and SPEF differ, in their headers' dates.
Its sign-off, alongside the top's build on 3 cores::

    PASS  mutants      2 of 2 items passed, 1869 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Result
   * - Synthesis to placement
     - 9 min
     - 48,290 cells from synthesis (48,282 in the previous build)
   * - Clock trees and shift-mode hold
     - 16 min
     - hold +3.1 ps at FF; ``cpri_clk`` registers 232.2 to 285.3 ps at SS in the flow's estimate
   * - Global routing
     - 5 min
     - no overflow; setup 0.0 ps at the lockup latches, ``cpri_clk`` +985.2 ps at SS; hold +4.8 ps at FF;
       hold buffers 2.48% of cell area
   * - Detailed routing
     - about 3 h 40 min
     - 19,464, 2,191, 1,611, 63, 8 and 8 markers after its first six passes (the previous build: 19,398, 2,110,
       1,716, 23, 0), and no marker after the stubborn-tile pass

How it ended
------------

The top's detailed routing ended with no router marker, and its ECO stage had started when the machine was
shut down. The build folder did not survive, so the top's ECO, final stage, GDS, sign-off, the project's scripts,
the hand-off and ``signoff run --release`` never ran on this build, and its logs are lost; the routing time and
markers above are those printed while it ran. Nothing of the top of this build is signed off. The build was
made again from an empty build folder in ``28-release.rst``.
