# Saloum-LJC

Saloum-LJC is the eight-lane skew and jitter correlator of a compliance-oscilloscope analysis ASIC. Each lane partition (`saloum_lane`, eight copies) finds the data edges in 16 samples per cycle, recovers a numeric clock with a second-order digital CDR and emits one 8-bit timing-error word per cycle. The top (`saloum`) captures a 1,024-word block from every lane, correlates each lane against all eight at lags 0 to 31 into 48-bit covariance sums held in eight 256x64 SRAMs, and reports the peak lag of every lane pair. It is built in ASAP7 for a 1.0 GHz core clock.

![routed top](runs/saloum_route.png)

The routed top (record saloum_top_11), drawn from its placement by `scripts/layout_picture.py`: the eight partitions in blue with their own cells, the SRAMs in purple, logic cells in grey, the clock trunks, branches and band taps in yellow and the tree's buffers in orange; fill, decap and taps are left out, so the channels between the partitions show dark.

Sign-off is the installed `signoff` command; only `SIGNOFF PASS` counts. The partition `saloum_lane` is signed off: `SIGNOFF PASS saloum_lane` on its build with its pins drawn as metal in its GDS (record saloum_lane_signoff_8, commit 0bd6eaa). The top `saloum` gives `SIGNOFF PASS saloum` on a kept build (record saloum_top_11, GDS of 0bd6eaa on the database of record saloum_top_10), but that build is not one `make signoff` at one commit, so **the design is not yet released as signed off**: release 1.0 waits for the clean build, which stands at the top's ECO (see Status). Open items, each in `signoff/pending`: two router markers of the top's late route (`route_markers`) and the plan review's plus and minus 3 ns of drift (`drift_review`, a listed miss). The figures below come from commits 6ae03a5 (partition database), 8c07958 (the top's late stages) and 0bd6eaa (both GDS streams), as each row's record says.

## Targets

Each figure names the run record in `runs/` that made it. The partition's figures come from its build of commit 6ae03a5 (record saloum_lane_signoff_5), whose databases and GDS its build at 07530dd gave again byte for byte (record saloum_lane_signoff_6); the top's rows that name record saloum_top_9 come from its build with the stage inputs of commit dc4f291 on that partition (ECO, slew stage, finish, views, the sign-off checks and own checks listed there), and the rows that name record saloum_top_8 from its earlier build with the stage inputs of 19eaa88, whose figures were not measured again on the new build. The rows that name record saloum_top_10 come from the same ECO database taken through the late stages of commit 8c07958 (`eco_late`, `eco_slew`), `finish`, GDS and views, judged by a whole sign-off run, single sign-off checks (`signoff run --only`) and the own checks named there. The rows that name records saloum_lane_signoff_8 and saloum_top_11 come from the same databases with both GDS streamed again at commit 0bd6eaa, judged by a whole sign-off run of each level and the pin metal checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.00 GHz | built at 1.00 GHz, both levels | all runs |
| Outline | partition at most 6,050 um2, die at most 80,000 um2 | 131.058 x 45.630 um (5,980 um2), 199.530 x 399.060 um (79,624 um2) | saloum_lane_signoff_5, saloum_top_8 |
| Setup at SS, partition | no negative slack | met, +9.8 ps | saloum_lane_signoff_5 |
| Hold, partition | no negative slack in func and shift | met in both modes at every corner, +5.7 ps | saloum_lane_signoff_5 |
| Sample ports under pin timing | 350 ps from the lane_clk pin | met (sign-off slack passes at every corner); +294.9 ps setup at SS and +7.9 ps hold at FF on the earlier partition | saloum_lane_signoff_5, saloum_lane_signoff_4 |
| Setup and hold, top | no negative slack in func and shift | met in both modes at every corner: setup +3.85 ps at SS, hold +3.02 ps at FF (whole sign-off runs, `SIGNOFF PASS saloum`, before and after the GDS was streamed again) | saloum_top_10, saloum_top_11 |
| Flat timing across the hierarchy | no negative slack, setup and hold at SS and FF | passes in both modes: func setup +3.8 ps at SS, hold +17.5 ps at SS and +2.8 ps at FF; shift hold +17.5 ps at SS and +2.8 ps at FF; in record saloum_top_9 func hold missed by 1.9 ps at FF | saloum_top_10 |
| Search time | at most 17,408 core cycles | 17,028 cycles | bench run test=workload |
| Placed cells | about 208,000 | 254,562 (8 x 26,487 + 42,666 at the top, routed; taps and fill not counted) | saloum_lane_signoff_5, saloum_top_10 |
| Utilization, routed | 58% partition, 52% top | 56.37% partition, 49.51% top | saloum_lane_signoff_5, saloum_top_10 |
| SLVT share | at most 25% | 6.67% partition, 1.13% top | saloum_lane_signoff_5, saloum_top_10 |
| Hold buffers | under 8% partition, 10% top | 5.52% partition, 2.03% top (1,948) | saloum_lane_signoff_5, saloum_top_10 |
| core_clk inside a partition | 230 ps, skew 80 ps | 205.6 ps, skew 53.3 ps | saloum_lane_signoff_5 |
| lane_clk | 270 ps from the partition pin, 350 ps from the top port | 218.0 ps; 231.6 ps flat from the port (233.1 ps in record saloum_top_8) | saloum_lane_signoff_5, saloum_top_11 |
| core_clk at the partition pins | 310 ps, spread 50 ps | 287.9 ps routed, spread 7.6 ps; top registers 506.7 ps, skew 88.7 ps | saloum_top_10 |
| core_clk flat | 600 ps, skew 100 ps | 506.7 ps, skew 88.7 ps (492.5 ps, skew 89.9 ps in record saloum_top_8) | saloum_top_11 |
| Scheduled offsets | routed arrivals within 25 ps | partition within 19.9 ps; top within 23.5 ps (20.5 ps in record saloum_top_9) | saloum_lane_signoff_5, saloum_top_10 |
| SRAM setup slack (L14) | at least 100 ps at SS | 492.1 ps | saloum_top_10 |
| Router markers | 0 | partition 0; top 2 (two M6 shorts at a partition's pin edge, left by the late stage's route in full), 0 in records saloum_top_8 and saloum_top_9 | saloum_lane_signoff_5, saloum_top_10 |
| Slew | at most 320 ps (the library limit) at every corner | met at both levels (sign-off's electrical check on the top with the late stages; worst 313.6 ps at SS on the flow's timing); 1 pin over in record saloum_top_9, 5 in saloum_top_8 | saloum_lane_signoff_5, saloum_top_10 |
| Pins on mask metal | every pin shape on drawn metal, no partition pin joined only through the pin purpose | 0 of 565 partition and 0 of 3,026 top pin shapes uncovered; 0 of 4,520 placed partition pins joined only through the pin purpose (4,376 on the GDS of record saloum_top_10) | saloum_lane_signoff_8, saloum_top_11 |
| Static IR drop | 1% partition, 2% top | 0.79% partition; top 0.79% VDD, 1.02% VSS | saloum_lane_signoff_5, saloum_top_11 |
| Elastic-buffer drift without a flag | plus and minus 3 ns (plan review) | at least 1 ns late and 2 ns early by derivation | specification, section Elastic buffer |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30, 20 of 20; top 27 of 30, 16 of 20 | saloum_lane_signoff_5, saloum_top_11 |
| Coverage | 90% of lines and branches | passes at both levels | saloum_lane_signoff_5, saloum_top_8 |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` at every level counts as signed off; misses stand in `signoff/pending`. It also needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The continuous-integration test: lock, design, bench, mutant and coverage checks, the size test, the reset x-check, the schedule solver test, the partition through global placement, early constraint checks of both levels |
| `make lane-all`, `make top-all` | A level from synthesis to GDS and views, databases in `build/LEVEL/`; the top builds the routed partition first unless `SKIP_PARTITION=1` |
| `make lane-eco`, `make top-eco` | The ECO stage on the routed database (repair in both modes, changed cells legalized, touched nets rerouted, a hold-only round for a mode that still misses hold), which `finish` reads; it runs as three stages, `eco_shift`, `eco_func` and `eco`, so that a routed round survives a stop |
| `make top-eco_late` | Late edits after the ECO (`flow/eco_late.tcl`): nets named like instances renamed and extracted, repeaters on data nets over 95% of the slew limit at SS whose loads lie beyond 80 um, a buffer ahead of each hold path at a partition pin under 11 ps at FF, the new cells legalized in room taken from the fill, then the level routed in full, and the nets of any router markers routed again in the same session; at the top only |
| `make top-eco_slew` | Threshold-voltage swaps on the late route (`flow/eco_slew.tcl`), which keep every wire: the driver of each net over 95% of the slew limit at SS takes a faster one unless hold then misses through it, and cells on hold paths under 2 ps at SS or FF take a slower one where setup keeps 10 ps; at the top only, and `finish` reads its database |
| `make lane-views`, `make top-views` | The hand-off views in `build/LEVEL/views/` with `manifest.csv` (stage, sha256, commit of each file) ; the partition's also writes `clock_lag.tcl` (`scripts/write_clock_lag.sh`), its mean register insertion, which the top's clock stage balances to |
| `scripts/schedule_table.py SCHEDULE ARRIVALS_LOG --update doc/integration.rst --marker NAME` | Writes a skew-schedule table of the integration notes from the schedule and the arrival check |
| `make lane-schedule-file`, `make top-schedule-file` | The skew schedule from the placed level, written to `constraints/LEVEL_skew_schedule.csv`, which the clock-tree stage builds |
| `make -j2 signoff` | Both levels to GDS and views, then `signoff run` on each (`SIGNOFF_CORES`, default 4, cores a run), the top's after the partition's (its levels check reads the partition's run), beside the project's own checks; without `-j2` the same steps run one after another |
| `make lane-check` | Floorplan and scan targets on the placed partition |
| `scripts/run_bench.sh [test ...]` | The top-level testbench in Verilator |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model |
| `scripts/test_checks.sh` | Shows each own check failing on a bad input |
| `$PYTHON_EXE scripts/check_pin_metal.py GDS CELL` | Every pin shape of a level and of its partitions lies on drawn metal (run by `make signoff`) |
| `$PYTHON_EXE scripts/report_pin_joins.py GDS saloum_lane` | Counts the placed partition pins whose drawn metal falls in two or more pieces, joined only through the pin purpose |
| `$PYTHON_EXE scripts/layout_picture.py LEVEL.def PNG [PARTITION.def]` | The layout picture of a level from its routed DEF, as committed in `runs/`; the top's with `build/saloum_lane/final.def` draws the partitions' cells too |

`build/` may be a link to a cache folder. A stage is rebuilt when the content of its inputs changes.

## Documents

The specification is in `doc/`: `specification.rst` (design, budgets, floorplan, clocks and resets), `interface.rst` (ports, commands, packets and the arithmetic of the results), `integration.rst` and `design_review.rst`. Run records are in `runs/`.

## Status

The RTL was frozen at commit ec438e8. One change followed, fe1e2f1, which feeds the partitions' core_clk and acq_clk pins after the top's test muxes (specification, introduction).

Closed: full-size RTL of both levels, the reference model and the top-level testbench (twelve sign-off runs and the bank-limit test, all passing), constraints of both levels and modes, the outline of both levels from the routed areas, the west port strip, the top's grid clear of the partition pin edges with a supply pin on every M7 strap, the planned clock trunks of the top, routing, GDS and views of both levels, the flat clock tree check, the reset crossings, the SRAM slack check, scan entry from func under reset on the partition netlist, the ECO stage as a scripted make target (each repair round routed before the next, slow clock leaves split, nets named like instances renamed), the partition: signed off with every own check passing (record saloum_lane_signoff_5), and at the top, on its build of record saloum_top_8: setup and hold in both modes at every corner, IR drop on both nets, clocks, LVS, DRC, routing and power in its sign-off run, the partition views with min and shift models, the `scan_clk` twin of the partition trunk, and the top's clock tree, flat clock tree, SRAM slack, utilization, hold-buffer, SLVT, floorplan, scan shift and reset checks.

Open, each in `signoff/pending` with its figure and cause: the two router markers of the top's late route (`route_markers`, record saloum_top_10), M6 shorts that the router places at `u_lane3`'s `dump_data[8]` pin on its east edge and names `lag_data[89]` against the partition and against `dump_data[104]`, which a second route in the same session left again. In the routed database the top net `lag_data[89]` reaches only `u_lane4` to `u_lane6`, and none of its wires overlaps the markers (its M7 trunk starts about 1 um above them), and the only top wire on that M6 track there is `dump_data[104]`'s own, which ends on its pin; in the GDS no M6 shape of another net lies there (record saloum_top_11). Sign-off's lvs and drc pass on that GDS, but lvs traces the top's metal only to the partitions' pins and drc runs on a sample of windows, so the row stays open. Found and mended at commit 0bd6eaa: the GDS of both levels carried the pins on the pin purpose (datatype 251) alone, so the partitions' wires and the top's met at 4,376 of 4,520 partition pins only through that marker shape, which no mask takes; `flow/gds.py` now draws every pin on its metal, and `scripts/check_pin_metal.py` holds it (records saloum_lane_signoff_8 and saloum_top_11). Closed since record saloum_top_9, on the build with the late stages (record saloum_top_10), by its whole sign-off run and the own checks: the slew of `u_lane0/cfg_data[19]` (346.9 ps there; now behind a repeater, and sign-off's electrical check passes every slew item), and flat timing (-1.9 ps at FF in func there; now +2.8 ps at FF in both modes, after the late stage's buffers on the 14 partition-edge hold paths under 11 ps). The plus and minus 3 ns drift of the plan review (`drift_review`) is a listed miss. DRT-1231 stops the incremental route of every top ECO round, which is then routed in full (about 55 to 100 minutes a round; record saloum_top_9: three more rounds, each stopped at a register that the round had not touched). On a routed database read back in a new session, the router counts hundreds of spacing markers of its own on wires that nothing touched (227 to 783 in its first iteration, with its pin access computed again or read from the database) and stops with DRT-1231 within three iterations, while a second route in the session that routed the level counts only a few, on the nets that it routes again (record saloum_top_10); the cause is not found. Inside the ECO, the hold buffers of each round keep their output nets' names equal to their own, so the extractions after the first round read 71 such nets as instance pins and time them without their wires (record saloum_top_9); the late stage renames them (88 nets) before its extraction, as `finish` does before the final one. The hold repair loop legalizes each pass, but the slack that it reads after legalization is still on the estimate of before for the moved cells: at the top's clock stage the loop read +6.0 ps and the stage's fresh estimate −10.9 ps at FF, which later stages repair. No `make signoff` has yet run uninterrupted from a clean build folder at one commit, so release 1.0 waits. The clean build of commit c578f08 on a new machine gave the partition again byte for byte (`eco.odb` and `final.odb` sha256 742bdba8..., within an hour) and routed the top to 0 markers, and then stopped in the top's ECO (`eco_func`): `repair_timing -setup` ended with RSZ-0074 when buffer removal rebuilt a net (`g_slice[5].u_cov_bank/_0674_`) from a global route in which the resizer found no segment. Commit df7d790 leaves buffer removal out of that repair; on the same database the repair session then ran to its end (setup from -8.1 to +5.0 ps on estimates, 8 cells resized), and the partition's ECO gave the same database again. The top's build goes on from the ECO's first round, since its script changed.

## Sign-off history

Both levels have a `SIGNOFF PASS` from a whole sign-off run, the top's on a kept build that is not yet the result of one `make signoff` at one commit (below), so the design is **not yet released** as signed off. The partition `saloum_lane` is signed off: `signoff run signoff/saloum_lane.toml` gives `SIGNOFF PASS saloum_lane` on its build of commit 6ae03a5 (record saloum_lane_signoff_5), built from an empty build folder with the ECO stage, and again on the same GDS at 07530dd, where its ECO and view stages ran again for changed scripts and gave the same database (record saloum_lane_signoff_6), and again at 0234576 after the views took an input transition limit (record saloum_lane_signoff_7); every own check of the partition passed on that database (records saloum_lane_signoff_5 and saloum_top_8). The top `saloum` was built again this session on the partition views that carry the libraries' input slew limit, with an ECO that gives slow data nets repeaters, keeps 5 ps more hold margin at the partitions' pins and puts the SRAM clock buffers that it moves on RVT, and a slew stage after it that swaps threshold voltages (record saloum_top_9, stage inputs of commit dc4f291). Its sign-off run (`signoff run signoff/saloum.toml -j 8 --record`, record saloum_top_9) gives `SIGNOFF OPEN saloum`: 28 checks pass, slack in both modes at every corner among them (setup +4.39 ps at SS, hold +5.36 ps at FF), IR drop, LVS, DRC in the deck's windows, routing, clocks, power and levels, and one item is open, the slew of one partition pin at SS (`u_lane0/cfg_data[19]`, 346.9 ps against 320), where the build before had 5 pins over, and 196 with the partition pins' limit. Of the project's own checks run on it, the scheduled arrivals now pass (every group within 20.5 ps), and flat timing passes in shift and misses hold at FF in func by 1.9 ps on two partition outputs into top registers. No `make signoff` has yet run uninterrupted from a clean build folder at one commit, and release 1.0 waits for a signed-off top. After that record, two stages were added between the ECO and `finish` and run on the same ECO database (record saloum_top_10, stage scripts of commit 8c07958): `eco_late`, which gives the slow net behind that pin and three others repeaters and 14 hold paths at the partition pins a buffer, and routes the top in full, since every incremental route of this top stops with DRT-1231; and `eco_slew`, which mends slew, setup and hold by threshold-voltage swaps alone. On that build sign-off's electrical check passes every slew item (`--only electrical`; its one failing item is the pending slew row, which nothing fails under any more and which is now removed), its slack check passes (`--only slack`: setup +3.85 ps, hold +3.02 ps), and flat timing passes in both modes; its router left two markers, M6 shorts at a partition's pin edge, which a second route in the same session did not clear; sign-off's lvs and routing checks pass on its GDS (`--only lvs,routing`), but its lvs check traces the top's metal to the partitions' pins and does not look inside them, so the two markers stand open in `signoff/pending`. The whole sign-off run on that build (`signoff run signoff/saloum.toml -j 14 --record`, record saloum_top_10) gives **`SIGNOFF PASS saloum`**: 29 checks pass, setup +3.85 ps at SS, hold +3.02 ps at FF, power 166.24 mW; `runs/signoff.csv` is renewed by it. That build's stages up to the ECO were made at earlier commits on older partition views, and its later stages with a copy of the Makefile of before commit 5a26693, so the pass is not yet that of one `make signoff` at one commit; a clean build, begun this session, reproduced the partition byte for byte and stands at the top's global route. Release 1.0 waits for it.

![routed partition](runs/saloum_lane_route.png)

Records saloum_lane_signoff_8 and saloum_top_11 (commit 0bd6eaa): both GDS streamed again from the same databases with every pin drawn as metal, after the pin metal check found the partitions joined to the top only through the pin purpose at 4,376 of 4,520 pins. `signoff run signoff/saloum_lane.toml -j 4 --record` gives `SIGNOFF PASS saloum_lane` (27 passed, 35 minutes), and then `signoff run signoff/saloum.toml -j 5 --record` gives `SIGNOFF PASS saloum` (29 passed, 116 minutes), with the figures of records saloum_lane_signoff_7 and saloum_top_10; `runs/signoff.csv` did not change.

Build notes: the partition's build and sign-off are described in runs/saloum_lane_signoff_5.rst. Its ECO stage was built again at commits f380776, a1c0afb and 57a6751, each of which changed the ECO script, and gave a byte-identical database each time, so every later partition stage is still the one of 6ae03a5. Its sign-off run was made in a separate checkout of a3a6d46, where the locked limits are not beside the checkout, so its lock check was not applicable; `signoff run ... --only lock` passes at both levels in the project's checkout. The top's figures come from its build with `SKIP_PARTITION=1` on the signed-off partition: every stage of that build has the input hashes of 19eaa88, since make resumed it by content hash; its stages up to the placement were built in the runs of runs/saloum_top_6.rst, the clock stage to detailed routing at 07530dd (runs/saloum_top_7.rst), and the ECO, finish, GDS and views in runs/saloum_top_8.rst, with its sign-off run and own checks; the earlier builds are in runs/saloum_top_3.rst to runs/saloum_top_6.rst and runs/saloum_top_clock_roots.rst. The partition's shift hold, global route and ECO stages were built again at 04059c6 and 635509c, and its ECO in three stages at 65542f6, whose scripts changed: the shift hold database differs in its bytes from the copy kept of the earlier build, but the global route and ECO databases came out byte-identical, so every later partition stage is still the one of its sign-off. The partition's ECO and views were built again at 07530dd for the ECO and view scripts of da25e79 and c50e6f0: the ECO database came out byte-identical again and the func views too (record saloum_lane_signoff_6). No stage hash was written by hand.
