Top register tree with rebuilt roots
====================================

The top's clock stage on the partition build of 6ae03a5 put the partitions' ``core_clk`` pins at 385.1 ps, against the budget of 310 ps (row top_clock_tree in ``signoff/pending``). The partition reaches its registers 184.0 ps after its pin, and the top balances its own registers to the partition's, so the pins sit 184 ps before the top registers' mean. That mean was 540.8 ps, because the tree builder put two to four levels below every clock gate and every band's plain buffer, and the branch balance padded every branch to the latest one.

A probe of the first build's tree, at the end of the clock stage on the placement estimate at SS, gave the cause:

.. list-table::
   :header-rows: 1

   * - Point of the tree
     - Arrival (SS, estimate)
   * - band taps of the register trunk
     - 266 to 278 ps
   * - clock gates' CLK pins (two builder levels below the tap)
     - 315 to 353 ps
   * - earliest register, before the branch balance
     - 409.8 ps
   * - latest register (``g_slice[0].u_err_packer`` receive gate, 69 registers on 4 levels)
     - 565.5 ps

Fix
---

Commit 8c4451e rebuilds the roots below the taps in ``flow/top_clock.tcl``, as the partition does with its gated branches. Every clock gate takes ICGx5, and every gate and band plain buffer drives its registers itself (up to 8 within 25 µm) or through one level of BUFx16f leaves of up to 28 registers within 25 µm. A group wider than 25 µm is cut at its widest gap, so that the few error-packer registers that sit by the partitions get a leaf of their own. A root with more than four leaves takes a copy of itself for each further four, because one gate that drove the eleven leaves of 371 peak-finder registers added 67 ps and ended 65 ps after the others. The gates are then hung within their band on the tree net that brings their registers' mean nearest the plain registers' mean. The branch balance now pads each leaf net, not each gate, so that each leaf's earliest register comes within 50 ps of the latest register. The balance to the partition's lag then needs no delay buffer on the partition trunk. Leaves of 36 registers within 30 µm, as in the partition, left 15 leaf nets over the 40 ps leaf slew target; 28 within 25 µm left two.

Result at global route
----------------------

Both builds are the same placed top (scan stage of the build of 907b66a); the new one ran ``flow/cts.tcl``, ``flow/shift_hold.tcl`` and ``flow/global_route.tcl`` of 8c4451e on six threads. Clock figures are from ``scripts/check_clock_tree.tcl`` on the global-route database (placement estimate, SS, late derate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before (907b66a)
     - After (8c4451e)
   * - core_clk at the partition pins
     - 310 ps
     - 385.1 ps
     - 261.5 ps
   * - core_clk top register mean
     -
     - 540.8 ps
     - 437.3 ps
   * - core_clk top register latest
     - 600 ps
     - 568.8 ps
     - 478.3 ps
   * - core_clk skew
     - 100 ps
     - 86.0 ps
     - 70.3 ps
   * - acq_clk skew
     - 100 ps
     - 48.0 ps
     - 48.0 ps
   * - hold buffers after the clock stage
     -
     - 1,592
     - 849
   * - clock stage hold at FF
     - 0
     - −10.9 ps
     - −3.6 ps
   * - global route setup at SS, TNS
     - 0
     - −9.8 ps, −156.6 ps
     - −8.1 ps, −43.4 ps
   * - global route hold at FF
     - 0
     - +0.1 ps
     - −2.0 ps
   * - global route overflow
     - 0
     - 0
     - 0

The clock stage log of the new tree::

    clock roots rebuilt: 138 roots and 61 copies, 11861 registers on 573 leaf buffers
    slow leaves: 2 nets over 40.0 ps (worst 45.4 ps) took a repeater for 25 registers
    branch pass 3, core_clk: 517 branches, registers from 431.2 to 495.6 ps
    core_clk: registers 200.3 ps after the partition pins with 0 delay buffers, target 184.0 ps

The top registers are 200.3 ps after the partition pins on the estimate, 16 ps more than the partition's own insertion. One delay buffer on the partition trunk would have taken that to 160.6 ps, further from the target, so the balance kept none.

Routed, before the ECO
----------------------

The top was then built from an empty build folder with ``make LEVEL=saloum all`` at commit f380776, whose stage inputs equal those of 8c4451e but for the ECO script, on the partition build of 6ae03a5. Its clock stage gave −1.4 ps of setup, −5.8 ps of hold at FF and 808 hold buffers, and its global route −7.0 ps of setup, −13.8 ps of hold at FF and −89.0 ps of TNS with no overflow. Detailed routing ended with 0 markers after its seventh iteration (14,739 after the first), 485,193 µm, in 61 minutes on 14 threads.

``scripts/check_clock_tree.tcl`` on the routed database with the ECO stage's first extraction (``eco_input.odb``, ``eco_before.spef``; SS, late derate) passes every limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Routed
   * - core_clk at the partition pins
     - 310 ps
     - 295.0 ps
   * - spread of the partition pins
     - 50 ps
     - 20.6 ps
   * - core_clk latest top register
     - 600 ps
     - 501.6 ps
   * - core_clk top register mean
     -
     - 449.1 ps
   * - core_clk skew
     - 100 ps
     - 94.6 ps
   * - acq_clk skew
     - 100 ps
     - 36.6 ps

Against the global-route estimate of the first build of this tree (261.5 ps and 70.3 ps, above), the routed pins are 33.5 ps later and the skew 24.3 ps wider, so the skew keeps only 5.4 ps to its limit. The ECO stage timed the extracted layout before its repair::

    before func  ss setup      3.1 ps     0 failing  u_lane7/acq_in[23]
    before func  ff hold      -3.8 ps    19 failing  u_lag_bus/own_data[12]$_DFF_P_/D
    before shift ss hold     -20.0 ps     6 failing  u_peak_finder/g_row[1].tail[290]$_DFF_P_/SI
    before shift ff hold     -17.9 ps    39 failing  u_peak_finder/g_row[1].tail[290]$_DFF_P_/SI
    clock leaves over 60.0 ps at SS (worst 74.2 ps): 0 split

Not yet run
-----------

The ECO stage, the finish stage and the sign-off runs of this top had not ended when this record was written, so the tree's figures after the ECO, its clock slew at TT and the flat clock check are not known. The five clock pins over 55 ps at SS on this extraction are SRAM clock pins, each the single load of its offset chain's last BUFx16f (74.2 ps at ``g_slice[2].u_cov_memory``), which the ECO's leaf split does not take; every register clock pin is under 55 ps at SS. The sign-off limit is 60 ps at TT. Two runs of the clock stage that differed only in the names of the leaf nets gave −6.1 ps and −8.1 ps of setup at global route, so global route figures at this size carry a few picoseconds of run-to-run difference.
