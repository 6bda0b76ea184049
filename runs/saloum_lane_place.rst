First placement of the lane partition
=====================================

Both runs took ``saloum_lane`` at ``LAGS_PER_PASS`` = 2 from synthesis through detailed placement with ``make lane-detail_place``, in the functional mode at SS with ideal clocks, OCV derates and setup uncertainty. Slack is from the detailed placement report after ``repair_design`` and ``repair_timing``.

Run 1, ripple-carry adders
--------------------------

The first netlist mapped every adder with the default carry chain. Global placement ended at -457 ps, and repair left::

    worst setup slack lane_clk     -164.1 ps
    worst setup slack core_clk     -146.4 ps
    worst setup slack acq_clk       131.2 ps
    tns -9080.1 ps

The worst core_clk path ran through about 45 cells, nearly all ``MAJx2``, ``AO21`` and ``OR`` carry logic between two registers, which is a ripple chain of the lag-product accumulators. Placement could not recover it.

Run 2, fast adders
------------------

Synthesis now runs ``synth -booth -arith_tree`` and maps the carry logic with the Kogge-Stone adder of Yosys. The cell count rose from 19,038 to 20,409 and the outline grew from 118.53 x 39.96 um to 120.69 x 40.77 um. Global routing of the placed database (M2 to M6, 25% adjustment) had no overflow, with 49% of M2, 33% of M3, 25% of M4 and 9% of M6 used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - lane_clk worst slack
     - -164.1 ps
     - -43.0 ps
   * - core_clk worst slack
     - -146.4 ps
     - -27.9 ps
   * - acq_clk worst slack
     - 131.2 ps
     - 150.3 ps
   * - TNS
     - -9,080 ps
     - -1,117 ps
   * - placed cells
     - 23,687
     - 24,925
   * - SLVT share
     - 17.4%
     - 15.9%
   * - utilization of the outline
     - 0.650
     - 0.644

The remaining lane_clk paths start at the ``ui_step`` bits of the configuration register and end at ``u_cdr_loop.phase_error``. They pass through the multiplication of the crossing time by ``ui_step`` and the addition of the phase, about 40 cells in the one cycle of L6, so the RTL sets this path. The core_clk paths run from ``u_lag_product_row.dump_active`` and ``dump_index`` through the dump multiplexer into the accumulator adders, and from ``own_operand`` into ``product``.

The picture of run 2 showed each unit's registers in its own colour and the flattened logic in grey. The edge finder sits at the west edge beside the sample pins, the loop in the middle, and the lag-product row fills the eastern half beside the broadcast pins.

Run 3, hierarchical synthesis
-----------------------------

Synthesis now keeps every module of the partition and maps each on its own. The netlist has 20,957 cells and the outline is 121.82 x 41.04 um. The worst paths after repair::

    worst setup slack lane_clk    -30.5 ps
    worst setup slack core_clk     -1.0 ps
    worst setup slack acq_clk      83.1 ps
    tns -234.9 ps
    cells 23719, slvt 2108 (8.9%)
    utilization 0.617 of the outline

The lane_clk misses now end in the loop, from ``u_cdr_loop/phase_error`` into ``u_cdr_loop/frequency`` (L7) and from ``u_config/lane_cfg`` into ``phase_error`` (L6). Both are set by the RTL. Module names survive, so the picture colours every cell by unit.

Not checked
-----------

The clocks are ideal, so neither hold, insertion nor skew was looked at, and the port budgets still count from the clock ports. Routing stopped at the global router. In run 3 repair grew the cell area by 7%, which leaves the placed utilization at 62%, against 58% for the outline.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed on the placed database. On a copy in which the pin of ``lane_data[0]`` was moved to the east edge it failed, with exit status 1::

    utilization 0.644, target 0.58
    scan flops 2361, plain flops 0
    FAIL lane_data[0] is not on the west edge (x 120.390 um)
    pins 547
    macros 0, partitions 0
    chains not stitched yet, not checked
    check_floorplan: 1 failures
