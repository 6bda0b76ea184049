Top ECO on the rebuilt register roots: SRAM clock drivers and routing after DRT-1231
===================================================================================

The top of record saloum_top_clock_roots (stage inputs of f380776 up to detailed routing, 0 router markers, on the partition of record saloum_lane_signoff_5) went through its ECO stage twice in this record, at commits a1c0afb and 57a6751. The ECO of a1c0afb was stopped; that of 57a6751 gave a database with no router marker. The finish stage was running on it when this record was written, and the top has no views or sign-off run on it yet.

SRAM clock slew
---------------

On the extracted routed top before its ECO (``build/saloum/eco_input.odb`` with ``eco_before.spef``, TT, func constraints, clocks propagated), four SRAM clock pins at the ends of the offset chains had clock slew of 68.0, 65.3, 59.8 and 53.3 ps (``g_slice[4]``, ``[0]`` and ``[6].u_cov_memory``, ``g_slice[3].u_block_buffer``); sign-off allows 60 ps at TT. Every register clock pin was under 49 ps. Each SRAM's chain ends on a BUFx16f that the clock stage creates at the macro's centre, and legalization had put it beside the macro's far edge, 13.0 to 38.8 µm of wire from the clock pin on the near edge:

.. list-table::
   :header-rows: 1

   * - Chain end
     - Buffer at (µm)
     - Clock pin at (µm)
     - Slew at the pin, TT
   * - ``offset_cov_memory4_0_branch``
     - 171.4, 224.9
     - 153.5, 244.7
     - 68.0 ps
   * - ``offset_cov_memory0_0_branch``
     - 171.4, 22.9
     - 153.5, 43.8
     - 65.3 ps
   * - ``offset_cov_memory6_0_branch``
     - 171.4, 325.4
     - 153.5, 346.2
     - 59.8 ps
   * - ``offset_block_buffer3_0_branch``
     - 171.4, 174.7
     - 153.5, 185.5
     - 53.3 ps

Moving the buffers next to their pins and legalizing with every other cell locked put all 16 back where they were, since the logic beside the pins is dense. Commit a1c0afb has the ECO's first round move such a buffer, when its SRAM pin is over 60 ps at SS, into the free row span nearest to the pin side of the macro. Tried on that layout for all 16 chain ends, each found a span 1.23 to 1.53 µm from its target and stayed there through legalization, 2.4 to 2.9 µm from its pin. In the ECO of a1c0afb four were over the limit at SS and moved::

    clock leaves over 60.0 ps at SS (worst 74.2 ps): 0 split, 4 macro clock drivers moved beside their pin

Their slew after the ECO's routing has not been measured yet.

ECO at a1c0afb
--------------

The partition's ECO stage ran again with this script and gave a byte-identical database (sha256 742bdba8...), so every later partition stage stayed as it was. The top's ECO timed the routed top as in record saloum_top_clock_roots (func setup +3.1 ps, func FF hold −3.8 ps on 19 endpoints, shift hold −20.0 ps at SS and −17.9 ps at FF), and its shift round added 213 hold buffers (434 nets to route). Its routing session then stopped with DRT-1231 at ``g_slice[0].u_err_packer/lane_invalid$_SDFFE_PN0P_/SE``, the same pin as in the build's earlier ECO, and routed the round again in full in the same session, as f380776 does:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after iterations 0, 1, 2, 3, 4, 5 to 20
   * - the stage ``detail_route`` (a session of its own, from the global route)
     - 14,739, 1,618, 971, 42, 1, 0
   * - the ECO's shift round, in full after DRT-1231 in the same session
     - 15,910, 2,022, 1,316, 319, 289, 288 in every later iteration

The 288 markers left were 213 metal spacing, 57 shorts and 18 end-of-line rules, 234 of them on M1 and M2, and 159 name a VDD or VSS rail as one of their sources, beside clock gate and flip-flop pins (for example ``g_slice[0].u_lag_shifter/u_output_gate/gate`` and its ``output_clk``). The func round (29 cells added, 6 resized) routed incrementally on top of them in a new session, from 691 markers after its iteration 0 to 534 after iteration 1, and then stopped in iteration 2 with DRT-1231 at ``g_acq[5].u_acq_stage/q[35]$_DFF_P_/D``. The stage was stopped there.

The markers that would not fall are at pin accesses, the router computes pin access once per session, and DRT-1231 stops it inside that computation; the same layout, routed from its global route in a session of its own, had converged. Commit 57a6751 therefore routes a round that meets DRT-1231 again in full in a new session, and gives any markers left up to two passes, each in a new session, in which the nets named in the markers lose their wires and are routed again.

ECO at 57a6751
--------------

The ECO of 57a6751 began again from the routed top and repeated the first round of a1c0afb (the same four SRAM clock drivers moved, 213 hold buffers, 434 nets to route). Its routing session met DRT-1231 at the same flip-flop's SE pin, wrote the round with every signal wire off and ended, and a new session routed the round in full from a fresh global route: the round came to 0 markers after iteration 11, at 13:51 UTC, about 100 minutes after the new session began (with the marker pass below and the partition's ECO running beside it on the same cores)::

    shift detailed route: 0 markers, 0 unrouted nets, routed again in full after DRT-1231 in a new session

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after each iteration
   * - the stage ``detail_route``
     - 14,739, 1,618, 971, 42, 1, 0
   * - the ECO's shift round of 57a6751, in full in a new session after DRT-1231
     - 15,630, 1,742, 1,036, 39, 3, 3, 2, 2, 2, 2, 2, 0

The func round (30 cells added, 6 resized, 67 nets to route) met DRT-1231 in its second iteration at ``g_acq[5].u_acq_stage/q[35]$_DFF_P_/D``, the same pin as at a1c0afb, and was routed in full in a new session as well: 15,300, 1,700, 859, 36, 1 and 0 markers, about 55 minutes alone on 14 threads. The stage then timed the extracted result one mode and corner a session (``build/saloum/eco_report.txt``)::

    func detailed route: 0 markers, 0 unrouted nets, routed again in full after DRT-1231 in a new session
    after  func  ss setup      4.7 ps     0 failing  g_slice[1].u_cov_bank/sram_wd[7]$_SDFF_PP0_/D
    after  func  ss hold      15.9 ps     0 failing  u_lag_bus/own_data[3]$_DFF_P_/SI
    after  func  ff setup    194.2 ps     0 failing  u_lane6/acq_in[23]
    after  func  ff hold       3.2 ps     0 failing  g_slice[7].u_err_packer/lane_invalid$_SDFFE_PN0P_/SI
    after  shift ss hold      15.9 ps     0 failing  u_lag_bus/own_data[3]$_DFF_P_/SI
    after  shift ff hold      -3.4 ps     1 failing  g_slice[2].u_lag_shifter/lag_offset_q[0]$_DFF_P_/SI

So the ECO of 57a6751 ended with no router marker, setup and func hold met, and one shift hold miss of 3.4 ps at FF on a scan input: the func round's full route moved wires of nets that the shift round had repaired. The whole stage took about 4 hours (11:40 to 15:38 UTC) with the two full routes and the runs beside it. The partition's ECO of 57a6751 gave the same byte-identical database as before (sha256 742bdba8...).

Marker pass
-----------

The marker pass of 57a6751 was tried by itself on a copy of the shift round's routed database with its 288 markers (role ``route_clean`` of ``flow/eco.tcl``, run by hand in a scratch folder while the stage ran). The 175 signal nets named in the markers lost their wires and were routed again in a new session: 740 markers after iteration 0, 197 after iteration 1, and then DRT-1231 at ``u_peak_finder/g_row[6].tail[363]$_DFF_P_/SI`` in iteration 2. In the stage such a failed pass leaves the round as it was before the pass, so the pass can lower a round's markers but does not stand in for the full route in a new session.

Not run
-------

The views, both sign-off runs and the own checks of the top were not run on this build when this record was written, and the SRAM clock slew after the ECO was not measured. The top's sign-off figures in ``signoff/pending`` stay those of saloum_top_3.
