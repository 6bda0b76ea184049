# Saloum-LJC

Saloum-LJC is the eight-lane skew and jitter correlator of a compliance-oscilloscope analysis ASIC. Each lane partition (`saloum_lane`, eight copies) finds the data edges in 16 samples per cycle, recovers a numeric clock with a second-order digital CDR and emits one 8-bit timing-error word per cycle. The top (`saloum`) captures a 1,024-word block from every lane, correlates each lane against all eight at lags 0 to 31 into 48-bit covariance sums held in eight 256x64 SRAMs, and reports the peak lag of every lane pair. It is built in ASAP7 for a 1.0 GHz core clock.

![top level after placement](runs/saloum_place.png)

The design is **not signed off**. The partition is routed to GDS and has had one full `signoff` run, which fails on the items listed in `signoff/pending`. The top is placed, but its clock tree, routing and full run have not been made.

## Targets

Figures come from the runs named, at the commit that added the run record unless stated. "Not measured" means that the stage which measures it has not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.00 GHz | built at 1.00 GHz, both levels | all runs |
| Setup at SS, routed partition | no negative slack | lane_clk -60.1 ps at the CDR frequency register, core_clk -7.1 ps | saloum_lane_route_2 |
| Hold at FF, routed partition (func) | no negative slack | +1.6 ps, sample ports counted from the lane_clk port edge | saloum_lane_route_2 |
| Placed WNS at SS, top | within -50 ps (-40 ps on acq_clk) | core_clk +35.3 ps, acq_clk +207.3 ps | saloum_place_1 (estimate, placed partition views) |
| Search time | at most 17,408 core cycles | 17,028 cycles | bench run test=workload |
| Placed cells | about 208,000 | about 240,000 (8 x 26,669 routed + 41,352 placed) | saloum_lane_route_2, saloum_place_1 |
| Utilization | 58% partition, 52% top | 68.6% partition (routed, 61.7% placed), 51% top | saloum_lane_route_2, saloum_place_1 |
| Channels between partitions | at most 12 um | 10.7 um | saloum_place_1 |
| SLVT share | at most 25% | 12.3% partition | saloum_lane_route_2 |
| Hold buffers | under 8% partition, 10% top | 6.27% partition | saloum_lane_route_2 |
| Insertion and skew, partition | core_clk 230 ps budget, lane_clk 350 ps, skew 80 ps | core_clk 320 / 44 ps, lane_clk 219 / 29 ps, acq_clk 144 / 7 ps | saloum_lane_route_2 |
| Scan chains | about 500 flops, one domain each | 8 chains, 67 to 335 flops, shift simulation passes | saloum_lane_route_2 |
| Router markers, partition | 0 | 0 | saloum_lane_route_2 |
| Scheduled offsets | within 150 ps, arrivals within 25 ps | no schedule built yet | |
| Static IR drop | 1% partition, 2% top | partition passes the full run; top not measured | full partition run |
| Elastic-buffer drift without a flag | plus and minus 3 ns (plan review) | at least 1 ns late and 2 ns early by derivation | doc/specification.rst, Elastic buffer |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | CI mutant run |

The figures come from the run records in `runs/` committed up to 03811e2.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level counts as signed off; misses stand in `signoff/pending`. It also needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The continuous-integration test: lock, design, bench, mutant and coverage checks, the size test, the reset x-check, the schedule solver test, the partition through global placement, early constraint checks of both levels |
| `make lane-detail_place`, `make top-detail_place` | Synthesis to detailed placement of a level, databases in `build/LEVEL/` |
| `make lane-check` | Floorplan and scan targets on the placed partition |
| `scripts/run_bench.sh [test ...]` | The top-level testbench in Verilator |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `scripts/test_checks.sh` | Shows each own check failing on a bad input |

`build/` may be a link to a cache folder. A stage is rebuilt when the content of its inputs changes.

## Documents

The specification is in `doc/`: `specification.rst` (design, budgets, floorplan, clocks and resets), `interface.rst` (ports, commands, packets and the arithmetic of the results), `integration.rst` and `design_review.rst`. Run records are in `runs/`.

## Status

Closed: full-size RTL of both levels, the reference model and the top-level testbench (ten runs, all passing), constraints of both levels and modes, synthesis, floorplan, power grid and placement of both levels, scan, clock trees, routing, GDS and views of the partition, the skew-schedule solver and the own check scripts.

Open: the partition's setup at the CDR frequency register and its shift-mode hold, the plus and minus 3 ns drift of the plan review, which is beyond an eight-entry buffer (`drift_review`, a listed miss), the skew schedule on real trees, the top's clock tree, routing and full run, coverage in CI, and the top's own logic, which is about twice its estimate.
