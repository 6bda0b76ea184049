module cov_bank
  import saloum_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // partition dump
  input  logic [ACC_WIDTH-1:0]   dump_data,
  input  logic                   dump_valid,

  // engine
  input  logic                   search_begin,
  input  logic                   clear_enable,
  input  logic [7:0]             clear_address,
  input  logic                   read_request,
  input  logic [7:0]             read_index,

  // covariance bank port
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [7:0]             sram_addr,
  output logic [63:0]            sram_wd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            sram_rd,
  /* verilator lint_on UNUSEDSIGNAL */

  // written sums, for the peaks
  output logic                   update_strobe,
  output logic                   update_write,
  output logic                   update_last,
  output logic [7:0]             update_address,
  output logic [SUM_WIDTH-1:0]   update_sum,

  // read-out and flag
  output logic [SUM_WIDTH-1:0]   read_data,
  output logic                   overflow
);

  localparam int LAG_BITS = $clog2(MAX_LAG);
  localparam int MAC_BITS = $clog2(LAGS_PER_PASS + 1);
  localparam logic signed [SUM_WIDTH:0] SUM_MAX = {2'b00, {(SUM_WIDTH-1){1'b1}}};
  localparam logic signed [SUM_WIDTH:0] SUM_MIN = {2'b11, {(SUM_WIDTH-1){1'b0}}};

  logic                 dump_clk;
  logic                 addend_clk;
  logic                 total_clk;
  logic                 sum_clk;
  logic [ACC_WIDTH-1:0] dump_data_q;
  logic [ACC_WIDTH-1:0] addend;
  logic [SUM_WIDTH-1:0] total;
  logic [SUM_WIDTH-1:0] sum_q;

  // dump word sequence, q = pair * LAGS_PER_PASS + mac
  logic                dump_valid_q;
  logic [2:0]          pair;
  logic [MAC_BITS-1:0] mac;
  logic [LAG_BITS:0]   lag_base;
  logic [LAG_BITS:0]   lag;
  logic                mac_last;

  // pipeline, one entry per dumped word
  logic [3:0]          stage_valid;
  logic [3:0]          stage_write;
  logic [3:0]          stage_last;
  logic [3:0][7:0]     stage_address;
  logic                out_pending;
  logic                out_return;

  logic signed [SUM_WIDTH:0] sum_wide;
  logic [SUM_WIDTH-1:0]      sum_next;

  // receive
  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_valid),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_data_q <= dump_data;
  end

  assign lag = lag_base + (LAG_BITS+1)'(mac);
  assign mac_last = mac == MAC_BITS'(LAGS_PER_PASS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      pair <= '0;
      mac <= '0;
      lag_base <= '0;
    end else begin
      dump_valid_q <= dump_valid;
      if (search_begin) begin
        pair <= '0;
        mac <= '0;
        lag_base <= '0;
      end else if (dump_valid_q) begin
        if (mac_last) begin
          mac <= '0;
          pair <= pair + 1'b1;
          if (pair == 3'd7) begin
            lag_base <= lag_base + (LAG_BITS+1)'(LAGS_PER_PASS);
          end
        end else begin
          mac <= mac + 1'b1;
        end
      end
    end
  end

  // read in stage 0, register in stage 2, add in stage 3, write in stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_write <= '0;
      stage_last <= '0;
      out_pending <= 1'b0;
      out_return <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], dump_valid_q};
      stage_write <= {stage_write[2:0], dump_valid_q & !lag[LAG_BITS]};
      stage_last <= {stage_last[2:0], dump_valid_q & mac_last};
      out_pending <= read_request;
      out_return <= out_pending;
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[2:0], pair, lag[LAG_BITS-1:0]};
  end

  // single port, reads and writes of a dump fall in alternate cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= stage_write[2] | (dump_valid_q & !lag[LAG_BITS]) | clear_enable | read_request;
      sram_we <= stage_write[2] | clear_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write[2]) begin
      sram_addr <= stage_address[2];
    end else if (clear_enable) begin
      sram_addr <= clear_address;
    end else if (read_request) begin
      sram_addr <= read_index;
    end else begin
      sram_addr <= {pair, lag[LAG_BITS-1:0]};
    end
  end

  assign sram_wd = {{(64-SUM_WIDTH){sum_q[SUM_WIDTH-1]}}, sum_q};

  clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (addend_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[1] | out_return),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_write[2] | clear_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend <= dump_data_q;
  end

  always_ff @(posedge total_clk) begin
    total <= sram_rd[SUM_WIDTH-1:0];
  end

  // saturating add, and zeros for a clear
  assign sum_wide = $signed({total[SUM_WIDTH-1], total}) + $signed({{(SUM_WIDTH+1-ACC_WIDTH){addend[ACC_WIDTH-1]}}, addend});

  always_comb begin
    if (clear_enable) begin
      sum_next = '0;
    end else if (sum_wide > SUM_MAX) begin
      sum_next = SUM_MAX[SUM_WIDTH-1:0];
    end else if (sum_wide < SUM_MIN) begin
      sum_next = SUM_MIN[SUM_WIDTH-1:0];
    end else begin
      sum_next = sum_wide[SUM_WIDTH-1:0];
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_q <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (clear_enable) begin
      overflow <= 1'b0;
    end else if (stage_write[2] && sum_wide[SUM_WIDTH] != sum_wide[SUM_WIDTH-1]) begin
      overflow <= 1'b1;
    end
  end

  // outputs
  assign update_strobe = stage_valid[3];
  assign update_write = stage_write[3];
  assign update_last = stage_last[3];
  assign update_address = stage_address[3];
  assign update_sum = sum_q;
  assign read_data = total;

endmodule
