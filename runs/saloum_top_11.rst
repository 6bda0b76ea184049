The top streamed again with its pins and the partition's drawn as metal
=====================================================================

What changed: ``flow/gds.py`` of commit 0bd6eaa draws each pin shape of a level on its metal's drawing layer (datatype 0) as well as on the pin purpose (datatype 251). The top's database is the one of record saloum_top_10 (``final.odb`` and ``final.def`` of its late stages); only the GDS was streamed again, with ``klayout -zz -r flow/gds.py`` and the arguments of the ``gds`` stage, from the same ``final.def`` and with the partition GDS of record saloum_lane_signoff_8, so every figure of the database (timing, power, placement) is the one of record saloum_top_10.

Pins
----

.. list-table::
   :header-rows: 1

   * - Check
     - GDS of record saloum_top_10
     - GDS of 0bd6eaa
   * - ``scripts/check_pin_metal.py build/saloum/final.gds saloum``: pin shapes not wholly on drawn metal (the top's ports and the partition's pins)
     - FAIL, 2,968 of 3,026
     - PASS, 0 of 3,026 (2,461 top pin shapes drawn by the stream)
   * - ``scripts/report_pin_joins.py build/saloum/final.gds saloum_lane``: placed partition pins whose drawn metal falls in two or more pieces
     - FAIL, 4,376 of 4,520 (2,568 of 2,568 on M4, 1,808 of 1,952 on M6)
     - PASS, 0 of 4,520

The router markers
------------------

The two markers of record saloum_top_10, read against the database and the GDS (a DEF written from ``eco_late.odb``, and the GDS shapes in a box around them, with KLayout):

* The markers lie on the M6 track of ``u_lane3``'s pin ``dump_data[8]`` (y = 162.304 to 162.336 um; the pin from x = 132.594 to 132.894 um), which the top net ``dump_data[104]`` reaches with one M6 wire from x = 143.868 um to 132.816 um.
* The router names the other shape ``lag_data[89]``. The top net of that name connects ``u_lag_bus/_0260_`` to ``u_lane4``, ``u_lane5`` and ``u_lane6`` (and two placement buffers); its nearest wire is its M7 trunk at x = 133.2 um, which starts at y = 163.344 um from an M6 stub to its driver, about 1 um above the markers and 0.16 um east of them, and none of its shapes overlaps their box; the partition's pin of that name on ``u_lane3`` is at y = 182.272 um, 20 um away.
* In the GDS, the M6 shapes in the box of the markers (x = 132.789 to 133.043 um) are the top's wire of ``dump_data[104]`` alone; the partition's own wire to that pin ends at x = 132.668 um.

The row ``route_markers`` stays open: the cause of the router's markers was not found.

Sign-off
--------

``signoff run signoff/saloum.toml -j 5 --record`` in the project's checkout at 0bd6eaa, after the partition's run of record saloum_lane_signoff_8 (which its levels and macros checks read), beside the clean build's ECO, from 00:46 to 02:42:

``SIGNOFF PASS saloum: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`` (116 minutes).

* drc PASS, 3 of 3 items, on 160 of the die's 800 windows (the SRAMs black boxes taken as their LEF pins; 68,155 markers in 15 rules that stock blocks break too, not judged); lvs PASS, 7 of 7 items; macros and levels PASS, on the partition's run of record saloum_lane_signoff_8.
* IR drop 0.788% on VDD and 1.019% on VSS (limit 2%); mutants 27 of 30 caught (90%), control 16 of 20 (80%); coverage 98.97% of lines and 98.47% of branches; clock slew 51.3 ps at TT at most (limit 60).
* Figures, those of record saloum_top_10: setup slack +3.847 ps, hold slack +3.020 ps, power 166.24 mW, die 79,624 um2, cell area 6,992.2 um2, wire 489,880 um, 53,978 timed endpoints, 10 exceptions. ``runs/signoff.csv`` was written again by ``--record`` and did not change.

Own checks
----------

Run with the commands of ``make signoff-own`` on this build and the partition's (the checks that record saloum_top_10 did not run, and the pin metal checks on the new GDS), from 02:45 to 03:47:

* clock tree flat (``scripts/check_clock_tree.tcl``, ``SCOPE=flat``, both netlists and SPEFs, the flat schedule): PASS; core_clk 506.7 ps at most (limit 600), mean 456.5 ps, skew 88.7 ps (limit 100), 20,987 sinks; lane_clk0 to lane_clk7 231.5 to 231.6 ps (limit 350), skew 30.3 ps; acq_clk 416.0 ps, skew 45.3 ps; 2,296 scheduled sinks in 57 groups;
* scan shift of the partition: PASS, 8 chains, the longest 325;
* scan entry from func of the partition: PASS;
* scan shift of the top with its partitions' netlists: PASS, 88 chains, the longest 532 (41 minutes in Icarus);
* reset x-check: PASS, 0 unknown samples;
* pin metal of both levels: PASS, 565 and 3,026 pin shapes on drawn metal.

The other own checks are those of record saloum_top_10, on the same database.

Layout pictures
---------------

``runs/saloum_route.png`` and ``runs/saloum_lane_route.png`` are drawn again, from the routed DEF of this build and the partition's, by the rewritten ``scripts/layout_picture.py`` (``$PYTHON_EXE scripts/layout_picture.py build/saloum/final.def runs/saloum_route.png build/saloum_lane/final.def``, and the partition's DEF alone): the GDS drawn with its own layers showed the supply straps and fill over the whole floor plan. It drew 41,167 logic cells at the top and 210,400 inside the partitions (8 x 26,300), 16 SRAMs, 237 clock trunk, branch and tap cells and 1,262 clock tree buffers at the top.
