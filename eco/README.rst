ECO patches
===========

The released sources stay as they are, so that ``make signoff`` still rebuilds release 1.0. Each change to the
RTL, the testbench or ``design.json`` after the release is a patch for ``patch -p1`` from the project's root, kept
in a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Folder
     - Patches
     - Use
   * - ``eco/eco1/``
     - ``01-resampler-destination``: each resampled output carries the port and carrier that RS_CTRL held at
       its lookup. ``02-bench`` to ``06-fifo-load``: the testbench changes, with test=stall as the twelfth run
       (``03-stall-run``) and the cycle model's frame FIFO load maps at the end of test=delays
       (``06-fifo-load``).
     - ECO 1, which ``make eco1`` carries into the released top's database. This is release 1.1, whose
       crossbar is release 1.0's.
   * - ``eco/xbar/``
     - ``01-xbar-requests``: the split crossbar, with requests per link and target and the data select one cycle
       after the grant. ``02-xbar-picked-route``: the select reads each stream's ring and resampler channel as
       its pick read them.
     - The crossbar fix, applied after ``eco/eco1/``. It is the RTL of a new implementation of the top and is in
       no layout, because no ECO on the released floorplan can carry it (runs/34-eco1-route.rst).

``scripts/eco_sources.py`` copies ``rtl/``, ``tb/``, ``design.json`` and ``tests/*.sv`` to the folder that
``--out`` names and applies the patches that it is given. It takes the folders in the order given, and each
folder's patches in name order, so number the files of a folder (``06-name.patch``). ``make eco1-src`` applies
``eco/eco1/`` into ``build/eco1/src/``, and ``make xbar-src`` applies ``eco/eco1/`` and then ``eco/xbar/`` into
``build/xbar/src/``.

A patch must apply without fuzz. The copy's ``design.json`` names the copy's files, and the partition's own RTL
keeps its released paths, since the partition does not change, so a patch that changes one of its files fails. A
new data file for the testbench is added to ``tests/cases/`` as a plain file, because the testbench reads it from
the project's root. A copy is made again whenever a source or a patch changes.

``make eco1-synth`` synthesizes ECO 1's copy with the top's settings into ``build/sbr_top_eco1/1_synth.v``, and
``make eco1`` brings the change into the released top's database. ECO 1's sign-off configuration is
``signoff/sbr_top_eco1.toml``.

The split crossbar's sources are checked with ``signoff run signoff/sbr_top_xbar.toml --only
lock,design,bench,coverage,mutants,faults`` and with ``tests/test_xbar_model.py`` against the crossbar's cycle
model (CI target ``ci-xbar``). A full sign-off run of that configuration fails, since it has no layout.
