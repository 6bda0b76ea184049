# Saloum-LJC

Saloum-LJC is the eight-lane skew and jitter correlator of a compliance-oscilloscope analysis ASIC. Each lane partition (`saloum_lane`, eight copies) finds the data edges in 16 samples per cycle, recovers a numeric clock with a second-order digital CDR and emits one 8-bit timing-error word per cycle. The top (`saloum`) captures a 1,024-word block from every lane, correlates each lane against all eight at lags 0 to 31 into 48-bit covariance sums held in eight 256x64 SRAMs, and reports the peak lag of every lane pair. It is built in ASAP7 for a 1.0 GHz core clock.

![top level after placement](runs/saloum_place.png)

The design is **not signed off**. Both levels are placed at full size. Scan stitching, clock trees and routing are in progress, and no full `signoff` run has been made yet.

## Targets

Figures come from the runs named, at the commit that added the run record unless stated. "Not measured" means that the stage which measures it has not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.00 GHz | placed at 1.00 GHz, both levels | runs/saloum_lane_place.rst, runs/saloum_place.rst |
| Placed WNS at SS, partition | within -50 ps (-40 ps on acq_clk) | lane_clk -30.5 ps, core_clk -1.0 ps, acq_clk +83.1 ps | saloum_lane_place_3 |
| Placed WNS at SS, top | within -50 ps (-40 ps on acq_clk) | core_clk +35.3 ps, acq_clk +207.3 ps | saloum_place_1 (estimate, placed partition views) |
| Search time | at most 17,408 core cycles | 17,028 cycles (top simulation with stand-in lanes) | not yet from the testbench |
| Placed cells | about 208,000 | about 231,000 (8 x 23,719 + 41,352) | runs/saloum_lane_synthesis.rst |
| Utilization | 58% partition, 52% top | 61.7% partition, 51% top | saloum_lane_place_3, saloum_place_1 |
| Channels between partitions | at most 12 um | 10.7 um | saloum_place_1 |
| SLVT share | at most 25% | 8.9% partition | saloum_lane_place_3 |
| Setup and hold, both modes, SS and FF | no negative slack | not measured | |
| Skew, insertion, scheduled arrivals | 80 / 100 ps, 600 / 350 ps, 25 ps | not measured | |
| Hold buffers | under 8% partition, 10% top | not measured | |
| Static IR drop | 1% partition, 2% top | not measured | |
| Elastic-buffer drift without a flag | plus and minus 3 ns (plan review) | at least 1 ns late and 2 ns early by derivation | doc/specification.rst, Elastic buffer |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level counts as signed off; misses stand in `signoff/pending`. It also needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The continuous-integration test: lock, design and bench checks, the size test, the reset x-check, the schedule solver test, the partition through global placement, early constraint checks of both levels |
| `make lane-detail_place`, `make top-detail_place` | Synthesis to detailed placement of a level, databases in `build/LEVEL/` |
| `make lane-check` | Floorplan and scan targets on the placed partition |
| `scripts/run_bench.sh [test ...]` | The top-level testbench in Verilator |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `scripts/test_checks.sh` | Shows each own check failing on a bad input |

`build/` may be a link to a cache folder. A stage is rebuilt when the content of its inputs changes.

## Documents

The specification is in `doc/`: `specification.rst` (design, budgets, floorplan, clocks and resets), `interface.rst` (ports, commands, packets and the arithmetic of the results), `integration.rst` and `design_review.rst`. Run records are in `runs/`.

## Status

Closed: full-size RTL of both levels, the reference model, constraints of both levels and modes, synthesis, floorplan, power grid and placement of both levels, the skew-schedule solver and the own check scripts.

Open: the testbench does not pass yet (listed in `signoff/pending`), the plus and minus 3 ns drift of the plan review is beyond an eight-entry buffer (`drift_review`, a listed miss), the sample-port hold from the forwarded clock edge is not met before hold repair, and the top's own logic is about twice its estimate. Scan, clock trees, the skew schedule, routing, GDS and the hand-off views follow.
