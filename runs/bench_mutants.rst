Mutants of the top level that survive
=====================================

``signoff run signoff/saloum.toml --only bench,mutants`` on commit 886b11c caught 27 of the 30 mutants of the main draw (90%) and 16 of the 20 of the control draw (80%), against bars of 85% and 70%. The partition's own draw is caught in full (30 of 30 and 20 of 20, run saloum_lane_signoff_2). Three bench runs were added or widened for the partition's six survivors of the first session (``test=lock``, ``test=scan_capture``, the acq reset check and lane 6 of the cdr case), and ``test=capture_reset`` now sweeps lane resets across the end of a capture for the top's survivor 29. Each was seen to fail on a hand-mutated copy of the RTL.

The survivors were read again against the RTL, with two new runs in hand: ``test=bank_limit``, which takes two banks to the limits of their sums, and the scan entry simulation of the routed partition netlist (``scripts/scan_entry_sim.sh``), which enters shift from ``func`` under reset. Neither sees a survivor, and no other bench run can, for the reasons below. None needs a change of the design, and none was made.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Why no run sees it
   * - 6
     - ``rtl/clock_gate.sv:13``, the test enable inverted in ``enable | test_enable`` of the accumulator gate of MAC 10 in lane 3
     - The gate then stays open in ``func`` and follows its enable in shift. The accumulator's own input holds its value whenever that enable is low, so the register takes the same values in every mode. The RTL has no scan chains, which the flow stitches, so the one effect of a closed gate in shift, a chain that stops shifting, exists only in the netlist. There the scan entry simulation sees it: with the test enable of the same gate tied low in a copy of the routed partition netlist, chain 6 gives 113 wrong bits of 256.
   * - 30
     - ``rtl/lag_product_row.sv:149``, ``valid_product`` stuck at 1 in the enable of the accumulator gate of MAC 8 in lane 5
     - The gate opens in every cycle, and the accumulator's input holds its value in the cycles that the enable would have skipped. Only the clock power changes.
   * - 14
     - ``rtl/lane_status.sv:58``, the hold value of the status acknowledge of lane 4 stuck at 0
     - While the synchronized request is high the acknowledge toggles every cycle, so the core side copies the held sample again and the lane side starts the next sample sooner. The held register changes only at the lane edge that starts a sample, so in simulation every copy is a whole sample and the status only arrives earlier. The interface bounds the status latency from above only. A copy that meets a change of the held register would be a fault of the crossing in silicon, which no zero-delay simulation shows.
   * - 98
     - ``rtl/search_ctrl.sv:239``, the bound on the own-word read address stuck at 1
     - In the last group of a pass the own word is then read at address 128, which wraps to 0. It reaches the own register at the last step, after the last product of the pass, and the preload of the next pass reads word 0 again before any step uses it.
   * - 104
     - ``rtl/search_ctrl.sv:148``, bit 10 of the search count stuck at 0
     - Only the 1,024th search would show it. At about 17,000 cycles a search, 1,024 searches take 17.4 million core cycles, about 55 minutes of the bench at the 5.3 µs of simulated time per second that ``test=bank_limit`` runs at, against 40 seconds for all the sign-off runs together.
   * - 105
     - ``rtl/cov_bank.sv:89``, bit 0 of the reset value of the bank's multiply-accumulate counter inverted
     - ``search_begin`` clears the counter at the start of every search, and the counter is used only on dump words, which arrive only during a search. Outside a search it changes only the address at the idle bank's pins.
   * - 106
     - ``rtl/lag_product_row.sv:63``, the reset of lane 6's ``dump_operand`` lost
     - The register then takes ``dump_edge``, which is reset, so it is 0 from the second edge of a reset. The core reset reaches the partition through registers and lasts at least 15 edges there (specification, section Minimum reset length), so a reset short enough to leave the register set is outside the specification.

Survivors 6, 30, 98, 105 and 106 change no value at a port in the RTL. A test for 14 would need a lower bound on the status latency, which the interface does not give, and one for 104 a run of 1,024 searches. These are listed as weaknesses of the bench, not as passes.
