Scan, clock tree and routing of the lane partition
==================================================

These runs took ``saloum_lane`` from the placed database through ``flow/scan.tcl``, ``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl`` and ``flow/finish.tcl`` with ``make lane-all``. Timing is at SS and FF with OCV derates and uncertainty, from placement parasitics after the tree, from global-route parasitics after global routing, and from extracted parasitics at the end.

Scan chains
-----------

Tracing the fan-out of each clock root and of each ICG's GCLK gave one register group on lane_clk, 22 on core_clk (21 clock gates and the ungated root) and one on acq_clk. The eight chains were split by domain from the flop counts (1,004, 1,290 and 67 flops).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 2
     - lane_clk
     - 334, 335, 335
   * - 3 to 6
     - core_clk
     - 322, 323, 322, 323
   * - 7
     - acq_clk
     - 67

The first stitch left 66 placement buffers with no load, because ``repair_timing`` at placement had buffered some of the SI loop-backs. ``flow/scan.tcl`` now removes buffers whose output drives nothing. Once stitched, ``scan_out`` has real drivers and ``check_setup`` reported eight unconstrained endpoints, so the functional SDC gives each ``scan_out`` bit an output delay of 0 against the clock of its chain.

Clock tree and hold
-------------------

The trees use BUFx12f and BUFx16f in LVT with the clock wire estimate on M5. The first run capped repair at 12% of the instances and stopped::

    [INFO RSZ-0032] Inserted 2920 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with hold still missed by 72 ps. The worst endpoints were the sample registers, at -170 ps before repair. With the cap at 20% and a hold margin of 6 ps instead of 10, hold repair closed::

    [INFO RSZ-0046] Found 405 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -170.369 | -32953.715 | u_sample_reg/samples[79]$_DFF_P_/D
    final |       0 |    2866 |            0 |    +6.5% |   6.010 |   0.000 | u_lag_product_row/lag_operand[39]$_SI

``scripts/check_hold_buffers.tcl`` on that database::

    hold buffers 2866, 208.93 of 3412.55 um2
    PASS hold-buffer area 6.12%

The sample-port hold is met by data-path delay. A chain of about 15 BUFx2 ahead of each sample register adds about 160 ps at FF, and these chains hold 1,894 of the 2,866 buffers (138 um2, 4.0% of the standard-cell area). An early branch for the L1 registers was not taken, because the sign-off port-skew check holds every register on a port path to within 30 ps of the mean arrival. The scan SI paths are timed at the functional clocks in the flow, with ``scan_en`` left free in the flow's copy of the SDC. Following each buffer chain to its first load, 45 of the other 972 buffers end on SI pins and the rest on functional paths.

``scripts/check_clock_tree.tcl`` on the tree with placement parasitics (SS, 5% late derate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, max
     - Skew
     - Budget
   * - lane_clk
     - 1,004
     - 138.1 ps
     - 3.9 ps
     - 300 ps, 50 ps
   * - core_clk
     - 1,290
     - 263.8 ps
     - 38.7 ps
     - 230 ps, 50 ps
   * - acq_clk
     - 67
     - 99.7 ps
     - 0.1 ps
     -

core_clk is 34 ps over its insertion budget. The tree builder puts the 21 clock gates on a tree of their own and the ungated registers on another, and the gated registers then sit one buffer level deeper.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - TNS
     - Hold WNS (FF)
   * - detailed placement, ideal clocks
     - -30.5 ps
     - -235 ps
     -
   * - clock tree, after repair
     - -57.1 ps
     - -668 ps
     - 0.6 ps
   * - global route, after repair
     - -83.6 ps
     - -1,201 ps
     - 6.0 ps
   * - routed, extracted
     - -60.1 ps
     - -631 ps
     - 1.6 ps

Every setup miss above 10 ps is in lane_clk and ends at ``u_cdr_loop/frequency``, the L7 integral path, which the RTL sets. Global routing finished without ``-allow_congestion``, so it had no overflow.

In this run ``global_route -start_incremental`` came after the repairs, so the repaired nets kept their estimates from before. With the repairs inside the incremental pair, as the flow now has it, the same clock tree database gave -91.2 ps of setup, 4.5 ps of hold at FF and -1,627 ps of TNS at global route. The routed database below is from the earlier order.

Routing and finish
------------------

The first detailed route stopped at once, because this release takes the layer range from ``set_routing_layers`` only::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Filler and decap cells are placed before detailed routing, with all three flavours offered, since a gap takes the implant of its neighbours (``DPL-0050`` with LVT fill alone). On 8 threads the router went from 6,895 markers after the first pass to none after the fifth optimization pass, in about 15 minutes. The final database holds 26,669 cells besides fill and taps, 3,429 um2, which is 0.686 of the outline.

Checks on the final database, with the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_hold_buffers.tcl``
     - 2,951 buffers, 6.27% of the standard-cell area, pass
   * - ``check_clock_tree.tcl``
     - lane_clk 219 ps and 29 ps, core_clk 320 ps and 44 ps, acq_clk 144 ps and 7 ps (insertion, skew), pass against the limits
   * - ``check_vt_share.tcl``
     - SLVT 12.3%, pass
   * - ``scan_shift_sim.sh``
     - 8 chains, longest 335, lengths as in ``scan_chains.csv``, pass
   * - ``check_floorplan.tcl``
     - utilization 0.689 outside 0.57 to 0.65, then stops with a Tcl error on the routed database

core_clk reaches 320 ps with extracted parasitics, 90 ps over the 230 ps partition budget, which leaves the top tree 280 ps against the 600 ps flat limit instead of 310.

Sign-off of the partition
-------------------------

``signoff run signoff/saloum_lane.toml -j 8`` on this database, before the crossing entries were added:

.. code-block:: text

    FAIL  slack        23 of 30 items passed
            fail setup/func/SS: -0.060066 ns (at least 0), u_cdr_loop/phase_error[51]$_SDFF_PN0_/QN to u_cdr_loop/frequency[23]$_SDFF_PN0_/D
            fail hold/shift/FF: -0.068032 ns (at least 0), scan_in[6] to u_lag_product_row/lag_edge[114]$_DFF_P_/SI; 104 of 4742 endpoints miss
            fail output_hold/shift/FF: -0.025487 ns (at least 0), u_acq_stage/q[27]$_DFF_P_/QN to acq_out[27]; 54 of 139 endpoints miss
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 19 ports meet logic with no buffer or pad between: acq_in[27], acq_in[28], acq_in[29], acq_in[30], acq_in[37] and 14 more
    FAIL  crossings    1 of 2 items passed
    FAIL  sdc          24 of 25 items passed
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

Every other check passed, lvs and drc included. The drc deck found 13,736 markers in 14 rules that stock blocks also break, which are not judged. The crossing entries drafted by the first run were added to ``signoff/saloum_lane.toml`` with their schemes and reasons, and ``--only crossings`` then passed with 8 of 8 items. The ``sdc`` miss needs a ``[[timing.port]]`` entry for ``scan_out`` in func, and ``record`` needs a recorded run.

The shift-mode hold misses have three causes. The flow repairs hold in func only, where ``scan_in`` is held by case analysis, so nothing delays ``scan_in`` to the first SI of each chain. In shift every domain runs on scan_clk, so the lane_clk to core_clk paths into the synchronizers' D pins become timed, and the two trees differ by about 100 ps (the SDFH hold arc on D has no condition on SE). The acq_out hold counts from the mean of every scan_clk register, which the acq_clk tree reaches about 160 ps before the core_clk tree.

Not checked
-----------

The platform's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to the 250407 release, so the FF corner reads that view, and OpenSTA warns of 28 arcs (XOR2, XNOR2, HAxp5 in RVT) that the SS view lacks. The top level was not run, because the partition's routed views were ready only at the end of these runs.
