Partition sign-off run at 07530dd
=================================

``signoff run signoff/saloum_lane.toml -j 4`` (out folder ``build/signoff/saloum_lane``, where the top's levels check reads it), on the partition build of the checkout at 07530dd, about 50 minutes beside the top's detailed routing:

``SIGNOFF PASS saloum_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``

Figures: setup slack +9.8 ps, hold slack +5.7 ps, power 10.662 mW, die 5,980.2 um2, wire 111,890 um, 9,630 timed endpoints, 11 exceptions; the record check passed (16 of 16).

What the build is: since record saloum_lane_signoff_5 the partition's stage inputs changed in ``flow/eco.tcl`` (the partition views of the session's mode and the min views, which a level without partitions skips) and ``flow/views.tcl`` (a session a mode and a corner, with min views). The three ECO stages ran again and gave the same database (sha256 742bdba8...), so finish and GDS stood by content hash; the view stages ran again, and the func views came out byte-identical to those before. The GDS judged is the same file as in record saloum_lane_signoff_5. The partition's own checks were not run again on it; their figures stand from that record, on the same final database.
