`timescale 1ns/1ps

module saloum_tb;
  import saloum_pkg::*;

  localparam int LANE_MEMORY = 2048;
  localparam int EXPECT_MEMORY = 16 * LANE_MEMORY;
  localparam int HISTORY = 512;
  localparam int SEARCH_LIMIT = PASSES * 1088;
  localparam logic [63:0] NULL_PACKET = 64'h0;

  // run control
  string test_name;

  // loop bounds held in variables so that the simulator does not unroll them
  int lane_count = LANES;
  int lag_count = MAX_LAG;
  int word_count = BLOCK_WORDS;
  int history_count = HISTORY;
  int seed;
  bit verbose;
  real period_ns;
  int errors;
  longint watchdog_ns;

  // clocks
  logic core_clk;
  logic acq_clk;
  logic scan_clk;
  logic [LANES-1:0] lane_clk;
  int lane_period_ps [LANES];
  int lane_drift_ps [LANES];
  int lane_drift_cycles [LANES];
  bit lane_wander [LANES];

  // resets
  logic core_rst_n;
  logic acq_rst_n;
  logic [LANES-1:0] lane_rst_n;

  // ports
  logic [127:0] lane_data [LANES];
  logic [LANES-1:0] lane_valid;
  logic [511:0] acq_in_data;
  logic [15:0] acq_in_ctrl;
  logic [511:0] acq_out_data;
  logic [15:0] acq_out_ctrl;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic scan_en;
  logic test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  saloum dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_clk4(lane_clk[4]),
    .lane_clk5(lane_clk[5]),
    .lane_clk6(lane_clk[6]),
    .lane_clk7(lane_clk[7]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_rst_n4(lane_rst_n[4]),
    .lane_rst_n5(lane_rst_n[5]),
    .lane_rst_n6(lane_rst_n[6]),
    .lane_rst_n7(lane_rst_n[7]),
    .lane_data0(lane_data[0]),
    .lane_data1(lane_data[1]),
    .lane_data2(lane_data[2]),
    .lane_data3(lane_data[3]),
    .lane_data4(lane_data[4]),
    .lane_data5(lane_data[5]),
    .lane_data6(lane_data[6]),
    .lane_data7(lane_data[7]),
    .lane_valid0(lane_valid[0]),
    .lane_valid1(lane_valid[1]),
    .lane_valid2(lane_valid[2]),
    .lane_valid3(lane_valid[3]),
    .lane_valid4(lane_valid[4]),
    .lane_valid5(lane_valid[5]),
    .lane_valid6(lane_valid[6]),
    .lane_valid7(lane_valid[7]),
    .acq_clk(acq_clk),
    .acq_rst_n(acq_rst_n),
    .acq_in_data(acq_in_data),
    .acq_in_ctrl(acq_in_ctrl),
    .acq_out_data(acq_out_data),
    .acq_out_ctrl(acq_out_ctrl),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 0;
    #(0.5 * period_ns);
    forever begin
      core_clk = 1;
      #(0.5 * period_ns);
      core_clk = 0;
      #(0.5 * period_ns);
    end
  end

  initial begin
    acq_clk = 0;
    #0.23;
    forever begin
      acq_clk = 1;
      #(0.4 * period_ns);
      acq_clk = 0;
      #(0.4 * period_ns);
    end
  end

  initial begin
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  // scan_clk at 100 MHz, only while a run asks for it
  localparam real SCAN_PERIOD_NS = 10.0;
  bit scan_running = 0;

  always begin
    wait (scan_running);
    scan_clk = 1;
    #(0.5 * SCAN_PERIOD_NS);
    scan_clk = 0;
    #(0.5 * SCAN_PERIOD_NS);
  end

  // the pass-through stages run on scan_clk in test mode
  logic acq_domain_clk;
  assign acq_domain_clk = test_mode ? scan_clk : acq_clk;

  for (genvar i = 0; i < LANES; i++) begin : lane_clocks
    initial begin
      int period;
      int high;
      int wander_count;
      int wander_sign;
      lane_clk[i] = 0;
      wander_count = 37 * i;
      wander_sign = (i % 2) ? 1 : -1;
      #(0.071 + 0.117 * i);
      forever begin
        period = int'(period_ns * 1000.0);

        // slow phase wander of about 0.15 ns, and forced drift
        if (lane_wander[i]) begin
          wander_count++;
          if (wander_count >= 150) begin
            wander_count = 0;
            wander_sign = -wander_sign;
          end
          period += wander_sign;
        end
        if (lane_drift_cycles[i] > 0) begin
          lane_drift_cycles[i]--;
          period += lane_drift_ps[i];
        end
        lane_period_ps[i] = period;

        high = period / 2;
        lane_clk[i] = 1;
        #(high / 1000.0);
        lane_clk[i] = 0;
        #((period - high) / 1000.0);
      end
    end
  end

  // core cycle count
  longint core_cycle;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // reset edge counts, taken at each rising edge of the cleared clock
  int core_low_edges;
  int core_high_edges;
  bit core_reset_acted;
  bit core_judge;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 6) begin
        core_reset_acted = 1;
        core_judge = 1;
      end
    end else begin
      core_high_edges++;
    end
  end

  int acq_low_edges;
  int acq_high_edges;
  bit acq_reset_acted;
  bit acq_judge;
  always @(posedge acq_domain_clk) begin
    if (!acq_rst_n) begin
      acq_low_edges++;
      if (acq_low_edges >= 6) begin
        acq_reset_acted = 1;
        acq_judge = 1;
      end
    end else begin
      acq_high_edges++;
    end
  end

  int lane_low_edges [LANES];
  int lane_high_edges [LANES];

  // core reset window: tready and tvalid low from the sixth edge after the
  // fall to the third edge after the rise
  function automatic bit core_in_reset();
    if (!core_rst_n)
      return core_low_edges >= 6;
    return core_reset_acted && core_high_edges <= 3;
  endfunction

  function automatic bit core_unsettled();
    if (!core_rst_n)
      return 1;
    return core_high_edges <= 7;
  endfunction

  always @(negedge core_clk) begin
    if (core_judge && core_in_reset()) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low in core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low in core reset");
    end
    if (core_judge && !core_unsettled()) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("stream handshake unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail("m_axis beat unknown while valid");
    end
  end

  always @(negedge core_clk)
    if (verbose && s_axis_tvalid)
      $display("%0.1f ns s_axis beat %h last %b ready %b", $realtime, s_axis_tdata, s_axis_tlast, s_axis_tready);

  always @(m_axis_tvalid or s_axis_tready or core_rst_n)
    if (verbose)
      $display("%0.1f ns tvalid %b tready %b core_rst_n %b", $realtime, m_axis_tvalid, s_axis_tready, core_rst_n);

  // pass-through bus
  longint acq_cycle;
  logic [527:0] acq_history [8];
  bit acq_ctrl_ones;

  always @(posedge acq_domain_clk) begin
    logic [511:0] data;
    logic [15:0] ctrl;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = $urandom;
    ctrl = acq_ctrl_ones ? 16'hFFFF : 16'($urandom);
    acq_in_data <= data;
    acq_in_ctrl <= ctrl;
    acq_history[(acq_cycle + 1) % 8] = {ctrl, data};
    acq_cycle <= acq_cycle + 1;
  end

  // checked at the falling edge after rising edge c against the input
  // driven at edge c - 2
  always @(negedge acq_domain_clk) begin
    logic [527:0] driven;
    logic [15:0] expected;
    bit zero_only;
    bit either;
    driven = acq_history[(acq_cycle + 6) % 8];
    expected = driven[527:512];
    zero_only = 0;
    either = 0;
    if (!acq_rst_n) begin
      if (acq_low_edges >= 6)
        zero_only = 1;
      else
        either = 1;
    end else if (acq_reset_acted) begin
      // acq logic leaves reset at the fifth edge after the release at the
      // earliest, so the beat taken at the fourth edge still comes out as 0
      if (acq_high_edges <= 5)
        zero_only = 1;
      else if (acq_high_edges <= 8)
        either = 1;
    end
    if (acq_cycle >= 4) begin
      if (acq_out_data !== driven[511:0])
        fail($sformatf("acq_out_data differs from the input two cycles earlier (cycle %0d)", acq_cycle));
    end
    if (acq_judge) begin
      if (zero_only) begin
        if (acq_out_ctrl !== 16'h0)
          fail($sformatf("acq_out_ctrl %h in acq reset", acq_out_ctrl));
      end else if (either) begin
        if (acq_out_ctrl !== 16'h0 && acq_out_ctrl !== expected)
          fail($sformatf("acq_out_ctrl %h is neither 0 nor %h around acq reset", acq_out_ctrl, expected));
      end else if (acq_out_ctrl !== expected) begin
        fail($sformatf("acq_out_ctrl %h, expected %h", acq_out_ctrl, expected));
      end
    end
  end

  // lane sample players
  localparam int LANE_IDLE = 0;
  localparam int LANE_PLAY = 1;
  localparam int LANE_FLOOD = 2;
  localparam int LANE_PATTERN = 3;

  logic [131:0] lane_memory [LANES * LANE_MEMORY];
  logic [27:0] expect_memory [LANES * EXPECT_MEMORY];
  logic [63:0] case_info [32];
  int case_length;
  int case_candidates [LANES];
  logic [55:0] case_config [LANES];
  string case_name;
  int case_rotation;

  int lane_mode [LANES];
  int lane_position [LANES];
  int lane_end [LANES];
  int lane_loop_start [LANES];
  bit lane_loop [LANES];
  logic [127:0] lane_burst [LANES];
  logic [127:0] lane_pattern [LANES];
  bit lane_burst_pending [LANES];
  longint lane_cycle [LANES];
  longint lane_quiet_since [LANES];
  int position_history [LANES][HISTORY];
  int edge_history [LANES][HISTORY];
  int lane_edges [LANES];
  bit lane_counting [LANES];
  logic [7:0] lane_threshold [LANES];
  logic [7:0] lane_last_sample [LANES];
  bit lane_last_valid [LANES];

  function automatic int kept_edges(logic [127:0] data, bit valid, logic [7:0] last, bit last_valid,
                                    logic [7:0] threshold);
    int count;
    logic [7:0] earlier;
    count = 0;
    if (!valid)
      return 0;
    for (int k = 0; k < SAMPLES; k++) begin
      if (k == 0 && !last_valid)
        continue;
      earlier = (k == 0) ? last : data[8*k-1 -: 8];
      if ((earlier >= threshold) != (data[8*k +: 8] >= threshold))
        count++;
    end
    return (count > MAX_EDGES) ? MAX_EDGES : count;
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : lane_players
    always @(posedge lane_clk[i]) begin
      logic [131:0] entry;
      logic [127:0] data;
      bit valid;
      int position;
      position = -1;
      if (lane_burst_pending[i]) begin
        valid = 1;
        data = lane_burst[i];
        lane_burst_pending[i] = 0;
      end else if (lane_mode[i] == LANE_PLAY) begin
        entry = lane_memory[i * LANE_MEMORY + lane_position[i]];
        valid = entry[128];
        data = entry[127:0];
        position = lane_position[i];
        lane_position[i]++;
        if (lane_position[i] >= lane_end[i]) begin
          if (lane_loop[i])
            lane_position[i] = lane_loop_start[i];
          else
            lane_mode[i] = LANE_IDLE;
        end
      end else if (lane_mode[i] == LANE_FLOOD) begin
        valid = 1;
        data = {8{16'h00FF}};
      end else if (lane_mode[i] == LANE_PATTERN) begin
        valid = 1;
        data = lane_pattern[i];
      end else begin
        valid = 0;
        data = {$urandom, $urandom, $urandom, $urandom};
      end
      lane_data[i] <= data;
      lane_valid[i] <= valid;

      // scoreboard of kept crossings
      if (lane_counting[i])
        lane_edges[i] = (lane_edges[i] + kept_edges(data, valid, lane_last_sample[i], lane_last_valid[i],
                                                     lane_threshold[i])) % 65536;
      lane_last_sample[i] = data[127:120];
      lane_last_valid[i] = valid;
      if (valid)
        lane_quiet_since[i] = lane_cycle[i];
      position_history[i][lane_cycle[i] % HISTORY] = position;
      edge_history[i][lane_cycle[i] % HISTORY] = lane_edges[i];
      lane_cycle[i]++;

      if (!lane_rst_n[i])
        lane_low_edges[i]++;
      else
        lane_high_edges[i]++;
    end
  end

  // lane i plays the case's lane i + case_rotation, with its configuration
  task automatic load_case(string name);
    string folder;
    int source;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "info.hex"}, case_info);
    case_length = int'(case_info[0]);
    for (int i = 0; i < lane_count; i++) begin
      source = (i + case_rotation) % LANES;
      case_config[i] = case_info[1 + source][55:0];
      case_candidates[i] = int'(case_info[9 + source]);
      $readmemh($sformatf("%slane%0d.hex", folder, source), lane_memory, i * LANE_MEMORY,
                i * LANE_MEMORY + case_length - 1);
      $readmemh($sformatf("%sexpect%0d.hex", folder, source), expect_memory, i * EXPECT_MEMORY,
                i * EXPECT_MEMORY + case_candidates[i] * case_length - 1);
    end
    if (case_length < 1200 || case_length > LANE_MEMORY)
      fail($sformatf("case %s has an unusable length %0d", name, case_length));
  endtask

  task automatic play(int lane, int start, bit loop);
    lane_position[lane] = start;
    lane_end[lane] = case_length;
    lane_loop[lane] = loop;
    lane_loop_start[lane] = 64;
    lane_mode[lane] = LANE_PLAY;
  endtask

  task automatic play_all(bit loop);
    for (int i = 0; i < lane_count; i++)
      play(i, 0, loop);
  endtask

  task automatic idle_all();
    for (int i = 0; i < lane_count; i++)
      lane_mode[i] = LANE_IDLE;
  endtask

  // event controls need a constant lane
  task automatic lane_edge(int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      3: @(posedge lane_clk[3]);
      4: @(posedge lane_clk[4]);
      5: @(posedge lane_clk[5]);
      6: @(posedge lane_clk[6]);
      default: @(posedge lane_clk[7]);
    endcase
  endtask

  task automatic wait_lane_cycles(int lane, int count);
    repeat (count)
      lane_edge(lane);
    @(posedge core_clk);
  endtask

  task automatic wait_position(int lane, int position);
    int guard;
    guard = 0;
    while (lane_mode[lane] == LANE_PLAY && lane_position[lane] < position) begin
      @(posedge core_clk);
      guard++;
      if (guard > 40000) begin
        fail("lane player stuck");
        return;
      end
    end
  endtask

  // command stream
  logic s_valid;
  logic [63:0] s_data;
  logic s_last;
  assign s_axis_tvalid = s_valid;
  assign s_axis_tdata = s_data;
  assign s_axis_tlast = s_last;
  longint last_accept;
  int accept_edge;

  function automatic logic [63:0] command(logic [3:0] opcode, int lane = 0, logic [55:0] payload = '0);
    return {opcode, 4'(lane), payload};
  endfunction

  // Beats change 1 ps after a rising edge, with blocking assignments, because
  // under --timing a nonblocking assignment from a task resumed at an edge is
  // committed before the design samples that edge (Verilator 5.046). tready
  // is judged at the falling edge, since a resumed task can see flops already
  // updated.
  task automatic drive_beat(logic [63:0] beat, bit last);
    if (core_clk !== 1'b1)
      @(posedge core_clk);
    #0.001;
    s_valid = 1;
    s_data = beat;
    s_last = last;
  endtask

  task automatic release_beat();
    #0.001;
    s_valid = 0;
    s_data = 64'($urandom) << 32 | 64'($urandom);
    s_last = 1'($urandom);
  endtask

  task automatic send(logic [63:0] beat, bit last = 1, int timeout = 40000);
    int waited;
    bit ready;
    drive_beat(beat, last);
    waited = 0;
    do begin
      @(negedge core_clk);
      ready = (s_axis_tready === 1'b1);
      if (ready)
        last_accept = core_cycle + 1;
      @(posedge core_clk);
      waited++;
      if (!ready && waited > timeout) begin
        fail($sformatf("command %h not accepted in %0d cycles", beat, timeout));
        finish_run();
      end
    end while (!ready);
    if (verbose)
      $display("%0.1f ns command %h accepted", $realtime, beat);
    release_beat();
  endtask

  // offers a beat for a number of cycles and tells whether it went in
  task automatic offer(logic [63:0] beat, bit last, int cycles, output bit taken);
    taken = 0;
    drive_beat(beat, last);
    repeat (cycles) begin
      @(negedge core_clk);
      taken = (s_axis_tready === 1'b1);
      if (taken) begin
        last_accept = core_cycle + 1;
        accept_edge = core_high_edges + 1;
      end
      @(posedge core_clk);
      if (taken)
        break;
    end
    release_beat();
  endtask

  // result stream
  int ready_percent;
  logic m_ready;
  assign m_axis_tready = m_ready;

  always @(posedge core_clk) begin
    if (ready_percent >= 100)
      m_ready <= 1;
    else if (ready_percent <= 0)
      m_ready <= 0;
    else
      m_ready <= ($urandom % 100) < ready_percent;
  end

  logic [63:0] rx_beats [$];
  int rx_lengths [$];
  longint rx_first_valid [$];
  logic [63:0] rx_partial [$];
  longint partial_first_valid;
  bit partial_seen_valid;
  bit held_pending;
  logic [64:0] held_beat;
  int unexpected_beats;

  // judged at the falling edge, for the rising edge that follows
  always @(negedge core_clk) begin
    if (!core_rst_n || core_unsettled()) begin
      rx_partial.delete();
      partial_seen_valid = 0;
      held_pending = 0;
    end else if (core_judge) begin
      if (held_pending) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat)
          fail("m_axis beat changed or dropped while tready was low");
      end
      held_pending = 0;
      if (m_axis_tvalid === 1'b1) begin
        if (!partial_seen_valid && rx_partial.size() == 0) begin
          partial_first_valid = core_cycle + 1;
          partial_seen_valid = 1;
        end
        if (m_ready === 1'b1) begin
          if (verbose)
            $display("%0.1f ns result beat %h last %b", $realtime, m_axis_tdata, m_axis_tlast);
          rx_partial.push_back(m_axis_tdata);
          if (m_axis_tlast === 1'b1) begin
            foreach (rx_partial[k])
              rx_beats.push_back(rx_partial[k]);
            rx_lengths.push_back(rx_partial.size());
            rx_first_valid.push_back(partial_first_valid);
            rx_partial.delete();
            partial_seen_valid = 0;
          end else if (rx_partial.size() > 300) begin
            fail("result packet longer than 300 beats");
            rx_partial.delete();
          end
        end else begin
          held_pending = 1;
          held_beat = {m_axis_tlast, m_axis_tdata};
        end
      end
    end
  end

  logic [63:0] packet [$];
  longint packet_first_valid;

  task automatic receive(string what, int timeout = 6000);
    int waited;
    int length;
    waited = 0;
    while (rx_lengths.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no %s packet within %0d cycles", what, timeout));
        finish_run();
      end
    end
    length = rx_lengths.pop_front();
    packet_first_valid = rx_first_valid.pop_front();
    packet.delete();
    repeat (length)
      packet.push_back(rx_beats.pop_front());
  endtask

  task automatic expect_silence(int cycles, string what);
    repeat (cycles) @(posedge core_clk);
    if (rx_lengths.size() != 0 || rx_partial.size() != 0) begin
      fail($sformatf("unexpected result packet %s (header %h)", what,
                     rx_lengths.size() ? rx_beats[0] : rx_partial[0]));
      rx_lengths.delete();
      rx_beats.delete();
      rx_first_valid.delete();
    end
  endtask

  function automatic void compare_beat(string what, int beat, logic [63:0] got, logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s beat %0d: got %h, expected %h", what, beat, got, expected));
  endfunction

  function automatic void check_length(string what, int expected);
    if (packet.size() != expected)
      fail($sformatf("%s packet has %0d beats, expected %0d", what, packet.size(), expected));
  endfunction

  // expected state of the engine
  logic [55:0] core_config [LANES];
  logic signed [7:0] block [LANES][BLOCK_WORDS];
  longint sums [LANES][LANES][MAX_LAG];
  bit block_valid;
  bit peaks_valid;
  int search_count;
  logic [7:0] expect_invalid;
  logic [7:0] expect_bank_overflow;
  logic [7:0] invalid_known;
  logic [7:0] lane_flag_mask;

  function automatic logic [55:0] done_body(bit with_count = 1);
    logic [55:0] body;
    body = '0;
    body[55:48] = expect_invalid;
    body[47:40] = expect_bank_overflow;
    body[39] = block_valid;
    if (with_count)
      body[31:16] = 16'(search_count);
    return body;
  endfunction

  function automatic longint saturate(longint value);
    longint high;
    longint low;
    high = (longint'(1) <<< (SUM_WIDTH - 1)) - 1;
    low = -(longint'(1) <<< (SUM_WIDTH - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  task automatic add_search();
    longint total;
    for (int i = 0; i < lane_count; i++)
      for (int j = 0; j < lane_count; j++)
        for (int lag = 0; lag < lag_count; lag++) begin
          total = sums[i][j][lag];
          for (int t = 0; t + lag < word_count; t++)
            total += longint'(block[i][t]) * longint'(block[j][t + lag]);
          if (total != saturate(total))
            expect_bank_overflow[i] = 1;
          sums[i][j][lag] = saturate(total);
        end
  endtask

  function automatic logic [63:0] peak_beat(int pair);
    longint best;
    int lag;
    best = sums[pair / 8][pair % 8][0];
    lag = 0;
    for (int l = 1; l < lag_count; l++)
      if (sums[pair / 8][pair % 8][l] > best) begin
        best = sums[pair / 8][pair % 8][l];
        lag = l;
      end
    return {11'b0, 5'(lag), best[47:0]};
  endfunction

  task automatic clear_expected();
    for (int i = 0; i < lane_count; i++)
      for (int j = 0; j < lane_count; j++)
        for (int l = 0; l < lag_count; l++)
          sums[i][j][l] = 0;
    expect_bank_overflow = '0;
    peaks_valid = 0;
    search_count = 0;
  endtask

  // the sum routine against the model's own sums of the case blocks
  task automatic check_sum_routine(int start);
    logic [63:0] reference [LANES * LANES * MAX_LAG + 64];
    $readmemh({"tests/cases/", case_name, "/sums.hex"}, reference);
    for (int i = 0; i < lane_count; i++)
      for (int t = 0; t < word_count; t++)
        block[i][t] = expect_memory[i * EXPECT_MEMORY + start + t][7:0];
    clear_expected();
    add_search();
    for (int n = 0; n < lane_count * lane_count * lag_count; n++)
      if (64'(sums[n / 256][(n / 32) % 8][n % 32]) !== reference[n])
        fail($sformatf("bench sum routine differs from the model at %0d", n));
    for (int n = 0; n < lane_count * lane_count; n++)
      if (peak_beat(n) !== reference[LANES * LANES * MAX_LAG + n])
        fail($sformatf("bench peak routine differs from the model at pair %0d", n));
    clear_expected();
  endtask

  // Banks preloaded near the 48-bit limits. The rule is the model's (limit
  // case of model/gen_cases.py), applied to the totals of the block in hand:
  // bank 2 ends one count past each limit, bank 5 exactly on each limit and
  // three counts below the upper one at its largest other total.
  localparam longint SUM_HIGH = (longint'(1) <<< (SUM_WIDTH - 1)) - 1;
  localparam longint SUM_LOW = -(longint'(1) <<< (SUM_WIDTH - 1));
  localparam logic [7:0] LIMIT_BANKS = 8'b0010_0100;

  longint preload_sum [LANES][BANK_DEPTH];
  logic [7:0] preload_banks;
  int preload_serial = 0;
  int preload_done = 0;

  task automatic set_limit_preload();
    longint totals [BANK_DEPTH];
    int upper;
    int lower;
    int near;
    int past;
    for (int i = 0; i < lane_count; i++)
      for (int a = 0; a < BANK_DEPTH; a++)
        preload_sum[i][a] = 0;
    preload_banks = LIMIT_BANKS;
    for (int bank = 0; bank < lane_count; bank++) begin
      if (!LIMIT_BANKS[bank])
        continue;
      past = (bank == 2) ? 1 : 0;
      for (int a = 0; a < BANK_DEPTH; a++) begin
        totals[a] = 0;
        for (int t = 0; t + a % 32 < word_count; t++)
          totals[a] += longint'(block[bank][t]) * longint'(block[a / 32][t + a % 32]);
      end
      upper = 32 * bank;
      lower = 0;
      for (int a = 1; a < BANK_DEPTH; a++)
        if (totals[a] < totals[lower])
          lower = a;
      preload_sum[bank][upper] = SUM_HIGH - totals[upper] + past;
      preload_sum[bank][lower] = SUM_LOW - totals[lower] - past;
      if (bank == 5) begin
        near = -1;
        for (int a = 0; a < BANK_DEPTH; a++)
          if (a != upper && a != lower && (near < 0 || totals[a] > totals[near]))
            near = a;
        preload_sum[bank][near] = SUM_HIGH - totals[near] - 3;
      end
    end
    for (int i = 0; i < lane_count; i++)
      if (LIMIT_BANKS[i])
        for (int a = 0; a < BANK_DEPTH; a++)
          sums[i][a / 32][a % 32] = preload_sum[i][a];
  endtask

  // the preload, then one and two searches, against the model's limit case
  task automatic check_limit_routine(int start);
    logic [63:0] reference [3 * 2 * BANK_DEPTH + 2];
    int entry;
    $readmemh({"tests/cases/", case_name, "/limit.hex"}, reference);
    for (int i = 0; i < lane_count; i++)
      for (int t = 0; t < word_count; t++)
        block[i][t] = expect_memory[i * EXPECT_MEMORY + start + t][7:0];
    clear_expected();
    set_limit_preload();
    entry = 0;
    for (int step = 0; step < 3; step++) begin
      if (step > 0)
        add_search();
      for (int i = 0; i < lane_count; i++)
        if (LIMIT_BANKS[i])
          for (int a = 0; a < BANK_DEPTH; a++) begin
            if (64'(sums[i][a / 32][a % 32]) !== reference[entry])
              fail($sformatf("bench limit routine differs from the model after %0d searches, bank %0d address %0d",
                             step, i, a));
            entry++;
          end
      if (step > 0) begin
        if (64'(expect_bank_overflow) !== reference[entry])
          fail($sformatf("bench overflow flags %b after %0d searches, the model has %h", expect_bank_overflow, step,
                         reference[entry]));
        entry++;
      end
    end
    clear_expected();
  endtask

  // commands with their checks
  task automatic read_config(int lane);
    send(command(OP_READ_CONFIG, lane));
    receive("configuration");
    check_length("configuration", 2);
    if (packet.size() == 2) begin
      compare_beat("configuration", 0, packet[0], {OP_READ_CONFIG, 4'(lane), 56'h0});
      compare_beat($sformatf("configuration of lane %0d", lane), 1, packet[1], {8'h0, core_config[lane]});
    end
  endtask

  task automatic write_config(int lane, logic [55:0] word);
    send(command(OP_CONFIG, lane, word));
    if (lane < LANES)
      core_config[lane] = word;
  endtask

  task automatic read_block(int lane);
    send(command(OP_READ_BLOCK, lane));
    receive("block");
    check_length("block", 129);
    if (packet.size() == 129) begin
      compare_beat("block", 0, packet[0], {OP_READ_BLOCK, 4'(lane), 56'h0});
      for (int n = 0; n < word_count / 8; n++)
        for (int b = 0; b < 8; b++)
          block[lane][8 * n + b] = packet[1 + n][8 * b +: 8];
    end
  endtask

  task automatic read_cov(int lane);
    send(command(OP_READ_COV, lane));
    receive("covariance");
    check_length("covariance", 257);
    if (packet.size() == 257) begin
      compare_beat("covariance", 0, packet[0], {OP_READ_COV, 4'(lane), 56'h0});
      for (int n = 0; n < 8 * lag_count; n++)
        compare_beat($sformatf("covariance of lane %0d", lane), 1 + n, packet[1 + n], 64'(sums[lane][n / 32][n % 32]));
    end
  endtask

  task automatic read_peaks();
    send(command(OP_READ_PEAKS));
    receive("peaks");
    check_length("peaks", 65);
    if (packet.size() == 65) begin
      compare_beat("peaks", 0, packet[0], {OP_READ_PEAKS, 4'h0, 55'h0, peaks_valid});
      for (int n = 0; n < lane_count * lane_count; n++)
        compare_beat("peaks", 1 + n, packet[1 + n], peaks_valid ? peak_beat(n) : 64'h0);
    end
  endtask

  longint search_accepted;
  longint capture_accepted = -100000;

  // the sums, the count and the peaks valid bit change when the search ends
  bit search_has_block;

  task automatic search_start();
    send(command(OP_SEARCH));
    search_accepted = last_accept;
    search_has_block = block_valid;
  endtask

  task automatic search_finish(output int cycles);
    receive("done", 3 * SEARCH_LIMIT);
    if (search_has_block) begin
      add_search();
      search_count++;
      peaks_valid = 1;
    end
    cycles = int'(packet_first_valid - search_accepted);
    check_length("done", 1);
    compare_beat("done", 0, packet[0], {OP_SEARCH, 4'h0, done_body()});
  endtask

  task automatic capture();
    for (int i = 0; i < lane_count; i++)
      capture_position[i] = lane_position[i];
    send(command(OP_CAPTURE));
    capture_accepted = last_accept;
    block_valid = 1;
  endtask

  // an engine command sent right behind a capture waits for the capture,
  // its 1,024 words and the 24 cycles that follow
  function automatic int capture_length(longint captured, longint next);
    int length;
    length = int'(next - captured);
    if (length < BLOCK_WORDS + 24 || length > BLOCK_WORDS + 24 + 8)
      fail($sformatf("engine busy for %0d cycles after CAPTURE", length));
    return length;
  endfunction

  // status with per-lane expectations
  localparam int EDGES_NONE = 0;
  localparam int EDGES_EXACT = 1;
  localparam int EDGES_WINDOW = 2;
  int expect_edges_mode [LANES];
  bit expect_lock_known [LANES];
  bit expect_lock [LANES];
  bit expect_overflow [LANES];
  bit expect_underflow [LANES];
  bit expect_flags_known [LANES];
  int level_low [LANES];
  int level_high [LANES];
  int recorded_low [LANES];
  int recorded_high [LANES];
  int lane_candidate [LANES];
  logic [3:0] recorded_level [LANES];

  task automatic expect_lanes_default();
    for (int i = 0; i < lane_count; i++) begin
      expect_edges_mode[i] = EDGES_WINDOW;
      expect_lock_known[i] = 0;
      expect_flags_known[i] = 1;
      expect_overflow[i] = 0;
      expect_underflow[i] = 0;
      level_low[i] = 1;
      level_high[i] = 6;
      recorded_low[i] = 0;
      recorded_high[i] = 8;
    end
  endtask

  task automatic status(logic [2:0] busy, logic [2:0] busy_mask = 3'b111, bit check_count = 1);
    longint start_cycle [LANES];
    longint end_cycle [LANES];
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] beat;
    int position;
    int found;
    int model_lock;
    int candidate;
    int entry;

    send(command(OP_STATUS));
    for (int i = 0; i < lane_count; i++)
      start_cycle[i] = lane_cycle[i];
    receive("status");
    for (int i = 0; i < lane_count; i++)
      end_cycle[i] = lane_cycle[i];
    check_length("status", 9);
    if (packet.size() != 9)
      return;

    expected = {OP_STATUS, 4'h0, done_body(check_count)};
    expected[38] = peaks_valid;
    expected[37:35] = busy;
    mask = '1;
    mask[37:35] = busy_mask;
    mask[55:48] = invalid_known;

    // block valid is not defined while a capture rewrites the block
    if (core_cycle < capture_accepted + BLOCK_WORDS + 32)
      mask[39] = 0;
    if (!check_count)
      mask[31:16] = '0;
    if ((packet[0] & mask) !== (expected & mask))
      fail($sformatf("status header %h, expected %h under mask %h", packet[0], expected, mask));

    for (int i = 0; i < lane_count; i++) begin
      beat = packet[1 + i];
      if (beat[63:48] !== 16'h0 || beat[31:20] !== 12'h0 || beat[15:12] !== 4'h0 || beat[7:4] !== 4'h0)
        fail($sformatf("status lane %0d: unused bits set in %h", i, beat));
      if (expect_flags_known[i]) begin
        if (beat[1] !== expect_overflow[i] || beat[2] !== expect_underflow[i])
          fail($sformatf("status lane %0d: overflow %b underflow %b, expected %b %b", i, beat[1], beat[2],
                         expect_overflow[i], expect_underflow[i]));
        if (invalid_known[i] && beat[3] !== expect_invalid[i])
          fail($sformatf("status lane %0d: invalid %b, expected %b", i, beat[3], expect_invalid[i]));
      end
      if (beat[19:16] < level_low[i] || beat[19:16] > level_high[i])
        fail($sformatf("status lane %0d: buffer level %0d outside %0d to %0d", i, beat[19:16], level_low[i],
                       level_high[i]));
      if (beat[11:8] < recorded_low[i] || beat[11:8] > recorded_high[i])
        fail($sformatf("status lane %0d: recorded level %0d outside %0d to %0d", i, beat[11:8], recorded_low[i],
                       recorded_high[i]));

      // edge count
      if (expect_edges_mode[i] == EDGES_EXACT) begin
        if (beat[47:32] !== 16'(lane_edges[i]))
          fail($sformatf("status lane %0d: edge count %0d, expected %0d", i, beat[47:32], lane_edges[i]));
      end else if (expect_edges_mode[i] == EDGES_WINDOW) begin
        found = 0;
        for (longint c = start_cycle[i] - 48; c <= end_cycle[i]; c++)
          if (c >= 0 && c > end_cycle[i] - HISTORY && edge_history[i][c % HISTORY] == int'(beat[47:32]))
            found = 1;
        if (!found)
          fail($sformatf("status lane %0d: edge count %0d not seen near the request (now %0d)", i, beat[47:32],
                         lane_edges[i]));
      end

      // lock, from the model where it is steady, else after a quiet spell
      model_lock = -1;
      if (expect_lock_known[i]) begin
        model_lock = expect_lock[i];
      end else if (start_cycle[i] - lane_quiet_since[i] > 300) begin
        model_lock = 1;
      end else begin
        candidate = lane_candidate[i];
        for (longint c = start_cycle[i] - 48; c <= end_cycle[i]; c++) begin
          position = (c >= 0 && c > end_cycle[i] - HISTORY) ? position_history[i][c % HISTORY] : -1;
          if (position < 0 || candidate < 0) begin
            model_lock = -2;
            break;
          end
          entry = i * EXPECT_MEMORY + candidate * case_length + position;
          if (model_lock == -1)
            model_lock = expect_memory[entry][8];
          else if (model_lock != expect_memory[entry][8]) begin
            model_lock = -2;
            break;
          end
        end
      end
      if (model_lock >= 0 && beat[0] !== model_lock[0])
        fail($sformatf("status lane %0d: lock %b, expected %0d", i, beat[0], model_lock));
      recorded_level[i] = beat[11:8];
    end
  endtask

  // a captured block against the model stream of its lane
  function automatic int match_block(int lane, bit report);
    int hits;
    int found_offset;
    int found_candidate;
    bit same;
    int base;
    hits = 0;
    found_offset = -1;
    found_candidate = -1;
    for (int c = 0; c < case_candidates[lane]; c++) begin
      base = lane * EXPECT_MEMORY + c * case_length;
      for (int offset = 0; offset + BLOCK_WORDS <= case_length; offset++) begin
        same = 1;
        for (int t = 0; t < word_count; t++)
          if (block[lane][t] !== expect_memory[base + offset + t][7:0]) begin
            same = 0;
            break;
          end
        // candidate phases that have converged to one stream count once
        if (same && offset != found_offset) begin
          hits++;
          found_offset = offset;
          found_candidate = c;
        end
      end
    end
    if (report && verbose && hits == 0)
      for (int t = 0; t < 48; t++)
        $display("block lane %0d word %0d %h", lane, t, block[lane][t]);
    if (report) begin
      if (hits != 1) begin
        fail($sformatf("block of lane %0d hits the model stream at %0d places", lane, hits));
        lane_candidate[lane] = -1;
      end else begin
        lane_candidate[lane] = found_candidate;
      end
    end
    return (hits == 1) ? found_offset : -1;
  endfunction

  // reads every block and checks the data lanes against the model; idle
  // lanes must hold zeros
  int capture_position [LANES];

  task automatic check_blocks(logic [7:0] data_lanes, logic [7:0] idle_lanes);
    int offset [LANES];
    int lag [LANES];
    int lag_min;
    int lag_max;
    lag_min = 1 << 30;
    lag_max = -(1 << 30);
    for (int i = 0; i < lane_count; i++)
      read_block(i);
    for (int i = 0; i < lane_count; i++) begin
      if (data_lanes[i]) begin
        offset[i] = match_block(i, 1);
        if (offset[i] >= 0) begin
          lag[i] = capture_position[i] - offset[i];
          if (lag[i] < lag_min)
            lag_min = lag[i];
          if (lag[i] > lag_max)
            lag_max = lag[i];
        end
      end
      if (idle_lanes[i])
        for (int t = 0; t < word_count; t++)
          if (block[i][t] !== 8'h0) begin
            fail($sformatf("block of idle lane %0d holds %h at %0d", i, block[i][t], t));
            break;
          end
    end
    // every lane starts its block in the same core cycle
    if (lag_max - lag_min > 3)
      fail($sformatf("capture start spread over %0d lane cycles", lag_max - lag_min));
    $display("capture at position lag %0d to %0d", lag_min, lag_max);
  endtask

  // resets
  task automatic core_reset(real length_ns, bit null_first);
    #(0.31 + ($urandom % 500) / 1000.0);
    core_rst_n = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    s_valid = 0;
    #(length_ns);
    core_rst_n = 1;
    core_high_edges = 0;
    core_low_edges = 0;
    @(posedge core_clk);
    rx_lengths.delete();
    rx_beats.delete();
    rx_first_valid.delete();
    block_valid = 0;
    capture_accepted = -100000;
    clear_expected();
    expect_invalid = 0;
    invalid_known = '1;
    for (int i = 0; i < lane_count; i++) begin
      core_config[i] = CFG_RESET;
      lane_threshold[i] = CFG_RESET[7:0];
      expect_overflow[i] = 0;
      expect_underflow[i] = 0;
      recorded_low[i] = 0;
      recorded_high[i] = 0;
    end
    if (null_first)
      null_after_reset();
  endtask

  // the null packet is offered from the rise and must go in by the seventh edge
  task automatic null_after_reset();
    bit taken;
    offer(NULL_PACKET, 1, 12, taken);
    if (!taken || accept_edge > 7)
      fail($sformatf("first command after core reset not accepted by the seventh edge (edge %0d)",
                     accept_edge));
  endtask

  // acq reset, with every control bit high around the release so that a
  // partly cleared beat shows
  int acq_reset_serial = 0;
  int acq_reset_done = 0;
  real acq_reset_length;

  initial begin : acq_reset_process
    forever begin
      wait (acq_reset_serial != acq_reset_done);
      @(posedge acq_clk);
      #(0.3 * period_ns);
      acq_rst_n = 0;
      acq_low_edges = 0;
      acq_high_edges = 0;
      #(acq_reset_length - 4.0);
      acq_ctrl_ones = 1;
      #(4.0);
      acq_rst_n = 1;
      acq_high_edges = 0;
      acq_low_edges = 0;
      repeat (12) @(posedge acq_clk);
      acq_ctrl_ones = 0;
      acq_reset_done = acq_reset_serial;
    end
  end

  // lane reset with a flood of crossings that must be ignored, then one
  // valid cycle of four kept crossings as soon as the lane is out of reset
  int lane_reset_serial [LANES] = '{default: 0};
  int lane_reset_done [LANES] = '{default: 0};
  real lane_reset_length [LANES];
  bit lane_reset_access [LANES];
  int lane_reset_delay [LANES];
  int lane_stop_position [LANES];
  bit lane_reset_pattern [LANES] = '{default: 0};

  for (genvar i = 0; i < LANES; i++) begin : lane_reset_process
    initial begin
      forever begin
        wait (lane_reset_serial[i] != lane_reset_done[i]);
        repeat (lane_reset_delay[i]) @(posedge core_clk);
        @(posedge lane_clk[i]);
        #(0.4 * period_ns);
        lane_rst_n[i] = 0;
        lane_stop_position[i] = lane_position[i];
        lane_low_edges[i] = 0;
        lane_high_edges[i] = 0;
        while (lane_low_edges[i] < 6)
          @(posedge lane_clk[i]);
        if (!lane_reset_pattern[i])
          lane_mode[i] = LANE_FLOOD;
        lane_counting[i] = 0;
        #(lane_reset_length[i] - 6.0 * period_ns);
        lane_rst_n[i] = 1;
        lane_high_edges[i] = 0;
        lane_low_edges[i] = 0;
        lane_edges[i] = 0;

        // the flood stops after the first edge, so that its last beat is
        // sampled by the second edge, while the lane is surely still in reset
        @(posedge lane_clk[i]);
        if (!lane_reset_pattern[i])
          lane_mode[i] = LANE_IDLE;
        lane_counting[i] = 1;
        while (lane_high_edges[i] < 6)
          @(posedge lane_clk[i]);
        if (lane_reset_access[i]) begin
          lane_burst[i] = {8{16'h10F0}};
          lane_burst_pending[i] = 1;
        end
        @(posedge lane_clk[i]);
        @(posedge lane_clk[i]);
        expect_overflow[i] = 0;
        expect_underflow[i] = 0;
        lane_reset_done[i] = lane_reset_serial[i];
      end
    end
  end

  task automatic start_lane_reset(int lane, real length_ns, bit first_access, int delay = 0);
    lane_reset_length[lane] = length_ns;
    lane_reset_access[lane] = first_access;
    lane_reset_delay[lane] = delay;
    lane_reset_serial[lane]++;
  endtask

  task automatic wait_lane_resets();
    for (int i = 0; i < lane_count; i++)
      while (lane_reset_done[i] != lane_reset_serial[i])
        @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic start_acq_reset(real length_ns);
    acq_reset_length = length_ns;
    acq_reset_serial++;
  endtask

  task automatic wait_acq_reset();
    while (acq_reset_done != acq_reset_serial)
      @(posedge core_clk);
  endtask

  // the null packet goes in during the core reset task, ahead of the waits
  // for the lane and acq resets, which end later than the seventh core edge
  task automatic all_resets(real length_ns, bit null_first);
    for (int i = 0; i < lane_count; i++)
      start_lane_reset(i, length_ns, 0);
    start_acq_reset(length_ns);
    core_reset(length_ns, null_first);
    wait_acq_reset();
    wait_lane_resets();
  endtask

  // command server: every long task has one call site here, so that the
  // simulator does not copy it into each test
  localparam int DO_SEND = 1;
  localparam int DO_OFFER = 2;
  localparam int DO_RECEIVE = 3;
  localparam int DO_READ_CONFIG = 4;
  localparam int DO_WRITE_CONFIG = 5;
  localparam int DO_READ_BLOCK = 6;
  localparam int DO_READ_COV = 7;
  localparam int DO_READ_PEAKS = 8;
  localparam int DO_SEARCH_START = 9;
  localparam int DO_SEARCH_FINISH = 10;
  localparam int DO_CAPTURE = 11;
  localparam int DO_STATUS = 12;
  localparam int DO_CHECK_BLOCKS = 13;
  localparam int DO_CORE_RESET = 14;
  localparam int DO_SILENCE = 15;
  localparam int DO_SETTLE = 16;
  localparam int DO_WAIT_POSITION = 17;
  localparam int DO_WAIT_LANE = 18;
  localparam int DO_LOAD_CASE = 19;
  localparam int DO_SUM_ROUTINE = 20;
  localparam int DO_ALL_RESETS = 21;
  localparam int DO_NULL = 22;
  localparam int DO_LIMIT_ROUTINE = 23;

  int request_serial = 0;
  int request_done = 0;
  int request_kind;
  longint request_a;
  longint request_b;
  longint request_c;
  real request_time;
  string request_text;
  longint result_value;
  bit result_flag;

  task automatic request(int kind, longint a = 0, longint b = 0, longint c = 0, real time_ns = 0.0,
                         string text = "");
    request_kind = kind;
    request_a = a;
    request_b = b;
    request_c = c;
    request_time = time_ns;
    request_text = text;
    request_serial++;
    wait (request_done == request_serial);
  endtask

  initial begin : command_server
    int cycles;
    bit taken;
    forever begin
      wait (request_serial != request_done);
      case (request_kind)
        DO_SEND: send(request_a, request_b[0]);
        DO_OFFER: begin
          offer(request_a, request_b[0], int'(request_c), taken);
          result_flag = taken;
        end
        DO_RECEIVE: receive(request_text, int'(request_a));
        DO_READ_CONFIG: read_config(int'(request_a));
        DO_WRITE_CONFIG: write_config(int'(request_a), request_b[55:0]);
        DO_READ_BLOCK: read_block(int'(request_a));
        DO_READ_COV: read_cov(int'(request_a));
        DO_READ_PEAKS: read_peaks();
        DO_SEARCH_START: search_start();
        DO_SEARCH_FINISH: begin
          search_finish(cycles);
          result_value = cycles;
        end
        DO_CAPTURE: begin
          capture();
          result_value = last_accept;
        end
        DO_STATUS: status(request_a[2:0], request_b[2:0], request_c[0]);
        DO_CHECK_BLOCKS: check_blocks(request_a[7:0], request_b[7:0]);
        DO_CORE_RESET: core_reset(request_time, request_a[0]);
        DO_SILENCE: expect_silence(int'(request_a), request_text);
        DO_SETTLE: repeat (int'(request_a)) @(posedge core_clk);
        DO_WAIT_POSITION: wait_position(int'(request_a), int'(request_b));
        DO_WAIT_LANE: wait_lane_cycles(int'(request_a), int'(request_b));
        DO_LOAD_CASE: load_case(request_text);
        DO_SUM_ROUTINE: check_sum_routine(int'(request_a));
        DO_ALL_RESETS: all_resets(request_time, request_a[0]);
        DO_NULL: null_after_reset();
        DO_LIMIT_ROUTINE: check_limit_routine(int'(request_a));
        default: fail("unknown request");
      endcase
      request_done = request_serial;
    end
  end

  task automatic settle(int cycles = 320);
    request(DO_SETTLE, cycles);
  endtask

  task automatic wait_all(int position, logic [7:0] lanes = 8'hFF);
    for (int i = 0; i < lane_count; i++)
      if (lanes[i])
        request(DO_WAIT_POSITION, i, position);
  endtask

  task automatic lane_wait(int lane, int cycles);
    request(DO_WAIT_LANE, lane, cycles);
  endtask

  // Busy bits and mask go through as int, because a 3-bit constant ended up
  // in the defaulted mask argument under Verilator 5.046 (stat(3'b001)
  // arrived as busy 0 and mask 1).
  task automatic stat(int busy, int busy_mask = 7);
    longint busy_bits;
    longint mask_bits;
    busy_bits = longint'(busy);
    mask_bits = longint'(busy_mask);
    request(DO_STATUS, busy_bits, mask_bits, 1);
  endtask

  task automatic do_capture(output longint accepted);
    request(DO_CAPTURE);
    accepted = result_value;
  endtask

  task automatic do_send(logic [63:0] beat, bit last = 1);
    request(DO_SEND, beat, last);
  endtask

  task automatic do_offer(logic [63:0] beat, bit last, int cycles, output bit taken);
    request(DO_OFFER, beat, last, cycles);
    taken = result_flag;
  endtask

  task automatic do_search(output int cycles);
    request(DO_SEARCH_START);
    request(DO_SEARCH_FINISH);
    cycles = int'(result_value);
  endtask

  task automatic write_all(logic [55:0] words [LANES]);
    for (int i = 0; i < lane_count; i++) begin
      request(DO_WRITE_CONFIG, i, words[i]);
      lane_threshold[i] = words[i][7:0];
    end
  endtask

  task automatic read_configs();
    for (int i = 0; i < lane_count; i++)
      request(DO_READ_CONFIG, i);
  endtask

  task automatic read_covs(logic [7:0] lanes = 8'hFF);
    for (int i = 0; i < lane_count; i++)
      if (lanes[i])
        request(DO_READ_COV, i);
  endtask

  task automatic set_recorded(int low, int high);
    for (int i = 0; i < lane_count; i++) begin
      recorded_low[i] = low;
      recorded_high[i] = high;
    end
  endtask

  task automatic set_edges(int mode);
    for (int i = 0; i < lane_count; i++)
      expect_edges_mode[i] = mode;
  endtask

  // start of every run: every reset at its minimum length from whatever
  // state the design powers up in
  task automatic start_run();
    s_valid = 0;
    s_data = '0;
    s_last = 0;
    ready_percent = 100;
    m_ready = 1;
    core_rst_n = 0;
    acq_rst_n = 0;
    lane_rst_n = '0;
    core_reset_acted = 0;
    acq_reset_acted = 0;
    acq_ctrl_ones = 0;
    #(16.0 * period_ns + 0.2);
    core_rst_n = 1;
    core_high_edges = 0;
    lane_rst_n = '1;
    for (int i = 0; i < lane_count; i++)
      lane_high_edges[i] = 0;
    for (int i = 0; i < lane_count; i++)
      core_config[i] = CFG_RESET;
    @(posedge core_clk);
    request(DO_NULL);
    acq_rst_n = 1;
    acq_high_edges = 0;
  endtask

  // tests

  task automatic test_workload();
    longint captured;
    int cycles;
    int length;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    request(DO_SUM_ROUTINE, 400);
    expect_lanes_default();
    for (int i = 0; i < lane_count; i++)
      level_low[i] = 0;
    stat(3'b000, 3'b110);
    read_configs();
    play_all(1);
    wait_all(360);
    expect_lanes_default();

    do_capture(captured);
    stat(3'b100);
    request(DO_READ_CONFIG, 0);
    do_send(command(OP_CLEAR));
    length = capture_length(captured, last_accept);
    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hFF, 8'h00);

    request(DO_SEARCH_START);
    settle(200);
    stat(3'b010);
    request(DO_SEARCH_FINISH);
    cycles = int'(result_value);
    if (cycles > SEARCH_LIMIT || cycles < PASSES * BLOCK_WORDS)
      fail($sformatf("search took %0d cycles, limit %0d", cycles, SEARCH_LIMIT));
    $display("FIGURE search_cycles %0d", cycles);

    read_covs();
    request(DO_READ_PEAKS);

    idle_all();
    lane_wait(0, 330);
    set_edges(EDGES_EXACT);
    stat(3'b000);
  endtask

  // one configuration per lane, the error words checked bit for bit
  task automatic test_cdr();
    longint captured;
    logic [55:0] words [LANES];
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "cdr");
    expect_lanes_default();
    words = case_config;
    write_all(words);
    read_configs();
    play_all(0);
    wait_all(700);
    do_capture(captured);
    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hFF, 8'h00);
    stat(3'b000);
    wait_all(1500);
    stat(3'b000);
    wait_all(case_length);
    lane_wait(0, 330);
    set_edges(EDGES_EXACT);
    stat(3'b000);
  endtask

  // programmed configuration survives a lane reset and is replaced by the
  // reset values after a core reset
  task automatic test_config_resets();
    longint captured;
    logic [55:0] programmed [LANES];

    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "config_a");
    expect_lanes_default();
    programmed = case_config;
    write_all(programmed);
    play_all(0);
    wait_all(320);
    do_capture(captured);
    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hFF, 8'h00);
    wait_all(case_length);

    // each lane reset alone, without the burst after it, because its crossings
    // would move P and F away from the reset state that the model starts from
    for (int i = 0; i < lane_count; i++) begin
      start_lane_reset(i, 16.0 + i, 0);
      wait_lane_resets();
      lane_wait(i, 40);
    end
    lane_wait(0, 64);
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "config_b");
    for (int i = 0; i < lane_count; i++)
      if (case_config[i] !== programmed[i])
        fail("case config_b does not carry the programmed configuration");
    for (int i = 0; i < 4; i++)
      play(i, 0, 0);
    wait_all(320, 8'h0F);
    do_capture(captured);
    request(DO_CHECK_BLOCKS, 8'h0F, 8'hF0);
    wait_all(case_length, 8'h0F);
    lane_wait(0, 64);
    read_configs();

    // core reset alone
    request(DO_CORE_RESET, 1, 0, 0, 16.0);
    read_configs();
    lane_wait(0, 96);
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "config_c");
    for (int i = 4; i < LANES; i++)
      play(i, 0, 0);
    wait_all(320, 8'hF0);
    do_capture(captured);
    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hF0, 8'h0F);
    wait_all(case_length, 8'hF0);
    lane_wait(0, 330);
    set_edges(EDGES_EXACT);
    stat(3'b000);
  endtask

  // each reset alone in mid-traffic, with an access right after it ends
  task automatic test_resets();
    longint captured;
    bit taken;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    expect_lanes_default();
    play_all(1);
    wait_all(200);
    ready_percent = 60;

    // core reset inside a block read-out
    do_capture(captured);
    do_send(command(OP_READ_BLOCK, 3));
    settle(60 + $urandom % 40);
    request(DO_CORE_RESET, 1, 0, 0, 16.0 + ($urandom % 8));
    request(DO_SILENCE, 200, 0, 0, 0.0, "after a core reset cut a block packet");
    set_recorded(0, 0);
    stat(3'b000, 3'b110);
    settle(400);
    stat(3'b000);

    // acq reset alone with commands running
    start_acq_reset(16.0 + ($urandom % 4));
    stat(3'b000);
    wait_acq_reset();

    // each lane reset alone
    for (int i = 0; i < lane_count; i++) begin
      start_lane_reset(i, 16.0 + ($urandom % 5), 1);
      wait_lane_resets();
      expect_edges_mode[i] = EDGES_EXACT;
      lane_wait(i, 80);
      stat(3'b000);
      expect_edges_mode[i] = EDGES_WINDOW;
      play(i, 64, 1);
    end

    // the first packet after a core reset is dropped
    ready_percent = 100;
    request(DO_CORE_RESET, 0, 0, 0, 16.0);
    do_offer(command(OP_STATUS), 1, 12, taken);
    if (!taken || accept_edge > 7)
      fail("first command after core reset not accepted by the seventh edge");
    request(DO_SILENCE, 100, 0, 0, 0.0, "for a STATUS that followed a core reset");
    stat(3'b000, 3'b110);
  endtask

  // minimum-length resets, together and alone, from a busy state, and lane
  // and core resets swept across a configuration transfer
  task automatic threshold_burst(int lane);
    lane_burst[lane] = {{6{8'hB0}}, 8'hB0, 8'hD0, 8'h90, 8'h70, 8'h90, 8'h50, 8'h50, 8'h20, 8'h20, 8'h20};
    lane_burst_pending[lane] = 1;
  endtask

  task automatic test_reset_min();
    longint captured;
    logic [55:0] words [LANES];
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    expect_lanes_default();
    play_all(1);
    wait_all(200);

    // together, in the middle of a capture with configuration in flight
    ready_percent = 40;
    do_capture(captured);
    for (int i = 0; i < lane_count; i++)
      words[i] = {24'h0, 16'h4000, 4'd5, 4'd11, 8'h60 + 8'(i)};
    write_all(words);
    do_send(command(OP_READ_CONFIG, 2));
    settle(3);
    request(DO_ALL_RESETS, 1, 0, 0, 16.0);
    idle_all();
    for (int i = 0; i < lane_count; i++)
      lane_edges[i] = 0;
    ready_percent = 100;
    settle(200);
    set_recorded(0, 0);
    set_edges(EDGES_EXACT);
    stat(3'b000, 3'b110);
    read_configs();

    // lane reset swept across the configuration transfer, one offset per lane
    for (int round = 0; round < 5; round++) begin
      words = '{default: {24'h0, 16'h4000, 4'd6, 4'd12, 8'hC0}};
      write_all(words);
      settle(64);
      for (int i = 0; i < lane_count; i++) begin
        request(DO_WRITE_CONFIG, i, {24'h0, 16'h4000, 4'd6, 4'd12, 8'h40});
        start_lane_reset(i, 16.0, 0, round * 8 + i);
      end
      wait_lane_resets();
      settle(100);
      for (int i = 0; i < lane_count; i++) begin
        lane_threshold[i] = 8'h40;
        threshold_burst(i);
      end
      settle(100);
      stat(3'b000);
    end

    // core reset swept across the configuration transfer
    for (int delay = 0; delay < 24; delay += 3) begin
      request(DO_WRITE_CONFIG, delay % LANES, {24'h0, 16'h4000, 4'd6, 4'd12, 8'hC0});
      settle(delay);
      request(DO_CORE_RESET, 1, 0, 0, 16.0);
      settle(100);
      for (int i = 0; i < lane_count; i++)
        threshold_burst(i);
      settle(100);
      stat(3'b000, 3'b110);
    end
    request(DO_READ_CONFIG, 0);

    // acq reset alone at its minimum
    start_acq_reset(16.0);
    wait_acq_reset();
    settle(20);
  endtask

  // elastic-buffer drift: inside the margin without a flag, past it with one
  task automatic test_drift(real inside_ns, real outside_ns);
    longint captured;
    int steps;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    expect_lanes_default();
    for (int i = 1; i <= 4; i++)
      lane_wander[i] = 0;
    play_all(1);
    wait_all(300);
    do_capture(captured);

    // lanes 1 and 3 fall behind, lanes 2 and 4 run ahead, each within 800
    // lane cycles. The step is rounded up and the cycle count set from it, so
    // that the drift stays at the named value (int' already rounds).
    steps = int'($ceil(inside_ns * 1000.0 / 800.0));
    lane_drift_ps[1] = steps;
    lane_drift_ps[2] = -steps;
    lane_drift_cycles[1] = int'(inside_ns * 1000.0 / steps);
    lane_drift_cycles[2] = lane_drift_cycles[1];
    steps = int'($ceil(outside_ns * 1000.0 / 800.0));
    lane_drift_ps[3] = steps;
    lane_drift_ps[4] = -steps;
    lane_drift_cycles[3] = int'(outside_ns * 1000.0 / steps);
    lane_drift_cycles[4] = lane_drift_cycles[3];
    $display("drift %0d ps for %0d cycles, %0d ps for %0d cycles", lane_drift_ps[1], lane_drift_cycles[1],
             lane_drift_ps[3], lane_drift_cycles[3]);
    request(DO_READ_CONFIG, 0);
    settle(1100);

    expect_invalid = 8'b0001_1000;
    set_recorded(1, 5);
    for (int i = 0; i < lane_count; i++) begin
      level_low[i] = 0;
      level_high[i] = 8;
    end
    for (int i = 3; i <= 4; i++)
      expect_flags_known[i] = 0;
    stat(3'b000);
    if (packet.size() == 9) begin
      if (packet[1 + 3][2:1] !== 2'b10)
        fail($sformatf("lane 3 fell %0.1f ns behind without an underflow", outside_ns));
      if (packet[1 + 4][2:1] !== 2'b01)
        fail($sformatf("lane 4 ran %0.1f ns ahead without an overflow", outside_ns));
    end
    request(DO_CHECK_BLOCKS, 8'b1110_0111, 8'h00);
  endtask

  // result back-pressure, command waiting rules, cut packets after a core
  // reset and configuration writes behind a pending transfer
  task automatic test_streams();
    longint captured;
    int length;
    bit taken;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    expect_lanes_default();
    ready_percent = 35;

    // extra beats of a command are ignored
    do_send(command(OP_CONFIG, 2, 56'h00_0000_4000_5B_77), 0);
    do_send(command(OP_CONFIG, 2, 56'h00_0000_4000_6C_90), 0);
    do_send(command(OP_STATUS), 1);
    core_config[2] = 56'h00_0000_4000_5B_77;
    request(DO_READ_CONFIG, 2);

    // commands that never wait for the engine during a capture, with lanes 2
    // and 5 idle because their configuration differs from the case
    play_all(1);
    lane_mode[2] = LANE_IDLE;
    lane_mode[5] = LANE_IDLE;
    wait_all(360);
    do_capture(captured);
    do_send(command(OP_NOP));
    if (last_accept - captured > 8)
      fail("NOP waited behind a capture");
    request(DO_WRITE_CONFIG, 5, {24'h0, 16'h4000, 4'd6, 4'd12, 8'hC0});
    request(DO_WRITE_CONFIG, 5, {24'h0, 16'h4000, 4'd6, 4'd12, 8'h80});
    request(DO_WRITE_CONFIG, 5, {24'h0, 16'h4000, 4'd6, 4'd12, 8'h40});
    if (last_accept - captured > 20)
      fail("CONFIG waited behind a capture");
    request(DO_READ_CONFIG, 5);
    if (last_accept - captured > 200)
      fail("READ_CONFIG waited behind a capture");
    stat(3'b100);
    do_send(command(OP_CLEAR));
    length = capture_length(captured, last_accept);

    // a result command waits while a packet is held on m_axis
    ready_percent = 0;
    do_send(command(OP_READ_CONFIG, 1));
    do_offer(command(OP_STATUS), 1, 100, taken);
    if (taken)
      fail("STATUS accepted while a result packet was held");
    ready_percent = 30;
    request(DO_RECEIVE, 2000, 0, 0, 0.0, "configuration");
    compare_beat("held configuration", 1, packet[1], {8'h0, core_config[1]});
    set_recorded(1, 5);
    stat(3'b000, 3'b110);

    // blocks under back-pressure
    request(DO_CHECK_BLOCKS, 8'b1101_1011, 8'b0010_0100);

    // the last of three back-to-back writes wins in the lane
    idle_all();
    lane_wait(5, 64);
    lane_threshold[5] = 8'h40;
    threshold_burst(5);
    lane_wait(5, 64);
    expect_edges_mode[5] = EDGES_EXACT;
    stat(3'b000);
    expect_edges_mode[5] = EDGES_WINDOW;

    // ignored opcodes and lanes
    for (int op = 10; op < 16; op++)
      do_send(command(4'(op), op, 56'hFF_FFFF_FFFF_FFFF));
    do_send(command(OP_CONFIG, 9, 56'h12_3456_789A_BCDE));
    request(DO_SILENCE, 50, 0, 0, 0.0, "for an ignored opcode");
    read_configs();

    // core reset in a command packet: the rest of it is dropped
    do_send(command(OP_STATUS), 0);
    request(DO_CORE_RESET, 0, 0, 0, 16.0);
    set_recorded(0, 0);
    do_send(command(OP_READ_CONFIG, 3), 0);
    do_send(command(OP_STATUS), 1);
    request(DO_SILENCE, 100, 0, 0, 0.0, "for a command packet cut by a core reset");
    request(DO_READ_CONFIG, 3);

    // core reset in a result packet
    for (int i = 0; i < lane_count; i++)
      play(i, 64, 1);
    settle(200);
    do_capture(captured);
    ready_percent = 50;
    do_send(command(OP_READ_BLOCK, 6));
    settle(40 + $urandom % 40);
    request(DO_CORE_RESET, 1, 0, 0, 16.0);
    request(DO_SILENCE, 300, 0, 0, 0.0, "after a core reset cut a result packet");
    ready_percent = 70;
    stat(3'b000, 3'b110);
    read_covs();
    request(DO_READ_PEAKS);

    // a search without a block ends at once
    do_search(length);
    if (length > 64)
      fail($sformatf("search without a block took %0d cycles", length));
  endtask

  // offset of a block in the model stream of its lane, found from its first
  // 64 words, or -1 unless exactly one offset below the limit matches
  function automatic int block_start(int lane, int limit);
    int hits;
    int start;
    bit good;
    hits = 0;
    start = -1;
    for (int offset = 0; offset + 64 <= limit; offset++) begin
      good = 1;
      for (int t = 0; t < 64; t++)
        if (block[lane][t] !== expect_memory[lane * EXPECT_MEMORY + offset + t][7:0]) begin
          good = 0;
          break;
        end
      if (good) begin
        hits++;
        start = offset;
      end
    end
    return (hits == 1) ? start : -1;
  endfunction

  // core cycles from a capture command to the first lane reset at its end
  localparam int END_RESET_DELAY = 1016;

  // a lane reset inside a capture: the capture keeps its length, the missing
  // words are zero and the lane is marked invalid. Lane resets across the end
  // of a capture mark only the lanes that lost a word of the block.
  task automatic test_capture_reset();
    longint captured;
    int clean_length;
    int length;
    int stop;
    int start;
    int cut [LANES];
    logic [7:0] model_word;
    bit covered;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    expect_lanes_default();

    // the clean capture is taken while the lanes are idle, so that the
    // checked capture below ends before the players loop
    do_capture(captured);
    do_send(command(OP_CLEAR));
    clean_length = capture_length(captured, last_accept);
    set_recorded(1, 5);
    stat(3'b001);
    play_all(1);
    wait_all(360);

    // lane 2 is reset in the middle of the capture
    do_capture(captured);
    start_lane_reset(2, 20.0, 0, 150);
    do_send(command(OP_CLEAR));
    length = int'(last_accept - captured);
    wait_lane_resets();
    if (length != clean_length)
      fail($sformatf("capture with a lane reset kept the engine %0d cycles, a clean one %0d", length,
                     clean_length));
    expect_invalid = 8'b0000_0100;
    stat(3'b001);
    for (int i = 0; i < lane_count; i++)
      request(DO_READ_BLOCK, i);

    // the first words follow the old stream and the rest are zero. Words from
    // the last 16 samples before the reset may be lost in the pipeline.
    stop = lane_stop_position[2];
    for (int i = 0; i < lane_count; i++)
      if (i != 2 && match_block(i, 1) < 0)
        fail($sformatf("lane %0d block broken by the reset of lane 2", i));
    start = block_start(2, stop - 16);
    if (start < 0)
      fail("start of the interrupted block has no single place in the model stream");
    for (int t = 0; t < BLOCK_WORDS && start >= 0; t++) begin
      if (start + t < stop + 8) begin
        if (block[2][t] !== expect_memory[2 * EXPECT_MEMORY + start + t][7:0]
            && (start + t < stop - 16 || block[2][t] !== 8'h0)) begin
          fail($sformatf("interrupted block differs at word %0d", t));
          break;
        end
      end else if (block[2][t] !== 8'h0) begin
        fail($sformatf("interrupted block word %0d is %h, not zero", t, block[2][t]));
        break;
      end
    end

    // fresh streams in every lane
    for (int i = 0; i < lane_count; i++)
      start_lane_reset(i, 16.0, 0);
    wait_lane_resets();
    play_all(0);
    wait_all(360);

    // lane i is reset i core cycles after lane 0, so that the resets reach the
    // read sides across the last word of the capture
    do_capture(captured);
    for (int i = 0; i < lane_count; i++)
      start_lane_reset(i, 16.0, 0, END_RESET_DELAY + i);
    for (int i = 0; i < lane_count; i++)
      request(DO_READ_BLOCK, i);
    wait_lane_resets();

    // A block follows the model up to its first lost word and is zero from
    // there. A block that equals the model to a nonzero last word had a word
    // in every cycle, and one that ends in zeros where the model has words
    // lost some. A flag that the block cannot decide is not judged.
    expect_invalid = '0;
    invalid_known = '0;
    for (int i = 0; i < lane_count; i++) begin
      cut[i] = -1;
      start = block_start(i, case_length - BLOCK_WORDS + 64);
      if (start < 0) begin
        fail($sformatf("block of lane %0d has no single place in the model stream", i));
        continue;
      end
      cut[i] = BLOCK_WORDS;
      for (int t = 0; t < BLOCK_WORDS; t++) begin
        model_word = expect_memory[i * EXPECT_MEMORY + start + t][7:0];
        if (cut[i] == BLOCK_WORDS && block[i][t] !== model_word)
          cut[i] = t;
        if (cut[i] < BLOCK_WORDS && block[i][t] !== 8'h0) begin
          fail($sformatf("lane %0d word %0d is %h after a lost word at %0d", i, t, block[i][t], cut[i]));
          break;
        end
      end
      if (cut[i] < BLOCK_WORDS) begin
        expect_invalid[i] = 1;
        invalid_known[i] = 1;
      end else if (expect_memory[i * EXPECT_MEMORY + start + BLOCK_WORDS - 1][7:0] !== 8'h0) begin
        invalid_known[i] = 1;
      end
    end
    $display("first lost word after a lane reset at the end of a capture: %0d %0d %0d %0d %0d %0d %0d %0d",
             cut[0], cut[1], cut[2], cut[3], cut[4], cut[5], cut[6], cut[7]);

    // the lane reset one cycle after a lane that lost the last word of the
    // block lost only the word that follows the block
    covered = 0;
    for (int i = 0; i + 1 < lane_count; i++)
      if (cut[i] == BLOCK_WORDS - 1 && cut[i + 1] == BLOCK_WORDS && invalid_known[i + 1])
        covered = 1;
    if (!covered)
      fail("no lane reset fell right after the last word of the capture");
    set_recorded(1, 5);
    stat(3'b000);
  endtask

  // accumulation over two searches, CLEAR, and a search after it
  task automatic test_sums();
    longint captured;
    int cycles;
    logic [55:0] words [LANES];
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "cdr");
    expect_lanes_default();
    words = case_config;
    write_all(words);
    play_all(0);
    wait_all(650);
    do_capture(captured);
    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hFF, 8'h00);
    do_search(cycles);
    ready_percent = 50;
    do_search(cycles);
    read_covs(8'b0100_0010);
    request(DO_READ_PEAKS);
    do_send(command(OP_CLEAR));
    clear_expected();
    stat(3'b001);
    read_covs(8'b0001_0000);
    request(DO_READ_PEAKS);
    ready_percent = 100;
    do_search(cycles);
    read_covs(8'b1000_0001);
    request(DO_READ_PEAKS);
  endtask

  // The cdr case is moved by four lanes so that every lane also runs a
  // ui_step other than 0x4000, since at 0x4000 a crossing placed four samples
  // off is a whole UI and leaves the error word unchanged.
  task automatic test_lanes();
    longint captured;
    int cycles;
    logic [55:0] words [LANES];
    logic signed [7:0] captured_block [LANES][BLOCK_WORDS];
    case_rotation = 4;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "cdr");
    expect_lanes_default();
    words = case_config;
    write_all(words);
    read_configs();
    play_all(1);
    wait_all(200);
    do_capture(captured);

    // status of every lane in traffic
    for (int n = 0; n < 12; n++) begin
      stat(3'b000, 3'b011);
      settle(9 + 5 * n);
    end

    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hFF, 8'h00);
    captured_block = block;
    do_search(cycles);
    read_covs();
    request(DO_READ_PEAKS);

    // blocks unchanged since their capture, with the lanes still running
    for (int i = 0; i < lane_count; i++) begin
      request(DO_READ_BLOCK, i);
      for (int t = 0; t < word_count; t++)
        if (block[i][t] !== captured_block[i][t]) begin
          fail($sformatf("block of lane %0d changed at word %0d after its capture", i, t));
          break;
        end
    end

    idle_all();
    lane_wait(0, 330);
    set_edges(EDGES_EXACT);
    stat(3'b000);
  endtask

  // One status sample holds lock and the edge count of the same lane edge.
  // The edge count follows L5 and the lock counter L7, so a sample whose
  // count ends with cycle n holds the lock of cycle n - 2.
  function automatic void check_lock_case();
    int edges;
    int found;
    int base;
    if (packet.size() != 9)
      return;
    for (int i = 0; i < lane_count; i++) begin
      edges = int'(packet[1 + i][47:32]);
      base = i * EXPECT_MEMORY;
      found = -1;
      for (int n = 0; n < case_length; n++)
        if (int'(expect_memory[base + n][27:12]) == edges) begin
          found = n;
          break;
        end
      if (found < 0)
        fail($sformatf("status lane %0d: edge count %0d is not in the lock case", i, edges));
      else if (found >= 16 && packet[1 + i][0] !== expect_memory[base + found - 2][8])
        fail($sformatf("status lane %0d: lock %b with edge count %0d, the model has %b", i, packet[1 + i][0],
                       edges, expect_memory[base + found - 2][8]));
    end
  endfunction

  // Two crossings of zero phase error in every cycle since the lane left
  // reset. The lock counter leaves reset with the sample register and takes
  // its 256th error word when 251 cycles have reached the edge count. Seven
  // cycles more are allowed, for the cycles that the reset flushed from the
  // pipeline, which the interface does not say whether to count.
  localparam int LOCK_EDGES_FIRST = 2 * 251;
  localparam int LOCK_EDGES_LAST = 2 * 258;

  function automatic void check_lock_reset();
    int edges;
    if (packet.size() != 9)
      return;
    for (int i = 0; i < lane_count; i++) begin
      edges = int'(packet[1 + i][47:32]);
      if (packet[1 + i][0] === 1'b1 && edges < LOCK_EDGES_FIRST)
        fail($sformatf("status lane %0d: lock after a lane reset with edge count %0d", i, edges));
      if (packet[1 + i][0] === 1'b0 && edges >= LOCK_EDGES_LAST)
        fail($sformatf("status lane %0d: no lock after a lane reset with edge count %0d", i, edges));
    end
  endfunction

  // lock against the edge count in one status sample, and a configuration
  // write behind a transfer in flight
  task automatic test_lock();
    logic [55:0] first_word;
    int edges_before [LANES];
    int gained;
    int polls;

    // lock falls at every kick of the lock case and rises 256 cycles later
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "lock");
    expect_lanes_default();
    play_all(0);
    wait_all(80);
    polls = 0;
    while (lane_mode[lane_count - 1] == LANE_PLAY && lane_position[lane_count - 1] < case_length - 60) begin
      stat(3'b000, 3'b110);
      check_lock_case();
      polls++;
    end
    $display("lock case checked in %0d status packets", polls);

    // first lock after a lane reset, with the pattern running through it
    for (int i = 0; i < lane_count; i++) begin
      lane_pattern[i] = {{8{8'hC0}}, 8'h7F, 8'h40, 8'h40, 8'h40, 8'h80, 8'hC0, 8'hC0, 8'hC0};
      lane_mode[i] = LANE_PATTERN;
      lane_reset_pattern[i] = 1;
      expect_edges_mode[i] = EDGES_NONE;
    end
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < lane_count; i++)
        start_lane_reset(i, 16.0 + round, 0, (5 * i + 7 * round) % 32);
      wait_lane_resets();
      settle(170);
      for (int n = 0; n < 12; n++) begin
        stat(3'b000);
        check_lock_reset();
      end
    end
    for (int i = 0; i < lane_count; i++)
      lane_reset_pattern[i] = 0;

    // A write that meets a transfer in flight is held until it completes, so
    // the lane runs the first word for at least a round trip. The pattern
    // crosses 0x40 twice in every cycle and 0x80 never.
    idle_all();
    lane_wait(0, 40);
    stat(3'b000);
    for (int i = 0; i < lane_count; i++) begin
      edges_before[i] = (packet.size() == 9) ? int'(packet[1 + i][47:32]) : 0;
      lane_pattern[i] = {{8{8'h60}}, {8{8'h20}}};
      lane_mode[i] = LANE_PATTERN;
    end
    lane_wait(0, 16);
    first_word = CFG_RESET;
    first_word[7:0] = 8'h40;
    for (int i = 0; i < lane_count; i++) begin
      request(DO_WRITE_CONFIG, i, first_word);
      request(DO_WRITE_CONFIG, i, CFG_RESET);
    end
    settle(80);
    idle_all();
    lane_wait(0, 40);
    stat(3'b000);
    for (int i = 0; i < lane_count && packet.size() == 9; i++) begin
      gained = int'(packet[1 + i][47:32]) - edges_before[i];
      if (gained < 2 * 3 || gained > 2 * 24)
        fail($sformatf("lane %0d ran threshold 0x40 for %0d cycles between two writes", i, gained / 2));
    end
    read_configs();
  endtask

  // A search on banks 2 and 5 preloaded near the limits of their sums, a
  // second search that takes bank 5 past them, and CLEAR. The memories are
  // written by the wrapper tb/bank_limit_tb.sv, so this run needs it.
  task automatic preload_banks_now();
    int waited;
    waited = 0;
    preload_serial++;
    while (preload_done != preload_serial) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("no bank preload: test=bank_limit runs only under tb/bank_limit_tb.sv");
        finish_run();
      end
    end
  endtask

  task automatic test_bank_limit();
    longint captured;
    int cycles;
    request(DO_LOAD_CASE, 0, 0, 0, 0.0, "workload");
    request(DO_LIMIT_ROUTINE, 400);
    expect_lanes_default();
    play_all(1);
    wait_all(360);
    do_capture(captured);
    set_recorded(1, 5);
    request(DO_CHECK_BLOCKS, 8'hFF, 8'h00);

    set_limit_preload();
    preload_banks_now();
    do_search(cycles);
    if (expect_bank_overflow !== 8'b0000_0100)
      fail($sformatf("the preload set bank flags %b, planned 00000100", expect_bank_overflow));
    read_covs(LIMIT_BANKS);
    request(DO_READ_PEAKS);
    stat(3'b000, 3'b110);

    do_search(cycles);
    if (expect_bank_overflow !== LIMIT_BANKS)
      fail($sformatf("the second search set bank flags %b, planned %b", expect_bank_overflow, LIMIT_BANKS));
    read_covs(LIMIT_BANKS);
    request(DO_READ_PEAKS);

    do_send(command(OP_CLEAR));
    clear_expected();
    stat(3'b001);
    read_covs(8'b0010_0000);
    stat(3'b000, 3'b110);
  endtask

  // test_mode with scan_en low: every domain runs on scan_clk and each
  // register takes its functional input, so the pass-through bus moves on
  // scan_clk. The mode changes with every reset asserted.
  task automatic test_scan_capture();
    core_rst_n = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    acq_rst_n = 0;
    acq_low_edges = 0;
    acq_high_edges = 0;
    lane_rst_n = '0;
    #(20.0 * period_ns);
    @(negedge acq_clk);
    #(0.1 * period_ns);
    test_mode = 1;
    scan_running = 1;
    repeat (20) @(posedge scan_clk);

    // the acq domain leaves reset on scan_clk, carries traffic and is reset again
    #(0.3 * SCAN_PERIOD_NS);
    acq_rst_n = 1;
    acq_high_edges = 0;
    acq_low_edges = 0;
    repeat (40) @(posedge scan_clk);
    #(0.3 * SCAN_PERIOD_NS);
    acq_rst_n = 0;
    acq_low_edges = 0;
    acq_high_edges = 0;
    repeat (20) @(posedge scan_clk);
    scan_running = 0;
    #(SCAN_PERIOD_NS);

    // back to func, and a fresh start
    @(negedge acq_clk);
    #(0.1 * period_ns);
    test_mode = 0;
    start_run();
    lane_wait(0, 330);
    expect_lanes_default();
    for (int i = 0; i < lane_count; i++)
      level_low[i] = 0;
    set_edges(EDGES_EXACT);
    stat(3'b000, 3'b110);
    read_configs();
  endtask

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 400000;
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    lane_count = LANES;
    lag_count = MAX_LAG;
    word_count = BLOCK_WORDS;
    history_count = HISTORY;
    errors = 0;
    case_rotation = 0;
    core_cycle = 0;
    acq_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    acq_low_edges = 0;
    acq_high_edges = 0;
    core_judge = 0;
    acq_judge = 0;
    held_pending = 0;
    partial_seen_valid = 0;
    block_valid = 0;
    expect_invalid = 0;
    invalid_known = '1;
    clear_expected();
    acq_in_data = '0;
    acq_in_ctrl = '0;
    for (int k = 0; k < 8; k++)
      acq_history[k] = '0;
    for (int i = 0; i < lane_count; i++) begin
      lane_wander[i] = 1;
      lane_drift_ps[i] = 0;
      lane_drift_cycles[i] = 0;
      lane_mode[i] = LANE_IDLE;
      lane_position[i] = 0;
      lane_burst_pending[i] = 0;
      lane_cycle[i] = 0;
      lane_quiet_since[i] = 0;
      lane_edges[i] = 0;
      lane_counting[i] = 1;
      lane_threshold[i] = CFG_RESET[7:0];
      lane_last_valid[i] = 0;
      lane_last_sample[i] = 0;
      lane_low_edges[i] = 0;
      lane_high_edges[i] = 0;
      lane_candidate[i] = 0;
      lane_data[i] = '0;
      lane_valid[i] = 0;
      for (int h = 0; h < history_count; h++) begin
        position_history[i][h] = -1;
        edge_history[i][h] = 0;
      end
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    start_run();
    settle(40);

    case (test_name)
      "workload": test_workload();
      "cdr": test_cdr();
      "config_resets": test_config_resets();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "drift": test_drift(0.8, 5.0);
      "drift_review": test_drift(3.0, 5.0);
      "streams": test_streams();
      "capture_reset": test_capture_reset();
      "sums": test_sums();
      "lanes": test_lanes();
      "lock": test_lock();
      "scan_capture": test_scan_capture();
      "bank_limit": test_bank_limit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle(20);
    if (rx_lengths.size() != 0)
      fail($sformatf("%0d result packets left unread", rx_lengths.size()));
    finish_run();
  end

endmodule
