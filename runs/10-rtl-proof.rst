Top's proof against the RTL
===========================

Sign-off's ``rtl`` check on the first routed top (``09-top-route.rst``), its cause, and the change that makes
it pass. All runs here used signoff 1.6d with ``--only rtl`` and an output folder of their own.

First routed top
----------------

``signoff run signoff/sbr_top.toml --only drc,gatesim,rtl -j 3`` at commit ``3e85b9b`` on the databases of
``09-top-route.rst``::

    PASS  gatesim      20 of 20 items passed, 1029 s
    FAIL  rtl          3 of 6 items passed, 1784 s
            fail outputs: 57 of 299 outputs differ from the RTL: cpri3_data[1], cpri3_data[2], ...
            fail registers: 1166 of 13036 registers' next states differ from the RTL: u_cfg.direct_conflict[10], ...
            fail macros: 752 of 1772 macro inputs differ from the RTL: u_ram3b.u_macro/wdata_in[0], ...
            note: 1068 registers of the RTL have no partner: u_framer1.chain[56], ...
    PASS  drc          3 of 3 items passed, 3669 s
            note: the deck ran on 87 of the die's 435 windows; --seed draws others

The gate-level simulation of the routed netlist passes all 20 bench runs, and ``equiv`` (netlist against the
synthesized netlist) passes. The misses are between the RTL and synthesis.

Cause
-----

Synthesis recoded one register as a state machine. The synthesis log (``1_synth.log``, pass ``FSM_EXTRACT``)
shows::

    Recoding FSM `$fsm$\u_cfg.group_q$6461' from module `\sbr_top' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

``u_cfg.group_q`` (4 bits, the register group of a configuration packet) became 12 one-hot bits with no partner
in the RTL. Everything that it selects, the route and delay entries, the crossbar's addresses, the memories'
write data and the framers' outputs, then differs.

The rest are RTL registers with no partner in the netlist: synthesis merges registers with equal inputs (the
memories' write data and mask halves, the framers' load synchronizers, which sample one source), drops bits
that hold a constant or that nothing reads (low bits of the resampler's sums), and the RTL reader names some
registers by a net that aliases their output (a framer's scrambler state as ``chain``).

Trials
------

On floorplan databases, which hold the netlist with its scan flops, so that each trial takes one synthesis
(75 to 92 s) and a floorplan (20 s):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``[[retimed]]``
     - rtl
     - Registers that differ
   * - as built (``group_q`` recoded)
     - none
     - fail, 3 of 6, 762 s
     - 1,171 of 13,006
   * - no FSM recoding
     - none
     - fail, 3 of 6, 1,370 s
     - 411 of 13,070
   * - no FSM recoding
     - the RTL registers with no partner
     - **pass**, 7 of 7, 426 s
     - none; 86 of 42,904 compare points rest on 20,000 random cycles

On the routed top (``group_q`` recoded), the same ``[[retimed]]`` list still failed (975 registers differ):
the recoded register is the cause, and the list alone does not serve.

An attribute ``(* fsm_encoding = "none" *)`` on ``group_q`` gives a synthesized netlist with the same content
as the run with FSM recoding off for the whole top (the floorplan stage's input stamp did not change), and
leaves the partition's files alone. The commit that adds this record adds the attribute to ``rtl/sbr_cfg.sv``
(an RTL change after the freeze, for the reason above) and the ``[[retimed]]`` entry to
``signoff/sbr_top.toml``. The top rebuilt from commit ``aec44ae`` (SLVT trees) was synthesized before it, so its
``rtl`` check is expected to fail as above; the next build of the top takes the change.
