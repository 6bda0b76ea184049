Interface
=========

Saloum-LJC is seen through four kinds of port: the eight sample ports on the west edge, the pass-through acquisition bus, the command and result streams on the east edge, and the test ports. This document gives what a user sees at each of them. The numeric definitions of the timing-error word and of the covariance sums are given here too, because every result that leaves the block depends on them. Names of constants refer to the package ``saloum_pkg``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.00 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lane_clkN`` (N = 0 to 7)
     - in
     - 1
     - 
     - Clock forwarded with the samples of lane N, 1.00 GHz
   * - ``lane_rst_nN``
     - in
     - 1
     - async
     - Reset of lane N's sample domain, active low
   * - ``lane_dataN``
     - in
     - 128
     - ``lane_clkN``
     - Sixteen unsigned 8-bit samples, sample k on bits ``[8k+7:8k]``, sample 0 earliest
   * - ``lane_validN``
     - in
     - 1
     - ``lane_clkN``
     - The samples of this cycle are valid
   * - ``acq_clk``
     - in
     - 1
     - 
     - Pass-through bus clock, 1.25 GHz
   * - ``acq_rst_n``
     - in
     - 1
     - async
     - Pass-through reset, active low
   * - ``acq_in_data``
     - in
     - 512
     - ``acq_clk``
     - Acquisition bus from the trigger block
   * - ``acq_in_ctrl``
     - in
     - 16
     - ``acq_clk``
     - Control bits of the acquisition bus
   * - ``acq_out_data``
     - out
     - 512
     - ``acq_clk``
     - ``acq_in_data`` two cycles later
   * - ``acq_out_ctrl``
     - out
     - 16
     - ``acq_clk``
     - ``acq_in_ctrl`` two cycles later, 0 in acq reset
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - Command beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream handshake and packet end
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - Low in core reset. High while beats are dropped after a core reset and for the beats after the first of a packet. A first beat is taken at the earliest in the cycle after it is first presented, and not while its command waits
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - Result beat
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream handshake and packet end, ``tvalid`` low in core reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Back-pressure from the receiver
   * - ``scan_clk``
     - in
     - 1
     - 
     - Scan shift clock, 100 MHz
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - Both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_WIDTH`` (88)
     - ``scan_clk``
     - Scan chains, bits ``8N`` to ``8N+7`` in partition N, bits 64 to 87 at the top

Partition N carries ``acq_in_data[64N+63:64N]`` and ``acq_in_ctrl[2N+1:2N]`` and drives the same bits of ``acq_out_data`` and ``acq_out_ctrl``. The functional clocks are asynchronous to each other. ``core_clk`` and the lane clocks come from one frequency reference, so a lane clock differs from ``core_clk`` in phase only.

Commands
--------

Commands arrive as AXI4-Stream packets on ``s_axis``. Every command is one beat, and a packet may be longer: beats after the first beat of a packet are accepted and ignored. The command decoder reads the first beat as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - opcode
   * - ``[59:56]``
     - lane (``CONFIG``, ``READ_COV``, ``READ_BLOCK``, ``READ_CONFIG``), otherwise ignored. ``READ_COV``, ``READ_BLOCK`` and ``READ_CONFIG`` use bits ``[58:56]`` of it
   * - ``[55:0]``
     - configuration word (``CONFIG``), otherwise ignored

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Uses the engine
     - Result packet
     - Action
   * - 0
     - ``NOP``
     - no
     - none
     - None. A one-beat ``NOP`` with ``tlast`` set is the null packet that follows every core reset.
   * - 1
     - ``CONFIG``
     - no
     - none
     - Writes the configuration word of the lane. Lanes 8 to 15 are ignored.
   * - 2
     - ``CAPTURE``
     - yes
     - none
     - Captures 1,024 error words of every lane into the block buffers.
   * - 3
     - ``SEARCH``
     - yes
     - done, when the search ends
     - Adds the lag products of the captured block into the covariance banks and finds the peaks.
   * - 4
     - ``CLEAR``
     - yes
     - none
     - Zeroes every covariance sum, the bank overflow flags, the peaks and the search count. A ``STATUS`` accepted after a ``CLEAR`` reads these fields as 0.
   * - 5
     - ``STATUS``
     - no
     - status
     - Reports the engine and every lane.
   * - 6
     - ``READ_COV``
     - yes
     - covariance
     - Reads the 256 sums of the lane's bank.
   * - 7
     - ``READ_PEAKS``
     - yes
     - peaks
     - Reads the 64 peaks of the last search.
   * - 8
     - ``READ_BLOCK``
     - yes
     - block
     - Reads the lane's captured block, 128 words.
   * - 9
     - ``READ_CONFIG``
     - no
     - configuration
     - Reads the last word written to the lane, or the reset word after a core reset.
   * - 10 to 15
     - 
     - no
     - none
     - Ignored.

Requests that meet
~~~~~~~~~~~~~~~~~~

The engine (capture, search, clear and the three bulk reads) runs one command at a time. A command that uses the engine while it is busy waits with ``s_axis_tready`` low until the engine is idle, and commands behind it wait too. A command that returns a result packet also waits while a result packet is in progress or queued on ``m_axis``. ``NOP``, ``CONFIG`` and ``STATUS`` never wait for the engine, so configuration can be written and status read during a capture or search. A bulk read therefore never meets a dump, a capture or a clear of the same memory. With ``m_axis`` free and no packet queued, the header of a result packet other than done is first valid at the fourth rising edge after the one that accepts its command beat.

The search's done packet is queued when the search ends and is sent after the packet in progress, ahead of any later response. Packets are never interleaved. Back-pressure on ``m_axis`` (``m_axis_tready`` low) holds the current beat, and a bulk read stalls its memory reads behind it without losing or repeating a word. Back-pressure slows neither a capture nor a search, because only the done packet of a search waits for ``m_axis``.

A ``CONFIG`` write to a lane whose previous configuration transfer has not completed is held and sent when that transfer completes. A later write to the same lane replaces the held one, so the lane always ends with the last value written.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - ``[7:0]``
     - ``threshold``
     - 0x80
     - Crossing threshold, unsigned sample code
   * - ``[11:8]``
     - ``kp_shift``
     - 12
     - Proportional gain, 2\ :sup:`kp_shift-16`
   * - ``[15:12]``
     - ``ki_shift``
     - 6
     - Integral gain, 2\ :sup:`ki_shift-16`
   * - ``[31:16]``
     - ``ui_step``
     - 0x4000
     - Phase advance per sample, in 2\ :sup:`-16` UI (0x4000 is four samples per UI)
   * - ``[55:32]``
     - ``nominal_freq``
     - 0
     - Phase advance per lane cycle, in 2\ :sup:`-24` UI, normally ``(ui_step << 12) mod 2^24``

Result packets
--------------

The first beat of every result packet is a header whose bits ``[63:60]`` repeat the opcode and bits ``[59:56]`` repeat bits ``[59:56]`` of the command beat, of the ``SEARCH`` for a done packet. ``tlast`` is set on the last beat. Sums are signed two's complement, sign-extended to 64 bits in a covariance beat. A peak beat's bits ``[63:53]`` are 0.

.. list-table::
   :header-rows: 1

   * - Packet
     - Beats
     - Header ``[55:0]``
     - Beat 1 + n
   * - done (opcode 3)
     - 1
     - ``[55:48]`` lane invalid flags of the block, ``[47:40]`` bank overflow flags, ``[39]`` block valid, ``[31:16]`` search count
     - 
   * - status (5)
     - 9
     - as done, with ``[38]`` peaks valid, ``[37]`` capture busy, ``[36]`` search busy, ``[35]`` clear busy
     - lane n: ``[0]`` lock, ``[1]`` overflow, ``[2]`` underflow, ``[3]`` invalid in the last capture, ``[11:8]`` buffer level recorded with the block, ``[19:16]`` buffer level now, ``[47:32]`` edge count
   * - covariance (6)
     - 257
     - 0
     - the sum of lane (lane field) against lane ``n / 32`` at lag ``n mod 32``
   * - peaks (7)
     - 65
     - ``[0]`` peaks valid
     - pair i = ``n / 8``, j = ``n mod 8``: ``[47:0]`` the largest sum, ``[52:48]`` its lag
   * - block (8)
     - 129
     - 0
     - word n of the lane's block, byte b on bits ``[8b+7:8b]`` is error word ``8n + b``
   * - configuration (9)
     - 2
     - 0
     - ``[55:0]`` the lane's configuration word

Bits not named are 0. Block valid is cleared when a capture starts and set when it ends, so it reads 0 during a capture. During a capture the invalid flags are those of the previous block and the recorded level that of the block being captured. The search count rises only for a search that had a captured block, and it changes when the search ends. Peak beats read 0 while the peaks are not valid. The edge count is a 16-bit count of kept crossings that wraps and restarts at a lane reset. Overflow and underflow are sticky until either reset of the lane. The buffer level is the read side's synchronized occupancy, 0 to 8. With no drift since the last reset it reads 1 to 3.

Timing-error word
-----------------

Each lane turns its samples into one signed 8-bit timing-error word per ``lane_clk`` cycle. Cycles are counted at the sample register: cycle n is the cycle in which the samples presented at the port on the previous rising edge are held in the sample register. Let ``s[k]`` be sample k of cycle n and ``s[-1]`` the last sample of cycle n - 1. Pair k (k = 0 to 15) is the pair ``s[k-1]``, ``s[k]``. Pair 0 exists only when cycle n - 1 was valid, and no pair exists in a cycle whose ``lane_valid`` is low.

1. A pair crosses when ``s[k-1] >= threshold`` differs from ``s[k] >= threshold``. The first four crossing pairs, by k, are kept.
2. For a kept pair, ``a = s[k-1] - threshold`` and ``b = s[k] - threshold``. The fraction is ``frac = min(63, floor(64 |a| / (|a| + |b|)))`` and the crossing time is ``tc = 64 k + frac``, in 1/64 of a sample from ``s[-1]``.
3. Its phase error is ``psi = ((tc * ui_step) >> 6) + P[23:8]``, taken modulo 2\ :sup:`16` as a signed 16-bit number, in 2\ :sup:`-16` UI. ``P`` is the loop's 24-bit phase register as held in cycle n + 4.
4. The error word is ``E = sat8(floor(sum(psi) / 256))``, saturated to -128 to 127, and 0 when no pair is kept.

The loop is second order with power-of-two gains. With all arithmetic modulo 2\ :sup:`24` and ``x << s`` the sign-extended shift:

* the frequency register in cycle n + 6 is ``F(n+6) = F(n+5) - (E(n) << ki_shift)``,
* the proportional term in cycle n + 6 is ``-(E(n) << kp_shift)``,
* the phase in cycle n + 7 is ``P(n+7) = P(n+6) + F(n+6) - (E(n) << kp_shift)``.

A lane reset sets ``P`` to 0, ``F`` to ``nominal_freq`` and the pipeline to no crossings. Each configuration transfer into the lane sets ``F`` to the new ``nominal_freq`` and leaves ``P`` alone. In the cycle in which a transfer lands, the new ``nominal_freq`` replaces that cycle's update of ``F``. A transfer in traffic takes effect field by field: E(n) takes the threshold of cycle n, ``ui_step`` of cycle n + 2 for its product with k, of n + 3 for its product with bits 5 to 3 of ``frac`` and of n + 4 for bits 2 to 0, and ``kp_shift`` and ``ki_shift`` of cycle n + 5. The path from the sample port to the phase register is eight ``lane_clk`` cycles, and neither it nor the loop delay depends on data, valid gaps or configuration.

Lock is set after 256 consecutive cycles with ``|E| < 32`` and cleared by any cycle with ``|E| >= 32``.

Capture, search and peaks
-------------------------

Each lane's error words cross into ``core_clk`` through an eight-entry elastic buffer. The read side starts when its synchronized occupancy reaches 2 after both of the lane's resets have ended, and then reads one word per ``core_clk`` cycle. The write side drops a word and sets overflow when its view of the buffer is full. The read side skips a read and sets underflow when its view is empty. The drift that the buffer absorbs before either flag is given in the specification.

A capture starts in the same ``core_clk`` cycle in every lane and lasts exactly 1,024 cycles. In each cycle every lane stores its error word, or 0 when it has none. A lane's invalid flag for the block is set when it had no word in some cycle of the capture, or when its overflow or underflow flag is set at the end of the capture. The engine stays busy for 24 cycles after the last word so that a flag raised during the capture is seen. The buffer level at the start of the capture is recorded with the block.

A search adds, for every lane i, lane j and lag l from 0 to 31,

    ``S_ij[l] += sum over t = 0..1023 of e_i[t] * e_j[t+l]``

where ``e`` are the signed error words of the captured block and ``e_j[t+l]`` is 0 for ``t + l >= 1024``. Negative lags are the mirrored pairs, ``S_ij[-l] = S_ji[l]``. A 48-bit sum saturates at its limits and sets the overflow flag of bank i. A ``SEARCH`` without a captured block since the last core reset ends at once with a done packet whose block valid bit is 0. A full search ends within 17,408 core cycles at the planned size, 34,816 at ``LAGS_PER_PASS`` = 1 and 11,968 at 3 (1,088 cycles per pass), counted from the cycle in which its command beat is accepted to the cycle in which the done packet's beat is first valid.

The peak of a pair (i, j) is the largest ``S_ij[l]`` over l after the search, with the lowest lag on a tie. ``CLEAR``, a core reset and the start of a ``SEARCH`` mark the peaks as not valid, and a search that had a captured block marks them valid when it ends. After a core reset the banks are cleared automatically before the engine takes a command.

Resets
------

Each reset port is asynchronous. Both its edges pass a two-stage synchronizer in the clock domain that it clears, so the clock must run while the reset is asserted. Every reset must be held low for at least 16 cycles of each clock that it clears (16 ns).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Ports in reset
   * - ``core_rst_n``
     - every ``core_clk`` register at both levels, the elastic buffers' read sides, the engine and both streams
     - ``s_axis_tready`` and ``m_axis_tvalid`` low
   * - ``lane_rst_nN``
     - lane N's sample pipeline, loop and the write side of its elastic buffer
     - ``lane_validN`` ignored
   * - ``acq_rst_n``
     - the control bits of both pass-through stages
     - ``acq_out_ctrl`` 0

A reset takes effect at the ports within six rising edges of its clock after its port falls, and the logic leaves reset between the fourth and sixth rising edge after its port rises. The far side of an elastic buffer and of the configuration and status crossings follows three or four edges of its own clock later. An elastic buffer is cleared whole by either of its two resets. When either reset of a lane ends, the lane's configuration is sent to it again from the core side. After a lane reset the lane runs on reset values until that transfer completes. After a core reset alone the core copy holds reset values, and the lane keeps its previous values until the transfer of the reset values completes. After a core reset the command decoder drops beats up to and including the next beat with ``s_axis_tlast``, so the host sends the null packet first. A result packet cut by a core reset is not finished. A core reset zeroes block valid, peaks valid, the search count and the lane invalid and bank overflow flags. A change between ``func`` and ``shift`` is made with every reset asserted.
