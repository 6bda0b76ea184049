# Saloum-LJC

Saloum-LJC is the eight-lane skew and jitter correlator of a compliance-oscilloscope analysis ASIC. Each lane partition (`saloum_lane`, eight copies) finds the data edges in 16 samples per cycle, recovers a numeric clock with a second-order digital CDR and emits one 8-bit timing-error word per cycle. The top (`saloum`) captures a 1,024-word block from every lane, correlates each lane against all eight at lags 0 to 31 into 48-bit covariance sums held in eight 256x64 SRAMs, and reports the peak lag of every lane pair. It is built in ASAP7 for a 1.0 GHz core clock.

![routed top](runs/saloum_route.png)

![routed partition](runs/saloum_lane_route.png)

The design is **not signed off** as a whole. The partition `saloum_lane` is signed off: `signoff run signoff/saloum_lane.toml` gives `SIGNOFF PASS saloum_lane` on its build of commit 6ae03a5 (record saloum_lane_signoff_5), built from an empty build folder with the ECO stage, and again on the same GDS at 07530dd, where its ECO and view stages ran again for changed scripts and gave the same database (record saloum_lane_signoff_6); every own check of the partition passed on that database in record saloum_lane_signoff_5. That build is not yet one uninterrupted `make signoff`: flow faults were fixed while it ran, and only the stages whose inputs changed were built again, so that every stage hash equals the one of the current commit. The top `saloum` is not signed off. Its last sign-off run (record saloum_top_6) read its build of 57a6751 (ECO) and ef09e41 (finish, GDS and views): 21 checks passed, LVS, DRC in the deck's windows, routing with no marker, the clocks, the constraints and power among them, and the top's clock tree check passed (core_clk 293.7 ps at the partition pins against 310). Left there: one shift hold miss of 3.4 ps at FF, 19 pins over the 320 ps slew limit at SS, a static VDD drop of 2.28% against 2%, the lag bus registers 30.4 ps from their scheduled offset, and flat timing. Commits 8b9a7f2, d1c0c03, 04059c6, 635509c and a344de1 fix the first four at their causes (record saloum_top_6). The flat timing check, corrected again in commit d925d32 (registers behind clock gates had gone untimed in shift, and hold was read at FF only), gives on that top hold misses across the partition edges: -7.3 ps in func at FF and -94.9 ps in shift at SS (681 endpoints). Their causes are the partition views, which gave each output its latest clock-to-output for hold too and carried no shift arcs, and the partitions' `scan_clk` pins, fed 14 to 110 ps before their `core_clk` pins at SS; commits da25e79, c50e6f0 and 8f90ad8 give the ECO min and shift views and the top a twin of the partition trunk for the `scan_clk` pins (record saloum_top_7). The top built again from its clock stage with all these commits (at 07530dd) routed with 0 markers; at its global route the `scan_clk` pins stand within 5.2 ps of the `core_clk` pins at SS and FF and no partition output misses shift hold on the shift views. Its ECO was running when this text was written; it has no finish and no sign-off run yet.

## Targets

Each figure names the run record in `runs/` that made it. The partition's figures come from its build of commit 6ae03a5 (record saloum_lane_signoff_5; no partition input changed up to the commit that adds this text), the top's from its build with the stage inputs of 57a6751 and the finish of ef09e41 on that partition (record saloum_top_6), except where a row names saloum_top_3, its build of commit 3559925 on the earlier partition, or saloum_top_7, the flat timing check of commit d925d32 run on the build of record saloum_top_6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.00 GHz | built at 1.00 GHz, both levels | all runs |
| Outline | partition at most 6,050 um2, die at most 80,000 um2 | 131.058 x 45.630 um (5,980 um2), 199.530 x 399.060 um (79,624 um2) | saloum_lane_signoff_5, saloum_top_6 |
| Setup at SS, partition | no negative slack | met, +9.8 ps | saloum_lane_signoff_5 |
| Hold, partition | no negative slack in func and shift | met in both modes at every corner, +5.7 ps | saloum_lane_signoff_5 |
| Sample ports under pin timing | 350 ps from the lane_clk pin | met (sign-off slack passes at every corner); +294.9 ps setup at SS and +7.9 ps hold at FF on the earlier partition | saloum_lane_signoff_5, saloum_lane_signoff_4 |
| Setup and hold, top | no negative slack in func and shift | setup +4.7 ps at SS; func hold met; shift hold -3.4 ps at FF (1 endpoint) | saloum_top_6 |
| Flat timing across the hierarchy | no negative slack, setup and hold at SS and FF | func: setup +4.7 ps, hold +15.9 ps at SS and -7.3 ps at FF (35 partition outputs into top registers); shift: hold -94.9 ps at SS (681) and -57.3 ps at FF (584); figures of the check as corrected in commit d925d32, whose earlier shift figures left the registers behind clock gates untimed | saloum_top_7 (on the top of saloum_top_6) |
| Search time | at most 17,408 core cycles | 17,028 cycles | bench run test=workload |
| Placed cells | about 208,000 | 258,668 (8 x 26,487 + 46,772 at the top, routed; the top's count is from its build on the earlier partition; the netlist of record saloum_top_6 holds 42,044 top cells, taps and fill not written) | saloum_lane_signoff_5, saloum_top_3 |
| Utilization, routed | 58% partition, 52% top | 56.37% partition, 49.31% top | saloum_lane_signoff_5, saloum_top_6 |
| SLVT share | at most 25% | 6.67% partition, 1.10% top | saloum_lane_signoff_5, saloum_top_6 |
| Hold buffers | under 8% partition, 10% top | 5.52% partition, 1.70% top | saloum_lane_signoff_5, saloum_top_6 |
| core_clk inside a partition | 230 ps, skew 80 ps | 205.6 ps, skew 53.3 ps | saloum_lane_signoff_5 |
| lane_clk | 270 ps from the partition pin, 350 ps from the top port | 218.0 ps; 233.0 ps flat from the port | saloum_lane_signoff_5, saloum_top_6 |
| core_clk at the partition pins | 310 ps, spread 50 ps | 293.7 ps routed, spread 13.7 ps | saloum_top_6 |
| core_clk flat | 600 ps, skew 100 ps | 502.4 ps, skew 93.4 ps | saloum_top_6 |
| Scheduled offsets | routed arrivals within 25 ps | partition within 19.9 ps; top SRAM groups within 24.5 ps, the lag bus registers (offset 0) up to 30.4 ps early | saloum_lane_signoff_5, saloum_top_6 |
| SRAM setup slack (L14) | at least 100 ps at SS | 494.4 ps | saloum_top_6 |
| Router markers | 0 | partition 0, top 0 | saloum_lane_signoff_5, saloum_top_6 |
| Static IR drop | 1% partition, 2% top | 0.79% partition; top VSS within 2%, VDD 2.28% | saloum_lane_signoff_5, saloum_top_6 |
| Elastic-buffer drift without a flag | plus and minus 3 ns (plan review) | at least 1 ns late and 2 ns early by derivation | doc/specification.rst, Elastic buffer |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30, 20 of 20; top 27 of 30, 16 of 20 | saloum_lane_signoff_5, saloum_top_6 |
| Coverage | 90% of lines and branches | passes at both levels | saloum_lane_signoff_5, saloum_top_6 |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level counts as signed off; misses stand in `signoff/pending`. It also needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The continuous-integration test: lock, design, bench, mutant and coverage checks, the size test, the reset x-check, the schedule solver test, the partition through global placement, early constraint checks of both levels |
| `make lane-all`, `make top-all` | A level from synthesis to GDS and views, databases in `build/LEVEL/`; the top builds the routed partition first unless `SKIP_PARTITION=1` |
| `make lane-eco`, `make top-eco` | The ECO stage on the routed database (repair in both modes, changed cells legalized, touched nets rerouted, a hold-only round for a mode that still misses hold), which `finish` reads; it runs as three stages, `eco_shift`, `eco_func` and `eco`, so that a routed round survives a stop |
| `make lane-views`, `make top-views` | The hand-off views in `build/LEVEL/views/` with `manifest.csv` (stage, sha256, commit of each file) ; the partition's also writes `clock_lag.tcl` (`scripts/write_clock_lag.sh`), its mean register insertion, which the top's clock stage balances to |
| `scripts/schedule_table.py SCHEDULE ARRIVALS_LOG --update doc/integration.rst --marker NAME` | Writes a skew-schedule table of the integration notes from the schedule and the arrival check |
| `make lane-schedule-file`, `make top-schedule-file` | The skew schedule from the placed level, written to `constraints/LEVEL_skew_schedule.csv`, which the clock-tree stage builds |
| `make -j2 signoff` | Both levels to GDS and views, then `signoff run` on each (`SIGNOFF_CORES`, default 4, cores a run), the top's after the partition's (its levels check reads the partition's run), beside the project's own checks; without `-j2` the same steps run one after another |
| `make lane-check` | Floorplan and scan targets on the placed partition |
| `scripts/run_bench.sh [test ...]` | The top-level testbench in Verilator |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `scripts/test_checks.sh` | Shows each own check failing on a bad input |
| `scripts/layout_picture.py GDS PNG` | The layout picture of a level, as committed in `runs/` |

`build/` may be a link to a cache folder. A stage is rebuilt when the content of its inputs changes.

## Documents

The specification is in `doc/`: `specification.rst` (design, budgets, floorplan, clocks and resets), `interface.rst` (ports, commands, packets and the arithmetic of the results), `integration.rst` and `design_review.rst`. Run records are in `runs/`.

## Status

The RTL was frozen at commit ec438e8. One change followed, fe1e2f1, which feeds the partitions' core_clk and acq_clk pins after the top's test muxes (specification, introduction).

Closed: full-size RTL of both levels, the reference model and the top-level testbench (twelve sign-off runs and the bank-limit test, all passing), constraints of both levels and modes, the outline of both levels from the routed areas, the west port strip, the top's grid clear of the partition pin edges with a supply pin on every M7 strap, the planned clock trunks of the top, routing, GDS and views of both levels, the flat clock tree check, the reset crossings, the SRAM slack check, scan entry from func under reset on the partition netlist, the ECO stage as a scripted make target (each repair round routed before the next, slow clock leaves split, nets named like instances renamed), and the partition: signed off with every own check passing (record saloum_lane_signoff_5).

Open, each in `signoff/pending` with its figure: every top item, from the top's sign-off run of record saloum_top_6. The misses that run found fixed since saloum_top_3 are gone from the list: the VSS drop, the test muxes' select slew, the 64 partition scan_in ports, the clock slew of far leaf registers and of the SRAM clock pins, the router marker, setup, func hold, the lane clocks unclocked in shift and the clock budget at the partition pins. The shift hold miss, the slew of the shift chain head and the lag bus, and the VDD drop have fixes in later commits (above), not yet on a routed top. The lag bus registers' offset (row top_scheduled_arrivals): the group is at offset 0, which the offset builder leaves on the balanced tree; building it with branches stopped the clock stage twice, and commit a344de1 pads its leaves towards the registers' mean at the clock stage instead (-8.4 to +22.5 ps there, was -24.7), not yet routed. Flat timing (row flat_timing) misses hold on partition outputs into top registers, by 7.3 ps in func, where the top's repair timed the partition from its view, and by 38.1 ps in shift, where the partitions take scan_clk about 100 ps before the top's registers and the views carry func arcs only. The plus and minus 3 ns drift of the plan review (`drift_review`) is a listed miss. The partition's timing view carries func arcs only, so the top does not time the partitions' scan paths in shift; shift across the hierarchy is timed flat. Two views with both modes were tried: one written from the shift constraints left the top's partition inputs unconstrained in func, and one that adds the shift view's scan_clk arcs to the func view kept every func figure but made `check_setup` report 3,152 unconstrained endpoints and 8 unclocked scan_clk pins in func at the top, because the top holds scan_clk by case analysis in func. The hold repair loop now legalizes each pass, but the slack that it reads after legalization is still on the estimate of before for the moved cells: at the top's clock stage the loop read +6.0 ps and the stage's fresh estimate −10.9 ps at FF, which later stages repair. No `make signoff` has yet run uninterrupted from a clean build folder at one commit: a full run takes about seven hours here, longer than a working session, so it is resumed by content hash; release 1.0 waits for it.

Build notes: the partition's build and sign-off are described in runs/saloum_lane_signoff_5.rst. Its ECO stage was built again at commits f380776, a1c0afb and 57a6751, each of which changed the ECO script, and gave a byte-identical database each time, so every later partition stage is still the one of 6ae03a5. Its sign-off run was made in a separate checkout of a3a6d46, where the locked limits are not beside the checkout, so its lock check was not applicable; `signoff run ... --only lock` passes at both levels in the project's checkout. The top's sign-off figures come from its build with `SKIP_PARTITION=1` on the signed-off partition, stage inputs of 57a6751 up to the ECO and finish, GDS and views of ef09e41 (runs/saloum_top_5.rst for the ECO, runs/saloum_top_6.rst for the sign-off run); the earlier builds are in runs/saloum_top_3.rst, runs/saloum_top_4.rst and runs/saloum_top_clock_roots.rst. The partition's shift hold, global route and ECO stages were built again at 04059c6 and 635509c, and its ECO in three stages at 65542f6, whose scripts changed: the shift hold database differs in its bytes from the copy kept of the earlier build, but the global route and ECO databases came out byte-identical, so every later partition stage is still the one of its sign-off. The partition's ECO and views were built again at 07530dd for the ECO and view scripts of da25e79 and c50e6f0: the ECO database came out byte-identical again and the func views too (record saloum_lane_signoff_6). No stage hash was written by hand.
