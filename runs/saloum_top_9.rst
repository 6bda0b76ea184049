The top's ECO with repeaters on slow data nets, a hold margin at the partition edges and the SRAM branch drivers on RVT
=====================================================================================================================

This record takes the routed top of record saloum_top_7 (its stages up to detailed routing unchanged) through the ECO stage again, on the partition views of commit 920655b, whose input pins carry the libraries' 320 ps transition limit, and with three changes to the ECO of commit 984db43 that answer the three misses of record saloum_top_8:

* slew: a pass in the shift round (``repeat_slow_nets``, at the top only, where ``repair_slew_margin`` is set) gives every data net with a pin over 256 ps at SS on the routed parasitics (the level's 20% slew margin) repeaters that keep its loads within 80 um of their driver: loads beyond that reach are parted into clusters of at most 80 um, halving along the longer side, and each cluster gets a BUFx4f at its member nearest to the driver, or 80 um on the way to it, for up to four levels. Clock nets (sigType CLOCK) are left out;
* flat hold at the partition edges: after each round's hold repair, every hold path that starts or ends at a partition pin and has less than the hold margin plus 5 ps (11 ps) gets one buffer ahead of its end where setup can spare 50 ps (``mend_edge_hold``);
* scheduled arrivals: an SRAM's offset branch driver that the shift round moves beside the SRAM clock pin takes the RVT cell of its footprint.

Commit c561336 adds a slew stage after the ECO (``flow/eco_slew.tcl``, ``make eco_slew``, read by ``finish``) for what the ECO's full routes leave: threshold-voltage swaps only, which keep every wire. It was not part of the make run below, which was started at 984db43.

Command: ``make LEVEL=saloum BUILD=build/saloum SKIP_PARTITION=1 all`` at commit 984db43, started 09:20; 4 threads for the repair and timing sessions, 14 for routing.

Trials before the run
---------------------

Each trial ran in a session of its own on the final database and SPEF of record saloum_top_8, on placement estimates after the edit, not routed.

* Repeaters. With the reach at 100 um and the clusters formed by the median distance from the driver, the ``test_mode`` broadcast (``net8306``, a BUFx24 at x = 181 um between the eight partition pins at x = 133 um, y = 45 to 397 um) got a repeater at a partition pin on one side that drove the far pins on both sides (305 um of span); ``wire8306_repeat_repeat_repeat`` A then read 628.4 ps. With clusters halved along their longer side: at a reach of 100 um and BUFx24 repeaters (the driver's cell) the first net read 372.6 ps at a repeater's input; with BUFx4f repeaters 338.6 ps; at 80 um no pin over 320 ps, 209 repeaters on 119 nets, worst pin of a repeated net 237.1 ps; at 60 um 370 repeaters and 194.3 ps. The reach of 80 um was taken.
* Partition edges (``mend_edge_hold`` at 11 ps): 38 paths in func and 40 in shift, each given a buffer.
* SRAM branch drivers. The three moved drivers (``offset_cov_memoryN_0_branch``, N = 0, 2, 6) swapped from BUFx16f LVT to RVT in place, with the wires and parasitics kept, and ``scripts/check_scheduled_arrivals.tcl`` run on the result: ``cov_memory6`` from -25.6 to -17.3 ps, ``cov_memory0`` from -24.6 to -16.3 ps, ``cov_memory2`` from -24.7 to -16.7 ps; every group within 22.1 ps (the lag bus registers), PASS.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Route
   * - shift (09:20 to 11:29)
     - 212 repeaters on 123 nets over 256 ps at SS (worst 690.9 ps; 16 nets left whose loads all lie within 80 um of the driver); clock leaves over 60 ps at SS: none split, and the three SRAM clock pins over it (worst 74.0 ps) had their branch drivers moved beside them and swapped to RVT; hold repair; 30 edge paths under 11 ps, 30 buffers; 511 cells added, 3 swapped by threshold voltage, 1,052 nets to route
     - DRT-1231 at ``g_slice[0].u_lag_shifter/lag_bytes[3]`` SE, routed again in full: 0 markers, 0 unrouted nets
   * - func (11:29 to 13:14)
     - setup repair: 24 swaps by threshold voltage (RSZ-0075 on ``g_slice[4].u_cov_bank/sram_wd[2]`` again); hold from -9.5 ps to +6.0 ps on the estimate, 161 hold buffers; 42 edge paths, 42 buffers; 203 cells added, 396 nets to route
     - DRT-1231 at ``g_slice[5].u_cov_bank/stage_address[16]`` D, routed again in full: 0 markers, 0 unrouted nets
   * - shift hold (from 13:18)
     - routed after the two rounds, shift hold at SS -7.9 ps on ``u_lane0/scan_in[0]`` (1 endpoint), +0.4 ps at FF; 33 cells added, 16 of them at partition edges, 66 nets to route
     - the incremental route ran 47 minutes and stopped with DRT-1231 at ``u_peak_finder/g_row[0].tail[342]`` D; routed again in full from 14:05 to about 15:00: 0 markers, 0 unrouted nets

The failing pins of DRT-1231 are again registers that the round did not touch (a scan enable, two data inputs). After the shift hold round the func checks found no hold miss, so no func hold round ran, and the stage ended at 15:13 (5 h 53 min).

The stage's report (``eco_report.txt``), one mode and corner a session, the shift sessions on the partitions' shift views, every session with the min views:

.. list-table::
   :header-rows: 1

   * - When
     - func setup SS
     - func hold SS
     - func hold FF
     - shift hold SS
     - shift hold FF
   * - before (routed, record saloum_top_7)
     - -7.2 ps (6)
     - +17.4 ps
     - -7.1 ps (36)
     - -21.8 ps (6)
     - -21.0 ps (51)
   * - routed, after the shift and func rounds
     - not timed
     - not timed
     - not timed
     - -7.9 ps (1)
     - +0.4 ps
   * - after the shift hold round
     - +4.4 ps
     - +17.8 ps
     - +3.8 ps
     - +17.8 ps
     - +5.4 ps

Slew stage, finish, GDS and views
---------------------------------

``make LEVEL=saloum BUILD=build/saloum SKIP_PARTITION=1 all`` at dc4f291 (the make run of 984db43 stopped at ``finish``, whose script of c561336 reads the slew stage's database; the slew stage's first run stopped at the first driver already on SLVT, which dc4f291 mends): ``eco_slew`` found 5 nets over 304 ps at SS and swapped their drivers (``place5457``, ``place5450``, ``place5671``, ``place5653``, BUFx2 LVT to SLVT; ``u_result_packer/_3952_``, AO21x1 RVT to LVT), undid none for shift hold, and left one pin over 320 ps: ``u_lane0/cfg_data[19]`` at 346.9 ps, behind ``place5457`` (now SLVT) at (139.0, 150.5) um through 152 um of wire to the pin at (132.7, 4.2) um. On the ECO's input database that net read 246.2 ps with 28.9 fF of wire, under the 256 ps at which the shift round's pass repeats a net; after the three rounds' full routes it has 39.4 fF. Timing after the stage: func setup +4.1 ps at SS, hold +3.8 ps at FF; shift hold +5.4 ps at FF. Finish: 42,648 cells (6,990.7 um2; 42,248 in record saloum_top_8), 1,934 hold buffers, setup +6.4 ps on core_clk at SS, hold +5.4 ps at FF on the flow's own extraction; GDS and 18 views (manifest at dc4f291). ``eco.odb`` sha256 330747c487fa8be5..., ``final.gds`` e68564d3dd1a2bbf....

Slew after the shift round, timed at SS in func on the round's routed database and its extraction, with the partition views of 920655b: one pin over 320 ps, ``output7754/A`` at 322.6 ps, behind ``g_acq[3].u_acq_stage/_085_`` (INVx1, RVT) over 88 um of wire, which the pass had not taken since it read under 256 ps before the full route. The slew stage of c561336, run on that database as a trial (into a folder of its own), swapped three drivers (that INVx1 to LVT, 265.1 ps; ``place5656`` and ``place5670``, BUFx2 to SLVT, 277.2 and 296.7 ps), undid none for shift hold, and left no pin over 320 ps (worst 300.7 ps, ``u_lane7/cfg_data[53]``), in 12 minutes. Its first version, which read the hold through each swapped driver with ``find_timing_paths -through``, spent over 30 minutes on the first driver in shift; it now reads the pin's own slack.

Partition
---------

The ECO script of 984db43 and the slew stage and finish of c561336 were run on a copy of the partition's build (a separate checkout, the build folder at the same relative path, so that the stage hashes compare): the three ECO parts, the slew stage (which passes the partition's database on, since only the top sets a slew margin) and finish gave byte-identical databases (``eco.odb`` and ``final.odb`` sha256 742bdba8...), the same DEF and netlist, and the same 18 views; ``final.spef`` differs only in its date line.

Weakness found
--------------

The ECO renames nets named like instances once, before its first extraction, but ``insert_buffer`` gives each new hold buffer and its output net one name (``hold_edgeN``, ``hold_ecoN``), so every extraction after the first round reads them back as instance pins: the func round's timing sessions logged 786 STA-1652 warnings and the final part's 2,629, on 71 such nets, which are timed there without their wires. Each is the short net from a hold buffer to the pin it was put ahead of; without its wire the data arrive a little earlier, so the ECO's hold figures on those paths err low and its setup figures high. ``finish`` renames them before the final extraction, from which the views and sign-off read.

Checks
------

CI (``.ci/run`` in a fresh clone, empty HOME): 11 passed, 0 failed, ``drift_review`` a listed miss, on c561336 (22 min 7 s), 74d9fc6 (21 min 1 s) and dc4f291 (18 min 57 s), each beside the build.

On the final database of this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/saloum.toml --only electrical -j 4`` (own ``--out``, 5 min 37 s)
     - 11 of 13 items pass; slew at SS in func and in shift: 1 pin over, ``u_lane0/cfg_data[19]`` 346.9 ps against 320, the net above. In record saloum_top_8: 5 pins over, and 196 with the views of 920655b
   * - Scheduled arrivals, top (``scripts/check_scheduled_arrivals.tcl``)
     - PASS: every group within 20.5 ps (the lag bus registers); ``cov_memory6`` -19.6 ps, ``cov_memory0`` -15.6 ps, ``cov_memory2`` -16.5 ps (-25.6, -24.6 and -24.7 ps in record saloum_top_8)
   * - Flat timing (``scripts/flat_timing.tcl``, both final netlists and SPEFs)
     - FAIL in func: hold at FF -1.9 ps on 2 endpoints, ``u_lane3/u_lag_product_row/dump_data[16]`` into ``g_slice[3].u_cov_bank/dump_data_q[16]`` (-1.92 ps) and ``dump_data_q[18]`` (-1.15 ps); setup +6.4 ps at SS, hold +17.5 ps at SS. PASS in shift: hold +17.5 ps at SS, +3.8 ps at FF. In record saloum_top_8: -0.8 ps in func (5) and -0.6 ps in shift (1)

Sign-off run
------------

``signoff run signoff/saloum.toml -j 8 --record`` (into ``build/signoff/saloum``, its levels check reading the partition's run in ``build/signoff/saloum_lane``), started 15:37 beside the own checks below, 52 minutes; every other check passed too (lock, design, bench, placement, size, structure, grid, coverage, equiv, crossings, parasitics, corners, macros, power, gatesim, rtl, exceptions, constrained, sdc, goals)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed       (160 of the die's 800 windows)
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_lane0/cfg_data[19] 0.3469 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_lane0/cfg_data[19] 0.3469 ns (at most 0.32)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6990.7 wire_length_um=4.9103e+05 power_mw=166.22 period_ns=1 setup_slack_ns=0.004386 hold_slack_ns=0.005356 timed_endpoints=53978 ...
    SIGNOFF OPEN saloum (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes in both modes at every corner: setup +4.386 ps at SS in func, hold +5.356 ps at FF (func and shift), from sign-off's own timing reports. The one item open is the slew of ``u_lane0/cfg_data[19]`` above (5 pins in record saloum_top_8). With ``--record`` the run wrote its figures to ``runs/signoff.csv`` and did not compare them, so its record check is not applicable here.

Own checks on the final database (``make signoff-own``'s commands for the top, run one by one): hold-buffer area 2.02% (1,934 buffers), pass; utilization 49.51% (channels at most 4.674 um), pass; SLVT share 1.13%, pass. Clock tree, top (``scripts/check_clock_tree.tcl``): core_clk 507.9 ps, skew 94.1 ps (limit 100); at the partition pins 288.6 ps, spread 4.1 ps; acq_clk pins 281.9 ps, spread 10.5 ps; lane clocks 35.7 to 35.8 ps at the pins; pass. SRAM setup slack: 16 SRAMs, at least 492.8 ps, pass. Scan shift (``scripts/scan_shift_sim.sh`` on the top's netlist with the eight partitions' netlists): 88 chains of up to 532 flip-flops, pass. Not run on this build: the flat clock tree, scan entry and reset checks. The layout picture ``runs/saloum_route.png`` is drawn from this build's GDS (``scripts/layout_picture.py``).

Flat hold. The ECO read +3.8 ps at FF on ``dump_data_q[16]`` through the partition's min view, and flat timing reads 5.7 ps less, where record saloum_top_8 had a gap of 3.3 ps on the same kind of path; the 11 ps that the func round's repair kept on the partition edges was spent by the two full routes that followed it (the func round's and the shift hold round's), and the gap was larger than the 5 ps added. The shift misses at the partition edges are gone.

