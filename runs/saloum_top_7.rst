Partition edges in both modes: min and shift views, the scan_clk twin trunk and the flat check's faults
=======================================================================================================

This record follows the flat timing misses of record saloum_top_6 (hold across the partition edges: -7.3 ps in func, -38.1 ps in shift) to their causes, and the top built again from its clock stage with the fixes. Figures name the database they come from: the top of record saloum_top_6 (its sign-off build, "the old top"), the top built from the power grid at 65542f6 and routed with 0 markers (record saloum_top_6, section Rebuild; "the routed top of 65542f6", whose ECO was stopped for this work), and the top built again from the clock stage at 063cade ("the new top").

Partition views for hold
------------------------

On the old top at FF, with the partition's FF view, the top reads ``u_lane2/dump_data[28]`` 155.3 ps after the partition's ``core_clk`` pin and holds ``g_slice[2].u_cov_bank/dump_data_q[28]`` with +6.4 ps of slack; flat timing gives -7.3 ps on the same path. ``write_timing_model`` takes each clock-to-output arc from the latest arrival of its paths at the corner (timed without derates), and the top takes that arc for its early paths too. On the partition alone at FF the port is reached 151.1 ps after the clock pin on the earliest path and 161.3 ps on the latest; over the 139 clocked outputs the earliest arrival is 5.2 to 16.8 ps (FF) and 10.3 to 26.8 ps (SS) before the latest.

Commit da25e79 writes, beside each view, a min view (``LEVEL_CORNER_min.lib``) whose clock-to-output delays are moved by each port's earliest-minus-latest difference (``scripts/min_view.py``, which fails on an arc without a measured pair), and the top's ECO (commit c50e6f0) reads it with ``read_liberty -min``. With it the path above reads -3.3 ps on the old top (13 endpoints below 0 at FF in func); flat timing reads -7.3 ps. Of the 4 ps between them, flat timing has the partition's clock reach the launching register 7.7 ps sooner after the pin than the partition's own timing does; the rest was not traced. The func views come out byte-identical to those of the signed-off partition at SS and FF, so the stages of the top that read them are unchanged.

Partition views in shift
------------------------

The views carried the func arcs only, so no stage of the top timed the partitions' outputs in shift. Commit da25e79 also writes a shift view per corner (``LEVEL_shift_CORNER.lib``, every arc from the ``scan_clk`` pin, 943 arcs at FF), each with its min view, and the ECO's shift sessions read them. On the routed top of 65542f6, timed one mode and one corner a session as sign-off does, the shift views give shift hold of -103.7 ps on 623 endpoints at SS and -53.8 ps on 442 at FF, all partition outputs into the top's registers (worst ``u_lane3`` ``dump_data[14]`` into ``g_slice[3].u_cov_bank/dump_data_q[14]``).

Faults of the flat timing check
-------------------------------

The figures above are larger than flat timing's -38.1 ps in shift, and flat timing reported no path at all into ``g_slice[3].u_cov_bank/dump_data_q[14]`` in shift. Two faults of ``scripts/flat_timing.tcl``, both fixed in commit d925d32:

- It read the platform's libraries, whose clock gate has the GCLK condition ``(ENA) + (!ENA * SE)``; with SE held at 1 in shift this sta lets no clock edge through such a gate, so every register behind a clock gate went untimed in shift. The flow's stages read copies without that condition (``make kit``), as sign-off times them. The check now reads the kit folder (``KIT``), and a mode with any register clock pin that no clock reaches fails as a run that did not happen (new test case ``flat_unclocked``).
- It timed hold at FF only. It now times setup and hold at SS and at FF.

``scripts/test_checks.sh`` then passed 36 of 36. On the old top the corrected check gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +4.7 ps
     - +15.9 ps
     - +428.6 ps
     - -7.3 ps, 35 endpoints
   * - shift
     - +9004.7 ps
     - -94.9 ps, 681 endpoints
     - +9406.3 ps
     - -57.3 ps, 584 endpoints

The worst shift path is the one the shift views name. The shift views and flat timing agree within 9 ps at SS and 4 ps at FF (on two builds of the same top, the old one and that of 65542f6).

Cause of the shift misses
-------------------------

In shift every register of the partitions runs on the partition's ``scan_clk`` pin through the partition's own test muxes, and every register of the top on the top's trunks behind the top's test muxes, whose ``scan_clk`` input is the port buffer's net. That same net ran on to the eight partitions' ``scan_clk`` pins, with no buffer beyond the port buffer. On the routed top of 65542f6 the ``scan_clk`` pins took the clock 14 to 110 ps before the ``core_clk`` pins at SS (for example ``u_lane2``: 262.8 against 372.6 ps), while in func the partitions' ``core_clk`` pins and the top's registers keep the relation that the top's func timing closes. The net is mostly wire, and its delay scales less from FF to SS than the buffered trunk's: at FF the pins were 152 to 215 ps against 178 to 210 ps.

A first attempt, in the ECO, added a buffer chain at each ``scan_clk`` pin until its FF arrival met the ``core_clk`` pin's; on the routed top of 65542f6 one buffer moved ``u_lane0``'s pin by 85 ps on placement estimates, and chains sized at FF would still leave the pins up to 110 ps early at SS. It was tried in a repair session of its own on that database only, and withdrawn.

Commit 8f90ad8 builds, at the top's clock stage, a twin of the ``core_clk`` partition trunk for the ``scan_clk`` pins: a copy of each trunk cell beside it (delay buffers included), behind copies of the test mux's AND2 and AO21 gates, each with all its inputs on one net so that it passes ``scan_clk`` as a buffer does, with each tap driving the ``scan_clk`` pins of the partitions whose ``core_clk`` pins its original drives. The partitions' muxes pass that pin in test mode only, so func is unchanged; the twin gates are dont_touch like the mux's.

The new top
-----------

The top was built again from its clock stage at commit 063cade (``make LEVEL=saloum BUILD=build/saloum SKIP_PARTITION=1 all``, which resumed by content hash at ``cts``) on the partition of record saloum_lane_signoff_5. The partition's ECO and view stages ran again for the changed ``flow/eco.tcl`` and ``flow/views.tcl``: its ECO database came out byte-identical (sha256 742bdba8...), so its finish and GDS stood, and its views folder now holds 18 files (the func views byte-identical as above).

The clock stage's log: ``scan_clk twin trunk: 10 trunk cells and 2 mux gates, 8 partition scan_clk pins``; its func timing is that of the build of 65542f6 (setup -1.4 ps and hold +17.1 ps at SS, hold -5.8 ps at FF), since the twin carries no func clock. At global route (setup -7.2 ps at SS, total -83.4 ps; hold -3.9 ps at FF), timed in shift on placement estimates with the partitions' shift and min views:

.. list-table::
   :header-rows: 1

   * - Partition
     - ``scan_clk`` pin FF / SS
     - ``core_clk`` pin FF / SS (in shift)
   * - ``u_lane0``
     - 151.3 / 290.9 ps
     - 155.8 / 293.2 ps
   * - ``u_lane2``
     - 151.5 / 291.1 ps
     - 155.8 / 293.2 ps
   * - ``u_lane4``
     - 150.9 / 290.3 ps
     - 156.1 / 293.6 ps
   * - ``u_lane7``
     - 151.1 / 290.6 ps
     - 155.8 / 293.3 ps

(all eight within 2.1 to 5.2 ps of their ``core_clk`` pins at both corners). Shift hold there: no endpoint below 0 at SS, and 9 at FF, worst -19.3 ps, the ports ``lane_rst_nN`` into the partitions' ``lane_rst_n`` pins, whose shift view asks 88.9 ps of hold (the model's worst input margin); the partition outputs into the top's registers pass. These are left to the ECO, whose shift round reads the same views.

The first routed build of the twin left the two twin gates' VDD and VSS pins open: global connection passes over a dont_touch cell, the router does not look at supply pins (0 markers), and the ECO's route session stopped on ``check_supplies`` (4 supply pins unconnected). Commit 07530dd connects them where the gates are made and fails the stage on an open pin; the top was built again from the clock stage (same figures at the clock stage and at global route as above) and routed in detail with 0 markers (55 minutes on 14 threads, beside the partition's sign-off run of record saloum_lane_signoff_6).

The ECO's timing before its rounds, on that routed and extracted top, one mode and corner a session, with the min views in both modes and the shift views in shift:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - -7.2 ps, 6 endpoints (``u_peak_finder/g_row[4].u_head_gate`` ENA)
     - +17.4 ps
     - +186.6 ps
     - -7.1 ps, 36 (partition outputs into ``g_slice[5].u_cov_bank``)
   * - shift
     - +5449.4 ps
     - -21.8 ps, 6
     - +5695.8 ps
     - -21.0 ps, 51 (``u_peak_finder`` SI paths)

The func hold misses at FF are the partition outputs that the min views now show, which the stages before the ECO time on the func views alone. The shift round added 267 cells (532 nets to route). Its incremental route left 784 and then 549 markers after its first two iterations and stopped in the third with DRT-1231 at ``u_peak_finder/g_row[6].tail[363]`` SI; the round was then routed in full in a session of its own (15,438, 1,645, 893, 31, 3, 3 and 0 markers) and ended with 0 markers and no unrouted net, about 95 minutes for the round. The func round, the hold rounds, finish, views, the sign-off run and the own checks had not finished when this record was written.
