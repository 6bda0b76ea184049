module lag_shifter
  import saloum_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // search schedule
  input  logic                         read_enable,
  input  logic                         read_lagged,
  input  logic [6:0]                   read_address,
  input  logic                         shift_lagged,
  input  logic                         shift_own,
  input  logic                         step_valid,
  input  logic [2:0]                   own_offset,
  input  logic [2:0]                   lag_offset,
  input  logic [LAGS_PER_PASS-1:0]     lag_mask,

  // block read-out
  input  logic                         block_read,
  input  logic [6:0]                   block_index,

  // block buffer read port
  output logic                         sram_read,
  output logic [6:0]                   sram_addr,
  input  logic [63:0]                  sram_rd,

  // to the broadcast
  output logic [7:0]                   own_byte,
  output logic [8*LAGS_PER_PASS-1:0]   lag_bytes,
  output logic [63:0]                  block_data
);

  logic                     lagged_pending;
  logic                     own_pending;
  logic                     lagged_return;
  logic                     own_return;
  logic                     shift_lagged_q;
  logic                     shift_own_q;
  logic                     step_q;
  logic [2:0]               own_offset_q;
  logic [2:0]               lag_offset_q;
  logic [LAGS_PER_PASS-1:0] lag_mask_q;

  logic        prefetch_clk;
  logic        next_own_clk;
  logic        own_clk;
  logic        window_clk;
  logic        output_clk;
  logic [63:0] prefetch;
  logic [63:0] next_own;
  logic [63:0] own_word;
  logic [63:0] window_low;
  logic [63:0] window_high;
  logic [127:0] window;

  // local copy of the schedule, next to the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      lagged_pending <= 1'b0;
      own_pending <= 1'b0;
      lagged_return <= 1'b0;
      own_return <= 1'b0;
      shift_lagged_q <= 1'b0;
      shift_own_q <= 1'b0;
      step_q <= 1'b0;
    end else begin
      sram_read <= read_enable | block_read;
      lagged_pending <= read_enable & read_lagged;
      own_pending <= (read_enable & !read_lagged) | block_read;
      lagged_return <= lagged_pending;
      own_return <= own_pending;
      shift_lagged_q <= shift_lagged;
      shift_own_q <= shift_own;
      step_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= block_read ? block_index : read_address;
    own_offset_q <= own_offset;
    lag_offset_q <= lag_offset;
    lag_mask_q <= lag_mask;
  end

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (lagged_return),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  clock_gate u_next_own_gate (
    .clk         (clk),
    .enable      (own_return),
    .test_enable (scan_en),
    .gated_clk   (next_own_clk)
  );

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (shift_own_q),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift_lagged_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (step_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // read data straight into registers
  always_ff @(posedge prefetch_clk) begin
    prefetch <= sram_rd;
  end

  always_ff @(posedge next_own_clk) begin
    next_own <= sram_rd;
  end

  assign block_data = next_own;

  // word boundaries
  always_ff @(posedge own_clk) begin
    own_word <= next_own;
  end

  always_ff @(posedge window_clk) begin
    window_low <= window_high;
    window_high <= prefetch;
  end

  // byte select
  assign window = {window_high, window_low};

  always_ff @(posedge output_clk) begin
    own_byte <= own_word[8*own_offset_q +: 8];
    for (int m = 0; m < LAGS_PER_PASS; m++) begin
      lag_bytes[8*m +: 8] <= window[8*(int'(lag_offset_q) + m) +: 8] & {8{lag_mask_q[m]}};
    end
  end

endmodule
