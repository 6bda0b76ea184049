Third full sign-off run of the partition
=========================================

The partition was rebuilt from a clean build folder with ``make lane-all`` at commit f7d2966, which changes the partition's constraints in two places: every scan_out bit takes the 480 ps output delay of acq_out (it was 0, which the sdc check refused), and acq_in hold counts from the partition pin, since the top drives acq_in straight from its ports. The offset builder of that commit gives the partition the same offsets as the build of 3c1da6a, to 0.1 ps. ``signoff run signoff/saloum_lane.toml -j 4 --record`` then took 34 minutes and ended::

    SIGNOFF FAIL saloum_lane (not signed off): 23 passed; failed: slack, sdc; open: electrical

The sdc failure and one slack failure were pending rows that no longer matched anything (the scan_out budget and the acq_out setup miss of the second run, both closed), and those rows were removed. Mutants are caught 30 of 30 and 20 of 20, coverage passes, static IR drop is 0.50%, and ``runs/signoff.csv`` holds this run's figures.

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
     - −8.1 ps lane_clk
     - −112 ps
     -
     - 23,949 cells, 62.3% of the outline
   * - clock tree, offsets, repair
     - −15.7 ps lane_clk
     - −160 ps
     - +2.3 ps
     - 2,894 hold buffers, offsets within 7.4 ps of target
   * - shift-mode hold pass
     -
     -
     - −0.9 ps shift
     - −62.9 ps (SS) and −50.0 ps (FF) before the pass
   * - global route
     - −14.0 ps
     - −139 ps
     - +2.8 ps
     - no overflow
   * - routed and extracted
     - −39.0 ps core_clk
     - −234 ps
     - +0.5 ps lane_clk
     - 0 router markers, 27,274 cells, 3,451 µm²

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Second run
     - This run
   * - setup, func SS
     - −47.5 ps
     - −51.2 ps (cfg_write to u_config/current[1]), 31 endpoints
   * - hold, func FF
     - −1.7 ps
     - −4.3 ps (acq_in[35] to u_acq_stage/q[35]), 3 endpoints
   * - hold, shift SS / TT / FF
     - −39 / − / −31 ps
     - −39.8 / −35.3 / −30.3 ps, scan_in[3] to scan_in[5] at their chain heads
   * - acq_out setup
     - −2.5 ps
     - met
   * - scan_out budget (sdc)
     - [0, 0] refused
     - 480 ps, met
   * - port buffers (electrical)
     - scan_clk
     - scan_clk
   * - cells, cell area
     - 26,951, 3,427 µm²
     - 27,274, 3,451 µm²
   * - power, IR drop
     - 12.1 mW, 0.50%
     - 12.3 mW, 0.50%

The ten setup endpoints that sign-off lists are input-port paths, cfg_write into the configuration registers (clocked about 40 ps before the register that the port budget takes as its reference) and lane_data into the sample register (−31.5 ps). The flow had its worst path at −14.0 ps at global route and lost the rest in detailed routing, after which it has no repair step.

Own checks
----------

Run on the routed partition with the commands of the ``signoff`` target in the Makefile:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree (SS, late derate, offsets out)
     - PASS: lane_clk 248.2 ps insertion, 35.8 ps skew; core_clk 312.1 ps, 38.7 ps; acq_clk 144.1 ps, 7.2 ps. The 230 ps core_clk budget of the partition is missed (pending)
   * - scheduled arrivals (25 ps)
     - PASS, worst 17.9 ps (l8)
   * - hold buffers (8%)
     - PASS, 6.87% of cell area, 3,252 buffers
   * - SLVT share (25%)
     - PASS, 6.64%
   * - utilization (58%)
     - FAIL, 70.23%
   * - floorplan and chains (on the scan database)
     - PASS, 8 chains of 67 to 325 flops
   * - scan shift simulation of the routed netlist
     - PASS, 8 chains

A routing ECO stage was drafted and tried on a copy of the previous routed partition (the build of 3c1da6a, timed against the constraints of f7d2966). It buffers scan_clk, repairs shift hold, then setup and functional hold, on extracted parasitics, one mode a session, and routes the changes. On its estimate the repair closed every miss (setup +5.8 ps at SS, hold +2.2 ps at FF, shift hold +6.0 ps at FF) with 391 new cells and 43 resizes, 39 of them threshold-voltage swaps. One run routed the changes to 0 violations in about an hour but stopped on a script error before it timed the result, and the run after the fix was stopped at the router's ninth iteration to give the machine to the top's route. No timing after the ECO was read, and the stage is not in the flow.

The trial also found two faults of the flow that this run carries:

* OpenSTA passes no clock edge through a clock gate whose SE is held at 1, as the kit's Liberty conditions the gate's output arcs, so every flow stage leaves the gated registers untimed in shift (2,834 hold endpoints instead of 4,819). Sign-off times them, which is why the shift-mode hold pass never saw the chain heads that sign-off reports.
* ``repair_timing -hold`` stops after one pass whenever it backs a buffer out; a second call took FF hold from −38.6 to −0.4 ps on the trial database. Each stage calls it once.
