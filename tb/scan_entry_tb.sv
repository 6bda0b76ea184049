`timescale 1ns/1ps

module scan_entry_tb;

  localparam int CHAINS = 8;
  localparam int MACS = 16;
  localparam int MAX_LENGTH = 600;
  localparam int PATTERN_LENGTH = 256;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_NS = 20.0;

  int errors = 0;
  int chain_length [CHAINS];
  int longest;
  int seed = 7;

  // clocks
  logic lane_clk = 0;
  logic core_clk = 0;
  logic acq_clk = 0;
  logic scan_clk = 0;
  bit scan_running = 0;

  initial begin
    #0.13;
    forever #0.5 lane_clk = ~lane_clk;
  end

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.23;
    forever #0.4 acq_clk = ~acq_clk;
  end

  always begin
    wait (scan_running);
    #(0.5 * SCAN_PERIOD_NS) scan_clk = 1;
    #(0.5 * SCAN_PERIOD_NS) scan_clk = 0;
  end

  // ports
  logic lane_rst_n = 0;
  logic core_rst_n = 0;
  logic acq_rst_n = 0;
  logic [127:0] lane_data = '0;
  logic lane_valid = 0;
  logic [65:0] acq_in = '0;
  wire [65:0] acq_out;
  wire [7:0] err_data;
  wire err_valid;
  wire [3:0] eb_level;
  logic [127:0] lag_data = '0;
  logic [7:0] own_data = '0;
  logic lag_valid = 0;
  logic mac_clear = 0;
  logic mac_dump = 0;
  wire [31:0] dump_data;
  wire dump_valid;
  logic [55:0] cfg_data = '0;
  logic cfg_write = 0;
  wire stat_lock;
  wire stat_overflow;
  wire stat_underflow;
  wire [15:0] stat_edges;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  saloum_lane dut (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .acq_clk(acq_clk),
    .acq_rst_n(acq_rst_n),
    .acq_in(acq_in),
    .acq_out(acq_out),
    .err_data(err_data),
    .err_valid(err_valid),
    .eb_level(eb_level),
    .lag_data(lag_data),
    .own_data(own_data),
    .lag_valid(lag_valid),
    .mac_clear(mac_clear),
    .mac_dump(mac_dump),
    .dump_data(dump_data),
    .dump_valid(dump_valid),
    .cfg_data(cfg_data),
    .cfg_write(cfg_write),
    .stat_lock(stat_lock),
    .stat_overflow(stat_overflow),
    .stat_underflow(stat_underflow),
    .stat_edges(stat_edges),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(string message);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  // the core and acq resets reach the partition already synchronized, so
  // they change away from their own clock edges
  task automatic assert_resets();
    @(negedge core_clk);
    core_rst_n = 0;
    @(negedge acq_clk);
    acq_rst_n = 0;
    #0.2 lane_rst_n = 0;
    #(RESET_NS);
  endtask

  task automatic release_resets();
    #0.2 lane_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge acq_clk);
    acq_rst_n = 1;
  endtask

  // pass-through stage, every bit one acq_clk later once out of reset
  task automatic check_acq(string phase);
    logic [65:0] presented;
    repeat (4) @(posedge acq_clk);
    repeat (40) begin
      @(negedge acq_clk);
      presented = {$urandom(seed), $urandom(seed), $urandom(seed)};
      acq_in = presented;
      @(posedge acq_clk);
      #0.05;
      if (acq_out !== presented)
        fail($sformatf("%s: acq_out %h, expected %h", phase, acq_out, presented));
    end
  endtask

  // lag products of random operands, then a dump of every accumulator
  task automatic check_products(string phase);
    longint expected [MACS];
    logic signed [7:0] own;
    logic signed [7:0] lagged;
    int words;
    int waited;
    for (int q = 0; q < MACS; q++)
      expected[q] = 0;
    repeat (8) @(posedge core_clk);
    repeat (37) begin
      @(negedge core_clk);
      own_data = $urandom(seed);
      lag_data = {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
      lag_valid = 1;
      own = own_data;
      for (int q = 0; q < MACS; q++) begin
        lagged = lag_data[8*q +: 8];
        expected[q] = expected[q] + longint'(own) * longint'(lagged);
      end
    end
    @(negedge core_clk);
    lag_valid = 0;
    repeat (8) @(negedge core_clk);
    mac_dump = 1;
    @(negedge core_clk);
    mac_dump = 0;
    words = 0;
    waited = 0;
    while (words < MACS && waited < 200) begin
      @(posedge core_clk);
      #0.05;
      waited++;
      if (dump_valid === 1'b1) begin
        if (dump_data !== 32'(expected[words]))
          fail($sformatf("%s: dump word %0d is %h, expected %h", phase, words, dump_data, 32'(expected[words])));
        words++;
      end else if (dump_valid !== 1'b0) begin
        fail($sformatf("%s: dump_valid unknown", phase));
        return;
      end
    end
    if (words != MACS)
      fail($sformatf("%s: %0d of %0d dump words", phase, words, MACS));
  endtask

  // two crossings of zero phase error in every lane cycle, so the edge count
  // climbs by two a cycle, the loop locks and every error word is 0
  task automatic check_lane(string phase);
    int cycles;
    int edges;
    cycles = 0;
    @(negedge lane_clk);
    lane_data = {{8{8'hC0}}, 8'h7F, 8'h40, 8'h40, 8'h40, 8'h80, 8'hC0, 8'hC0, 8'hC0};
    lane_valid = 1;
    repeat (360) begin
      @(posedge core_clk);
      #0.05;
      cycles++;
      if (cycles > 40) begin
        if (err_valid !== 1'b1 || err_data !== 8'h00)
          fail($sformatf("%s: error word %h valid %b in cycle %0d", phase, err_data, err_valid, cycles));
        if (eb_level === 4'bx || eb_level < 1 || eb_level > 6)
          fail($sformatf("%s: buffer level %0d", phase, eb_level));
      end
    end
    edges = stat_edges;
    if (edges % 2 != 0 || edges < 2 * (cycles - 40) || edges > 2 * cycles)
      fail($sformatf("%s: edge count %0d after %0d cycles of two crossings", phase, edges, cycles));
    if (stat_lock !== 1'b1 || stat_overflow !== 1'b0 || stat_underflow !== 1'b0)
      fail($sformatf("%s: lock %b overflow %b underflow %b", phase, stat_lock, stat_overflow, stat_underflow));
    @(negedge lane_clk);
    lane_valid = 0;
  endtask

  task automatic check_func(string phase);
    fork
      check_acq(phase);
      check_products(phase);
      check_lane(phase);
    join
    $display("%s: func checks done, %0d failures so far", phase, errors);
  endtask

  // a flush of zeros gives each chain's inversion, and a pseudo-random
  // pattern must then come out exactly the reported length later
  task automatic check_chains();
    logic [CHAINS-1:0] history [MAX_LENGTH + PATTERN_LENGTH];
    logic [CHAINS-1:0] inverting;
    int mismatches [CHAINS];
    int cycle_count;
    scan_in = '0;
    repeat (longest + 8) begin
      @(negedge scan_clk);
    end
    inverting = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      if (inverting[chain] !== 1'b0 && inverting[chain] !== 1'b1)
        fail($sformatf("chain %0d unknown after a flush of %0d cycles", chain, longest + 8));
    end
    cycle_count = longest + PATTERN_LENGTH;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      history[cycle] = $urandom(seed);
      scan_in = history[cycle];
      @(posedge scan_clk);
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle + 1 >= chain_length[chain])
          if (scan_out[chain] !== (history[cycle + 1 - chain_length[chain]][chain] ^ inverting[chain]))
            mismatches[chain]++;
      @(negedge scan_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverting %b mismatches %0d", chain, chain_length[chain], inverting[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0)
        fail($sformatf("chain %0d: %0d bits wrong at scan_out", chain, mismatches[chain]));
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1 || length > MAX_LENGTH) begin
        $display("ERROR no usable length for chain %0d", chain);
        $finish;
      end
      chain_length[chain] = length;
      longest = length > longest ? length : longest;
    end

    // func from power-up
    #(RESET_NS);
    release_resets();
    check_func("func");

    // into shift with every reset asserted
    assert_resets();
    test_mode = 1;
    scan_en = 1;
    scan_running = 1;
    check_chains();
    scan_running = 0;
    #(SCAN_PERIOD_NS);

    // back to func under reset
    scan_en = 0;
    test_mode = 0;
    #(RESET_NS);
    release_resets();
    check_func("func after shift");

    if (errors == 0)
      $display("SCAN ENTRY PASS");
    else
      $display("SCAN ENTRY FAIL with %0d failures", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("SCAN ENTRY FAIL watchdog");
    $finish;
  end

endmodule
