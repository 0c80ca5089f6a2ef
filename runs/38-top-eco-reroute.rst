Top ECO with a full reroute, final stage and sign-off
=====================================================

Run 36 left the top routed with no router marker, but its ECO stage had no result: the repair went through, and
the routing of its 1,110 touched nets, with every other net held as special wiring, met 10,878 markers after its
first pass and 8,632 at 70% of the second. This run takes the same routed database (``5_route.odb`` of run 36,
flow of ``500079d``) through the ECO stage again at commit ``c499a39``, whose only change is how the top's ECO
routes. The partition is run 36's and was not built again.

Cause and change
----------------

The held nets' wires are fixed metal to the router, so it cannot move them out of the way of 757 new cells and
their nets, and the markers did not fall. The top's ECO now routes every signal net again on the guides that
it keeps (``ECO_ROUTE all`` in ``flow/sbr_top/eco.tcl``). The partition's stage keeps the held mode, and with
nothing to repair it still copies its routed database.

The repair was the same as in run 36, since the database, the scripts ahead of routing and the thread count (12)
were the same::

    flow: eco: 757 cells added, 5 resized, 0 removed, 1110 nets to route again
    flow: eco: wires of all 64167 routed nets removed, their guides kept

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Markers
     - 33,244
     - 6,405
     - 5,439
     - 541
     - 275
     - 175
     - 114
     - 78
     - 78
     - 1
     - 1
     - 0

The route took 3 h 19 min on 12 threads (26 h 35 min of CPU time, 27.3 GB at its peak), against 2 h 30 min for
the first route of run 36. From pass 3 on, the markers sat in two spots, about 116 around (165, 37) among the
ECO's delay cells and about 59 around (175, 115) on clock nets of the resampler ring entries
(``5_3_eco_drc.rpt-5.rpt``). The ECO stage took 3 h 26 min in all, and the final stage and GDS another 5 min.

.. image:: images/sbr_top_final_38.png

ECO checks
----------

Timed on the extracted top before and after the ECO (``5_3_eco_before_func.txt``, ``5_3_eco_after_func.txt``,
worst slack and failing endpoints)::

                              before              after
    SS  core_clk setup     -40.3 ps (6)        -43.9 ps (6)
    FF  core_clk hold      -41.4 ps (295)       -4.8 ps (18)
    FF  scan_clk hold      -21.3 ps (32)        +2.5 ps
    slew, capacitance and fanout violators   264    121

The setup repair reported three endpoints, resized seven cells and split one net's loads, and could not buffer
the register that starts the worst path::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_cfg.index_q\[0\]$_DFFE_PP_/QN

The electrical repair, on global-route estimates, found 46 nets and buffered 23 of them. The worst pins that
remain are loads of placement buffers with 17 to 25 loads spread over about 35 um, which the estimates put under
the limit::

    Net net6539, driver place6540/Y (BUFx3_ASAP7_75t_L), 17 loads
     Wire capacitance: 63.9-63.9
    _55491_/B2                            320.00  787.17 -467.17 (VIOLATED)

The hold cells were planned on the wires before the ECO, to a margin of 5 ps. The full reroute changed every wire,
the clock nets too, and 18 endpoints of the resampler ring entries ended 4.8 ps short at FF.

The after-check lists 3 setup and 18 hold endpoints below zero in func, and none in shift, where it times
``scan_clk`` alone. The final stage's own hold report reads -16.2 ps at FF (52 endpoints), because it reads the
constraints before the parasitics, which moves the port budgets' reference pins.

Sign-off of the top
-------------------

``signoff run signoff/sbr_top.toml --record --out build/signoff/sbr_top -j 12`` at ``c499a39``, which holds the
testbench of ``0028e05`` (15 min)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 121 pins over; worst _55491_/B2 0.7872 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.043856 ns (at least 0), u_link2/sts_crc_count0[5] to
                 u_cfg.read_link_count[5]$_DFF_P_/D; 3 of 27607 endpoints miss
            fail hold/func/FF: -0.004846 ns (at least 0), u_resampler.input_data[31]$_DFF_P_/QN to
                 u_resampler.g_ring[0].g_entry[15].data[31]$_DFF_P_/D; 18 of 27539 endpoints miss
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL sbr_top (not signed off): 28 passed; failed: slack, electrical

The other figures: 65,268 cells, 8,527 hold buffers (4.81% of the cell area), free utilization 69.9%, 589,200 um
of wire, 67.68 mW at TT on test=workload, static drop 0.94% (VDD) and 0.97% (VSS), bench 21 of 21, and the
mutant draw passes. With every failing item listed in ``signoff/pending``, the verdict would read SIGNOFF OPEN,
which is not a sign-off.

The partition's sign-off run on run 36's final database, with the same testbench, gave SIGNOFF PASS with 28
checks again (22 min on 3 cores, alongside the top's ECO).

Project scripts
---------------

Run one by one on the final databases of both levels (``6_final.odb`` of run 36's partition and of this top), in
the order of ``make signoff``, at ``567ea28``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_clock_tree.py``
     - FAIL: core_clk skew 130.5 ps in the top (limit 80) and across the hierarchy (limit 100), insertion delay
       527.4 ps to top registers (limit 350); 463.5 ps to partition registers (limit 600) passes
   * - ``check_flat_timing.py``
     - FAIL: setup -32.7 ps at SS (``u_cfg.read_link_count[5]``), hold -10.5 ps at FF in func
       (``u_xbar.g_link[2].frame_data[62]``) and -1.7 ps at FF in shift (``u_cfg.g_entry[23].route_q[5]`` at SI)
   * - ``check_floorplan.py``
     - partition PASS (64.3%); top FAIL on utilization only, 63.1% of the free core area against 56 +- 3
   * - ``check_hold_buffers.py``
     - PASS
   * - ``check_hold_tt.py``
     - PASS, no negative hold slack at TT in either mode
   * - ``check_scan_shift.py``
     - PASS, 4 chains of the top and 2 of each partition shift their 256-bit pattern out
   * - ``check_vt_share.py``
     - PASS, 4.4% SLVT in the top and 2.0% in all
   * - ``check_xprop.py``
     - FAIL at ``567ea28``: Icarus does not compile the sources (below); PASS after the two fixes below

The four-state run has not compiled since the split crossbar and the memory model's margin checks came into the
sources, and no run before this one noticed, since CI does not run it. Icarus refused two constructs::

    rtl/macro/fakeregfile_128x64.sv:76: syntax error
    rtl/sbr_xbar.sv:283: error: A reference to a net or variable (`l') is not allowed in a constant expression.

The memory model now writes its margin package's variables through an import, which Icarus accepts. The crossbar
keeps its per-link request, pick, grant, data and index signals in unpacked arrays over the links, which Icarus
indexes with two loop variables. Synthesized again, the top gives a netlist byte for byte equal to the one that
was laid out (``cmp`` of the two ``1_synth.v``), so the layout stands for the new sources. With both fixes the
four-state run passes: every control output is known at every sampled edge after its reset, and
``pkt_out_data`` and the CPRI data bits are unknown only before the first packet and where no memory was written.
The bench, coverage, mutant, equivalence, RTL proof and crossing checks of sign-off were run again on the new
sources (``signoff run --only design,bench,coverage,mutants,equiv,rtl,crossings``)::

    PASS  bench        21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): rtl/sbr_frame_fifo.sv:113: u_link3.u_fifo.output_valid stuck at 1
            note: survivor 96 (control): rtl/sbr_frame_fifo.sv:113: '!output_valid' stuck at 0

``make handoff THREADS=2`` wrote the views and reports of both levels. The top's hold reports give -4.8 ps at FF
in both modes, 18 endpoints, as sign-off does, and the hold buffers take 3.92% (func) and 0.89% (shift) of the
cell area.

Not run
-------

``make signoff`` was not run as one command. Its steps were run by hand on the databases of runs 36 and 38. No
second ECO round was run for the misses above, since each full reroute of the top takes over three hours.
