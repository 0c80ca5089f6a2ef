Release 1.1: ECO 1 re-scoped to the resampler's destination
===========================================================

The split crossbar cannot be carried by an ECO on the released floorplan (``34-eco1-route.rst``), so ECO 1 now
carries only what fits: the resampler's output destination (design review R21) and the testbench's new runs and
margins. The crossbar fix moved from ``eco/eco1/`` to ``eco/xbar/``, which ``make xbar-src`` applies after ECO 1's
patches as the RTL of a new implementation of the top. The patches were renamed in the move:

.. list-table::
   :header-rows: 1

   * - Earlier name (runs 31 to 34)
     - Now
   * - ``eco/eco1/01-resampler-destination.patch``
     - ``eco/eco1/01-resampler-destination.patch``
   * - ``eco/eco1/02-xbar-requests.patch``
     - ``eco/xbar/01-xbar-requests.patch``
   * - ``eco/eco1/03-bench.patch``
     - ``eco/eco1/02-bench.patch``
   * - ``eco/eco1/04-stall-run.patch``
     - ``eco/eco1/03-stall-run.patch``
   * - ``eco/eco1/05-xbar-picked-route.patch``
     - ``eco/xbar/02-xbar-picked-route.patch``
   * - ``eco/eco1/06-resample-every-stream.patch``
     - ``eco/eco1/04-resample-every-stream.patch``
   * - ``eco/eco1/07-route-move.patch``
     - ``eco/eco1/05-route-move.patch``
   * - (new)
     - ``eco/eco1/06-fifo-load.patch``

Functional checks
-----------------

On release 1.1's sources (``make eco1-src`` at ``ad3e5ad``, and again in CI at ``7125c57``), ``signoff run signoff/sbr_top_eco1.toml --only
lock,design,bench,coverage,mutants,faults`` passes every bench run but test=stall, which fails as the model of
``30-stall-bound.rst`` predicts for the released crossbar::

    OPEN  bench        20 of 21 items passed
            fail run/test=stall: %Error: sbr_sample_ram.sv:96: Assertion failed in sbr_tb.dut.u_ram0a:
            sample RAM slot collision at word 51
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=stall of sbr_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL: 29 errors in stall, after: [  4079.448 ns] ERROR port 0 carrier 1: frame 483 ...
    PASS  faults       2 of 2 items passed

The collision stops the run at 3,539 ns. Coverage and the mutant draw need every run to pass, so they do not run
on release 1.1, and the three items stand in ``signoff/pending``. The run stays in the bench. On a copy of the
design file without test=stall (not committed, at ``138c5d7``) the same checks give 99.654% of lines, 98.326% of branches, and a
draw of 30 of 30 and 20 of 20 control mutants. Before ``06-fifo-load.patch`` the draw was 29 of 30 and 19 of 20,
with survivors 9 and 96 (frame FIFO load, design review R26). The patch ends test=delays with three route maps held
from a link reset, which catch survivor 9 by a write 0.23 ns ahead of its read (1.291 ns is required; the design
leaves 7.48 ns) and survivor 96 by wrong samples on port 2 carrier 4 from 23.2 us, with 28 frames dropped a link.

Both planted faults are caught: survivor 27's fixed-order arbiter on the released crossbar by test=delays, through
the write lead at the memory pins, and release 1.0's resampler destination by test=resampler_grid.

The split crossbar (``signoff/sbr_top_xbar.toml``, same options) passes the bench (21 of 21), coverage and both
of its faults (the released serializer, caught by test=stall, and the select without the picked route, caught by
test=resampler_grid). Its draw at ``c65a996`` caught 27 of 30 with one more proved equivalent and 19 of 20
control, with survivors 9, 27, 29 and 96. In CI at ``7125c57``, with ``06-fifo-load.patch``, it caught 28 of 30
with one proved equivalent and 19 of 20, with survivors 9, 29 and 96: the split crossbar carries no lateness
from one frame pair to the next, so the frame FIFO load mutants are expected to change no write there (R26), and
29 is release 1.0's fixed-order arbiter, equivalent on that crossbar (R25). The same CI run (``make ci``, 17 min
20 s) repeated ECO 1's bench, coverage and mutant items as above.

Release 1.0 built again
-----------------------

``make signoff THREADS=14`` at ``42bd872``, from an empty build folder, rebuilt both levels with the run of
record's figures and verdicts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of record (``29-run-of-record.rst``)
     - ``42bd872``
   * - Partition, markers after each routing pass
     - 7,152, 785, 479, 24, 4, 4, 0
     - 7,152, 785, 479, 24, 4, 4, 0
   * - Top, markers after each routing pass
     - 19,707, 2,211, 1,363, 23, 0
     - 19,707, 2,211, 1,363, 23, 0
   * - Top, wire length
     - 390,808 um
     - 390,808 um
   * - Top, ECO stage
     - 8 scan input cells
     - 8 scan input cells

::

    SIGNOFF PASS sbr_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS clock tree: skew and insertion delay within their limits
    PASS flat timing: no negative slack in func, shift at SS, TT, FF
    PASS hold buffers: at most 8% of standard-cell area at every level, in each mode and in all
    PASS hold at TT: no negative hold slack in func, shift
    PASS scan shift: every chain shifts its pattern out after its length
    PASS vt share: at most 35% SLVT at every level and in all
    PASS xprop: every control output known at every sampled edge after its reset

The floorplan check passed at both levels and the hand-off of both levels was written (top hold-buffer share
2.17% func, 0.21% shift). Partition detailed routing took 38 min at 14 threads. The run was stopped when it
reached ECO 1's steps, which at ``42bd872`` still carried the split crossbar.

The patch on the released top
-----------------------------

``make eco1 THREADS=14`` ran on the top's ``6_final.odb`` of the rebuild above, with ECO 1's sources at
``138c5d7``. Synthesis gives 48,457 cells (48,278 in release 1.0). The plan and legalization fit the released
floorplan with room to spare::

    eco_cones: 27927 endpoints: 140 differ in simulation, 27787 agree
    eco_cones: 27787 equal endpoints proved, 0 not proved and taken as changed
    eco_cones: plan: 175 cells added (60 registers and clock gates), 43 removed (43 swept), 45 pins connected again
    total displacement        563.4 u
    max displacement           12.4 u
    original HPWL          323696.2 u
    legalized HPWL         324881.3 u
    flow: eco: 175 cells added, 43 removed, 0 moved, 290 nets to route

Every added register belongs to the resampler (``issue_port``, ``issue_carrier``, ``look_port``,
``look_carrier`` and the ``stage_carrier`` pipeline). Framer 3 is not rebuilt this time. Global routing of the
290 touched nets found 2,207 clock nets, now that the patch step reads the constraints, and no overflow.

Detailed routing first did not converge. With every untouched net held as special wiring, the router's first
pass left 2,249 markers and its second 1,503, and the 561 M1 and about 800 M2 spacing markers did not fall
between the passes. The first run was stopped in its third pass. A second run with ``ECO1_DRT_ITERATIONS=1`` wrote the
marker report after the same two passes::

    Viol/Layer          M1     M2     V2     M3     V3     M5     M6
    CutSpcTbl            0      0      0      0      2      0      0
    EOL                  0      5      0      1      0      0      0
    Metal Spacing      561    806      0     11      0      1      2
    Recheck              1      9      0      3      0      0      0
    Short                0     62      1      2      0      0      0
    eolKeepOut           0     30      0      6      0      0      0
    [INFO DRT-0199]   Number of violations = 1503.

Of the 1,503 markers, 1,226 lie between a signal net and a supply rail (VDD or VSS). They name 551 signal nets,
and only 37 of them are among the 290 nets that the patch touched. 407 are clock nets (``clknet_*``, the framers'
``entry_clock`` leaves, ``core_clock``, the gated ``frame_clock`` and ``rs_ctrl_clock`` nets), which the patch
did not change. The top's own ECO stage holds nets the same way and ended with no marker on 16 nets in release 1.0
(``29-run-of-record.rst``), so two differences of the functional patch were tried, each with two routing passes:

.. list-table::
   :header-rows: 1

   * - Patch step
     - Markers after pass 1
     - Markers after pass 2
     - M1 / M2 spacing after the last pass
   * - untouched nets held, ``pin_access`` before global routing
     - 2,249
     - 1,503
     - 561 / 806
   * - untouched nets not held, ``pin_access`` before global routing
     - 2,116
     - stopped
     - 561 / 818
   * - untouched nets held, no ``pin_access`` call
     - 490
     - 87
     - 0 / 4

The separate ``pin_access`` call was the cause. The router then reuses the access that the call computed with
its own defaults, and those vias meet the rails. Without it the router finds pin access itself, as in the top's
ECO stage, and each pass took about half a minute. ``flow/lib/functional_eco.tcl`` no longer calls it.
With that change, ``make signoff-eco1 THREADS=14`` at ``3cb3f7e`` routed the patch in 64 passes (490, 87, 41, 13,
5, then 3 to 5 markers) and stopped with three M2 shorts, each between a new net of the patch and an untouched
net that was held::

    violation type: Short
        srcs: net:_34932_ net:eco1_net32
        bbox = (195.1690, 16.8120) - (195.1790, 16.8300) on Layer M2
    violation type: Short
        srcs: net:_28962_ net:eco1_net107
    violation type: Short
        srcs: net:_29659_ net:net5557

The router cannot move a held net, so these stay. The next step is to free the wires of the untouched nets
that a marker names and route them again with the patch's nets, as a scripted round of the patch step.

The top's ECO stage then timed the patched database, extracted, in both modes at SS, TT and FF
(``5_3_eco_before_func.txt``). Setup holds as in release 1.0 (``core_clk`` 0.0 ps at the lockup latches, +997.0
ps on ``cpri_clk``). Hold misses at 15 endpoints, worst -43.0 ps at SS on ``u_xbar.route_target[36]``'s scan
input, and the new resampler registers (``stage_port``, ``stage_carrier``) miss by up to 28.5 ps at FF, since
the patch places them without hold repair. The stage planned 44 hold buffers on those 15 endpoints.

.. image:: images/sbr_top_eco1_route_35.png

The picture (``flow/probe/eco_markers_picture.tcl`` on the first run's ``5_route.odb``, east half of the top) shows
the 115 added cells that it found by name and the 551 nets that that run's markers name, spread over the whole
logic band.

Not run
-------

The ECO's hold repair and routing round, final stage and GDS had not finished when this was written, and
``make eco1-frozen``, the goal bounds (``signoff/sbr_top_eco1.toml`` keeps none), the ECO's sign-off run, the
project's scripts on the ECO'd top, its hand-off and ``signoff run --release`` on it were not run. Nor were a
netlist simulation of release 1.1 and a new implementation of the top with the split crossbar. ``make signoff``
at this commit runs release 1.0's steps and then ECO 1's, whose patch step ends with the three shorts above.
