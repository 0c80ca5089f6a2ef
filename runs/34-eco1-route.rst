ECO 1 on the released top: the patch does not fit the released band
===================================================================

Release 1.0 was built again from an empty build folder at ``e7ac28b`` (``make final`` of both levels at 14 threads)
and repeated the run of record step for step: partition markers 7,152, 785, 479, 24, 4, 4 and 0, top markers
19,707, 2,211, 1,363, 23 and 0, and the top's ECO stage added the eight scan input cells and routed 16 nets with
no marker. The partition's sign-off run on it gave ``SIGNOFF PASS sbr_link: 28 passed``. On a lightly loaded
machine the partition's detailed routing took 34 min and the top's 67 min.

ECO 1 was then run on that top's ``6_final.odb`` with ``make eco1 THREADS=14``, with the RTL of patches 01 to 05
(the split crossbar with the picked-route select, 54,732 synthesized cells against 48,290 for release 1.0).

Plan
----

``scripts/eco_cones.py`` compared the released and the new netlist and planned the patch::

    eco_cones: 28563 endpoints: 1848 differ in simulation, 26715 agree
    eco_cones: 26715 equal endpoints proved, 0 not proved and taken as changed
    eco_cones: plan: 8540 cells added (680 registers and clock gates), 3433 removed (3135 swept), 775 pins connected again
    eco_cones: verify: 28551 of 28563 endpoints proved equal, 0 missing, 12 scan connections and 0 logic endpoints not proved

Of the 2,826 changed endpoints and added or removed registers that the report lists, 2,325 are in the crossbar
and 200 in the resampler. Synthesis
of the new RTL also merged and named framer 3's output and scrambler registers differently from release 1.0,
so 235 entries of ``u_framer3`` and the ``cpri3_data`` port register are rebuilt although the framer's RTL did
not change. The planned patch is larger than the single-cycle crossbar's of ``32-release-rebuild.rst`` (6,393
added, 3,370 removed).

Placement
---------

New cells start at the centre of their connections and are legalized with every old cell locked. With the
legalizer's default reach (500 sites, 100 rows) 513 of the 8,540 new cells found no site, since the rows around
the crossbar are full, and the run stopped (DPL-0036). With a reach of 120 um every new cell was placed and no
old cell moved, but the cells landed a median of 20.9 um and at most 47.7 um (Manhattan) from their planned
points, and the legalizer reported the design's half-perimeter wire length rising from 411,674 um to 648,179 um
(+57%). The released top's legal placement had 278,246 um.

Global routing
--------------

Global routing with the top's own layer adjustments routed 10,532 nets, the patch's touched nets (10,577 by
the patch step's count), and overflowed. The run with 50 extra iterations was stopped at the
22nd, after 36 minutes, with each iteration taking longer (from 30 s to 3.5 min). A run with 5 iterations
(``make eco1-patch ECO1_GRT_ITERATIONS=5``, 19 min in all) wrote the congestion map and the report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              127298        103838           81.57%            11 /  1 / 45137
    M3              220021        166803           75.81%             2 / 16 / 54941
    M4              241578        184323           76.30%            11 /  2 / 40479
    M5              442524        255902           57.83%             2 / 14 / 37062
    M6              356336        227723           63.91%             8 /  1 / 40187
    M7              419798        192482           45.85%             1 /  8 / 14912
    Total          1807555       1131071           62.57%            35 / 42 / 232718
    [INFO GRT-0018] Total wirelength: 764430 um

.. image:: images/sbr_top_eco1_grt_34.png

The touched nets alone asked for 764,430 um of wire, about twice the whole released top's 390,808 um, and the
overflow covers the whole logic band between the partitions and the memory columns, not a few hot spots. The
global router found no clock net, since the patch step reads no constraints, so the clock nets of the new
registers were routed as signal nets here.

Cause and verdict
-----------------

The new crossbar needs about 5,100 more cells than the one it replaces, and it sits in the band that release
1.0 filled. With every unchanged cell held where it stood, the new cells can only go to the sites left over,
tens of microns from their connections, and their nets cannot be routed in what the released wiring leaves. The
change therefore cannot be carried by an ECO on the released floorplan. A legal placement and routing of the
1.1 RTL needs the band placed again (``31-xbar-pipeline.rst`` placed it from the floorplan with +165.5 ps on the
worst crossbar path), which moves unchanged cells and is a new implementation of the top, not an ECO.

Not run: detailed routing, the ECO's repair stage, its final stage and GDS, its sign-off run, the project's
scripts on an ECO'd top and its hand-off. The ECO's functional checks ran on the patched sources of ``c991734``
(``signoff run signoff/sbr_top_eco1.toml --only lock,design,bench,coverage,mutants,faults``): lock, design, 21
bench items, coverage, mutants (27 of 30 caught, 19 of 20 control; survivors 9, 27, 29 and 96) and all four faults
passed.
