Design review
=============

The plan was reviewed against the requirements before design work by working concrete cases through it, and the fixed plan was reviewed a second time. Every finding below had a failing case that could be shown. The severity is high where silicon would give a wrong result or a limit would be missed, medium where a case would be undefined or untestable, and low where only a rule or a figure was missing. A test or run marked planned does not exist yet. Other tests exist in the testbench under the option ``test=NAME``, and their results are kept with the runs, not here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The read side of the elastic buffer started at a synchronized occupancy of 4, which left 6 or 7 of 8 entries full. A lane clock drifting 1 to 3 ns early then overwrote an unread word before the core-side overflow flag, taken from a delayed count, could fire. That lane's peaks moved by 8 lags and nothing was flagged.
     - high
     - Overflow is detected on the write side and underflow on the read side, each from its own synchronized view. The read side starts at a synchronized occupancy of 2. The drift absorbed is derived in the specification, section Elastic buffer. It falls short of the ±3 ns asked for, which no eight-entry buffer with two-stage synchronizers can absorb, and this shortfall is open.
     - ``test=drift`` (0.8 ns each way without a flag, 5 ns each way with one), and ``test=drift_review``, which drifts ±3 ns and expects no flag, so it fails as the derivation predicts
   * - R2
     - A lane reset alone returned the configuration of that lane to reset values while the core copy kept the programmed word. The loop then ran on the wrong threshold and gains, and no port showed it. A core reset alone gave the mirror case.
     - high
     - When either reset of a lane ends, the core side sends the whole configuration word again, started by the bridged reset.
     - ``test=config_resets``, lane reset alone and core reset alone in mid-traffic with a non-default word
   * - R3
     - At ``LAGS_PER_PASS`` = 3 a fixed 128-bit broadcast carried operands for 16 of the 24 multiply-accumulates, and the eleventh pass produced a lag 32 that wrapped onto lag 0 of the next lane in the bank. At 1 (passes 8, 16 and 24) and at 3 (passes 2 and 10) the own and lagged reads of the single-port block buffer fell in the same cycle.
     - high
     - The broadcast is 64 × ``LAGS_PER_PASS`` bits, a search has ceil(32 / ``LAGS_PER_PASS``) passes, lags of 32 and above are masked to zero and not written, and the own word is read a group ahead into a next-own register.
     - ``test=workload``, and the size test (``scripts/test_sizes.sh``), which runs the workload search at 1, 2 and 3 against the model. Cell counts at each size are in runs/, record Cell counts by lags per pass
   * - R4
     - A dump of one 32-bit word per cycle needed a read and a write of the single-port covariance bank in the same cycle, so every second sum was lost or needed 2,048 more flip-flops.
     - high
     - The partition dumps one word every second cycle, 16 × ``LAGS_PER_PASS`` cycles per pass, and the bank alternates the read and the write of its read-modify-write.
     - ``test=workload``, which checks every sum against the model and prints the search cycles, and ``test=sums``
   * - R5
     - The acq reset was synchronized separately in nine places, so the stages left reset on different edges and the first beat after release had some control bits forced to 0. The core reset was split the same way.
     - high
     - ``core_rst_n`` and ``acq_rst_n`` are synchronized once at the top and reach both levels through the same number of registers.
     - ``test=resets``, each reset alone in mid-traffic with the first beat and first command after release. Planned: flat timing of the distributed resets
   * - R6
     - With 125 µm partitions, two macro columns and a channel, the spine was 6.6 µm wide. Its flip-flops alone needed 93% of what it could hold at 52%, and the 128-bit trunk needed most of its M5 and M7 tracks.
     - high
     - Partitions of about 116 × 39 µm, a 12 µm spine, an 8 µm channel between the macro columns, logic in the macro pockets and the trunk on M5 and M7. Counted from the RTL, the spine is still the most crowded region of the top (specification, section Spine and channel).
     - ``scripts/report_top_regions.tcl`` on the placed and globally routed top. First run, on a trial placement (runs/, record First clock tree and global route of the top): spine 44.9%, macro pockets 46 to 49%, channel 39.1%, the trunk on 164 of 385 M5 and 55 of 289 M7 tracks across the spine, and overflow only over the partition column, from port buffers since removed. Second run (runs/, record Second clock tree, routing and sign-off of the top): no overflow at global route, spine 49.9%, western macro column 53.6% and eastern 61.0% (pockets up to 73%), channel 47.3%; the trunk's track use was not measured on this route
   * - R7
     - core_clk budgets of 330 + 250 ps reached 609 ps with the 5% late derate, over the 600 ps limit. A partition skew of 80 ps left 20 ps for the spread of the top tree, less than OCV alone on 280 ps of unshared branch.
     - high
     - Budgets of 310 + 230 ps (567 ps with the derate), skew of 50 ps in a partition and 50 ps at the partition pins, core offsets early only and lane offsets at most 30 ps late.
     - ``scripts/check_clock_tree.tcl`` on the routed trees at SS with the late derate and offsets taken out. Partition (runs/, record Third full sign-off run of the partition): skew 36 ps on lane_clk and 39 ps on core_clk, lane_clk insertion 248 ps; core_clk insertion 312 ps, over the 230 ps budget and listed open. Top, on its clock-tree database with placement parasitics (runs/, record Second clock tree, routing and sign-off of the top): core_clk skew 177.8 ps among the top's own registers (over 100), partition pins at up to 333.5 ps (over 310) with a spread of 51.0 ps (over 50), acq_clk pin spread 71.3 ps (over 50); on the routed top, with extracted parasitics: core_clk skew 204.1 ps, insertion 703.8 ps (over 600), pins up to 439.1 ps with a spread of 67.5 ps, acq_clk pin spread 92.6 ps; flat across the hierarchy core_clk skew 233.9 ps and insertion 733.5 ps, acq_clk skew 131.0 ps. The top's tree misses R7's budgets and is open. The partition rebuilt with one ICGx5 branch for each clock gate meets its share (runs/, record Partition with rebuilt clock-gate branches, ECO stage and its fifth sign-off run): core_clk 205.6 ps with 53.3 ps of skew, lane_clk 218.0 ps. Its registers now meet the clock 184.0 ps after its pin on average, and the top's register branches end at 535.6 to 565.5 ps on the placement estimate of its clock stage, so balancing both levels puts the partition pins at 350 ps or more: the 310 ps share at the pins needs a top register tree of about 540 ps, which the top does not have yet. The planned top trees meet it (runs/, record The top's ECO with repeaters on slow data nets, a hold margin at the partition edges and the SRAM branch drivers on RVT): core_clk reaches the partition pins at up to 288.6 ps with a spread of 4.1 ps and the top's registers at up to 507.9 ps with 94.1 ps of skew, acq_clk the pins with a spread of 10.5 ps; flat across the hierarchy, on the build before (record The top's ECO, finish and views on the scan_clk twin trunk, and its first checks), core_clk 492.5 ps with 89.9 ps of skew and lane_clk 233.1 ps from the port
   * - R8
     - One offset served SS setup and FF hold, but an offset built from buffers is about half as large at FF. The macro input hold (55 ps with the derate) then failed by about 16 ps on 1,176 pins after the schedule had been called feasible.
     - high
     - Hold rows carry the FF/SS ratio of the built tree (0.5 where the offset helps hold, 1.0 where it costs hold), which keeps them difference constraints. The 25 ps arrival tolerance applies at SS.
     - ``make lane-schedule`` and ``make top-schedule`` on placed timing with k = 0.5 and 1.0 (runs/, record Skew schedule of the partition from placed timing): the partition's first system had a negative cycle of −13.4 ps, which an RTL change removed, and the top's is feasible with every macro group early by 50 to 65 ps. On the routed top (runs/, record Second clock tree, routing and sign-off of the top) the 16 SRAM groups arrive within 24.8 ps of their offsets, and sign-off's FF hold misses by 7.5 ps at worst, the five worst endpoints all SRAM write-data inputs (76 endpoints miss in all), so the macro input hold is not yet closed. On the top of record The top's ECO with repeaters on slow data nets, a hold margin at the partition edges and the SRAM branch drivers on RVT, every scheduled group arrives within 20.5 ps of its offset (the SRAM groups within 19.6 ps) and the SRAM paths keep at least 492.8 ps of setup slack at SS, and sign-off's hold passes at every corner in both modes, +5.4 ps at FF
   * - L1
     - A core reset in mid-packet left the decoder inside a packet, and a following beat could be taken as a command. A result packet cut by the reset had no defined end.
     - medium
     - After a core reset the decoder drops beats up to the next ``s_axis_tlast``, and a cut result packet is not finished.
     - ``test=streams``, core reset in mid-packet on each stream
   * - L2
     - Changing ``test_mode`` with clocks running glitches the clock muxes, which are not glitch-free, and corrupts registers in both modes.
     - medium
     - The mode is changed only with every reset asserted.
     - ``scripts/scan_entry_sim.sh`` on the routed partition netlist, run by ``make signoff``. It checks the pass-through stage, the lag-product row and the lane in ``func``, asserts every reset, raises ``test_mode`` and ``scan_en``, shifts a pattern through the eight chains against the lengths in the chain report, returns to ``func`` under reset and checks the three units again. It passes on the partition build of f7d2966 (chains of 67 to 325 flip-flops, no wrong bit) and fails with a wrong length in the chain report, with the test enable of one accumulator gate tied low (113 wrong bits on chain 6), and when the mode returns to ``func`` after the resets are released (wrong error words and dump words). The top's own chains are shifted only by the scan shift simulation, with the resets released
   * - L3
     - An offset on the phase register applies at both ends of its own path through the three-operand add, so the schedule cannot help that path.
     - medium
     - The three operands are reduced in carry-save form before one adder, and the path must close on its own.
     - ``test=cdr`` for the loop latency. Planned: partition setup at SS
   * - L4
     - A 48-bit sum that passed its limit would wrap, and a peak could change sign with no report.
     - medium
     - Sums saturate and set a sticky overflow flag of their bank.
     - ``test=bank_limit`` (``scripts/run_bench.sh bank_limit``, in CI), built with ``tb/bank_limit_tb.sv``, which writes the bank memories because the sign-off bench may not reach inside the design. From the captured block, bank 2 is preloaded to end a search one count past each limit, and bank 5 to end exactly on each limit and three counts below the upper one. Every sum of both banks, the peaks and the bank flags in the done and status packets are checked after that search, after a second search that takes bank 5 past its limits, and after ``CLEAR``. The bench's preload rule and saturating sums are first checked against the model's limit case of the workload blocks. The run fails on a bank that wraps instead of saturating
   * - L5
     - ``acq_clk`` had no entry point or tree, so the pass-through stages in the partitions had no defined insertion.
     - low
     - ``acq_clk`` enters on the east edge at mid-height and is built as a top tree to the east-edge pins of the partitions.
     - ``scripts/check_clock_tree.tcl`` on the routed top (record Resized top with planned clock trunks and its second sign-off run): ``acq_clk`` reaches the partitions' pins within a spread of 9.7 ps at up to 307.6 ps, with 20.4 ps of skew among the top's registers and 20.6 ps flat
   * - L6
     - A configuration write during a running transfer could change the data under the handshake, and the lane could take a mixed word.
     - medium
     - A write that arrives during a transfer is held until the transfer completes, and a later write replaces it.
     - ``test=streams``, configuration writes behind a pending transfer
   * - L7
     - Chains ordered by clock-tree leaf cluster could not be stitched, because the chains are stitched before the tree exists.
     - low
     - Chains are stitched in placement order within the registers of one clock gate, which exist before the tree.
     - ``scripts/scan_shift_sim.sh`` on the routed partition netlist (8 chains of 67 to 325 flip-flops, record Resized partition and its fourth sign-off run) and on the routed top with its partitions (88 chains, record Resized top with planned clock trunks and its second sign-off run); ``make ci-lane`` in CI runs the floorplan and scan check on the placed partition
   * - L8
     - Top utilization taken over the top region without its channels and macros gave a figure that could not be compared with the 52% target.
     - low
     - Top utilization is the cells and macros of the top over the die less the partition outlines, channels included.
     - ``scripts/check_floorplan.tcl`` in CI (``make ci-lane``, placed partition) and ``scripts/check_utilization.tcl`` on the routed top: 50.95% with channels of 4.674 µm. The top's early floorplan check is not in CI, because it needs the routed partition's abstract
   * - L9
     - The occupancy recorded with a block depends on how a synchronizer resolves, so a model that expects one exact value fails at random.
     - low
     - The recorded level is good to one word, and the model allows for that.
     - ``test=drift``
   * - L10
     - A frequency offset between a lane clock and core_clk fills or drains the buffer steadily, which no depth absorbs.
     - low
     - The clocks share one frequency reference, so the buffer absorbs phase drift only, and a frequency offset shows as a flag.
     - ``test=drift``, past the margins
   * - L11
     - A crossing fraction computed from samples measured from zero gives the wrong crossing time.
     - medium
     - The fraction a / (a − b) takes a and b from the threshold.
     - ``test=cdr``
   * - L12
     - The broadcast to the farthest partition may not close in one cycle, and a stage at mid-height would give the far partitions a different latency.
     - low
     - None for now. A stage would change the latency of every partition control and of the model, so it is an RTL change made only on placed evidence.
     - First placement of the top: the broadcast reaches lane 7 with +477 ps at SS, so no stage is needed so far
   * - L13
     - Without the cycle at which each reset takes effect, the rule that no port accepts a transfer in reset could not be tested to the cycle.
     - medium
     - The specification, section Reset timing, gives the edges at which each reset takes and leaves effect.
     - ``test=resets`` and ``test=reset_min``
   * - L14
     - The only macro view is typical at 0.7 V and 25 C, so an SS path that passes with the 10% derate may still fail in silicon.
     - medium
     - Every macro path keeps 100 ps of setup slack at SS beyond the derate, and every macro pin is registered beside the macro.
     - ``scripts/check_sram_slack.tcl`` in ``make signoff``: at least 448.2 ps at SS on the routed top of the record Resized top with planned clock trunks and its second sign-off run, and it fails on a design without SRAMs and on a wrong or missing SPEF (``scripts/test_checks.sh``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - The sample ports were to be signed off against the mean clock arrival at the registers, while each digitizer forwards ``lane_clkN`` with its samples. The real hold check runs from the clock at the port through the whole lane tree, so a failing hold of about that insertion would pass.
     - high
     - The sample ports are timed against ``lane_clkN`` at its pin, and hold at FF is met by a chain of buffers ahead of each sample register, about 15 BUFx2 adding about 160 ps at FF on a sample-register hold of −170.4 ps before repair (record saloum_lane_route); there is no early branch (specification, section Sample ports). Both levels and the locked top limit now time them from the plain ``lane_clkN`` at every corner.
     - Sign-off timing of the partition under pin timing (record Resized partition and its fourth sign-off run): no sample port misses hold at any corner, +7.9 ps at FF read in OpenSTA on the same layout. The hold-buffer area script reads 5.79%
   * - S2
     - A lane that stopped delivering words during a capture had no defined outcome.
     - medium
     - A capture ends after exactly 1,024 cycles, a missing word is stored as 0, and the lane is marked invalid for the block.
     - ``test=capture_reset``
   * - S3
     - The first complete command packet after every core reset was discarded, because the decoder drops beats up to the next ``s_axis_tlast``.
     - medium
     - The host sends the one-beat null packet (``NOP`` with ``tlast``) first after every core reset.
     - ``test=resets`` and ``test=reset_min``, first command after release
   * - S4
     - The own-word and lagged-word reads collided on the single-port block buffer.
     - high
     - The own word is read a group ahead, in a cycle that the lagged read leaves free, into a next-own register.
     - ``test=workload``, and the size test at 1, 2 and 3, whose sums cover every pass

Revision review
---------------

The revision of the plan at RTL freeze, which sized the outline and the clock budgets from the first full build, was reviewed once by reading it against the requirements and the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - V1
     - The outline was sized from sign-off's cell areas, which leave out the taps and end caps that the utilization check counts. At 58% and 52% the die then needed 78,772 µm², and the floating-point ceiling of an exact multiple added a site column to it.
     - high
     - The outline goals are a partition of at most 6,050 µm² and a die of at most 80,000 µm², derived from the check's own areas plus the west strip. Both floor plans take each ceiling on a count rounded to 10⁻⁶ first (specification, section Outline).
     - The floor plans of both levels at 754ec71 and 3559925: a partition of 131.058 × 45.630 µm (5,980.2 µm², 169 rows of 2,427 sites) and a die of 199.530 × 399.060 µm (79,624.4 µm²), read by sign-off's ``die_area_um2`` goal on the partition (runs/, record Resized partition and its fourth sign-off run). The routed partition stands at 57.68% in ``scripts/check_utilization.tcl``
   * - V2
     - A strip wider than about 1.2 µm carries the top's M5 and M6 straps to the partitions' west pin edge, where they cover about 12 of the 98 M6 pins of each band, as on the east edge of the first top route (121 markers).
     - high
     - The strip is fed by its rails and M7 only, and no top M5 or M6 strap reaches a pin edge of the partitions.
     - The top built at 3559925 (runs/, record Resized top with planned clock trunks and its second sign-off run): no top M5 or M6 strap within the partitions' pin edges, no router marker and no LVS short at either pin edge, and sign-off's lvs check passes. The one router marker left lies in the spine
   * - V3
     - The partition timed the sample ports from its mean ``lane_clk`` arrival, so its setup miss and its SS hold check were both off by about the lane tree's insertion.
     - medium
     - Both levels time ``lane_data`` and ``lane_valid`` from a plain ``lane_clk`` with no reference pin at every corner. The partition takes 350 ps plus the strip's data-minus-clock delay and a minimum of 0.
     - Sign-off of the partition (record Resized partition and its fourth sign-off run): no sample port among the setup or hold misses at any corner. Read in OpenSTA on the same layout, the sample ports keep +294.9 ps of setup at SS and +79.5 ps (SS) and +7.9 ps (FF) of hold. Flat timing of these ports is listed with the top
   * - V4
     - 300 ps for the lane tree and 30 ps of late offsets leave 20 ps for the strip's clock buffer and its wire, which take more than that at SS with the derate.
     - low
     - The lane tree is budgeted at 270 ps from the partition pin, with 30 ps for late offsets and 50 ps for the strip. The core_clk sum is 540 ps with the derate.
     - ``scripts/check_clock_tree.tcl`` on the routed top of the same record: the strip's clock buffer brings ``lane_clkN`` to the partition pins at 36.3 to 36.7 ps, and flat across the hierarchy ``lane_clkN`` reaches its registers at 244.8 to 245.9 ps from the top port, within 350 ps. The flat core_clk insertion is 573.8 ps
