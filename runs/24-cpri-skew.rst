cpri_clk skew at the top's clock tree
=====================================

The routed top of ``21-run-of-record.rst`` fails ``scripts/check_clock_tree.py`` on ``cpri_clk``. The skew at SS in
function mode is 98.1 ps against the 80 ps limit, from ``u_framer3.g_memory[0].read_address_q[5]`` at 221.6 ps to
the read clock pin of ``u_ram2b`` at 319.8 ps. The ``cpri_clk`` registers alone spread over 62.6 ps in the flow's
final report, against 42.7 ps in ``11-top-slvt-route.rst``. This run finds the cause in the top's clock tree
stage, changes ``flow/sbr_top/clock.tcl`` (commit ``1d005d0``) and builds the tree again on the placed top of the
run of record.

Cause
-----

The tree builder clusters the ungated registers of each clock and puts a leaf buffer ahead of every cluster but a
cluster of one. That register is wired straight to the last branch net of the tree, beside its neighbours' leaf
buffers, and is reached a stage early. The run of record's log shows it as one leaf buffer short of the cluster
count, and as a path depth of 4 to 5::

    [INFO CTS-0019]  Total number of sinks after clustering: 188.
    [INFO CTS-0098] Clock net "cpri_clock_regs"
    [INFO CTS-0100]  Leaf buffers 187
    [INFO CTS-0102]  Path depth 4 - 5

In ``cpri_clk`` the lone register is ``u_framer3.g_memory[0].read_address_q[5]``, placed 16.5 um from the nearest
other ungated ``cpri_clk`` register. It is reached at 222.0 ps at SS, a stage ahead of the other ungated registers
(243.1 ps and later) and 10.2 ps ahead of the earliest register behind a gate. In ``core_clk`` the same happens to
``u_xbar.write_upper_q[6]``, at 245.4 ps against 266.2 ps. These figures are the flow's estimated wires on the run
of record's tree database (``4_1_cts.odb``).

The memories' clock pins are the other end. Each memory's clock gate hangs on the register leaf nearest to it, so
the memory is clocked a gate delay after that leaf's registers. At SS the read gates' clock pins are reached at
244.5 to 261.8 ps and the ``rclk`` pins at 299.8 to 318.1 ps, 55 to 56 ps later. The leaf buffer ahead of each
gate takes 27 to 33 ps, and the gate, ICGx4 in LVT, was the one LVT cell on the memory's clock path.

The rest of the spread is the tree builder's own balance. The framers' entry registers behind their gates are
reached at 232 to 260 ps and the ungated registers at 243 to 262 ps. The memories' negative-edge read registers
(``read_enable_fall``, ``read_address_fall``) are counted on their falling edge in the flow's report and stand
at up to 285.5 ps.

Fix
---

Two changes follow from this, both in the top's clock script after the tree builder has run.

* A register on a net that also drives tree buffers gets a BUFx4 SLVT leaf buffer of its own, placed at the
  register. The flow found one such register in each tree (``register_leaf`` buffers in the log).
* Each memory's clock gate hangs on the net ahead of its nearest register leaf, so the gate takes the place of a
  leaf buffer, and the gate is the SLVT ICGx4.

Two trials were run. The first had the leaf buffer and the gates one level up in LVT. The read clock of ``u_ram2b``
was still the clock's latest sink, at 291.2 ps at SS in the flow's report, and the clock tree check's estimate read
83.1 ps. The second added the SLVT gate, which is 10 ps faster at SS, and is the committed flow.

The clock tree stage ran from the run of record's ``3_place.odb`` at one thread, in a scratch build folder, with
the environment of ``make BLOCK=sbr_top THREADS=1 sbr_link_THREADS=8 cts`` and its two command lines::

    openroad -no_init -no_splash -threads 1 -exit flow/lib/cts.tcl
    openroad -no_init -no_splash -threads 1 -exit flow/lib/shift.tcl

The checkout's resampler RTL (``c1e5eaa``) differs from the run of record's, so make would have synthesized the
top again. The tree half of ``cts.tcl`` was first run at one thread on the unchanged flow, and its
``4_cts_tree_clocks.txt`` and ``4_cts_tree_hold.txt`` equalled the run of record's at 14 threads. The stage took
20 minutes for the function mode and 5 for the shift mode.

Results
-------

The flow's report after both modes' repair (``4_cts_clocks.txt``, SS, TT and FF in one session, times from the
clock port midway between early and late), against the run of record's:

.. list-table:: Clock tree stage, run of record and this run (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``21-run-of-record.rst``
     - ``1d005d0``
   * - ``cpri_clk`` registers at SS, min / mean / max (skew)
     - 221.6 / 246.4 / 285.5 (63.9)
     - 231.3 / 246.6 / 285.5 (54.2)
   * - ``cpri_clk`` registers at TT
     - 169.7 / 186.7 / 212.1 (42.4)
     - 172.9 / 186.9 / 212.1 (39.2)
   * - ``cpri_clk`` registers at FF
     - 140.9 / 154.0 / 172.8 (31.9)
     - 140.9 / 154.2 / 173.0 (32.0)
   * - Memory ``rclk`` pins at SS, TT, FF
     - 299.3 to 317.6, 223.4 to 240.3, 181.6 to 197.6
     - 266.3 to 280.0, 200.3 to 213.9, 163.8 to 177.6
   * - ``core_clk`` registers at SS, min / mean / max (skew)
     - 245.0 / 280.8 / 311.2 (66.2)
     - 265.6 / 281.0 / 324.9 (59.3)
   * - ``core_clk`` registers at TT
     - 185.7 / 213.0 / 232.5 (46.8)
     - 201.5 / 213.1 / 247.4 (45.9)
   * - ``core_clk`` registers at FF
     - 153.5 / 176.0 / 190.6 (37.1)
     - 166.0 / 176.1 / 205.8 (39.8)
   * - Memory ``wclk`` pins at SS, TT, FF
     - 327.6 to 353.3, 245.3 to 265.9, 200.3 to 217.9
     - 294.9 to 321.3, 222.4 to 246.5, 182.7 to 206.2
   * - Setup at SS, ``core_clk`` / ``cpri_clk``
     - 0.0 (lockup latches borrow) / +1,012.9
     - 0.0 (lockup latches borrow) / +996.3
   * - Hold at SS, TT, FF, worst of ``core_clk`` and ``cpri_clk``
     - +15.7, +5.6, -0.2 (one ``core_clk`` endpoint)
     - +15.7, +5.6, -0.2 (the same endpoint)
   * - Hold in shift mode at SS, TT, FF
     - +16.3, +9.9, +4.9
     - +17.4, +9.9, +4.9
   * - Hold buffers, standard cells, cell area (um2)
     - 3,893, 53,987, 9,166.4
     - 3,902, 54,001, 9,167.1

The largest clock-pin slew at TT is unchanged at 55.4 ps (``u_link3/jlink_clk``), and the memories' clock pins
fell from 40.6 to 42.6 ps to 36.5 to 38.9 ps.

``scripts/check_clock_tree.py`` needs the routed netlists and sign-off's parasitics. It also times placed
databases with estimated wires, and was run that way on each ``4_cts.odb`` with the partition's final database,
with its tool sessions held to one thread::

    python3 scripts/check_clock_tree.py --odb TOP/4_cts.odb build/sbr_link/6_final.odb

It estimates clock wires at the kit's 51 ohm/um rather than the flow's M5 value, so its figures stand above the
flow's. On the run of record it read 110.5 ps on this database, where the routed top read 98.1 ps.

.. list-table:: Clock tree check at SS in function mode, estimated wires (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (limit)
     - ``21-run-of-record.rst``
     - First trial
     - ``1d005d0``
   * - ``cpri_clk`` skew in the top (80)
     - 110.5, miss
     - 83.1, miss
     - 70.1
   * - Earliest and latest ``cpri_clk`` sink
     - 232.1, 342.6 (``u_ram2b`` ``rclk``)
     - 235.7, 318.9 (``u_ram2b`` ``rclk``)
     - 235.7, 305.9 (``u_ram2b`` ``rclk``)
   * - ``core_clk`` skew in the top (80)
     - 68.7
     - 64.0
     - 64.7
   * - Insertion delay to the top's registers (350)
     - 342.6 (``cpri_clk``)
     - 339.0 (``core_clk``)
     - 339.7 (``core_clk``)

With the change, the check passes on the tree stage's database::

    ok   skew cpri_clk in top over 5364 sinks (u_framer1.g_memory[0].g_entry[1].entry_q[34]$_DFF_P_/CLK to u_ram2b.u_macro/rclk): 70.1 ps (limit 80)
    ok   insertion delay to top registers (core_clk, u_ram0a.write_mask_fall[31]$_DFF_N_/CLK): 339.7 ps (limit 350)
    PASS clock tree (estimate): skew and insertion delay within their limits

The earliest ``cpri_clk`` register is now a framer entry register behind its gate, and the memory pins are
reached within the registers' range in the flow's report.

Weaknesses and what was not run
-------------------------------

Four memory write gates now hang on one ``core_clk`` branch net, whose wire to them slows its leaves by up to
10 ps at SS. The negative-edge write-mask registers of ``u_ram0a`` on one of those leaves became the latest
``core_clk`` sinks. They are reached at 324.9 ps at SS in the flow's report, where the latest sink was at 311.2 ps
before, and at 339.7 ps in the check's estimate, 10.3 ps under the insertion limit. The ``core_clk`` skew at FF
rose from 37.1 to 39.8 ps. The hold miss of 0.2 ps at FF after the tree stage is the run of record's own, which
its later stages repaired.

Global routing, detailed routing, the final stage, sign-off extraction and sign-off were not run on the new tree,
so the routed clock tree check, the flat timing check and the hold checks on the routed top have not judged it.
The top's ``6_final_clocks.txt`` is therefore still that of the run of record. The two trials were not routed.
