module err_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // partition
  input  logic [7:0]  err_data,
  input  logic        err_valid,
  input  logic [3:0]  eb_level,
  input  logic        stat_overflow,
  input  logic        stat_underflow,

  // capture control
  input  logic        capture_gate,
  input  logic        capture_step,
  input  logic        capture_first,
  input  logic        capture_word_end,
  input  logic [6:0]  capture_address,
  input  logic        capture_end,

  // block buffer write port
  output logic        sram_write,
  output logic [6:0]  sram_addr,
  output logic [63:0] sram_wd,

  // block status
  output logic        lane_invalid,
  output logic [3:0]  level_recorded
);

  logic       receive_clk;
  logic       word_clk;
  logic [7:0] err_data_q;
  logic       err_valid_q;
  logic [3:0] eb_level_q;
  logic [7:0] err_byte;
  logic [55:0] packed_bytes;
  logic       missing;

  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (capture_gate),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture_word_end),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // receive and pack
  always_ff @(posedge receive_clk) begin
    err_data_q <= err_data;
    err_valid_q <= err_valid;
    eb_level_q <= eb_level;
    packed_bytes <= {err_byte, packed_bytes[55:8]};
  end

  assign err_byte = err_valid_q ? err_data_q : 8'h00;

  always_ff @(posedge word_clk) begin
    sram_wd <= {err_byte, packed_bytes};
    sram_addr <= capture_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= capture_word_end;
    end
  end

  // invalid flag and recorded level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing <= 1'b0;
      lane_invalid <= 1'b0;
      level_recorded <= 4'd0;
    end else begin
      if (capture_first) begin
        missing <= !err_valid_q;
        level_recorded <= eb_level_q;
      end else if (capture_step && !err_valid_q) begin
        missing <= 1'b1;
      end
      if (capture_end) begin
        lane_invalid <= missing | stat_overflow | stat_underflow;
      end
    end
  end

endmodule
