Saloum-LJC specification
========================

Saloum-LJC measures lane-to-lane skew and correlated jitter on multi-lane serial links. Each of the eight acquisition channels of the oscilloscope feeds one lane partition, which finds the data edges in its samples, recovers a numeric clock from them and produces one signed 8-bit timing-error word per ``lane_clk`` cycle. The top captures a block of 1,024 error words from every lane at the same instant, correlates each lane against all eight at lags 0 to 31, adds the products into 48-bit covariance sums and reports the lag of the largest sum of every lane pair. The block is built in ASAP7 for a 1.0 GHz core clock.

What the user sees at the ports, the commands and the result packets is given in the Interface document and is not repeated here.

The RTL was frozen at commit ec438e8. One change followed, at fe1e2f1, which feeds the partitions' ``core_clk`` and ``acq_clk`` pins after the top's test muxes, because the first top sign-off run found those pins unclocked in ``shift`` (section Clocks and modes). Later changes to the logic go through the flow (synthesis settings, repair and ECOs on the layout), and a change to the RTL needs a failing test or run of its own.

Design
------

Levels
~~~~~~

The design has two levels. The partition is hardened once and placed eight times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Routing layers
   * - partition
     - ``saloum_lane``
     - ``u_lane0`` to ``u_lane7``
     - 24,000 each
     - M1 to M6
   * - top
     - ``saloum``
     - 1
     - 16,000
     - M1 to M7

Every partition instance is identical and takes no parameter override. The constants are held in the package ``saloum_pkg``. The total is about 208,000 placed cells and 16 SRAM macros.

Size parameter
~~~~~~~~~~~~~~

``LAGS_PER_PASS`` sets how many lags a partition correlates in one pass over the block. The planned value is 2, and 1 and 3 are accepted. Each step moves a partition by about 6,000 cells, and the search time scales inversely with it.

.. list-table::
   :header-rows: 1

   * - ``LAGS_PER_PASS``
     - 1
     - 2
     - 3
   * - multiply-accumulates per partition (``MACS``)
     - 8
     - 16
     - 24
   * - broadcast width (``LAG_WIDTH``), bits
     - 64
     - 128
     - 192
   * - passes per search (``PASSES``)
     - 32
     - 16
     - 11
   * - dump cycles per pass (``DUMP_CYCLES``)
     - 16
     - 32
     - 48
   * - cycles per pass (``PASS_CYCLES``)
     - 1,047
     - 1,063
     - 1,079
   * - search, command to done (schedule count)
     - about 33,540
     - about 17,040
     - about 11,900
   * - partition cells (estimate)
     - 18,000
     - 24,000
     - 30,000

At 3 the last pass covers lags 30, 31 and 32. Lags of 32 and above are neither accumulated nor written.

Throughput
~~~~~~~~~~

Every lane takes 16 samples per ``lane_clk`` cycle at full rate and never applies back-pressure. A capture takes 1,024 core cycles plus a 24-cycle tail. A search of one captured block at the planned size takes 16 passes of 1,063 cycles and must finish within 17,408 core cycles, counted as the Interface document, section Capture, search and peaks, defines. The figure is measured by the testbench run ``test=workload``, which prints ``FIGURE search_cycles N``.

Sizes and margins
-----------------

The outline was first sized from estimates and then, at RTL freeze, from the routed cell areas of the first full build, taps and end caps included as the utilization check counts them. Every figure that rests on the SRAM models is an estimate, because their Liberty view is typical-only.

Outline
~~~~~~~

Partition utilization is its cell area over its outline (58%). Top utilization is the cell and macro area of the top over the die less the partition outlines, channels and strip included (52%). Port buffers, hold buffers and repair took the first partition from 58% at synthesis to 70% routed, so both levels are now sized from the routed areas of that build.

.. list-table::
   :header-rows: 1

   * - Item
     - Computation
     - Result
   * - partition cells, routed
     - first full build
     - 3,468 µm²
   * - partition outline
     - 3,468 / 0.58 = 5,979 µm², 169 rows × 2,427 sites
     - 131.058 × 45.630 µm = 5,980 µm²
   * - top cells, routed
     - first full build
     - 7,580 µm²
   * - macros
     - 8 block buffers and 8 covariance banks
     - 8,507 µm²
   * - top region
     - (7,580 + 8,507) / 0.52
     - 30,937 µm²
   * - west strip
     - 1.836 µm × 399.06 µm, about 200 µm² of buffers and end caps
     - 733 µm²
   * - die at 1:2, long side west
     - 2w² = 8 × 5,980 + 30,937 + 2w × 1.836, w on a 0.27 µm step
     - 199.530 × 399.060 µm = 79,624 µm²

Each count of sites, rows and steps is rounded to 10⁻⁶ before its ceiling, because the floating-point quotient of an exact multiple can land just above it and add a step. The goals are a partition of at most 6,050 µm² and a die of at most 80,000 µm².

The partitions are stacked on a band pitch of 50.304 µm, which leaves channels of 4.674 µm between them, inside the 12 µm limit. They are set in from the west die edge by the strip, which holds one buffer for every west port and a clock buffer for each ``lane_clkN``, so every net from a top port to a partition pin has a buffer and a wire. The top region is 31,783 µm², so the routed top is expected at (7,580 + 8,507 + about 200 in the strip) / 31,783 = 51.2%. East of the partitions 66.636 µm remain: a spine of 20.640 µm, two macro columns of 16.72 µm and a channel of 11.618 µm between them.

Macro columns
~~~~~~~~~~~~~

Each column holds four block buffers and four covariance banks, so its macros are 4 × 21.6 + 4 × 42.0 = 254.4 µm tall in a 398.5 µm column. The remaining 144 µm form pockets of about 36 µm next to the block buffers. A band is 50.304 µm high, so a 42.0 µm bank fits the band of its lane.

Spine and channel
~~~~~~~~~~~~~~~~~

The spine carries the broadcast trunk on the vertical layers M5 and M7. It was planned at 12 µm, which has 12 / 0.048 = 250 tracks on M5 and 12 / 0.064 = 187 on M7, and the resized die gives it 20.640 µm. The trunk is ``LAG_WIDTH`` bits plus three control bits, which is 131 tracks at the planned size and 195 at 3, and leaves more than half of the 437 tracks for supply straps and other vertical nets.

The spine also holds the logic listed in section Floorplan. Counted from the RTL, a band of the spine holds 147 flip-flops in the error packer, 139 in the broadcast copy, 66 in the pass-through stage and, on average, 298 in the shifter (367) or the read-modify-write (229) of the western macro. This is 650 per band and 5,200 in all. At 0.36 µm² per scan flip-flop (SDFHx1) they take 1,900 µm², and with their logic about 2,850 µm² of the 4,080 µm² spine, or 70%. A spine of 6.6 µm (2,244 µm²) could not hold them. The 8 µm channel (2,720 µm²) holds the 2,384 flip-flops of the eastern shifters and read-modify-write logic, about 1,300 µm² with logic, or 48%. The spine is the most crowded region of the top, so its width is confirmed by the first top placement and global route before the outline is frozen.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay and skew are judged at SS with the late OCV derate of 5%.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Computation
     - Limit
   * - core_clk insertion
     - 310 ps top tree to the partition pins + 230 ps partition tree, each with the derate
     - 310 + 230 = 540 ps
     - 600 ps
   * - lane_clk insertion
     - 50 ps strip clock buffer and wire + 270 ps partition tree, each with the derate
     - 50 + 270 = 320 ps from the top port
     - 350 ps
   * - skew within a partition
     - 50 ps
     - 50 ps
     - 80 ps
   * - skew across the hierarchy
     - 50 ps partition + 50 ps top spread at the partition pins
     - 100 ps
     - 100 ps

The 60 ps left on core_clk covers the 25 ps tolerance of a scheduled arrival, and core_clk offsets are early only. The lane tree leaves 30 ps, so a lane_clk offset may be at most 30 ps late, and such a flip-flop must still meet the 350 ps limit from the top port on its routed arrival. The 50 ps top spread covers OCV on the unshared branches to the partition pins, which is 10% of about 280 ps (28 ps), and leaves 22 ps for the tree itself. Scheduled offsets are excluded from both skew limits.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Partition ports are budgeted against the clock at the partition pin, and the insertion delay of each side counts in its own share. A top register is balanced to the partition registers, so it is clocked about 230 ps after the partition pin. The top therefore takes 65% of the period on the broadcast and the other inputs, which leave a top register in the spine, while the partition only has to reach a register at its east edge. Partition outputs leave from registers at the east edge and reach the top in the same band, so the partition keeps 40% of the period for them, which covers its 230 ps insertion and the clock-to-output delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Partition share
     - Delay set in the partition constraints
   * - ``lag_data``, ``own_data``, ``lag_valid``, ``mac_clear``, ``mac_dump``
     - core_clk
     - 350 ps
     - input 650 ps
   * - ``cfg_data``, ``cfg_write``, ``core_rst_n``
     - core_clk
     - 350 ps
     - input 650 ps
   * - ``err_data``, ``err_valid``, ``eb_level``, ``dump_data``, ``dump_valid``, ``stat_*``
     - core_clk
     - 400 ps
     - output 600 ps
   * - ``acq_in``
     - acq_clk
     - 400 ps
     - input 400 ps (the top port budget)
   * - ``acq_out``
     - acq_clk
     - 320 ps
     - output 480 ps
   * - ``acq_rst_n``
     - acq_clk
     - 280 ps
     - input 520 ps
   * - ``lane_data``, ``lane_valid``
     - lane_clk
     - 650 ps
     - input 350 ps plus the strip's data-minus-clock buffer delay, taken as 0, from the ``lane_clk`` pin with no reference register (the top port budget). The top's sign-off times the sample ports through the strip

Minimum delays are 0 on every partition port, so each level closes its own hold.

Top port budgets
~~~~~~~~~~~~~~~~

Every top port is driven by a BUFx4 and loaded with 4 fF. The budgets count from the mean clock arrival at the registers, except on the sample ports. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``lane_dataN``, ``lane_validN``
     - ``lane_clkN``
     - 350 ps
     -
     - the ``lane_clkN`` pin
   * - ``acq_in_data``, ``acq_in_ctrl``
     - ``acq_clk``
     - 400 ps
     -
     - mean arrival
   * - ``acq_out_data``, ``acq_out_ctrl``
     - ``acq_clk``
     -
     - 360 ps
     - mean arrival
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
     - mean arrival

Sample ports
~~~~~~~~~~~~

Each digitizer slice forwards ``lane_clkN`` with its samples, so the samples change with the clock edge at the port and not with the clock at the registers. ``lane_dataN`` and ``lane_validN`` are therefore timed against ``lane_clkN`` at its pin. Hold at FF then counts the whole insertion of the lane tree up to the sample register. Timed against the mean arrival at the registers, the same check would pass by about that insertion and hide a real failure. The sample registers have no early branch and no scheduled offset. Hold at FF on the 129 sample inputs is met by a chain of buffers that hold repair puts ahead of each sample register: about 15 BUFx2 and 160 ps at FF, on a miss of up to 170.4 ps before repair on the partition's first route (record saloum_lane_route). The signed-off partition meets hold with +5.7 ps at its worst endpoint (record saloum_lane_signoff_8), which does not report the sample inputs apart. Setup keeps 1,000 − 350 − 30 = 620 ps for the data path and setup even with no insertion at all.

SRAM paths
~~~~~~~~~~

The macros have one Liberty view, typical at 0.7 V and 25 C, with an access time of 218 ps and setup and hold of 50 ps. They are timed at every corner with a 10% derate, which gives 240 ps of access and 55 ps of setup and hold. Because the real SS access is slower than the derated typical figure, every SRAM path must keep at least 100 ps of setup slack at SS beyond the derate. Every SRAM output goes straight into a register beside the macro pins, and every SRAM input comes from a register, so the read path is 240 + 30 (uncertainty) + about 40 ps of wire and setup, against a 1,000 ps period.

Power and cell budgets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
     - Reason
   * - static IR drop, % of the rail
     - 1
     - 2
     - The drops of the two levels add, and the 3% limit is shared. The top grid carries the current of all eight partitions and the 20 mW of the macros.
   * - hold buffers, % of standard-cell area
     - 8
     - 10
     - The offsets, the eight lane domains and the scan chains draw on the same budget.
   * - SLVT cells, % of cells
     - 25
     - 25
     - Limit of the project, measured per level.

For IR analysis a 256x64 macro draws 1.5 mW and a 128x64 macro 1.0 mW, which is 8 × 1.5 + 8 × 1.0 = 20 mW in the top.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source port
     - Period
     - Uncertainty, setup / hold
     - Registers
   * - ``core_clk``
     - ``core_clk``, east edge, mid-height
     - 1.00 ns
     - 30 / 8 ps
     - all top logic and SRAMs, the read side of each elastic buffer, the lag-product row
   * - ``lane_clk0`` to ``lane_clk7``
     - ``lane_clkN``, west edge in band N, partition port ``lane_clk``
     - 1.00 ns
     - 30 / 8 ps
     - sample register, edge finder, crossing timer, loop, write side of the elastic buffer
   * - ``acq_clk``
     - ``acq_clk``, east edge, mid-height
     - 0.80 ns
     - 24 / 8 ps
     - the two pass-through stages
   * - ``scan_clk``
     - ``scan_clk``, east edge
     - 10.0 ns
     - 30 / 8 ps
     - every register, in shift mode only

The ten functional clocks are asynchronous to each other. ``core_clk`` and the lane clocks come from one frequency reference, so an elastic buffer sees phase drift only, and a frequency offset shows as a buffer flag.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, and a clock mux (``clock_mux``) at the root of every domain selects ``scan_clk``. Each partition has its own ``scan_clk`` port and muxes for its ``lane_clk``, ``core_clk`` and ``acq_clk``. At the top, the partitions' ``core_clk`` and ``acq_clk`` pins are fed after the top's own muxes, so one tree serves each clock at both levels and those pins carry ``scan_clk`` in ``shift``. Each ``lane_clkN`` goes straight to the mux of its partition. The muxes are not glitch-free, so the mode is changed only with every reset asserted. Each level has its own constraints for each mode.

Clock gates (``clock_gate`` on ICGx2) enable the capture, shifter, broadcast, bank and peak registers only in the cycles that load them, and the lag-product row during a pass. Their test enable is ``scan_en``, so every gated register shifts in ``shift``.

Resets
------

The resets are ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n7`` and ``acq_rst_n``, all active low and asynchronous to every clock at the ports. No ASAP7 scan flip-flop has an asynchronous reset, so registers reset synchronously, and both edges of every reset pass a two-stage synchronizer (``reset_sync``) in the clock domain that it clears.

``core_rst_n`` and ``acq_rst_n`` are synchronized once, at the top beside their clock roots. From there they reach the registers of the top and of every partition through the same number of registers, so that both levels take and leave reset on the same edge. Each lane reset is synchronized inside its partition. A reset clears only its own domain, with two exceptions. An elastic buffer and the configuration and status crossings of a lane are cleared as a unit by either of the two resets of that lane, through a reset bridge (a ``reset_sync`` of the other domain) on each side. When either reset of a lane ends, the core side sends the lane its whole configuration word again, started by the end of the bridged reset. After a lane reset the lane runs on reset values until that transfer completes, and the word sent is the last one written. After a core reset alone the word sent is the reset word, and the lane keeps its previous word until the transfer completes, because a core reset does not clear the lane domain.

Reset timing
~~~~~~~~~~~~

A reset port is sampled by the first synchronizer stage at each rising edge, and the second stage follows one edge later. A change at the port is therefore seen at the output of the synchronizer after the second edge, or after the third when the first stage resolves late. ``core_rst_n`` and ``acq_rst_n`` then pass two registers at both levels. Synthesis merges the eight band registers of each reset, which share their input, into one: a single register after the synchronizer drives the reset pins of all eight partitions and the top's second register. For a partition the two registers are that one and a register inside the partition, and for the logic of the top that one and the top's second register. A lane reset passes one register inside its partition. A register takes or leaves the reset at the next edge after that.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers after the synchronizer
     - Logic in reset from edge (after the port falls)
     - Logic out of reset at edge (after the port rises)
   * - ``core_rst_n``
     - 2
     - 5 or 6
     - 5 or 6
   * - ``acq_rst_n``
     - 2
     - 5 or 6
     - 5 or 6
   * - ``lane_rst_nN``
     - 1
     - 4 or 5
     - 4 or 5
   * - read side of the lane N crossings (core_clk)
     - the core reset, or the lane reset after its register through a core_clk synchronizer
     - with the core logic, or 3 or 4 core edges after the lane logic
     - with the core logic, or 3 or 4 core edges after the lane logic
   * - write side of the lane N crossings (lane_clk)
     - the lane reset, or the core reset after its partition register through a lane_clk synchronizer
     - with the lane logic, or 3 or 4 lane edges after the core logic
     - with the lane logic, or 3 or 4 lane edges after the core logic

These lie within the bound of the Interface document (in reset within six edges, out of reset between the fourth and the sixth edge). In reset the ports refuse transfers as the Interface document, section Resets, states. ``s_axis_tready`` is gated by the last reset register itself, so it is low from the cycle before the logic takes the reset.

The read side of an elastic buffer must be out of reset before its view of the write pointer can show two words, which is more than 3T after the first write (section Elastic buffer). After a core reset the read side leaves reset first and the write side follows through its bridge. After a lane reset alone the write side leaves reset first, and the read side follows through its bridge 1 to 2 cycles after the first write, or 3 when the bridge resolves late. Both bridges see the same phase between the clocks as the pointer synchronizers, so the read side is ready at least one cycle before its view can show two words, and the buffer starts as derived in both cases.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must be held low for at least 16 cycles of each clock that it clears (16 ns). The synchronizer can lose one edge at each end of the pulse, so the logic sees at least 15 edges of reset, and the far side of a bridge at least 14. This covers the following chains.

- A register with a reset takes it at the first of these edges.
- Data registers without a reset are flushed by the reset valid bits ahead of them. The longest such chain is in the lane, where the phase errors of L6 are zero six edges after the sample valid of L1 is cleared.
- The synchronizers of the pointers and handshakes have no reset. They show the reset value of a pointer or request three edges after it is set, and a bridge delays that by up to four edges, which is seven edges in all.

The longest chain needs seven edges, so 16 cycles give about twice what the design needs. The elastic buffer, both handshakes and the lane pipeline are therefore clear at every length from 16 cycles upward, from any start state and in any cycle of a transfer between the clocks.

Lane partition
--------------

Sample pipeline and loop
~~~~~~~~~~~~~~~~~~~~~~~~

The lane pipeline runs on ``lane_clk``. The arithmetic of each stage is defined in the Interface document, section Timing-error word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Registered at the end of the stage
   * - L1
     - ``sample_reg``
     - the 16 samples and ``lane_valid`` (the valid is reset)
   * - L2
     - ``edge_finder``
     - the sample window with the last sample of the previous cycle, the rising flags, a one-hot select of the first four crossings
   * - L3
     - ``edge_finder``
     - per kept crossing, its position, ``|a|`` and ``|a| + |b|`` measured from the threshold
   * - L4
     - ``crossing_timer``
     - fraction bits 5 to 3 with the partial remainder, and position × ``ui_step``
   * - L5
     - ``crossing_timer``
     - fraction bits 2 to 0, and the crossing time less its lower-fraction term: position × ``ui_step`` × 64 + fraction bits 5 to 3 × ``ui_step`` × 8
   * - L6
     - ``cdr_loop``
     - the phase error of each crossing against the phase register (the L5 term, the phase row and fraction bits 2 to 0 × ``ui_step``), and the four masked phase errors reduced to one sum row and one carry row
   * - L7
     - ``cdr_loop``
     - the saturated error word, the frequency register and the proportional term
   * - L8
     - ``cdr_loop``
     - the phase register

The path from the sample port to the phase register is exactly eight cycles, and the loop delay, from the phase register through L6 and L7 back to L8, is three cycles. Neither depends on data, valid gaps or configuration. The phase register adds phase, frequency and proportional term. The three operands are reduced to two in carry-save form before one 24-bit adder, because no clock offset can help a register's path back to itself. The four phase errors are held between L6 and L7 as a sum row and a carry row of 18 bits, exact modulo 2\ :sup:`18` because the true sum of four 16-bit signed terms fits in 18 bits, so that L7 starts from one two-operand add; L5 takes the coarse and upper-fraction products so that L6 multiplies by three bits only. Both moves keep every error word and the latencies as they were. The lock counter and the 16-bit edge count follow L7 and L5.

Elastic buffer
~~~~~~~~~~~~~~

The error word of L7 enters ``elastic_buffer``, eight entries of 8 bits with 4-bit Gray pointers and two-stage synchronizers (``sync_2ff``). The write side writes one word in every ``lane_clk`` cycle. It compares its own pointer with its synchronized view of the read pointer and, when that view shows eight words, drops the word and sets the sticky overflow flag. The read side compares the read pointer with its synchronized view of the write pointer. It starts when that view shows two words and then reads one word in every ``core_clk`` cycle. When the view shows none it skips the read and sets the sticky underflow flag. Each view lags the true pointer, so each side can only see its own condition early, never late.

Let T be the clock period (1 ns) and D the time that a word spends in the buffer, from the ``lane_clk`` edge that writes it to the ``core_clk`` edge that reads it. While the two clocks keep their phase, D is the same for every word.

- A read at edge e uses the write pointer sampled at edge e − 2T. A word is therefore read in time if D > 2T, and otherwise the read side sees the buffer empty and flags underflow.
- A write at edge e uses the read pointer sampled at edge e − 2T. Word k + 8 reuses the entry of word k, so it can be written if word k was read before e − 2T, which is D < 6T. Otherwise the write side sees the buffer full and flags overflow.
- The read side starts at the edge at which its view first shows word 1. Word 1 was written at T after word 0, it is sampled by the first core edge after its write (δ later, 0 < δ ≤ T), and it is seen 2T after that. Word 0 is therefore read at D0 = 3T + δ, between 3 and 4 ns after its write. δ depends on the unknown phase between the clocks, and a synchronizer that resolves late only moves it within the same range.

A lane clock that drifts late moves D down, and one that drifts early moves D up. The buffer absorbs drift without a flag as long as D stays inside 2T to 6T.

.. list-table::
   :header-rows: 1

   * - Direction of the lane_clk drift
     - Drift absorbed without a flag
     - Guaranteed for every start phase
     - Flag raised beyond
   * - late (toward underflow)
     - D0 − 2T = 1 to 2 ns
     - 1 ns
     - 2 ns
   * - early (toward overflow)
     - 6T − D0 = 2 to 3 ns
     - 2 ns
     - 3 ns

The window is 4T wide in total, which is the depth of 8 less two cycles of synchronizer lag on each side. The target of +3 ns and −3 ns without a flag is not met, and it cannot be met by an eight-entry buffer with two-stage synchronizers, because it needs a window of 6 ns plus the 1 ns of start phase. The design guarantees 1 ns late and 2 ns early. Meeting the target would take 16 entries with the start at a synchronized occupancy of 6, which changes the depth that the requirements fix. A drift test therefore expects no flag and correct lags only inside the guaranteed margins, and a flag only beyond 2 ns late or 3 ns early.

After a flag the buffer keeps running. A dropped word moves D down by one period, and a skipped read moves it up by one, so the stream slips by one word and the sticky flag marks the block invalid. The buffer level reported in status and recorded with a block is the synchronized occupancy seen by the read side, registered, and is good to one word.

Crossings between lane_clk and core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - elastic buffer pointers
     - both
     - Gray pointer, ``sync_2ff``
   * - configuration word (``lane_config``)
     - core to lane
     - toggle request and acknowledge through ``sync_2ff``, the word held in a register from the toggle until the acknowledge returns
   * - status, lock, overflow and edge count (``lane_status``)
     - lane to core
     - toggle request and acknowledge through ``sync_2ff``, a new sample taken as soon as the last one is acknowledged
   * - lane reset to the core side, core reset to the lane side
     - both
     - ``reset_sync`` in the receiving domain

Every path between the two clocks is bounded to one period, and none has a hold check. A handshake leg is the toggle register, two synchronizer stages with up to one cycle of phase, and the register that takes the toggle, which is at most 4 cycles. The status is sampled again one round trip after the last sample, at most 8 cycles, and the sample reaches ``stat_*`` one leg later. A status change is therefore seen on the core side at most 12 cycles after it happens. This is the reason for the 24-cycle tail of a capture. An overflow that affects a captured word happens before that word is read, so it is seen before the invalid flag of the block is decided, with 12 cycles to spare. Underflow is raised on the core side and needs no crossing.

The core side keeps the last word written (reset by the core reset only) and a pending flag. A write sets the pending flag, and so does the end of either reset of the lane. When the flag is set and the previous transfer has been acknowledged, the word is copied into the transfer register and the request toggles. A write that arrives during a transfer is therefore held, and a later write replaces it. The lane side loads its configuration registers when it sees the toggle, and the frequency register takes the new ``nominal_freq`` one edge later.

Lag-product row
~~~~~~~~~~~~~~~

The row runs on ``core_clk``. It receives ``lag_data``, ``own_data`` and the controls in registers at the east edge, redistributes the operands in a second register, multiplies in the third stage and accumulates in the fourth (``MAC_LATENCY`` = 4). It has ``MACS`` = 8 × ``LAGS_PER_PASS`` signed 8 × 8 multiply-accumulates into 32-bit accumulators. A product is at most (−128)² = 2\ :sup:`14` and a pass adds 1,024 of them, so an accumulator reaches at most 2\ :sup:`24` and cannot overflow.

At the end of a pass ``mac_dump`` shifts the accumulators out on ``dump_data``, one word every second cycle, in the order pair j outer and lag inner (word q = j × ``LAGS_PER_PASS`` + m), and clears them. The first word leaves ``DUMP_LATENCY`` = 5 cycles after ``mac_dump`` reaches the partition, and the dump takes ``DUMP_CYCLES`` = 16 × ``LAGS_PER_PASS`` cycles.

Pass-through stage
~~~~~~~~~~~~~~~~~~

``acq_stage`` registers the 66 pass-through bits of the partition on ``acq_clk``. It is placed at mid-width so that the bus has half a partition width of wire on each side. Only the two control bits are reset.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Function
     - Latency
   * - ``err_packer``
     - 8
     - receives the error word, packs eight into a 64-bit word, writes the block buffer once every eight cycles of a capture, records the buffer level and sets the invalid flag of its lane
     - the word written 2 cycles after its eighth byte is received
   * - ``sram_128x64`` block buffer
     - 8
     - one 1,024-word error block of its lane
     - one access per cycle
   * - ``lag_shifter``
     - 8
     - reads its block buffer twice in eight cycles, keeps a two-word window of the lagged stream and the own word, and selects the own byte and ``LAGS_PER_PASS`` lagged bytes
     - 3 cycles from read request to word register, 1 cycle byte select
   * - ``lag_bus``
     - 1
     - one register copy of the broadcast and controls for each band, and the own byte of each lane back to its partition
     - 1 cycle, equal for every partition
   * - ``cov_bank``
     - 8
     - read-modify-write of each dumped word into a saturating 48-bit sum, clear, read-out
     - write 5 cycles after the dump word arrives
   * - ``sram_256x64`` covariance bank
     - 8
     - the sums of one lane against 8 lanes × 32 lags, address 32 × j + lag
     - one access per cycle
   * - ``peak_finder``
     - 1
     - per lane pair, the lag and value of the largest sum, taken from the bank writes
     - updated at the edge of the bank write
   * - ``search_ctrl``
     - 1
     - capture, passes, dumps, clear and completion
     -
   * - ``cmd_decoder``
     - 1
     - command packets from ``s_axis``, the configuration word of every lane
     - 1 cycle from the accepted beat
   * - ``result_packer``
     - 1
     - status, covariance, peak and block packets on ``m_axis``
     - read data 3 cycles after the read
   * - ``acq_stage``
     - 8
     - the second pass-through stage, 66 bits per band and 528 in all
     - 1 cycle

Capture
~~~~~~~

A capture starts in the same core cycle in every lane and stores 1,024 consecutive error words of each, or 0 in a cycle without a word. The engine stays busy 1,024 + 24 cycles, and at the end the invalid flag of each lane is set from the missing words and the overflow and underflow flags. The buffer level at the first word is recorded with the block.

Lag shifter schedule
~~~~~~~~~~~~~~~~~~~~

Word w of a block buffer holds error words 8w to 8w + 7. In step t of a pass, partition i needs its own word e\ :sub:`i`\ [t] and, from every lane j, e\ :sub:`j`\ [t + l] for the ``LAGS_PER_PASS`` lags l of the pass, starting at the base lag b = ``LAGS_PER_PASS`` × p.

The lagged bytes of a step lie in at most two consecutive words, because ``LAGS_PER_PASS`` is at most 3. The shifter keeps them in a two-word window and a third word in a prefetch register. The window moves on by one word when (t + b) mod 8 = 7, and in the same step the word three ahead is read into the prefetch register. The own word is read one group of eight ahead into a separate next-own register, in step 3 of each group, or step 4 when the lagged read takes step 3 (b mod 8 = 4). It is moved into the own register at the group boundary. The two reads therefore never need the same cycle at any size. Every read goes straight into a register beside the macro pins.

A pass begins with six preload cycles, which read the first three lagged words and the first own word. Lagged bytes past the end of the block (t + l ≥ 1,024) and lags of 32 and above are forced to zero by a mask, and no read is made past word 127.

Broadcast
~~~~~~~~~

``lag_bus`` registers the broadcast once for every band, so that each copy sits beside its partition and the trunk runs only from the shifters to the copies. ``lag_data``, ``own_data``, ``lag_valid``, ``mac_clear`` and ``mac_dump`` leave the copies with one latency for every partition, and there is no stage at mid-height. A stage there would change the latency of every partition control and of the model, so it is added only on placed evidence, as an RTL change.

Covariance bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dump word arrives at its bank every second cycle. The bank reads the old sum two edges after the word arrives, registers it, adds the sign-extended word with saturation, registers the sum and writes it back three edges after the read. Reads therefore fall on one parity of cycle and writes on the other, which a single-port macro allows. Each address is touched once per pass, so a read never needs a write that has not happened. A sum that saturates sets the sticky overflow flag of its bank. A word for a lag of 32 or above is read but not written. ``CLEAR`` and the clear after a core reset write zeros to the 256 addresses in 256 cycles.

Search schedule
~~~~~~~~~~~~~~~

A pass takes ``PASS_CYCLES`` = 1,024 + ``MAC_LATENCY`` + ``DUMP_LATENCY`` + ``DUMP_CYCLES`` − 2 cycles, which is 1,063 at the planned size. The preload of the next pass overlaps the end of the dump, and its first step reaches the partitions one cycle after the last dump word has left them. After the last pass, 14 cycles bring the last dump word to its bank and to the peak finder.

At the planned size a search takes 16 × 1,063 + 14 = 17,022 cycles in ``search_ctrl``, plus the decode of the command and the start of the done packet, about 17,040 cycles against the limit of 17,408. A pass uses 39 of the 64 cycles that the limit allows beyond its 1,024 steps.

Peak finder
~~~~~~~~~~~

The sums of a pair are final when their pass has written them, so the peak finder takes each written sum instead of reading the banks afterwards. For each bank it keeps a ring of eight peaks, with pair j at the head while the bank writes the sums of pair j. Lag 0 always replaces the head, and a later lag replaces it only when strictly larger, which gives the lowest lag on a tie. The ring moves on after the last lag of each pair in a pass.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Copies
     - Size
     - Organization
     - IR power
   * - block buffer
     - ``fakeram7_128x64``
     - ``sram_128x64``
     - 8
     - 16.72 × 21.6 µm
     - 128 × 64, single port
     - 1.0 mW
   * - covariance bank
     - ``fakeram_256x64``
     - ``sram_256x64``
     - 8
     - 16.72 × 42.0 µm
     - 256 × 64, single port
     - 1.5 mW

Both have their pins on the west edge on M4, obstruct M1 to M4 and carry their supply stripes on M4. The project keeps its own simulation model of both.

Floorplan
---------

Placement
~~~~~~~~~

The die is a 1:2 rectangle with the long side west, about 170 × 340 µm. The partitions stand in one column on the west edge, lane 0 at the south, each flush with the west edge and about 116 × 39 µm. The channels between them hold routing only.

East of the column a logic spine about 12 µm wide runs the full height beside the east edges of the partitions. It holds the error packers, the broadcast trunk, its repeaters and the per-band broadcast copies, the dump receivers, ``acq_stage``, and the shifters and read-modify-write logic of the macros in the western column. ``cmd_decoder``, ``result_packer`` and ``search_ctrl`` sit at mid-height, spread over the spine, the channel and the pockets of bands 3 and 4. The peak finder keeps one ring of eight peaks for each bank, fed only by that bank, so each ring is placed in the pocket of its band and only the read-out multiplexer sits at mid-height.

Two macro columns follow, every macro in R0 with its pins facing west. The block buffer and the covariance bank of lane N both sit in band N, one in each column. In even bands the bank is in the western column and the block buffer in the eastern column, and in odd bands the other way round, so each column holds four of each. Between the columns a logic channel about 8 µm wide holds the shifters and read-modify-write logic of the eastern macros beside their pins. Logic also fills the pocket beside each block buffer.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
     - Layers
   * - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN``, ``lane_validN``
     - west
     - band N
     - M4, M6
   * - ``acq_in_data[64N+63:64N]``, ``acq_in_ctrl[2N+1:2N]``
     - west
     - band N
     - M4, M6
   * - ``acq_out_data[64N+63:64N]``, ``acq_out_ctrl[2N+1:2N]``
     - east
     - band N
     - M6
   * - ``core_clk``, ``core_rst_n``, ``acq_clk``, ``acq_rst_n``, ``s_axis_*``, ``m_axis_*``
     - east
     - mid-height
     - M6
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - mid-height
     - M6
   * - partition west pins (``lane_*``, ``acq_in``)
     - partition west
     - under the matching top pins
     - M4, M6
   * - partition east pins (all others)
     - partition east
     - spread over the edge
     - M4, M6

The eastern macro column ends 0.56 µm from the east edge and obstructs M1 to M4, so the east pins are on M6. A partition routes on M1 to M6, and over a partition the top owns only M7. The broadcast trunk therefore runs in the spine on M5 and M7 and enters each partition on M4 and M6 pins at its east edge. The pass-through bus crosses each partition on M4 and M6 and the macro columns on M6.

Power grid
~~~~~~~~~~

A partition has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The top adds M5 and M6 straps in the top region and over the macros, where M5 connects to the macros' M4 stripes, and M7 straps over the whole die. The M7 straps join the partitions' M6 pins and the top's M6 straps, and the block's supply pins are on M7.

Clock trees and scheduled skew
------------------------------

Trees
~~~~~

core_clk enters east at mid-height and is built as a top tree to the partitions' ``core_clk`` pins, the SRAM clock pins and the top's registers, over a partition tree inside each copy. The top's own registers are balanced to the partition registers. acq_clk is built the same way from the east edge. A lane tree is built inside its partition from the ``lane_clk`` pin on the west edge. The budgets are those of section Clock insertion and skew.

Schedule method
~~~~~~~~~~~~~~~

Offsets are scheduled only where a path cannot be pipelined. The schedule is derived from placed timing as a system of difference constraints between register groups, solved by all-pairs shortest paths following the interval-propagation method of Girodias et al. (Theoretical Computer Science 173, 1997, section 5.1). Let x\ :sub:`g` be the clock offset of group g at SS, positive for a later clock, with every unscheduled register in a reference group at 0.

- A setup row from launch group a to capture group b is x\ :sub:`a` − x\ :sub:`b` ≤ T − D\ :sub:`max` − t\ :sub:`setup` − u\ :sub:`setup`, with the SS delays and the late derate.
- A hold row uses the skew s = x\ :sub:`b` − x\ :sub:`a` and the FF slack h = D\ :sub:`min` − t\ :sub:`hold` − u\ :sub:`hold`. An offset built from buffer delay shrinks at FF to the fraction k of its SS value, so the FF condition k × s ≤ h becomes s ≤ h / k\ :sub:`cost` when h ≥ 0 and s ≤ h / k\ :sub:`help` when h < 0. With k\ :sub:`help` = 0.5 and k\ :sub:`cost` = 1.0, an early capture clock that repairs 20 ps of FF hold must be 40 ps early at SS. Every row stays a difference constraint in the SS offsets.
- Each offset is bounded to −150 to 0 ps on core_clk, −150 to +30 ps on a lane clock and ±150 ps on any other clock.

A negative cycle in the constraint graph means that no schedule exists, and the groups on the cycle are reported. Otherwise the window of every group follows from the shortest distances, and each group is fixed in turn inside its remaining window. The offsets and the reason for each are kept in one committed schedule file. They are built after the tree on the named sinks and held on the routed layout to within 25 ps of their targets at SS. The k of the built tree is measured, and the schedule is checked again with it.

Candidates
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Reason
   * - block-buffer and covariance-bank clock pins
     - early
     - buys time on the read into the registers beside the pins and repairs the 55 ps input hold of the macros
   * - shifter output registers, which launch the broadcast
     - early
     - buys time on the trunk from each shifter to the broadcast copies of the farthest band
   * - loop stages L6 to L8
     - early or up to 30 ps late
     - balances the stages of the loop, whose latency is fixed
   * - sample registers (L1)
     - none
     - not scheduled; hold on the sample ports, which are timed against the forwarded clock at its pin, is met by a chain of buffers ahead of each sample register (section Sample ports)

The path of the phase register back to itself cannot use an offset, because the same offset applies at both ends. It must close on its own.

Scan
----

Scan chains stay within one clock domain and one level and are about 500 flip-flops long. They are stitched in placement order within the registers of one clock gate, so that neighbours in a chain share a tree branch and need few hold buffers. A partition has eight chains, which go straight to the top ports ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` of partition N. The top has 24 chains on bits 64 to 87, about 470 flip-flops each for its 11,183 flip-flops. No chain ends on the first stage of a synchronizer, so that no scan-out path starts at a register whose functional input is asynchronous.

Checks of the project
---------------------

The sign-off command does not measure every target of this specification. The project's own scripts measure utilization per level and the channel width, insertion delay and skew of every tree, the routed arrival of every scheduled register, hold-buffer area, the SLVT share, setup slack on the SRAM paths, and flat timing across the hierarchy in both modes. A scan shift simulation runs through every chain, and a four-state simulation checks that no control output is unknown after reset. A script in CI holds the placed design and the flow settings to the floorplan and scan rules of this specification.
