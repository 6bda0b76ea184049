Sign-off run on the top's ECO of 57a6751, and the fixes it led to
=================================================================

This record reads the top of record saloum_top_5: stage inputs of 57a6751 up to the ECO (0 router markers), on the partition of record saloum_lane_signoff_5. Its finish, GDS and views stages were built at commit ef09e41 (``make LEVEL=saloum BUILD=build/saloum SKIP_PARTITION=1 all``, which resumed by content hash at ``finish``). On that build ran, in folders of their own:

- ``signoff run signoff/saloum.toml --only size,routing,slack,power,ir,structure,placement --record``, which renewed nine figures of ``runs/signoff.csv`` (the figures ``exceptions`` and ``timed_endpoints`` come from checks outside that list and were not renewed);
- ``signoff run signoff/saloum.toml -j 4``, the whole top run, about 2 hours;
- the top's own checks of ``make signoff-own``, run by hand with the same arguments on that build.

Sign-off
--------

``SIGNOFF FAIL saloum (not signed off)``: 21 checks passed. Of the nine that failed, five failed only on pending rows that no longer match a miss (``nothing fails under the pending row ...: remove the row``): routing, drc, clocks and constrained, and the port-buffer, setup, output-setup and func-hold rows of electrical and slack. What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - slack
     - hold/shift/FF
     - -3.4 ps, 1 of 25,810 endpoints: ``scan_in[74]`` into ``g_slice[2].u_lag_shifter/lag_offset_q[0]`` SI
     - the ECO's rounds were routed in full after DRT-1231, and hold moved with the wires (below)
   * - electrical
     - slew at SS, func and shift
     - 19 pins over 320 ps; 459.6 ps at ``g_slice[0].u_cov_bank/dump_data_q[6]`` SI, 379.0 ps at ``place4354/Y``; 1 pin at TT and FF
     - the chain head from ``scan_in[64]``, a net that func holds by case analysis, so that no repair saw it; lag bus nets driven by BUFx2 placement buffers, left under 320 ps on the global routes
   * - ir
     - drop/VDD
     - 2.28% (16.0 mV) at ``output7988``, (198.75, 353.16) µm, against 2%
     - the outermost VDD rail of each channel between the SRAMs had no via east of the last whole strap pair
   * - levels
     - saloum_lane
     - "no run of its own has judged this GDS"
     - the partition's GDS is byte-identical to that of its sign-off run (sha256 52e6f0f0...), but that run was made in an earlier session; ``make signoff`` runs both levels
   * - record
     - exceptions, timed_endpoints
     - 10 against 9 recorded, 53,978 against 50,856
     - not renewed by the recording run above

Passed, among others: lvs (7 of 7), drc in the 160 windows that the deck ran (only the pending row failed), clocks (13 of 14, the clock slew of the SRAM pins included, so the ECO's move of the chains' last buffers holds after routing), constrained (19 of 20, the lane clocks in shift included), power (80.7 mW), crossings, gatesim, equiv, rtl, bench and mutants (survivors 3 of 30 and 4 of 20, as before).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - clock tree, top
     - pass
     - core_clk 293.7 ps at the partition pins (310), spread 13.7 ps; skew 93.4 ps (100); insertion 502.4 ps (600); acq_clk 283.5 ps at the pins
   * - clock tree, flat
     - pass
     - core_clk 502.4 ps, skew 93.4 ps; lane_clk0 233.0 ps from the port
   * - scheduled arrivals, top
     - fail
     - the SRAM groups within 24.5 ps; group ``lag_bus`` (offset 0): 26 registers 28.4 to 30.4 ps early, against 25
   * - SRAM setup slack
     - pass
     - 494.4 ps (100)
   * - hold buffers, utilization, SLVT share
     - pass
     - 1.70% (10), 49.31% with channels up to 4.67 µm, 1.10% (25)
   * - flat timing
     - fail
     - see below

Flat timing
-----------

``scripts/flat_timing.tcl`` read the SDC and never propagated the clocks, which the SDC leaves to each flow stage: every flat figure before commit aa65589 was timed with ideal clocks (the reports print ``clock network delay (ideal)``), including those of record saloum_top_3. On this build it gave func setup +12.6 ps and hold -14.6 ps on 911 endpoints that way, the worst on SRAM write data against an SRAM clock taken at 0 where the tree brings it 63 ps early. A mode session that could not read its files was also counted as negative slack, since sta exits 1 on its own errors.

With the clocks propagated, paths from and to the top's ports read 150 ps off (func setup -161.7 ps at ``s_axis_tready``): their SDC delays are budgets against the clock's mean arrival, which sign-off adds and a flat session does not, and sign-off's slack check times them. The check now times only paths from register and SRAM clock pins to register and SRAM data pins, fails a session with an ideal clock, and exits 3 from a mode session on negative slack so that any other exit is an error.

Two more faults of the check came out on this build. The flat session reads only the top's SDC, which has no lane clock to core_clk path of its own, so the partitions' crossings into their synchronizers were timed for hold (-88.5 ps); ``constraints/saloum_flat_func.sdc`` restates the partition's crossing exceptions for each lane's clock, and the check reads it after the top's func SDC (a mode takes a comma-separated list of SDC files). And the SPEFs, read with ``-corner`` as the check did, annotated almost no driver in this sta (``report_parasitic_annotation``: 229,899 unannotated drivers, 1,574 when read without ``-corner``), so the trees were timed without their wires (121 ps of core_clk insertion at FF to a top register). The check now reads each level's one SPEF for both corners, refuses a SPEF per corner, and fails when more than 5% of the cells' drivers are unannotated (some are so by construction: floating outputs, ports and the nets across a partition's edge; 0.6% here, 3.7% in the two-block test case; with the two levels' SPEFs swapped the test case reads 803 and the check fails). On this build it then gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +4.7 ps, sign-off's figure
     - -7.3 ps, 35 endpoints
   * - shift
     - +9014.2 ps
     - -38.1 ps, 268 endpoints

The func hold misses are partition outputs into the top's registers, such as ``u_lane2/u_lag_product_row/dump_data[28]`` into ``g_slice[2].u_cov_bank/dump_data_q[28]``: launched at 231.5 ps of insertion at FF inside the partition and captured at 292.2 ps at the top, which the top's repair, timing the partition from its view, saw with slack to spare. The shift misses are the partitions' acquisition stages into the top's (``u_lane4/u_acq_stage/q[63]`` into ``g_acq[4].u_acq_stage/q[63]`` D): in shift the partitions take ``scan_clk`` at their pins about 100 ps before the top's registers, and the partition views carry func arcs only, so no stage of the top repairs these paths. Both stay in the row flat_timing.

Causes and fixes
----------------

Static IR drop. The voltage map puts the 36 worst VDD nodes in one row, y = 353.16 µm, rising from 0.6877 V at x = 188 µm to 0.6840 V at the east edge, where eight output buffers stand. East of x = 179.3 µm the core's M5 straps exist only in the channels between the SRAMs, and pdngen cut them at the memories grid's halo (1.08 µm) and then about 0.6 µm short of it, so the outermost rail at each channel edge had no via to M5 and was fed along 19.8 µm of M1 and M2. A script over ``pdn.odb`` found 12 such VDD rails; with the memories grid's halo set to 0, every rail has its vias (worst distance from a rail point to its nearest via 3.6 µm for VDD and 7.3 µm for VSS). Commit 8b9a7f2 makes that change and adds the rail-feed measure to the top's pdn stage, which fails when any M2 rail point is further than two strap pitches (10.8 µm) from a via; run on the old grid the stage fails with 12 rails (worst 19.8 µm), on the new one it passes. The drop itself is measured only at the next sign-off run.

Slew. The chain head from ``scan_in[64]`` is a net of shift alone: func holds scan_in by case analysis and repair_design passes over held nets, and the shift hold stage only repaired hold. The lag bus nets were under 320 ps on the global-route estimate and 330 to 380 ps routed. Commit d1c0c03 gives the top ``repair_slew_margin 20`` (percent of the limit) at global route and a repair_design run in shift at the shift hold stage; commit 04059c6 keeps the partition's stage as it was. That commit, and the comment it left in ``flow/shift_hold.tcl``, say that the call alone changed the partition's database; that is not so: built again without the call, the partition's shift hold database came out the same as with it (sha256 5a8ae7a3...), and both differ from the copy kept of the earlier build (b9a9bd60...), while the partition's global route database built from either is byte-identical to that of its sign-off. The comment is to be corrected when that script next changes, since editing it now would rebuild the top from its shift hold stage. The partition's worst slew at SS is 241.7 ps, under the margin.

Shift hold. Timed on the shift round's routed and extracted database (``eco_shift_routed.odb``), the shift round had already left -2.6 ps at FF (-0.8 ps on the failing endpoint), where its repair had worked to 6 ps of margin on estimates; the func round's full route then took the endpoint to -3.4 ps: the reference arrival of the port moved by +3.4 ps, the capture clock by +4.5 ps and the data by +2.3 ps. Both rounds had been routed in full after DRT-1231 (record saloum_top_5), which moves every wire. Swapping the capture register from LVT to RVT gave +0.1 ps on the same database (with SLVT -8.3 ps), too thin to rely on. The ECO stage of commit 635509c times the func round's result in both modes and corners, and gives each mode that misses hold one more round that repairs hold alone (no setup repair, clock changes or port buffers) and is routed like the others; the last round's result becomes ``eco.odb``. On the partition, whose rounds route without DRT-1231, no hold round ran and the stage gave the same byte-identical database as before (sha256 742bdba8...). The hold-only repair alone, run on a copy of this top's ``eco.odb``, added 17 hold buffers with 34 nets to route and no clock edit; the routing of such a round was not run to its end here (two incremental routes on copies of this database, one net in the first and the 17 hold buffers of the old shift round in the second, each took over 20 minutes for their first iteration over the whole die and ended it with 527 and 560 markers, and were stopped in their second iteration to free the cores; the full routes of record saloum_top_5 had about 15,000 markers after their first iteration).

Lag bus arrivals. The group ``lag_bus`` has offset 0, and ``flow/offsets.tcl`` leaves a group at 0 on the balanced tree, where the leaf padding holds a branch only within 50 ps of the latest register. Building the group like the others (commit 3c9a262) stopped the clock stage: with a branch on every leaf, leaves that were on time became late, climbed to their clock gates and found no earlier net; with branches only on the leaves more than 15 ps early, one leaf that hangs from an SRAM offset chain's net (``offset_block_buffer2_0_clk``) found none either. Commit d319f53 goes back to leaving the group on the tree. Commit a344de1 works in the top's clock stage instead: a branch (a net that drives registers) that holds a register of a group at offset 0 is padded towards the mean of the other registers, not only to within 50 ps of the latest one, as far as its own latest register allows. On the same scan database the clock stage then put the 13 lag bus leaves at -8.4 to +22.5 ps from the registers' mean at SS on the placement estimate, where they had been at -24.7 to +22.5 ps, with the mean unchanged (446.5 ps) and the stage's setup at -1.4 ps as before; the routed figure is for the next sign-off run.

Rebuild
-------

The top was built again from its power grid with these commits (the clock stage from a344de1), in a build folder of its own, up to detailed routing: the router came to 0 markers after its iterations (15,493, 1,651, 958, 23, 4, 3, 3, 2, ..., 0), 486,600 µm of wire, in 60 minutes on 14 threads beside other runs. The global route's timing before it: setup -5.9 ps at SS (total -102.0 ps), hold -0.1 ps at FF. Its ECO, which now runs as three stages (``eco_shift``, ``eco_func``, ``eco``) so that a routed round survives a stop, was started after this record; the partition's ECO in three stages gave the same byte-identical database (sha256 742bdba8...). In that build the clock stage gave setup -1.4 ps and hold +17.1 ps at SS, the shift hold stage's repair_design found 29 slew violations with the margin and inserted 33 buffers, and repair at global route found 38 and inserted 29 buffers (figures of the build from a344de1). The partition is unchanged: its stages at the commit of this record give the databases of its sign-off by content.
