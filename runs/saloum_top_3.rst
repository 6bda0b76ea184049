Resized top with planned clock trunks and its second sign-off run
=================================================================

The top was built with ``make top-all SKIP_PARTITION=1`` at commit 3559925 on the partition build of 754ec71 (record Resized partition and its fourth sign-off run). SKIP_PARTITION keeps that partition's views, because 3559925 changes the partition's clock tree stage and would have rebuilt it; the top's views and the partition's therefore come from two commits, and the partition's clock tree in this top is the one of 754ec71. The views manifest names 85cce9e, the commit checked out when it was written, which changes no stage input of either level.

The build carries the revision at RTL freeze: a die of 199.530 × 399.060 µm (79,624.4 µm²), a west strip of 1.836 µm with a buffer for each of the 1,568 west signal ports and a clock buffer for each ``lane_clkN``, the top's M5 and M6 straps clear of both pin edges of the partitions, a supply pin on every M7 strap, the partitions' ``core_clk`` and ``acq_clk`` pins fed after the test muxes (RTL change fe1e2f1), and the planned clock trunks of ``flow/top_clock.tcl``.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (SS)
     - TNS
     - Worst hold (FF)
     - Note
   * - detailed placement
     - +2.9 ps core_clk
     - 0
     -
     - 47,531 cells, strip check: every west port meets one buffer of its own
   * - clock tree, offsets, repair
     - −7.6 ps core_clk
     - −12.6 ps
     - −11.3 ps
     - 1,071 hold buffers (7,121 on the first top), 9 clock gate copies, 32 tree nets split, 248 branch delay buffers
   * - shift-mode hold pass
     -
     -
     - +5.0 ps shift
     - −116.5 ps (SS) and −98.8 ps (FF) before the pass
   * - global route
     - −9.4 ps
     - −117.3 ps
     - −2.1 ps
     - no overflow, 23.2% of the resources, 583,446 µm
   * - detailed route, finish
     - −6.8 ps acq_clk, −1.9 ps core_clk
     - −9.9 ps
     - −6.5 ps core_clk
     - 1 marker after the capped five iterations (71.6 minutes on 14 threads), 46,772 cells, 5,310 hold buffers

The router ended with one M3 spacing marker between ``u_result_packer/net5340`` and a VSS rail at (152.09, 187.65) µm in the spine, far from every pin edge. The pin edges of the partitions are clean on both sides: none of the 121 markers, 66 DRC markers and 32 LVS shorts of the first top route recur.

Hold repair reported +6.0 ps after each of its passes in every stage, while the stage reports after legalization read down to −11.3 ps. The loop judges the slack before ``detailed_placement``, and legalization moves the hold buffers, so it stops after one pass. This is a fault of the loop as written, and it is open.

Clock trees
-----------

``scripts/check_clock_tree.tcl`` on the routed top at SS with the late derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - First top (saloum_top_2)
     - This top
   * - core_clk at the partition pins, max / spread
     - 310 / 50 ps
     - 439.1 / 67.5 ps
     - 315.1 / 10.2 ps
   * - core_clk, top registers, insertion / skew
     - 600 / 100 ps
     - 703.8 / 204.1 ps
     - 549.7 / 74.3 ps
   * - acq_clk at the partition pins, spread
     - 50 ps
     - 92.6 ps
     - 9.7 ps
   * - lane_clkN at the partition pins
     - 50 ps for the strip
     - no buffer
     - 36.3 to 36.7 ps
   * - flat core_clk insertion / skew
     - 600 / 100 ps
     - 733.5 / 233.9 ps
     - 573.8 / 98.4 ps
   * - flat lane_clkN insertion from the top port
     - 350 ps
     - 
     - 244.8 to 245.9 ps
   * - flat acq_clk skew
     - 100 ps
     - 131.0 ps
     - 20.6 ps

The top check fails only on the partition pins' 315.1 ps, 5.1 ps over the budget. The flat check passes. The scheduled arrivals miss by 0.7 ps on one group: ``g_slice[4].u_cov_memory`` arrives 25.7 ps late of its −63.6 ps offset. The 22 lag_bus registers that arrived up to 32.5 ps early on the first top are now within 24.5 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - First top
     - This top
   * - utilization outside the partitions
     - 55.88%, fail
     - 50.95%, pass (channels 4.674 µm)
   * - hold-buffer area
     - 6.99%
     - 5.20%
   * - SLVT share
     - 0.95%
     - 1.25%
   * - SRAM setup slack at SS (review row L14)
     - 436.7 ps
     - 448.2 ps, pass
   * - floorplan (on the clock tree database)
     - pass
     - pass
   * - clock tree, top / flat
     - fail / fail
     - fail (315.1 ps at the pins) / pass
   * - scheduled arrivals
     - fail (32.5 ps)
     - fail (25.7 ps)
   * - flat timing
     - func setup +1.7 ps, hold −20.2 ps (593 endpoints), shift hold −14.6 ps (150)
     - func setup +12.5 ps, hold −14.6 ps (848 endpoints), shift hold −14.6 ps (125), fail
   * - scan shift, top with partitions
     - pass, 88 chains
     - pass, 88 chains

Sign-off
--------

``signoff run signoff/saloum.toml -j 6`` had run for 96 minutes when this record was written, and its drc, mutants, levels, goals and record checks had not ended, so no verdict is recorded here. The checks below had ended. The drc row of ``signoff/pending`` still carries the first top's figure, and the record check will fail until the top's figures are recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Item
     - First top
     - This top
   * - setup, func, SS
     - −20.8 ps, 48 endpoints
     - −1.9 ps, 5 endpoints (``g_slice[2].u_cov_bank`` addend into sram_wd)
   * - output setup, func, SS
     - −3.1 ps
     - −4.6 ps, one endpoint (``acq_out_data[330]``)
   * - hold, func, FF
     - −7.5 ps, 76 endpoints
     - −6.5 ps, 23 endpoints (peak finder into the result packer)
   * - hold, shift
     - −158.8 ps at SS
     - −18.0 ps at SS (6 endpoints), −13.5 ps at FF (48), chain heads from scan_in
   * - router markers, LVS shorts
     - 121, 32
     - 1, 0
   * - parasitics
     - 1,576 nets without
     - pass
   * - port buffers
     - 1,633 ports
     - 64 ports, the partitions' scan_in bits 0 to 63, which pass from the east pins to the partitions
   * - slew
     - 697 ps at the mux inputs
     - 874 ps at ``u_core_mux/_3_/B`` and 737 ps at ``u_acq_mux/_2_/A``, the select input of the test muxes (26 pins at SS)
   * - crossings
     - unlisted resets
     - pass, 12 items
   * - IR drop
     - 3.92% on VDD
     - VDD within 2%, VSS 2.19% at a core_clk trunk repeater in the gap east of the partitions
   * - clock slew at TT
     - 68.5 ps
     - 81.2 ps on 21 of 11,183 pins (local trees below the band taps); port-register skew passes
   * - unclocked pins in shift
     - 24 partition clock pins
     - the 8 lane_clk pins

Equivalence, bench, coverage, crossings, power and RTL pass, and the partition abstract now matches the top's LEF (the macros check passes). The pending rows for parasitics, macros and LVS matched nothing and fail as rows to remove.

Not run on this build: the ECO stage (commit d5a768c, after it), which is the planned cure for the few picoseconds of setup and hold left. An ECO run on a copy of the partition of 754ec71 was started late in the session with ``make eco``. Its own checks before repair equal sign-off's figures (setup −31.6 ps, hold −10.2 ps at FF, shift hold −0.1 ps), and its repair added 72 cells, but its detailed route had not ended when this record was written, so it has no result.
