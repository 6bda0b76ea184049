Second clock tree, routing and sign-off of the top
==================================================

The top was placed again from its detailed placement with ``make top-detail_route SKIP_PARTITION=1`` at commit 3a7be68 on the partition views of the build of 3c1da6a, and then finished, streamed and signed off against the partition rebuilt at f7d2966 (record Third full sign-off run of the partition). The two partition builds have the same abstract but for a 12 nm change in the obstruction outline, so the top's floorplan was kept (``make`` now keys the top's floorplan on the abstract only, and the stage hash of the top's floorplan was written again by hand after the partition views were replaced).

Changes since the first run
---------------------------

The first run's hold repair had buffered the acq_in nets from the west ports into the partitions (five to six buffers on each), and those buffers lay east of the partition column, so each net crossed its partition twice on the partition's own layers. A global route of that database overflowed by 34,097 (12 gcells at most per layer), 16,036 of the overflow entries on acq_in_data nets and most of the rest on their buffers' nets, all west of x = 20 µm. ``flow/detail_place.tcl`` now keeps the dont_touch that guards the 1,568 abutting port nets in the database, so no later repair buffers them.

The SRAM offsets of the first run did not settle. A probe on the first tree showed why: a branch buffer (BUFx4) at the SRAM took 84 to 125 ps to drive the SRAM's clock pin, and a branch on a shared net higher in the tree slowed every branch below it, by up to 70 ps once several SRAMs had climbed. Each SRAM now has a chain of its own: series buffers and a BUFx8 beside the tap, the wire, and a BUFx16f beside the SRAM. The chain climbs one net at a time until it is early enough, then takes series buffers until it is within 6 ps, and keeps the last count that is not late. The other groups keep the builder that set the partition's offsets (the partition rebuilt with it gave the same offsets to 0.1 ps).

Clock tree and offsets
----------------------

.. list-table::
   :header-rows: 1

   * - Groups
     - Target
     - Built at the tree stage
   * - block_buffer0 to 7
     - −62.4 to −64.0 ps
     - −47.9 to −66.1 ps
   * - cov_memory0 to 7
     - −48.2 to −64.6 ps
     - −48.9 to −64.8 ps

All sixteen lie within 15 ps of their targets after five passes. After repair the tree stage reads (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - core_clk
     - −8.8 ps
     - −31.5 ps
     - −32.2 ps
   * - acq_clk
     - +47.3 ps
     - −111.4 ps
     - −58.5 ps

with 4,542 hold buffers (8,328 in the first run, most of them on the acq_in nets). The acq_clk hold misses are the acq_in ports into the partitions, which the top may no longer buffer. The partition's views of 3c1da6a asked for 45 to 49 ps of hold at the pin at FF, measured from the partition's own mean clock arrival, while the top's acq_clk reaches the partition pin about when it reaches the top's registers. The partition's constraints now count acq_in hold from its pin (commit f7d2966), and its rebuilt views carry that.

The core_clk hold misses are register paths inside the top with up to 142 ps of skew at FF (u_peak_finder/g_row[5].head[8] at 293.5 ps to u_peak_finder/read_data[8] at 435.6 ps), which hold repair left with RSZ-0064. The top tree's core_clk skew is the cause and is open.

``scripts/check_clock_tree.tcl`` on this tree (SS, late derate, offsets out, placement parasitics) fails on four items: core_clk skew 177.8 ps among the top's own registers (296.7 to 474.5 ps, against 100), core_clk at the partition pins up to 333.5 ps (against 310) with a spread of 51.0 ps (against 50), and an acq_clk pin spread of 71.3 ps (against 50). The tree builder's latency balancing put 94 delay buffers on core_clk, eleven of them ahead of the partition pins, and the clock mux at the root (an AO21x1) takes 87 ps.

The shift-mode hold pass took the top from −107.2 ps (SS) and −69.0 ps (FF) to +7.9 and +4.0 ps.

Global route (R6)
-----------------

The global route had no overflow, before and after repair (25.8% and 26.2% of the derated resources, 574 and 584 mm of wire). After repair it reads −19.1 ps of setup at SS, and −128.3 ps (SS) and −74.0 ps (FF) of hold, on the same two groups of paths as the tree stage. ``scripts/report_top_regions.tcl`` on the routed placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Utilization
   * - spine
     - 18.5 µm
     - 49.9%
   * - western macro column
     - 16.7 µm
     - 53.6% (pockets 53 to 58%)
   * - channel between the macro columns
     - 11.3 µm
     - 47.3%
   * - eastern macro column
     - 16.7 µm
     - 61.0% (pockets 60 to 73%)

The track use of the trunk across the spine was not measured on this route, since the stage writes no guide file.

Detailed route
--------------

The first full detailed route ran on 8 threads while the partition was routed beside it. Its first iteration took 42 minutes, and from the eighth iteration on it stood at 99 markers (76 M6 shorts, 20 M6 spacing, 2 M4 spacing, one M7 short), each iteration taking about three minutes. It was stopped, and ``flow/saloum.tcl`` now ends the top's route after its fifth iteration on 14 threads. That route took 62 minutes and left 121 markers: 79 shorts and 24 spacing markers on M6, and 18 on M2, M4, V4, M5 and M7. Every marker lies on the partitions' east edge, at x = 121.1 to 121.3 µm, between the top's nets into the partition pins there (acq_through, lag_data, scan_in, dump_data, cfg_data and others) and the top's VDD M6 straps that run along that edge. The router cannot move either, so the cure is in the floorplan or the grid (straps clear of the partition pin column), and it is open.

Routed top
----------

``make top-all SKIP_PARTITION=1`` finished, streamed and wrote the views of the routed top. Its final report, on extracted parasitics with the rebuilt partition's views:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, SS
     - Hold, FF
   * - core_clk
     - −13.8 ps
     - −7.5 ps
   * - acq_clk
     - −9.4 ps
     - +4.6 ps

with a TNS of −67 ps, 46,552 cells (7,431 µm²) and 7,121 hold buffers. The acq_in hold misses of the tree stage are gone with the partition's new views.

Full sign-off run
-----------------

``signoff run signoff/saloum.toml -j 10 --record`` ran on the routed top, with the rebuilt partition's LEF, GDS and Liberty views. Its failures, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - crossings
     - ten reset crossings with no [[crossing]] entry (core_rst_n, acq_rst_n, lane_rst_n0 to 7)
   * - macros
     - the partition's LEF differs from the one the top was routed with (12 nm on the obstructions)
   * - parasitics
     - 1,576 nets without parasitics, the abutting port nets
   * - electrical
     - clock slew up to 697 ps at the root muxes; 1,633 ports without a buffer
   * - slack
     - setup −20.8 ps (48 endpoints), acq_out setup −3.1 ps, hold −7.5 ps at FF (76), shift hold −158.8 ps at SS
   * - lvs
     - 32 shorts, at the router's markers
   * - routing
     - 121 rule markers on the partitions' east pin edge
   * - ir
     - 3.92% static drop against 2%
   * - drc
     - 66 M6 spacing and bend markers, at the same edge
   * - clocks
     - port-register skew 99.3 ps on core_clk (50) and 49.6 ps on acq_clk (40); clock slew 68.5 ps at TT (60)
   * - constrained
     - the partitions' clock pins have no clock in shift, since the partition's views are written from func
   * - levels
     - the partition's own run fails

It took 48 minutes and ended::

    SIGNOFF FAIL saloum (not signed off): 17 passed; failed: crossings, macros, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, constrained, levels

Bench (25 items), mutants, coverage, equivalence, structure, placement, grid, sdc, exceptions, corners, power, RTL and gate-level simulation passed. The static power of the top reads 180.8 mW with each partition counted at its own 12.3 mW.

Own checks and flat timing
--------------------------

Run with the commands of the ``signoff`` target in the Makefile, on the routed top and the rebuilt partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold buffers (10%)
     - PASS, 6.99% of cell area, 7,121 buffers
   * - SLVT share (25%)
     - PASS, 0.95%
   * - utilization (52%)
     - FAIL, 55.88%; widest channel 6.1 µm
   * - floorplan and chains (clock-tree database)
     - PASS, 24 top chains of 463 to 532 flops and 64 partition chains
   * - clock tree, top
     - FAIL: core_clk skew 204.1 ps, insertion 703.8 ps, partition pins up to 439.1 ps with a 67.5 ps spread, acq_clk pin spread 92.6 ps
   * - clock tree, flat
     - FAIL: core_clk skew 233.9 ps and insertion 733.5 ps, acq_clk skew 131.0 ps; lane_clk 219.7 ps and 35.8 ps
   * - scheduled arrivals
     - FAIL: the 16 SRAM groups within 24.8 ps, but 22 lag_bus registers (offset 0) 25.1 to 32.5 ps early
   * - scan shift simulation (top and partition netlists)
     - PASS, 88 chains up to 532 flops, each of the length its chain report gives
   * - flat timing (both netlists and SPEFs)
     - FAIL: func setup +1.7 ps at SS, func hold −20.2 ps at FF (593 endpoints), shift hold −14.6 ps (150 endpoints)

The routed parasitics put the top's core_clk tree about 230 ps later than the placement estimate did, and it skews its own registers by up to 204 ps; that tree is the main open item of the top.

Stage hashes written by hand
----------------------------

Three committed changes alter no stage before the one that reads them, and the stage hashes were written again by hand (with the Makefile's own dependency lists) so that ``make`` did not place the top again:

* the top's floorplan hash, after ``make`` started to key the top's floorplan on the partition abstract alone and the rebuilt partition's abstract moved its obstruction outline by 12 nm;
* every top stage up to global route, after ``flow/saloum.tcl`` took the router's thread count and iteration limit, which only the detailed-route stage reads;
* the partition's detailed-route hash, after ``flow/detail_route.tcl`` took the optional iteration limit, which the partition does not set.

A build from a clean folder runs every stage with the committed scripts.
