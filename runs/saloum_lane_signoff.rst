First full sign-off run of the partition
========================================

``signoff run signoff/saloum_lane.toml -j 6 --record`` ran on the routed partition of commit 03811e2 (``build/saloum_lane/final.odb``, ``final.gds`` and ``synth.v`` from ``make lane-all``) in about 11 minutes. It ended::

    SIGNOFF FAIL saloum_lane (not signed off): 23 passed; failed: slack, electrical, sdc

Every other check passed, among them bench, gatesim (20 of 20), coverage, mutants, equiv, rtl, crossings, structure, placement, routing, grid, power (11.6 mW), ir, drc and lvs. The figures went to runs/signoff.csv.

Misses
------

.. list-table::
   :header-rows: 1

   * - Check
     - Tool line
     - Cause
   * - slack, setup func SS
     - ``-0.060066 ns ... u_cdr_loop/phase_error[51] to u_cdr_loop/frequency[23]/D; 49 of 4734 endpoints miss``
     - The L7 stage adds four phase errors, saturates, shifts and subtracts from the 24-bit frequency register in one cycle. The sum has to start in carry-save form in L6, which is an RTL change.
   * - slack, hold shift
     - ``-0.10592 ns, scan_in[6] to u_lag_product_row/lag_edge[114]/SI; 35 of 4742 endpoints miss``
     - The flow repairs hold with the functional constraints only, so nothing delays a chain's first SI from its port, and the lane-to-core synchronizer inputs, timed at scan_clk in shift, see about 100 ps between the trees.
   * - slack, output hold shift
     - ``-0.030676 ns, u_acq_stage/q[27] to acq_out[27]``
     - The same cause, with the port counted from the mean of all scan_clk registers.
   * - electrical, port buffers
     - ``19 ports meet logic with no buffer or pad between: acq_in[27] ...``
     - The flow buffers ports only where repair inserted one. Every input needs its own buffer.
   * - sdc, output delay func
     - ``scan_out[0] ... [0, 0] ns against the mean clock arrival at SS (max above 0)``
     - The stitched chain ends are given 0 ps against their chain's clock, and the check and the SDC disagree on that bound.

Each miss stands in signoff/pending. The next run needs a second hold pass in shift mode, input buffers on every port and the L7 change, and the top level has not been run yet.
