Partition sign-off run at 0234576
=================================

``signoff run signoff/saloum_lane.toml -j 6 --out`` (a folder of its own outside the checkout), on the partition build of the checkout at 0234576, about 15 minutes beside the continuous-integration run:

``SIGNOFF PASS saloum_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``

Figures: setup slack +9.8 ps, hold slack +5.7 ps, power 10.662 mW, die 5,980.2 um2, wire 111,890 um, 9,630 timed endpoints, 11 exceptions; the record check passed (16 of 16). They are those of record saloum_lane_signoff_6.

What the build is: since record saloum_lane_signoff_6 one partition stage input changed, ``flow/views.tcl`` (commit 920655b: every input pin of a view takes the cell libraries' transition limit). Only the view stages ran again; the final database and the GDS judged are the files of records saloum_lane_signoff_5 and saloum_lane_signoff_6. The partition's own checks were made again on this database in record saloum_top_8 (``make signoff-own``) and passed.
