Resized partition and its fourth sign-off run
=============================================

The partition was built again with ``make lane-all`` at commit 754ec71 on the outline of the revision at RTL freeze: 131.058 × 45.630 µm (5,980.2 µm²) for 3,468 µm² of routed cells at 58%, with each count of rows and sites rounded before its ceiling. The build also carries the sample ports timed from the plain ``lane_clk`` (350 ps, minimum 0), the flow's Liberty copies without the clock gate's SE condition, repeated hold repair and the test mux gates sized to AO21x2 in SLVT. Synthesis was reused, since its inputs were unchanged. The three timing views were written again at 16:48 with the views script of 754ec71, after a version that added the shift arcs (6306149) had been reverted. ``signoff run signoff/saloum_lane.toml -j 4`` took 31 minutes and ended::

    SIGNOFF FAIL saloum_lane (not signed off): 25 passed; failed: slack, record; open: electrical

The record check failed on the new outline's figures (die and core area, wire length and hold slack), and ``signoff run ... --only size,routing,slack,power,ir --record`` renewed them in ``runs/signoff.csv``.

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
     - −7.7 ps lane_clk
     - −65 ps
     -
     - 24,265 cells, 51.7% of the outline (62.3% before)
   * - clock tree, offsets, repair
     - −12.6 ps core_clk
     - −126 ps
     - +3.7 ps
     - 2,341 hold buffers (2,894 before), three mux gates sized
   * - shift-mode hold pass
     -
     -
     - +1.8 ps shift
     - −29.9 ps (SS) and −31.1 ps (FF) before the pass, now with the gated registers timed
   * - global route
     - −16.2 ps
     - −285 ps
     - +4.6 ps
     - no overflow
   * - detailed route, finish
     - −25.5 ps core_clk
     - −448 ps
     - +0.9 ps
     - 0 markers in 55 minutes on 8 threads, 26,934 cells, 3,427 µm²

Sign-off
--------

Every check passes but slack, the scan_clk port buffer and record. The slack misses are few and small:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 3
     - This run
   * - setup, func, SS
     - −51.2 ps, 31 endpoints
     - −31.6 ps, 29 endpoints, worst cfg_write into ``u_config/current[42]``
   * - output setup, func, SS
     - met
     - −15.8 ps, 5 endpoints, ``u_acq_stage/q[40]`` to ``acq_out[40]``
   * - hold, func, FF
     - −4.3 ps, 3 endpoints
     - −10.2 ps, 15 endpoints, acq_in into ``u_acq_stage``
   * - hold, func, TT
     - met
     - −0.2 ps, 1 endpoint (acq_in[49])
   * - hold, shift
     - −39.8 ps (SS), −30.3 ps (FF)
     - −0.05 ps at FF, one endpoint (lane_rst_n into its synchronizer), met at SS and TT
   * - static IR drop
     - 0.50%
     - 0.64% (VDD), 0.34% (VSS)
   * - clock slew at TT
     - not recorded
     - 31.4 ps
   * - power, workload at TT
     - not recorded
     - 12.16 mW (3.39 mW clock)

DRC, LVS, routing, equivalence, gate-level simulation, crossings, mutants (30 of 30, 20 of 20) and coverage pass. The port-register skew is within 11.7 ps of each clock's mean.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 3
     - This run
   * - utilization (routed)
     - 70.23%, fail
     - 57.68%, pass
   * - core_clk insertion, max / mean / skew
     - 312.1 / 300.3 / 38.7 ps
     - 269.9 / 253.4 / 42.3 ps, over the 230 ps budget
   * - lane_clk insertion, max / skew
     - 248.2 / 35.8 ps
     - 229.0 / 28.0 ps, within 270 ps
   * - acq_clk insertion, max / skew
     - 144.1 / 7.2 ps
     - 104.1 / 4.1 ps
   * - scheduled arrivals
     - within 17.9 ps
     - within 20.3 ps
   * - hold-buffer area
     - 6.87%
     - 5.79%
   * - SLVT share
     - 6.64%
     - 7.11%
   * - floorplan, scan shift
     - pass
     - pass (placed utilization 0.516, 8 chains of 67 to 325 flip-flops)

The core_clk tree lost 42 ps to the sized mux gate. The rest of its excess comes from the tree builder's latency padding of the ungated branches against the gated ones, which a later commit removes by rebuilding each clock gate's branch (202.6 ps at the clock tree stage of a scratch run on this placement). That commit and the port buffer of scan_clk are not in this build.

Not run on this build: the ECO stage, which did not exist when it was built.
