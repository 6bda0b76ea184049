Top on the signed-off partition, routed, ECO stopped
====================================================

The top was built with ``make signoff`` from an empty build folder, on the partition build of 6ae03a5 (record saloum_lane_signoff_5), with stage inputs equal to those of commit 907b66a. It carries the fixes that followed saloum_top_3: trunks east of the first whole strap pair, the test_mode repair and the 64 scan_in port buffers of ``flow/top_ports.tcl``, leaf repeaters for far clock leaf registers, the partition trunk without taps, BUFx16f taps and the router's limit of 20 iterations. The build routed in detail with no marker. Its ECO stage was stopped in its first routing round, so this top has no finish stage, views or sign-off run.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (SS)
     - TNS
     - Worst hold (FF)
     - Note
   * - clock tree, offsets, repair
     - −1.3 ps core_clk
     - −1.6 ps
     - −10.9 ps core_clk
     - 1,592 hold buffers
   * - global route
     - −9.8 ps
     - −156.6 ps
     - +0.1 ps
     - no overflow
   * - detailed route
     -
     -
     -
     - 0 markers after the 7th iteration (15,189 after the first), 491,406 µm, 82 minutes on 14 threads

The ECO stage timed the extracted routed top one mode and one corner a session before its repair (``build/saloum/eco_report.txt``)::

    before func  ss setup     -2.1 ps     1 failing  u_peak_finder/g_row[2].u_head_gate/gate_band1/ENA
    before func  ff hold      -0.6 ps     1 failing  u_result_packer/pending_lane[2]$_DFFE_PP_/SI
    before shift ss hold     -21.3 ps     7 failing  g_slice[0].u_lag_shifter/window[84]$_DFF_P_/SI
    before shift ff hold     -11.4 ps    13 failing  g_slice[2].u_lag_shifter/window[76]$_DFF_P_/SI
    shift repair: 159 cells added, 0 resized (0 by threshold voltage alone), 0 removed, 317 nets to route

So the routed top missed setup at one clock-gate enable and hold at 21 endpoints ahead of any ECO repair.

Clock tree
----------

``scripts/check_clock_tree.tcl`` on the global-route database (placement estimate, SS, late derate) put the ``core_clk`` partition pins at 385.1 ps against 310, with the top's registers at a mean of 540.8 ps, a latest of 568.8 ps and 86.0 ps of skew. The partition reaches its registers 184.0 ps after its pin, and the branch balance pads every top branch to the latest, so the pins sit about 155 ps before the mean. This is the fourth attempt's starting point (record Top register tree with rebuilt roots).

ECO routing
-----------

The shift round's detailed route stopped with DRT-1231 in its second optimization iteration, on pins of nets that the repair had not touched. The stage took those nets' wires off and routed again in the same session, as it was written to, and each rerun stopped at another pin:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers after the second iteration
     - Stopped at
   * - 1
     - 813
     - ``g_slice[6].u_lag_shifter/block_data[37]$_DFF_P_/D`` and ``u_peak_finder/g_row[1].tail[357]$_DFF_P_/SI``
   * - 2
     - 1,623
     - ``g_slice[7].u_lag_shifter/own_word[7]$_DFF_P_/D``
   * - 3
     - 2,433
     - ``g_slice[7].u_lag_shifter/prefetch[47]$_DFF_P_/SI``
   * - 4
     - 2,998 after 70% of the first iteration
     - the stage was stopped here, 2 h 50 min after it began

None of the named flip-flops has a new cell beside it, and each has one preferred access point in the database before and after the repair. The cause inside the router was not found. Commit f380776 routes a round that meets DRT-1231 again in full, from a fresh global route with every signal wire taken off, as the flow's own detailed route stage does (82 minutes here). The partition's ECO met no DRT-1231 and runs the same commands as before.

Not run
-------

The ECO's func round, the finish stage, the views, both sign-off runs and the own checks of the top were not run on this build. The top's sign-off figures in ``signoff/pending`` stay those of saloum_top_3.
