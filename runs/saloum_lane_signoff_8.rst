Partition sign-off run with its pins drawn as metal
===================================================

What changed: ``flow/gds.py`` of commit 0bd6eaa draws each pin shape of a level on its metal's drawing layer (datatype 0) as well as on the pin purpose (datatype 251). Before, the partition's pins stood on the pin purpose alone, which the kit's cells use only for labels and which the kit's drc deck does not read, and the partition's own wires end on a pin's shape, not across it.

The partition's database is the one of records saloum_lane_signoff_5 to saloum_lane_signoff_7; only its GDS was streamed again, with ``klayout -zz -r flow/gds.py`` and the arguments of the ``gds`` stage, from the same ``final.def``.

Pin metal
---------

``scripts/check_pin_metal.py`` (a pin shape must lie wholly on drawn metal of its layer in its cell):

.. list-table::
   :header-rows: 1

   * - GDS
     - M4 pin shapes not on drawn metal
     - M6 pin shapes not on drawn metal
     - Verdict
   * - before (stream of record saloum_lane_signoff_5)
     - 321 of 321
     - 226 of 244
     - FAIL, 547 of 565
   * - after (stream of 0bd6eaa)
     - 0 of 321
     - 0 of 244
     - PASS

In the top of record saloum_top_10, streamed before this change, the partition's wire and the top's wire met at 4,376 of the 4,520 partition pins (2,568 of 2,568 on M4, 1,808 of 1,952 on M6) only through the pin-purpose shape (``scripts/report_pin_joins.py``, which counts the pins whose drawn metal falls in two or more pieces: FAIL, 4,376 of 4,520 on that GDS; PASS, 0 of 4,520, on the top streamed again with the new partition GDS, record saloum_top_11). At the three M6 pins of ``u_lane3`` looked at by hand (``dump_data[8]`` and its neighbours on the east edge), the partition's wire reaches 74 nm into the 300 nm pin from its inner end and the top's 78 nm from its outer end, leaving 148 nm without drawn metal (``dump_data[8]``: the partition's wire to x = 132.668 um, the top's from x = 132.816 um, the pin from 132.594 to 132.894 um). Sign-off's lvs passed on that GDS, since it traces the top's metal to the partitions' pins.

Sign-off
--------

``signoff run signoff/saloum_lane.toml -j 4 --record`` in the project's checkout at 0bd6eaa, 35 minutes beside the top's detailed route of the clean build:

``SIGNOFF PASS saloum_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``

drc passed on 36 of the die's 70 windows (0 markers; 12,347 markers in 13 rules that stock blocks break too, the same count as on the GDS of record saloum_lane_signoff_5), and lvs passed (7 of 7 items). Figures: setup slack +9.8 ps, hold slack +5.7 ps, power 10.662 mW, die 5,980.2 um2, wire 111,890 um, 9,630 timed endpoints, 11 exceptions, those of record saloum_lane_signoff_7; ``runs/signoff.csv`` was written again by ``--record`` and did not change.

A drc and lvs run alone on the same GDS before it (``--only drc,lvs -j 2``, 22 minutes) passed too.
