ECO patches
===========

The released sources stay as they are, so that ``make signoff`` still rebuilds release 1.0. Each change
of a functional ECO to the RTL, the testbench or ``design.json`` is a patch for ``patch -p1`` from the
project's root, in ``eco/eco1/`` for the first ECO.

``make eco1-src`` copies ``rtl/``, ``tb/``, ``design.json`` and ``tests/*.sv`` to ``build/eco1/src/`` and
applies ``eco/eco1/*.patch`` in name order, so number the files (``01-xbar-stall.patch``). A patch must
apply without fuzz. The copy's ``design.json`` names the copy's files, and the partition's own RTL keeps
its released paths, since the partition does not change: a patch that changes one of its files fails.
A new data file for the testbench is added to ``tests/cases/`` as a plain file, because the testbench
reads it from the project's root. The copy is made again whenever a source or a patch changes.

``make eco1-synth`` synthesizes the copy with the top's settings into ``build/sbr_top_eco1/1_synth.v``,
and ``make eco1`` brings the change into the released top's database. The ECO's sign-off configuration
is ``signoff/sbr_top_eco1.toml``.
