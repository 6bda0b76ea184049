# Saloum-LJC

Saloum-LJC is the eight-lane skew and jitter correlator of a compliance-oscilloscope analysis ASIC. Each lane partition (`saloum_lane`, eight copies) finds the data edges in 16 samples per cycle, recovers a numeric clock with a second-order digital CDR and emits one 8-bit timing-error word per cycle. The top (`saloum`) captures a 1,024-word block from every lane, correlates each lane against all eight at lags 0 to 31 into 48-bit covariance sums held in eight 256x64 SRAMs, and reports the peak lag of every lane pair. It is built in ASAP7 for a 1.0 GHz core clock.

![routed top](runs/saloum_route.png)

![routed partition](runs/saloum_lane_route.png)

The design is **not signed off**. The partition was rebuilt from a clean build folder at commit f7d2966, routed to GDS with no router markers, and has had three full `signoff` runs; the third fails on the items listed in `signoff/pending`. The top is routed to GDS with 121 router markers and has had its first full `signoff` run, whose misses are listed in `signoff/pending` too (runs/saloum_top_2.rst).

## Targets

Each figure names the run record in `runs/` that made it. The partition's figures come from its build of commit f7d2966 (record saloum_lane_signoff_3), and the top's from its build of commits 3a7be68 to 55cb54d (record saloum_top_2).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.00 GHz | built at 1.00 GHz, both levels | all runs |
| Setup at SS, routed partition | no negative slack | -51.2 ps, 31 endpoints; the ten listed are input ports (cfg_write, lane_data) | saloum_lane_signoff_3 |
| Hold at FF, routed partition | no negative slack in func and shift | func -4.3 ps at 3 acq_in endpoints; shift -30.3 ps (-39.8 ps at SS) at three chain heads | saloum_lane_signoff_3 |
| Setup and hold, routed top | no negative slack in func and shift | setup -20.8 ps at SS (48 endpoints), hold -7.5 ps at FF (76), shift hold -158.8 ps at SS; flat across the hierarchy setup +1.7 ps, hold -20.2 ps (func) and -14.6 ps (shift) | saloum_top_2 |
| Search time | at most 17,408 core cycles | 17,028 cycles | bench run test=workload |
| Placed cells | about 208,000 | 264,744 (8 x 27,274 + 46,552 at the top, routed) | saloum_lane_signoff_3, saloum_top_2 |
| Utilization | 58% partition, 52% top | 70.23% partition (routed; 62.3% placed), 55.88% top | saloum_lane_signoff_3, saloum_top_2 |
| SLVT share | at most 25% | 6.64% partition, 0.95% top | saloum_lane_signoff_3, saloum_top_2 |
| Hold buffers | under 8% partition, 10% top | 6.87% partition, 6.99% top | saloum_lane_signoff_3, saloum_top_2 |
| Insertion and skew, partition | core_clk 230 ps budget (600 ps in all), lane_clk 350 ps, skew 80 ps | core_clk 312 / 39 ps, lane_clk 248 / 36 ps, acq_clk 144 / 7 ps | saloum_lane_signoff_3 |
| Insertion and skew, top and flat | core_clk 310 ps to the partition pins, 600 ps in all, pin spread 50 ps, skew 100 ps | pins up to 439 ps, spread 67.5 ps; top registers 204 ps of skew; flat core_clk 733.5 ps, skew 233.9 ps | saloum_top_2 |
| Scheduled offsets | within 150 ps, routed arrivals within 25 ps | partition: 5 groups, -16 to +25 ps, routed arrivals within 17.9 ps; top: 16 SRAM groups, -48 to -65 ps, routed arrivals within 24.8 ps (22 lag_bus registers at offset 0 arrive 25 to 32.5 ps early) | saloum_lane_signoff_3, saloum_top_2 |
| Scan chains | about 500 flops, one domain each | partition: 8 chains, 67 to 325 flops, shift simulation passes on the routed netlist; top: 24 chains, 463 to 532 flops | saloum_lane_signoff_3, saloum_top_2 |
| Global route overflow, top (R6) | none | none; spine 49.9%, macro columns 53.6% and 61.0%, channel 47.3% | saloum_top_2 |
| Router markers | 0 | partition 0, top 121 (on the partitions' east pin edge) | saloum_lane_signoff_3, saloum_top_2 |
| Static IR drop | 1% partition, 2% top | 0.50% partition, 3.92% top | saloum_lane_signoff_3, saloum_top_2 |
| Elastic-buffer drift without a flag | plus and minus 3 ns (plan review) | at least 1 ns late and 2 ns early by derivation | doc/specification.rst, Elastic buffer |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30, 20 of 20; top 27 of 30, 16 of 20 | saloum_lane_signoff_3, CI |
| Coverage | 90% of lines and branches | passes at both levels in CI | CI |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level counts as signed off; misses stand in `signoff/pending`. It also needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The continuous-integration test: lock, design, bench, mutant and coverage checks, the size test, the reset x-check, the schedule solver test, the partition through global placement, early constraint checks of both levels |
| `make lane-all`, `make top-all` | A level from synthesis to GDS and views (GDS, LEF, Liberty one corner a session, netlist, SPEF, SDC), databases in `build/LEVEL/`; the top builds the routed partition first |
| `make lane-schedule-file`, `make top-schedule-file` | The skew schedule from the placed level, written to `constraints/LEVEL_skew_schedule.csv`, which the clock-tree stage builds |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks |
| `make lane-check` | Floorplan and scan targets on the placed partition |
| `scripts/run_bench.sh [test ...]` | The top-level testbench in Verilator |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `scripts/test_checks.sh` | Shows each own check failing on a bad input |
| `scripts/layout_picture.py GDS PNG` | The layout picture of a level, as committed in `runs/` |

`build/` may be a link to a cache folder. A stage is rebuilt when the content of its inputs changes.

## Documents

The specification is in `doc/`: `specification.rst` (design, budgets, floorplan, clocks and resets), `interface.rst` (ports, commands, packets and the arithmetic of the results), `integration.rst` and `design_review.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit ec438e8, the last change to `rtl/` (specification, introduction).

Closed: full-size RTL of both levels, the reference model and the top-level testbench (twelve runs, all passing), constraints of both levels and modes, synthesis, floorplan, power grid and placement of both levels, scan, clock trees with the scheduled offsets at both levels, routing, GDS and views of the partition, three full sign-off runs of the partition, the top's routing, GDS, views and first full sign-off run, flat timing across the hierarchy, the skew schedule of both levels from placed timing, and the own check scripts.

Open: the partition's misses in `signoff/pending` (input-port setup, acq_in hold at three endpoints, three chain heads in shift hold, the scan_clk port buffer, utilization and core_clk insertion), the plus and minus 3 ns drift of the plan review, which is beyond an eight-entry buffer (`drift_review`, a listed miss), the top's core_clk tree (204 ps of skew among its own registers and 703.8 ps of insertion on the routed top), the top's misses in `signoff/pending` (the router's markers, DRC and LVS shorts on the partitions' east pin edge, setup and hold in both modes, reset crossings, clock slew and port-register skew, the partitions' clock pins in shift, IR drop, utilization), a routing ECO stage (a draft closed the partition's misses on its estimate but was not run to the end), and two flow faults that the draft found: gated registers go untimed in shift in every flow stage, and hold repair stops after one pass (runs/saloum_lane_signoff_3.rst). The top's own logic is about twice its estimate. Three top mutants in the main draw and four in the control draw survive; runs/bench_mutants.rst names them and why no run sees them.

Build notes: stage hashes were written again by hand where a committed change could not alter a stage's result (a setting read only by a later stage, the partition abstract's 12 nm obstruction change under the top's floorplan); runs/saloum_top_2.rst lists them.
