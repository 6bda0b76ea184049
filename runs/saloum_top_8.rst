The top's ECO, finish and views on the scan_clk twin trunk, and its first checks
================================================================================

This record takes the top of record saloum_top_7 (built again from its clock stage at 07530dd, routed with 0 markers) through its ECO, finish, GDS and views, and gives the checks run on the result: a recording run, the electrical group, the project's own checks and a full sign-off run. Every stage input of this build is that of commit 19eaa88 by content (``make`` resumed by content hash, and no stage input changed after 07530dd); the partition is the one of record saloum_lane_signoff_6.

Command: ``make LEVEL=saloum BUILD=build/saloum SKIP_PARTITION=1 all``, which resumed at ``eco_func`` (the run of record saloum_top_7 had routed the shift round and was stopped in the func round), 3 h 13 min on 4 threads for the repair and timing sessions and 12 for routing.

ECO
---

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
     - +3.0 ps
     - +19.0 ps
     - +2.5 ps
     - -11.1 ps (5)
     - -7.2 ps (13)
   * - after the shift hold round
     - +3.0 ps
     - +19.0 ps
     - +2.5 ps
     - +2.9 ps
     - +0.6 ps

Rounds: shift 267 cells added (532 nets to route, record saloum_top_7); func 17 cells resized by threshold voltage alone, no cell added (3 setup endpoints repaired; ``repair_timing`` left one driver, ``g_slice[4].u_cov_bank/sram_wd[2]``, with RSZ-0075); shift hold 80 cells added (160 nets). The shift hold misses after the two rounds were the partitions' ``scan_in`` pins (worst ``u_lane7/scan_in[0]`` at SS, ``u_lane6/scan_in[6]`` at FF), whose wires the full routes of the rounds had moved. Every round ended with 0 markers and no unrouted net.

Each round's incremental route stopped with DRT-1231 and was routed again in full in a session of its own: the func round at ``u_peak_finder/g_row[6].tail[363]`` SI, the same pin as the shift round, and the shift hold round at ``u_peak_finder/g_row[5].tail[230]`` SE. The func round did not touch that register: in the shift round's routed database and in the func round's repaired one it has the same master (SDFHx1, LVT), place and orientation, and each of its signal pins, SI among them, has a preferred access point stored. The cause inside the router was not found. The full routes took 60 to 108 minutes a round.

Finish, GDS and views: 0 markers, 0 unrouted nets; the views folder holds 18 views (manifest at 19eaa88). ``eco.odb`` sha256 4cc597181f8fc71d..., ``final.gds`` da5ae02b818631d7....

Recording run
-------------

``signoff run signoff/saloum.toml --only size,routing,slack,power,ir,structure,placement,constrained,exceptions --record`` (its own ``--out``), 33 minutes: placement, size, structure, routing, power, constrained and exceptions pass; slack 36 of 37 and ir 2 of 3, the one failure of each being a pending row with nothing left under it (``saloum:slack:hold/shift/FF`` and ``saloum:ir:drop/VDD``), and both rows are taken out. Figures written to ``runs/signoff.csv``: setup slack +2.951 ps, hold slack +1.971 ps, 53,978 timed endpoints, 10 exceptions, 485,952 um of wire, cell area 6,952.2 um2, power 166.09 mW. The power now counts each partition with the 10.66 mW of its own sign-off run (the check's note); in record saloum_top_6 (80.7 mW) the check's note said that the partitions counted only with what their Liberty views state, since no run of the partition's own stood where the check reads it.

Electrical
----------

``signoff run signoff/saloum.toml --only electrical`` (own ``--out``): 11 of 13 items pass; slew at SS fails in func and in shift on 5 pins, none at TT or FF (19 pins over at SS and 1 at TT and FF in record saloum_top_6):

.. list-table::
   :header-rows: 1

   * - Driver pin
     - Slew at SS
     - Net
   * - ``place4382/Y`` (BUFx2)
     - 379.2 ps
     - ``lag_data[78]`` of ``u_lane0`` to ``u_lane3``
   * - ``place4376/Y`` (BUFx3)
     - 342.2 ps
     - ``lag_data[76]``, the same four
   * - ``place4425/Y`` (BUFx2)
     - 332.7 ps
     - ``lag_data[96]``, the same four
   * - ``place5358/Y`` (BUFx2)
     - 326.9 ps
     - ``mac_dump`` of ``u_lane4`` to ``u_lane7``
   * - ``place4397/Y`` (BUFx2)
     - 324.3 ps
     - ``lag_data[84]`` of ``u_lane0`` to ``u_lane3``

Each is a placement buffer beside the lag bus that drives one bit to four partition pins over about 180 um of wire (for ``place4382`` the pins span y = 29.6 to 210.2 um). The global route kept them 20% under the limit (commit d1c0c03); the routed wires took them over, and the ECO repairs timing and hold but not slew on the routed parasitics. The chain head of record saloum_top_6 (459.6 ps) is gone. Row ``saloum:electrical:slew/*`` carries these figures.

A larger driver alone was tried on this database as an estimate (the five drivers swapped in a session of their own, the wires kept with their extracted parasitics, no route): as BUFx4f the drivers' outputs fall to 242.2 ps (``place4382``) but the far partition pin ``u_lane0/lag_data[78]`` still sees 362.9 ps; as BUFx6f 164.3 ps at the driver and 314.1 ps at that pin. The partition's views give their input pins no transition limit, so sign-off's check reads the drivers only, but the partition's own timing assumes a BUFx4 driving each input pin directly (``set_driving_cell``). The wire itself is the cause, and the fix is a repeater on each such bus bit (a driver for each pair of partitions), not a larger driver. Running ``repair_design`` on the routed parasitics in the same way stopped with RSZ-0074 (no tree from the incremental global routes), as the ECO's func round once did.

The same five nets on the global route stage's database, routed again globally in a session of its own with the stage's settings and timed at SS: drivers 268.2 to 299.3 ps, far partition pins 328.2 to 376.4 ps (on placement estimates 235.6 to 283.3 ps and up to 440.8 ps). So they were over the limit, and over the 256 ps that the 20% margin asks for at the drivers, already when that stage ended. The stage's ``repair_design`` found 37 slew violations and repaired them (6 resized, 24 buffers in 33 nets) on its first global route; hold repair, detailed placement and the stage's second global route follow it, and nothing looks at slew after them. The partitions' input pins carry no transition limit in their views, so no repair sees the far ends at all.

A split of such nets in the ECO, on the model of its slow clock leaves (a copy of the driver at the centroid of the loads beyond the median, taking the driver's input), was tried on this database in a session of its own, not routed: at 80% of the limit at SS on the extracted parasitics (256 ps, the margin the global route keeps) it split 75 nets of at least 60 um; on placement estimates the five drivers above then read 95.8 to 134.0 ps and their far partition pins at most 153.7 ps, but the drivers' input nets, which now run on to the copies, read up to 339.5 ps at a copy's input (``lag_data[96]``), and the first selection also took two ``core_clk`` trunk buffers, whose nets the database types as signal nets (worst 666.9 ps). A fix must judge the nets upstream of each split too; it was not committed. A repeater in series instead (a copy of the driver that takes the driver's output net and drives the loads beyond the median, placed at the nearest of them) leaves the upstream nets as they were: on the same database and estimates the four lag bus nets of the table then read at most 251.1 ps on any pin (``place4382_repeat`` A), and one of the 75 nets, the ``test_mode`` broadcast below, still 333.4 ps at its repeater's input. Not committed either; it needs the clock network left out by a test that holds (the ``clocks`` property of the driver's output was empty on the trunk buffers that the first selection took) and a route.

Far ends at the partition pins. Timed at SS in func on the extracted parasitics, the partitions' input pins see far more than the drivers: ``u_lane0/lag_data[78]`` 466.2 ps where its driver ``place4382/Y`` has 379.2 ps; ``lag_data[119]`` of ``u_lane0`` 622.8 ps (its driver ``place4481``, a BUFx5, 186.3 ps, under the limit); the ``test_mode`` broadcast ``net8306`` (a BUFx24 through 100 um to all eight partitions) 301.2 to 666.9 ps. Sign-off's slew check reads limits from Liberty, and the partition's views carry none on their input pins, so it reads none of these; the partition's own timing assumes each input driven by a BUFx4 (``set_driving_cell``). Flat timing, which times the partitions' netlists with these slews, passes setup by +6.6 ps in func. Commit 920655b gives every input pin of the partition's views the cell libraries' limit (``max_transition : 320``, from their ``default_max_transition``; a library-level ``default_max_transition`` in the view was tried first and OpenSTA did not apply it to the cell's input pins). The partition's views stage was built again with it (3 min 20 s; 416 input directions, pins and buses, in each of the 18 views). Timed at SS in func on this top's final database with the new views, 196 pins are over the limit where 5 were: 191 partition input pins (169 ``lag_data`` bits, 7 ``test_mode``, 5 ``cfg_data``, 4 ``mac_dump``, 3 ``mac_clear``, 3 ``lag_valid``) and the five drivers above. The top has not been built or signed off on these views; its ECO stage reads them and runs again at the next build. Row ``saloum:electrical:slew/*`` lists it.

Sign-off run
------------

``signoff run signoff/saloum.toml -j 8`` (into ``build/signoff/saloum``, its levels check reading the partition's run of record saloum_lane_signoff_6 in ``build/signoff/saloum_lane``), 53 minutes, after the recording run and with the two pending rows above taken out::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed       (VDD 0.79%, 5.51 mV; VSS 1.03%, 7.23 mV; at most 2)
    PASS  clocks       13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed       (160 of the die's 800 windows)
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed       (survivors 6, 14, 30 of the main draw; 98, 104, 105, 106 of the control)
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst place4382/Y 0.3792 ns (at most 0.32), place4376/Y 0.3422 ns (at most 0.32)
            fail slew/shift/SS: 5 pins over; worst place4382/Y 0.3792 ns (at most 0.32), place4376/Y 0.3422 ns (at most 0.32)
    figures: ... cell_area_um2=6952.2 wire_length_um=4.8595e+05 power_mw=166.09 period_ns=1 setup_slack_ns=0.002951 hold_slack_ns=0.001971 timed_endpoints=53978 ...
    SIGNOFF OPEN saloum (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed (lock, design, bench, placement, size, grid, structure, coverage, crossings, equiv, parasitics, corners, macros, power, gatesim, rtl, exceptions, constrained, sdc, goals). The worst setup is ``acq_in_data[215]`` into ``u_lane3/acq_in[23]`` (+2.951 ps at SS), the worst hold ``scan_in[81]`` into ``g_slice[5].u_err_packer/sram_wd[33]`` SI in shift at FF (+1.971 ps). Against record saloum_top_6 the shift hold miss, the VDD drop and 14 of the 19 slew pins are gone; the one item left open is the slew of the five lag bus drivers above.

Own checks
----------

``make signoff-own`` on this build and the partition's, beside the sign-off run. Its first run stopped at the flat timing check with a shell syntax error: the check's ``MODES`` value holds a comma, which split the argument of make's ``$(call)``, so the check and those after it (scan shift of both levels, scan entry, reset x-check) never ran. The Makefile now passes the comma through a variable, and the target was run again in full (``build/signoff_failures.txt``: ``scheduled arrivals saloum``, ``flat timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold-buffer area
     - partition 5.52%, top 1.83% (1,746 buffers), pass
   * - Utilization
     - partition 56.37%, top 49.39% (channels at most 4.674 um), pass
   * - SLVT share
     - partition 6.67%, top 1.12%, pass
   * - Clock tree, partition
     - core_clk 205.6 ps, skew 53.3 ps; lane_clk 218.0 ps, skew 30.3 ps, pass
   * - Clock tree, top
     - core_clk 492.5 ps, skew 89.9 ps; at the partition pins 289.8 ps, spread 4.5 ps; acq_clk pins 285.6 ps, spread 10.1 ps, pass
   * - Clock tree, flat
     - core_clk 492.5 ps, skew 89.9 ps; lane_clk 233.1 ps from the port, skew 30.3 ps; acq_clk skew 47.4 ps, pass
   * - Scheduled arrivals, partition
     - within 19.9 ps, pass
   * - Scheduled arrivals, top
     - fail: ``g_slice[6].u_cov_memory`` at -88.2 ps against -62.6 ps (25.6 ps early, against 25); the other 16 groups within 25 ps, the lag bus registers 22.1 ps (30.4 ps in record saloum_top_6)
   * - SRAM setup slack (L14)
     - 16 SRAMs, at least 497.4 ps, pass
   * - Floorplan
     - both levels, pass
   * - Flat timing
     - fail, see below
   * - Scan shift
     - partition and top with the eight partitions' netlists, pass
   * - Scan entry from func (partition netlist)
     - pass
   * - Reset x-check
     - 0 unknown samples, pass

Flat timing (``scripts/flat_timing.tcl``, both final netlists and SPEFs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +6.6 ps
     - +17.5 ps
     - +445.9 ps
     - -0.8 ps, 5 endpoints
   * - shift
     - +9006.6 ps
     - +17.5 ps
     - +9446.0 ps
     - -0.6 ps, 1 endpoint

On the top of record saloum_top_6 the same check gave -7.3 ps in func and -94.9 ps (SS, 681 endpoints) and -57.3 ps (FF, 584) in shift. The misses left are partition edges timed at FF: in func ``u_lane2/u_lag_product_row/dump_data[4]`` into ``g_slice[2].u_cov_bank/dump_data_q[4]`` (-0.78 ps; the ECO read +2.5 ps as its worst func hold at FF through the min views), in shift ``u_lag_bus/own_data[12]`` into ``u_lane1/u_lag_product_row/own_edge[4]`` (-0.56 ps; the ECO read +0.6 ps). The flat clock reaches the partitions' registers a few picoseconds sooner after their pins than the partition's own timing does (record saloum_top_7: 7.7 ps on one path), which the views cannot show, and the top's hold margin of 6 ps is spent by the routes that follow the repair.

Scheduled arrivals at the top. The three groups furthest from their offsets are the three whose offset branch driver the ECO's shift round moved beside the SRAM's clock pin (``move_to_macro_pin``, to bring the clock slew at the macro pin under 60 ps; log: ``offset_cov_memoryN_0_branch moved beside g_slice[N].u_cov_memory/u_macro/clk``): ``cov_memory0`` -24.6 ps, ``cov_memory2`` -24.7 ps and ``cov_memory6`` -25.6 ps, against -4.9, -2.1 and -9.1 ps as the clock stage built them (on placement estimates). The move shortens the branch's path to the pin by about 20 ps, and nothing after it puts the arrival back on its offset. Each of the other 13 SRAM groups is within 17.3 ps.
