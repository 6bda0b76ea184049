Integration notes
=================

Saloum-LJC is handed over as one hard block, ``saloum``, which contains its eight lane partitions (``saloum_lane``, instances ``u_lane0`` to ``u_lane7``) as routed macros. The west edge abuts the eight digitizer slices, one per band with lane 0 at the south, and takes the pass-through bus from the trigger block. The east edge faces the acquisition-memory controller, which takes the pass-through bus, and the host, which drives the command stream and takes the result stream. The block routes on M1 to M7, and the chip routes over it on M8 and above only.

The outline is 199.530 × 399.060 µm. The partitions (131.058 × 45.630 µm) stand on a band pitch of 50.304 µm, so band N runs from y = 50.304 N µm to 45.630 µm above that, and the digitizer slices should be placed at the same pitch. A strip 1.836 µm wide lies between the west die edge and the partitions and holds one buffer for each west port.

The design is not signed off. The views are written from the best routed database of each level, and ``signoff/pending`` lists each miss with its figure.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write the views of a level into ``build/saloum_lane/views/`` and ``build/saloum/views/``. The top target builds the partition first. Both levels get the same set of files, named after the level.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Stage in the manifest
   * - ``LEVEL.gds``
     - The layout, streamed from the routed DEF with the cell layouts and, at the top, the partition layout. The SRAM macros are empty cells because the PDK has no layout for them, so they must be replaced by the memory layouts at chip assembly. Each pin shape of the level is drawn on its metal's drawing layer (datatype 0) as well as on the pin purpose (datatype 251), since the routers of both levels end their wires on a pin's shape: a partition pin drawn on the pin purpose alone would join the partition's wire and the top's only through that marker shape (``scripts/check_pin_metal.py``, run by ``make signoff``).
     - ``gds``
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal pins, the supply pins (M6 in the partition, M7 at the top) and an obstruction over each layer that the level uses.
     - ``views ss``
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written from the routed layout and its SPEF under the ``func`` constraints, one corner a session. Every input pin carries the cell libraries' transition limit (``max_transition : 320``, in ps), so that the level above holds the slew at the pins to it; the level's own timing assumes a BUFx4 at each input.
     - ``views ss``, ``views tt``, ``views ff``
   * - ``LEVEL_shift_ss.lib``, ``LEVEL_shift_tt.lib``, ``LEVEL_shift_ff.lib``
     - The same under the ``shift`` constraints: every arc starts at the ``scan_clk`` pin.
     - ``views shift ss``, ``views shift tt``, ``views shift ff``
   * - ``LEVEL_*_min.lib``
     - The min (early) model of each of the six above, for ``read_liberty -min``: each clock-to-output arc from the earliest path instead of the latest (see below).
     - the stage of its model
   * - ``LEVEL.v``
     - The routed netlist without fill, decap and tap cells. The top netlist instantiates ``saloum_lane``, whose netlist is the partition view.
     - ``finish``
   * - ``LEVEL.spef``
     - Parasitics extracted from the routed layout. The PDK has one set of extraction rules, so all three corners read this file.
     - ``finish``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode, as the sign-off configuration of the level lists them.
     - ``constraints func``, ``constraints shift``
   * - ``manifest.csv``
     - One row per file with its name, stage, source file in the build folder, SHA-256 and the commit of the checkout, which ends in ``-dirty`` when a tracked file differs from that commit.
     -

The folder is written beside the old one and swapped in only when all files have been copied, and ``make`` stops when a view is missing or empty.

Each model carries the arcs of one mode. A single model with the arcs of both modes left the partitions' ``scan_clk`` pins unclocked at the top in ``func`` (3,152 partition inputs unconstrained at the top's global placement), so a session that times ``shift`` reads the ``shift`` models and one that times ``func`` the ``func`` models; the top's ECO stage does so, and the stages before it time the partitions on the ``func`` models alone. The models leave out the port driving cell that the constraints assume, so the driver of the chip counts in its own timing.

``write_timing_model`` gives each clock-to-output arc the latest arrival of its paths, and a reader that takes that arc for hold as well times the block's outputs late: on the partition at FF, ``dump_data[28]`` arrives 151.1 ps after its clock pin on the earliest path and 161.3 ps on the latest, and the top read 6.4 ps of hold slack on it where flat timing gave -7.3 ps. Each min model takes every clock-to-output delay from the earliest path (``scripts/min_view.py``, from the earliest and latest arrival at each port, timed without derates as the model is); with it the top reads -3.3 ps on that path. Of the 4 ps left against flat timing, flat timing has the partition's clock reach that register 7.7 ps sooner after the pin than the partition's own timing, from which the model is written (with an ideal clock edge at the pin); the rest was not traced. Input setup and hold checks keep the model's worst margins. Read a min model with ``read_liberty -min`` beside its model at the same corner.

No port of the top reaches an SRAM without a register in between, so the arcs of the top's models do not rest on the SRAM view. The internal figures of the top that involve an SRAM path do, and they are estimates (section Measured figures).

Pins
----

The port budgets assume a BUFx4_ASAP7_75t_R driver and a 4 fF load. Minimum delays are 0. The sample ports count from the forwarded clock at its pin. The other budgets count from the mean arrival of their clock at the registers of the block, so the chip must clock its registers on these ports at that mean insertion (section Clocks). In ``shift`` every input and output has 4,000 ps against the mean arrival of ``scan_clk``.

Top edges
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and place
     - Layers
     - Clock
     - Budget in ``func``
     - Counted from
   * - ``lane_clkN``
     - west, band N, beside the partition's ``lane_clk`` pin
     - M4
     - clock port
     -
     -
   * - ``lane_dataN[127:0]``, ``lane_validN``
     - west, band N
     - M4, M6
     - ``lane_clkN``
     - input 350 ps
     - ``lane_clkN`` at the pin
   * - ``lane_rst_nN``
     - west, band N
     - M4
     - asynchronous
     - at most 1,000 ps to the synchronizer, no hold check
     -
   * - ``acq_in_data[64N+63:64N]``, ``acq_in_ctrl[2N+1:2N]``
     - west, band N
     - M4, M6
     - ``acq_clk``
     - input 400 ps
     - mean arrival
   * - ``acq_out_data[64N+63:64N]``, ``acq_out_ctrl[2N+1:2N]``
     - east, band N
     - M4, M6
     - ``acq_clk``
     - output 360 ps
     - mean arrival
   * - ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``
     - east, band N
     - M4, M6
     - ``scan_clk``, and in ``func`` each ``scan_out`` bit against the clock of its chain
     - output 360 ps on ``scan_out``
     - mean arrival
   * - ``core_clk``, ``acq_clk``, ``scan_clk``
     - east, mid-height
     - M6
     - clock ports
     -
     -
   * - ``core_rst_n``, ``acq_rst_n``
     - east, mid-height
     - M6
     - asynchronous
     - at most 1,000 ps to the synchronizer, no hold check
     -
   * - ``s_axis_*``, ``m_axis_*``
     - east, mid-height
     - M6
     - ``core_clk``
     - input 450 ps, output 450 ps
     - mean arrival
   * - ``scan_en``, ``test_mode``
     - east, mid-height
     - M6
     - static
     - held at 0 in ``func`` and at 1 in ``shift``
     -
   * - ``scan_in[87:64]``, ``scan_out[87:64]``
     - east, mid-height
     - M6
     - ``scan_clk``, and in ``func`` ``scan_out[86:64]`` against ``core_clk`` and ``scan_out[87]`` against ``acq_clk``
     - output 360 ps on ``scan_out``
     - mean arrival

Each west pin of the top sits level with the partition pin that it reaches and on the same layer, and its strip buffer stands between the two. A band has 197 west pins, which alternate between M4 and M6 along the partition edge. On the east edge the band groups take the height of their band, and the mid-height group lies between y = 181.5 and 217.6 µm on the rebuilt outline. Any pin that would land on an M6 supply strap is moved to M4 on both edges.

Every switching input of the top meets a buffer of its own: the west pins in the strip, the east pins beside their pins. That includes ``scan_in[63:0]``, which pass straight to the partitions' chains, and ``scan_in[87:64]``, which head the top's own chains. ``test_mode`` and ``scan_en`` are static in both timed modes; ``test_mode`` is buffered to its twelve loads (eight partition pins and the select inputs of the test muxes at the east entry), since the port alone drove them at 874 ps of slew (record saloum_top_3).

Partition edges
~~~~~~~~~~~~~~~

The partition pins face the top only. Their budgets are derived in the specification, section Partition port budgets, and the partition's constraints hold them.

The partition's timing assumes a BUFx4 at each input, and its views give every input pin the cell libraries' 320 ps transition limit, which the top must keep at SS. The lag bus carries each bit to four partitions and ``test_mode`` reaches all eight, over up to 180 µm of wire from one buffer: the top's ECO gives every data net over 256 ps at SS repeaters that keep its loads within 80 µm of their driver (212 repeaters on 123 nets in run saloum_top_9, ``test_mode`` among them), and a slew stage after it swaps the threshold voltage of drivers still over 304 ps. In run saloum_top_9 one partition pin stays over the limit: ``u_lane0/cfg_data[19]``, 346.9 ps at SS, behind a buffer 152 µm away (open in ``signoff/pending``). A late stage after the ECO gives the nets still over 304 ps repeaters where their loads lie beyond 80 µm, and routes the top in full; on its first route the flow's own timing read no partition pin over 320 ps at SS, worst 313.6 ps, and sign-off's electrical check, run alone on that build, passes every slew item (run saloum_top_10). A chip that drives the partition from elsewhere keeps each input pin under 320 ps at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Clock
     - Budget
     - Counted from
   * - ``lane_data[127:0]``, ``lane_valid``
     - west
     - M4, M6
     - ``lane_clk``
     - input 350 ps plus the strip's data-minus-clock buffer delay, taken as 0; the top's sign-off times the sample ports through the strip
     - ``lane_clk`` at the pin
   * - ``lane_clk``, ``lane_rst_n``
     - west, ``lane_clk`` at mid-height
     - M4
     - clock, asynchronous reset
     -
     -
   * - ``acq_in[65:0]``
     - west
     - M4, M6
     - ``acq_clk``
     - input 400 ps, hold from the pin
     - mean arrival
   * - ``acq_out[65:0]``, ``acq_rst_n``
     - east
     - M4, M6
     - ``acq_clk``
     - output 480 ps, input 520 ps
     - mean arrival
   * - ``lag_data``, ``own_data``, ``lag_valid``, ``mac_clear``, ``mac_dump``, ``cfg_data``, ``cfg_write``, ``core_rst_n``
     - east
     - M4, M6
     - ``core_clk``
     - input 650 ps
     - mean arrival
   * - ``err_data``, ``err_valid``, ``eb_level``, ``dump_data``, ``dump_valid``, ``stat_*``
     - east
     - M4, M6
     - ``core_clk``
     - output 600 ps
     - mean arrival
   * - ``scan_out[7:0]``
     - east
     - M4, M6
     - the clock of each chain in ``func``
     - output 480 ps
     - mean arrival
   * - ``core_clk``, ``acq_clk``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - east, clocks at mid-height
     - M4, M6
     - clock ports and static inputs
     -
     -

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup / hold
     - Path from the port
   * - ``core_clk``
     - 1.00 ns
     - 30 / 8 ps
     - Port buffer (BUFx16f) at the east entry, then the test mux ``u_core_mux``. After the mux a partition trunk runs west along mid-height to one tap per band, which drives the partition's ``core_clk`` pin and then its mux ``u_core_clk_mux``. A register trunk beside it feeds the SRAM offset chains of each band and, from its band taps, the top's clock gates and one plain buffer a band, each of which drives its registers directly or through one level of leaf buffers.
   * - ``acq_clk``
     - 0.80 ns
     - 24 / 8 ps
     - The same as ``core_clk``, through ``u_acq_mux`` at the top and ``u_acq_clk_mux`` in each partition.
   * - ``lane_clkN``
     - 1.00 ns
     - 30 / 8 ps
     - Strip clock buffer (BUFx4f) beside the west pin, then the partition's ``lane_clk`` pin and its mux ``u_lane_clk_mux``.
   * - ``scan_clk``
     - 10.0 ns
     - 30 / 8 ps
     - Enters on the east edge at mid-height and passes a port buffer (BUFx4f) at each level on its way to the second input of each test mux. At the top, the partitions' ``scan_clk`` pins take it through a twin of the ``core_clk`` partition trunk (copies of the trunk's cells and of the test mux's gates), so that in ``shift`` each partition takes ``scan_clk`` as its ``core_clk`` pin does, at every corner (since commit 8f90ad8; before, they took it from the port buffer's net, 14 to 110 ps early at SS). Used in ``shift`` only.

The functional clocks are asynchronous to each other. ``core_clk`` and the lane clocks must share one frequency reference, because an elastic buffer absorbs phase drift only (section Resets and lane status).

The top's registers are balanced to the partition registers, which the clock reaches 184.0 ps after the partition pins on ``core_clk`` and 105.0 ps on ``acq_clk`` (the mean insertion of the routed partition of 6ae03a5 at SS, written by its build to ``build/saloum_lane/clock_lag.tcl``). The budgets at SS with the late derate are 310 ps from the port to the partition pins with a spread of 50 ps, 230 ps inside a partition and 600 ps in all for ``core_clk``, and 350 ps from the port for a lane clock (50 ps for the strip buffer and its wire, 270 ps for the lane tree and 30 ps for late offsets). Skew is held to 80 ps within a partition and 100 ps across the hierarchy, scheduled offsets excluded.

The insertion that the chip sees at each port, and that the mean-arrival budgets count from, is given in section Measured figures. It was measured on the first routed top, which had neither the port buffers, the sized muxes nor the trunks, and it will change with the rebuilt top.

The mode is changed only while every reset is asserted (``core_rst_n``, ``acq_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n7``), because the test muxes are plain gates and can glitch. In ``shift`` both ``test_mode`` and ``scan_en`` are 1 and all domains run on ``scan_clk``. The lane clocks are not used in ``shift``, where each reaches only the deselected input of its partition's mux, and the shift constraints hold them low. Only ``func`` and ``shift`` are constrained. A capture cycle (``test_mode`` at 1, ``scan_en`` at 0) runs every domain on ``scan_clk`` and is not timed.

Skew schedule
-------------

Offsets are scheduled inside the block where a path cannot be pipelined, and the chip sees them only as part of the insertion. Each offset is given at SS against the mean arrival of the unscheduled registers of its clock, positive for a later clock, and lies inside the window that the schedule solver left for its group. The routed arrival is that of the register of the group farthest from the offset, measured at SS with the late derate by ``scripts/check_scheduled_arrivals.tcl`` against the same mean, and the error is that arrival less the offset. An error beyond 25 ps is a miss.

Both tables are written by ``scripts/schedule_table.py`` from the committed schedule file of the level and the output of the arrival check on its routed database, for example ``python3 scripts/schedule_table.py constraints/saloum_lane_skew_schedule.csv arrivals.log --update doc/integration.rst --marker partition``. They must be written again after each routed build.

Partition
~~~~~~~~~

The offsets balance the stages of the CDR loop, whose latency is fixed. Routed arrivals are from run saloum_lane_signoff_5.

.. begin partition

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - Offset
     - Window
     - Worst routed arrival
     - Error
     - Reason
   * - ``lane_cfg``
     - ``lane_clk``
     - ``u_config/lane_cfg*``
     - −16.3 ps
     - −27.2 ps to −5.3 ps
     - −25.8 ps
     - −9.5 ps
     - configuration register that feeds the unit-interval step into the L5 and L6 products; it changes only on a configuration load
   * - ``l5``
     - ``lane_clk``
     - ``u_crossing_timer/crossing_lower*``, ``u_crossing_timer/crossing_partial*``, ``u_crossing_timer/timer_kept*``
     - +11.6 ps
     - +6.2 ps to +20.8 ps
     - −6.1 ps
     - −17.7 ps
     - crossing times launched into the L6 phase-error rows
   * - ``l6``
     - ``lane_clk``
     - ``u_cdr_loop/error_sum_row*``, ``u_cdr_loop/error_carry_row*``
     - +20.0 ps
     - +11.8 ps to +26.4 ps
     - +3.7 ps
     - −16.3 ps
     - carry-save rows of the four phase errors between L6 and the L7 error sum
   * - ``l7``
     - ``lane_clk``
     - ``u_cdr_loop/frequency*``, ``u_cdr_loop/proportional*``, ``u_cdr_loop/error_word*``
     - +24.9 ps
     - +15.4 ps to +30.0 ps
     - +5.0 ps
     - −19.9 ps
     - frequency and proportional terms and the error word between the L7 sum and the L8 phase update
   * - ``l8``
     - ``lane_clk``
     - ``u_cdr_loop/phase*``
     - +25.1 ps
     - +10.6 ps to +30.0 ps
     - +14.1 ps
     - −11.0 ps
     - phase register between its L8 update and its first use at L6

.. end partition

Top
~~~

The SRAM offsets buy time on the read into the registers beside the macro pins and repair the input hold of the macros. They rest on the typical-only SRAM view with its 10% derate, so they are estimates. Routed arrivals are from run saloum_top_8 (``scripts/check_scheduled_arrivals.tcl`` on the routed top): ``cov_memory6`` arrives 25.6 ps early against a tolerance of 25 ps, ``cov_memory0`` and ``cov_memory2`` 24.6 and 24.7 ps early, the three groups whose branch driver the ECO moved beside the SRAM clock pin; the ``lag_bus`` registers are within 22.1 ps.

.. begin top

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - Offset
     - Window
     - Worst routed arrival
     - Error
     - Reason
   * - ``block_buffer0``
     - ``core_clk``
     - ``g_slice*0*.u_block_buffer/u_macro``
     - −64.0 ps
     - −150.0 ps to −64.0 ps
     - −75.4 ps
     - −11.4 ps
     - block buffer of slice 0: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory0``
     - ``core_clk``
     - ``g_slice*0*.u_cov_memory/u_macro``
     - −63.2 ps
     - −150.0 ps to −63.2 ps
     - −87.8 ps
     - −24.6 ps
     - covariance bank memory of slice 0: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer1``
     - ``core_clk``
     - ``g_slice*1*.u_block_buffer/u_macro``
     - −62.6 ps
     - −150.0 ps to −62.6 ps
     - −53.9 ps
     - +8.7 ps
     - block buffer of slice 1: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory1``
     - ``core_clk``
     - ``g_slice*1*.u_cov_memory/u_macro``
     - −64.6 ps
     - −150.0 ps to −64.6 ps
     - −73.0 ps
     - −8.4 ps
     - covariance bank memory of slice 1: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer2``
     - ``core_clk``
     - ``g_slice*2*.u_block_buffer/u_macro``
     - −62.8 ps
     - −150.0 ps to −62.8 ps
     - −65.9 ps
     - −3.1 ps
     - block buffer of slice 2: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory2``
     - ``core_clk``
     - ``g_slice*2*.u_cov_memory/u_macro``
     - −62.8 ps
     - −150.0 ps to −62.8 ps
     - −87.5 ps
     - −24.7 ps
     - covariance bank memory of slice 2: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer3``
     - ``core_clk``
     - ``g_slice*3*.u_block_buffer/u_macro``
     - −62.8 ps
     - −150.0 ps to −62.8 ps
     - −47.7 ps
     - +15.1 ps
     - block buffer of slice 3: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory3``
     - ``core_clk``
     - ``g_slice*3*.u_cov_memory/u_macro``
     - −62.0 ps
     - −150.0 ps to −62.0 ps
     - −65.0 ps
     - −3.0 ps
     - covariance bank memory of slice 3: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer4``
     - ``core_clk``
     - ``g_slice*4*.u_block_buffer/u_macro``
     - −62.4 ps
     - −150.0 ps to −62.4 ps
     - −74.1 ps
     - −11.7 ps
     - block buffer of slice 4: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory4``
     - ``core_clk``
     - ``g_slice*4*.u_cov_memory/u_macro``
     - −63.6 ps
     - −150.0 ps to −63.6 ps
     - −61.4 ps
     - +2.2 ps
     - covariance bank memory of slice 4: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer5``
     - ``core_clk``
     - ``g_slice*5*.u_block_buffer/u_macro``
     - −62.6 ps
     - −150.0 ps to −62.6 ps
     - −58.3 ps
     - +4.3 ps
     - block buffer of slice 5: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory5``
     - ``core_clk``
     - ``g_slice*5*.u_cov_memory/u_macro``
     - −63.6 ps
     - −150.0 ps to −63.6 ps
     - −75.2 ps
     - −11.6 ps
     - covariance bank memory of slice 5: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer6``
     - ``core_clk``
     - ``g_slice*6*.u_block_buffer/u_macro``
     - −62.4 ps
     - −150.0 ps to −62.4 ps
     - −79.7 ps
     - −17.3 ps
     - block buffer of slice 6: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory6``
     - ``core_clk``
     - ``g_slice*6*.u_cov_memory/u_macro``
     - −62.6 ps
     - −150.0 ps to −62.6 ps
     - −88.2 ps
     - −25.6 ps
     - covariance bank memory of slice 6: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``block_buffer7``
     - ``core_clk``
     - ``g_slice*7*.u_block_buffer/u_macro``
     - −62.8 ps
     - −150.0 ps to −62.8 ps
     - −62.8 ps
     - 0.0 ps
     - block buffer of slice 7: early for its read into the lag shifter and for the SRAM input hold
   * - ``cov_memory7``
     - ``core_clk``
     - ``g_slice*7*.u_cov_memory/u_macro``
     - −48.2 ps
     - −150.0 ps to −48.2 ps
     - −62.3 ps
     - −14.1 ps
     - covariance bank memory of slice 7: early for its read into the bank and the peak finder and for the SRAM input hold
   * - ``lag_bus``
     - ``core_clk``
     - ``u_lag_bus/lag_data*``, ``u_lag_bus/own_data*``
     - 0.0 ps
     - −150.0 ps to 0.0 ps
     - +22.1 ps
     - +22.1 ps
     - lag_bus source registers: early launch of the broadcast to the farthest partition

.. end top

Power
-----

The supply pins of the block are its M7 straps, ``VDD`` and ``VSS``, 0.544 µm wide at a pitch of 10.8 µm and running the full height, and each strap carries a pin. A narrow pair (0.16 µm) over the west strip carries pins too. On the rebuilt outline each net has 20 pins. The chip must connect its grid to all of them. The partitions have their supply pins on their own M6 straps, which the top's M7 straps join.

The static IR drop is limited to 3% of the 0.70 V rail, counted from the M7 pins with ideal supplies. The drops of the two levels add, so the partition is allowed 1% (7 mV) and the top 2% (14 mV). The drop of the chip grid up to the M7 pins is not part of it. For IR analysis a 128x64 macro draws 1.0 mW and a 256x64 macro 1.5 mW, 20 mW for the 16 macros.

The power comes from sign-off's power check on the routed netlist with extracted parasitics, at TT in ``func``, with the activity of the testbench run ``test=workload``. That run plays samples into every lane, captures a block, searches it and reads the sums and peaks back, over 23,267.5 ns. Its activity comes from a simulation without cell delays, so glitch power is left out. At the top each partition counts with the power of its own run, and the SRAMs with their typical-only view and the per-macro figures above, so the top's power and IR drop are estimates. The figures are in section Measured figures.

Resets and lane status
----------------------

The resets ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n7`` and ``acq_rst_n`` are active low and asynchronous at the ports. Both edges of each pass a two-stage synchronizer in the domain that it clears, so the clocks must run while a reset is asserted. Each reset must be held low for at least 16 cycles of every clock that it clears, and a pulse of 16 ns covers every clock (20 cycles of ``acq_clk``). The resets may be asserted and released in any order and in any cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Ports while in reset
     - In reset from edge
     - Out of reset at edge
   * - ``core_rst_n``
     - the ``core_clk`` registers of both levels, the read side of each elastic buffer, the engine and both streams
     - ``s_axis_tready`` and ``m_axis_tvalid`` low
     - 5 or 6
     - 5 or 6
   * - ``lane_rst_nN``
     - the sample pipeline, loop and write side of the elastic buffer of lane N
     - ``lane_validN`` ignored
     - 4 or 5
     - 4 or 5
   * - ``acq_rst_n``
     - the control bits of both pass-through stages
     - ``acq_out_ctrl`` at 0
     - 5 or 6
     - 5 or 6

The edges are counted on the clock of the domain after the port falls or rises. An elastic buffer and the configuration and status crossings of a lane are cleared as a unit by either reset of that lane, and their far side follows three or four edges of its own clock later.

After a core reset the host must first send the null packet, a one-beat ``NOP`` with ``s_axis_tlast`` set, because the command decoder drops beats up to and including the next beat with ``s_axis_tlast``. A result packet cut by a core reset is not finished, so the receiver should drop a partial packet when it resets the core. After a core reset the covariance banks are cleared before the engine takes a command, and the peaks read as not valid.

When either reset of a lane ends, the core side sends the lane its configuration word again. After a lane reset the lane runs on reset values until that transfer completes. After a core reset alone the word sent is the reset word, and the lane keeps its previous word until the transfer completes.

A lane that delivers no word in some cycle of a capture, for example because its ``lane_clkN`` stopped or its reset was asserted, has its invalid flag set for that block. The flag is also set when the overflow or underflow flag of its elastic buffer is set at the end of the capture. It is reported in bits ``[55:48]`` of the done packet's header and in bit 3 of the lane's status beat. The capture stays busy for 24 cycles after its last word so that a flag raised during the capture is seen. The overflow and underflow flags are sticky until either reset of the lane.

The elastic buffer of each lane absorbs a limited phase drift of ``lane_clkN`` against ``core_clk``, counted from the last reset of the lane or of the core. The specification derives the margins in section Elastic buffer.

.. list-table::
   :header-rows: 1

   * - Drift of ``lane_clkN``
     - Absorbed without a flag, for every start phase
     - Flag raised beyond
   * - late (toward underflow)
     - 1 ns
     - 2 ns
   * - early (toward overflow)
     - 2 ns
     - 3 ns

Between the guaranteed margin and the flag the outcome depends on the start phase. The Design review, finding R1, asked for 3 ns in both directions, which an eight-entry buffer with two-stage synchronizers cannot give, and this stands as a listed miss. A reset of the lane centres the buffer again.

Scan
----

The block has 88 chains. Each stays within one clock domain and one level and is stitched in placement order within the registers of one clock gate. No chain ends on the first stage of a synchronizer. The partition chains pass straight to the top ports, chain k of partition N on bit 8N + k.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Domain
     - Flip-flops per chain
     - Run
   * - ``8N`` to ``8N+2``
     - partition N
     - ``lane_clk``
     - 324, 324, 325
     - saloum_lane_signoff_4
   * - ``8N+3`` to ``8N+6``
     - partition N
     - ``core_clk``
     - 322, 323, 322, 323
     - saloum_lane_signoff_4
   * - ``8N+7``
     - partition N
     - ``acq_clk``
     - 67
     - saloum_lane_signoff_4
   * - 64 to 86
     - top
     - ``core_clk``
     - 463, and 464 on bits 75 and 86
     - saloum_top_3
   * - 87
     - top
     - ``acq_clk``
     - 532
     - saloum_top_3

A partition holds 2,330 scan flip-flops and the top 11,183, a count that the rebuilt top keeps. The longest chain sets the load at 532 shift cycles, 5.32 µs at the 100 MHz of ``scan_clk``. The lengths of a build are in ``build/LEVEL/scan_chains.csv``, which the scan shift simulation reads.

Measured figures
----------------

The top figures come from the top built on the signed-off partition with the ``scan_clk`` twin trunk, the min and shift views of the partition and its ECO, with the stage inputs of commit 19eaa88 (run saloum_top_8, whose sign-off run gave ``SIGNOFF OPEN saloum`` with the lag bus slew as its one open item), or where a row names run saloum_top_9, from the same top built again from its ECO with the stage inputs of commit dc4f291 (repeaters on slow data nets, hold margin at the partition pins, the slew stage), or where a row names run saloum_top_10, from that ECO database taken through the late stages of commit 8c07958 (repeaters and partition-edge hold buffers, a route in full, threshold-voltage swaps), whose whole sign-off run gave ``SIGNOFF PASS saloum``, except where run saloum_top_7 (the same build at its global route), saloum_top_3 (the rebuilt top on the earlier partition of run saloum_lane_signoff_4) or saloum_top_2 (the first routed top) is named. The partition figures come from its signed-off build of commit 6ae03a5 (run saloum_lane_signoff_5). Every clock figure is at SS with the late derate and offsets taken out. The top's timing figures include the SRAM paths, which rest on the typical-only SRAM view, so a figure whose worst path starts or ends at an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - top, ``core_clk`` mean arrival at the port registers, SS / TT / FF
     - 550.2 / 412.7 / 336.3 ps
     - saloum_top_2
   * - top, ``acq_clk`` mean arrival at the port registers, SS / TT / FF
     - 390.4 / 303.1 / 254.0 ps
     - saloum_top_2
   * - top, ``scan_clk`` mean arrival at the port registers in ``shift``, SS
     - 610.9 ps
     - saloum_top_2
   * - top, port registers from their clock's mean, SS
     - 99.3 ps on ``core_clk`` (limit 50), 49.6 ps on ``acq_clk`` (limit 40)
     - saloum_top_2
   * - top, ``core_clk`` insertion and skew at the top's registers
     - 492.5 ps, 89.9 ps
     - saloum_top_8
   * - top, ``core_clk`` and ``acq_clk`` at the partition pins
     - up to 289.8 ps with a spread of 4.5 ps, up to 285.6 ps with a spread of 10.1 ps
     - saloum_top_8
   * - top, ``lane_clkN`` at the partition pins, through the strip's clock buffer
     - 35.7 to 35.8 ps
     - saloum_top_8
   * - top, ``scan_clk`` at the partition pins in ``shift``, against their ``core_clk`` pins
     - 150.9 to 151.5 ps at FF and 290.3 to 291.1 ps at SS, within 5.2 ps of the ``core_clk`` pins, on placement estimates at global route
     - saloum_top_7
   * - flat, insertion and skew to the registers of both levels
     - ``core_clk`` 492.5 ps and 89.9 ps, ``acq_clk`` 417.1 ps and 47.4 ps, lane clocks up to 233.1 ps from the top port and 30.3 ps
     - saloum_top_8
   * - partition, insertion (maximum and mean) and skew from its pins
     - ``lane_clk`` 218.0, 189.8 and 30.3 ps, ``core_clk`` 205.6, 184.0 and 53.3 ps (budget 230 ps), ``acq_clk`` 107.1, 105.0 and 5.5 ps
     - saloum_lane_signoff_5
   * - top, setup at SS and hold at FF in ``func``
     - met at every corner: +3.0 ps setup at SS (``acq_in_data[215]`` into ``u_lane3/acq_in[23]``), hold +3.6 ps at FF
     - saloum_top_8
   * - top, hold in ``shift``
     - met at every corner, +2.0 ps at FF (``scan_in[81]`` into a chain head of ``g_slice[5].u_err_packer``)
     - saloum_top_8
   * - flat timing across the hierarchy, between register and SRAM pins
     - ``func``: setup +3.8 ps at SS, hold +17.5 ps at SS and +2.8 ps at FF; ``shift``: hold +17.5 ps at SS and +2.8 ps at FF, on the top with the late stages. On the top of run saloum_top_9: −1.9 ps at FF in ``func`` (2 partition outputs into top registers). On the top of run saloum_top_8: −0.8 ps in ``func`` (5) and −0.6 ps in ``shift`` (1); on the top of run saloum_top_6, before the min and shift views and the ``scan_clk`` twin trunk: −7.3 ps in ``func`` and −94.9 ps in ``shift`` (681 endpoints at SS)
     - saloum_top_10, saloum_top_9
   * - top, worst SRAM path setup slack at SS beyond the derate (at least 100 ps)
     - 497.4 ps, estimate
     - saloum_top_8
   * - partition, setup at SS and hold at FF in ``func``
     - met at every corner: +9.8 ps setup at SS, +5.7 ps hold
     - saloum_lane_signoff_5
   * - partition, hold in ``shift`` at SS / FF
     - met, +17.6 / +5.7 ps
     - saloum_lane_signoff_5
   * - top, power at TT on ``test=workload``
     - 166.1 mW, each partition counted with the 10.66 mW of its own run (85.3 mW for the eight); the SRAMs only with what their Liberty states, so an estimate
     - saloum_top_8
   * - partition, power at TT on ``test=workload``
     - 10.66 mW (clock tree 2.00 mW, leakage 0.04 mW)
     - saloum_lane_signoff_5
   * - top, static IR drop (limit 2%)
     - 0.79% on ``VDD`` (5.5 mV at ``g_slice[0].u_block_buffer``), 1.03% on ``VSS`` (7.2 mV), fed at 20 M7 pin shapes per net, estimate
     - saloum_top_8
   * - partition, static IR drop (limit 1%)
     - 0.79% (5.6 mV), fed at 9 pin shapes per net
     - saloum_lane_signoff_5
   * - cells and area
     - partition 26,487 cells (3,349 µm²) in 5,980 µm², top 42,248 cells (6,952 µm²) and 8,150 taps in a die of 79,624 µm² (fill not counted)
     - saloum_lane_signoff_5, saloum_top_8
   * - utilization (limits 58% and 52%)
     - partition 56.37%, top 49.39%
     - saloum_lane_signoff_5, saloum_top_8
   * - hold buffers (limits 8% and 10% of cell area)
     - partition 5.52% (2,534), top 1.83% (1,746)
     - saloum_lane_signoff_5, saloum_top_8
   * - SLVT share (limit 25%)
     - partition 6.67%, top 1.12%
     - saloum_lane_signoff_5, saloum_top_8
   * - router markers
     - partition 0, top 0
     - saloum_lane_signoff_5, saloum_top_8
   * - scan shift simulation
     - passes on 88 chains of up to 532 flip-flops (the top with the eight partitions' netlists)
     - saloum_top_8

What was run
------------

The partition figures of run saloum_lane_signoff_5 come from its full sign-off run, which passed (``SIGNOFF PASS saloum_lane``), and from the project's clock tree, scheduled arrival, utilization, hold-buffer, SLVT, floorplan, scan shift and scan entry checks on the routed partition, all of which passed. The earlier partition of run saloum_lane_signoff_4, inside the top of run saloum_top_3, failed sign-off on slack (−31.6 ps setup, −10.2 ps hold) and on the missing ``scan_clk`` port buffer.

The top of run saloum_top_8 went through ``make views`` (18 views with their manifest, at 19eaa88), a whole ``signoff run`` (``SIGNOFF OPEN saloum``: 29 checks pass, and the slew of five lag bus drivers at SS is open, see ``signoff/pending``) and ``make signoff-own``, all of whose checks ran: the top's clock tree, flat clock tree, SRAM slack, hold-buffer, utilization, SLVT, floorplan, scan shift and reset checks pass, and the top's scheduled arrivals (one SRAM 25.6 ps early against 25) and flat timing (hold at FF, -0.8 ps in ``func`` and -0.6 ps in ``shift``) fail. The following were not run. The track use of the broadcast trunk in the spine was not measured, since the global route writes no guide file. The port register arrivals against their clock's mean and the ``scan_clk`` arrival at the port registers were not measured again after run saloum_top_2.
