Top with SLVT trees, routed, from make signoff
==============================================

``sbr_top`` on the current flow (SLVT clock trees from ``17aa948``, buffered clock-mux selects from ``3423520``)
built to GDS and judged inside one ``make signoff`` run. The stages up to global routing ran at commit
``3423520`` (``make BLOCK=sbr_top THREADS=12 sbr_link_THREADS=8 grt``, ``07-top-clock-vt.rst``). The run::

    make signoff SIGNOFF_CLEAN=0 THREADS=12 sbr_link_THREADS=8

started at commit ``736be65`` and went on at ``3e85b9b``, ``aec44ae`` and ``10d07a6`` (the checkout was moved forward
between steps; those commits change documents, the project's check scripts and ``signoff/``, and no flow,
constraint or RTL file). Every stage's stamp held up to global routing, so the run resumed at detailed routing.
The partition's databases are those of ``make signoff THREADS=8`` at ``2fe9b87`` (``04-link-route.rst``),
kept because their stamps held.

Detailed routing
----------------

Clean after seven iterations and 5 hours 4 minutes at 12 threads (49.7 hours of CPU time), with 386,344 um of
wire and 620,083 vias:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time (h:min)
   * - 0
     - 19,204
     - 0:58
   * - 1
     - 2,443
     - 1:41
   * - 2
     - 1,569
     - 1:01
   * - 3
     - 47
     - 0:37
   * - 4 (guides tiles)
     - 3
     - 0:11
   * - 5 (guides tiles)
     - 3
     - 0:03
   * - 6 (stubborn tiles)
     - 0
     - 0:32

As in ``09-top-route.rst``, most markers of the first pass were end-of-line keep-out (5,049) and recheck
(3,675) markers on M2. The three that stayed after iteration 4 were metal spacing on M3 and M4 and a recheck
on M2; the stubborn-tiles pass that cleared them took 5.7 hours of CPU time.

Final database
--------------

The flow's report on the extracted wires (``6_final``), SS, TT and FF loaded in one session:

.. list-table::
   :header-rows: 1

   * - Figure (flow, 6_final)
     - SS
     - TT
     - FF
   * - ``core_clk`` setup (ps)
     - 0.0 (four lockup latches borrow)
     - -
     - -
   * - ``cpri_clk`` setup (ps)
     - +997.7
     - -
     - -
   * - Hold, worst of ``core_clk`` and ``cpri_clk`` (ps)
     - +14.1
     - +8.2
     - +0.9
   * - ``core_clk`` registers, mean / max insertion (ps)
     - 265.8 / 299.9
     - 202.2 / 224.9
     - 167.8 / 185.4
   * - ``core_clk`` skew, registers / with the partitions (ps)
     - 55.8 / 55.8
     - 39.1 / 40.4
     - 31.3 / 35.0
   * - ``cpri_clk`` registers, max insertion / skew (ps)
     - 281.5 / 42.7
     - 210.0 / 28.6
     - 175.7 / 26.4

The memories' ``rclk`` pins are reached at 308.8 ps at most at SS (355.9 ps in the same report with the LVT
trees). 52,860 cells of 9,072.6 um2 (61.3% of the free core area), 3,910 hold buffers (2.51% of the cell
area), SLVT 5.3% of the cells. The GDS holds 114 cells, the partitions' layouts and empty memory cells among
them.

Against the LVT top of ``09-top-route.rst``: the ``core_clk`` registers' maximum insertion fell from 364.3 to
299.9 ps at SS, the ``cpri_clk`` registers' skew from 67.3 to 42.7 ps (same report, SS), and hold buffers
from 5,063 to 3,910.

.. image:: images/sbr_top_final_slvt.png
