Partition with rebuilt clock-gate branches, ECO stage and its fifth sign-off run
================================================================================

The partition was built from an empty build folder (``build`` linked to a new cache folder) with ``make lane-all``, then ``make signoff``, in a checkout of its own. Synthesis to detailed routing ran at commit 3b77e7f. Three flow faults that the build itself showed were fixed on the way, and each rebuilt only the stages whose inputs it changed: the ECO's func round stopped with RSZ-0074 (f8f4de8, d8973bf: each round is now routed before the next is timed), the netlist did not elaborate because the gated leaf buffers and their nets shared names (a95dc0d: finish renames such nets), and the ECO read those nets without parasitics, so that it saw no clock slew on them (c0636d6, 6ae03a5: the ECO renames them before its first extraction and splits slow clock leaves). Every stage hash of the partition equals the one that commit 6ae03a5 gives, and no partition input changed from 6ae03a5 to a3a6d46; the figures below belong to that build.

``signoff run signoff/saloum_lane.toml -j 6`` on it (folder ``build/so_lane_final``), with the recorded figures renewed first by ``--only size,routing,slack,power,ir,structure,placement --record`` (commit a3a6d46), ended::

    SIGNOFF PASS saloum_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The run was made in a checkout without the locked limits beside it, so its lock check was not applicable; ``signoff run ... --only lock`` in the project's own checkout at a3a6d46 passes (2 of 2 items).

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
     - −64.5 ps
     -
     - 24,266 cells, 51.7% of the outline, 4.2% SLVT
   * - clock tree, offsets, repair
     - −14.2 ps core_clk
     - −120.4 ps
     - +5.0 ps
     - rebuilt clock-gate branches (ICGx5, leaves of up to 36 registers), 2,311 hold buffers; hold repair from −193.2 ps to +6.0 ps in one legalized pass
   * - shift-mode hold pass
     -
     -
     - +6.0 ps shift
     - from −24.5 ps
   * - global route
     - −10.8 ps
     - −177.6 ps
     - +2.5 ps
     - no overflow
   * - detailed route
     - +1.5 ps
     -
     - −14.2 ps (20 endpoints, acq_in); shift −20.9 ps
     - 0 markers after 5 iterations, 24 minutes on 12 threads; figures from the ECO's own timing, one mode and corner a session
   * - ECO
     - +9.8 ps
     - 0
     - +5.7 ps func, +5.7 ps shift
     - 31 nets renamed; one clock leaf split (67.6 ps at SS); shift round 30 cells, func round 51 cells added and 12 swapped by threshold voltage; 0 markers after each round's route; 57 minutes
   * - finish
     - +4.7 ps core_clk
     - 0
     - +1.8 ps core_clk
     - 26,487 cells, 3,349.2 µm², on the flow's own extraction with all corners in one session

Sign-off
--------

Every check that applies passes, in 30 minutes on 6 cores.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 4
     - This run
   * - setup, func, SS
     - −31.6 ps, 29 endpoints
     - met, +9.8 ps
   * - output setup, func, SS
     - −15.8 ps, 5 endpoints
     - met
   * - hold, func and shift, every corner
     - −10.2 ps at FF (15 endpoints), −0.05 ps in shift
     - met, +5.7 ps
   * - port buffers
     - scan_clk without one
     - pass
   * - clock slew at TT
     - 31.4 ps
     - 49.2 ps (an earlier sign-off run on the same build before the leaf split: 64.4 ps on 7 of 2,330 pins, fail)
   * - static IR drop
     - 0.64% (VDD)
     - 0.79% (5.6 mV)
   * - power, workload at TT
     - 12.16 mW
     - 10.66 mW (2.00 mW clock, 0.04 mW leakage)
   * - DRC (36 of 70 windows), LVS, routing, parasitics, equivalence, gate-level simulation, crossings, coverage
     - pass
     - pass
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - record
     - renewed after the run
     - pass, 16 of 16 figures within 2%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4
     - This run
   * - utilization (routed)
     - 57.68%
     - 56.37%, pass
   * - core_clk insertion, max / mean / skew
     - 269.9 / 253.4 / 42.3 ps
     - 205.6 / 184.0 / 53.3 ps, pass (230 ps, 80 ps)
   * - lane_clk insertion, max / skew
     - 229.0 / 28.0 ps
     - 218.0 / 30.3 ps, pass (270 ps)
   * - acq_clk insertion, max / skew
     - 104.1 / 4.1 ps
     - 107.1 / 5.5 ps
   * - scheduled arrivals
     - within 20.3 ps
     - within 19.9 ps, pass
   * - hold-buffer area
     - 5.79%
     - 5.52%, pass
   * - SLVT share
     - 7.11%
     - 6.67%, pass
   * - floorplan, scan shift, scan entry
     - pass
     - pass (8 chains of 67 to 325 flip-flops; scan entry from func under reset passes)

The clock tree, scheduled arrivals, hold-buffer area, SLVT share, utilization and floorplan scripts and the scan shift and scan entry simulations were run on the final database and netlist of this build by the same commands that ``make signoff`` gives them. Before the renaming, the scan shift simulation could not elaborate the netlist (``'gated_leaf_2_0' has already been declared in this scope``), and the extraction had left the gated leaf nets without parasitics: with them, the mean core_clk insertion rose from 179.0 to 184.0 ps and one leaf of 36 accumulator registers showed 64.4 ps of clock slew at TT, which a first sign-off run on the unsplit leaf failed (7 of 2,330 pins over 60 ps) and the ECO's split cleared.

The partition's mean register insertion, 184.0 ps for core_clk and 105.0 ps for acq_clk, is written to ``build/saloum_lane/clock_lag.tcl`` by ``scripts/write_clock_lag.sh`` for the top's clock stage.
