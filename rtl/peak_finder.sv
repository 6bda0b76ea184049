module peak_finder
  import saloum_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // sums as the banks write them
  input  logic [LANES-1:0]                    update_strobe,
  input  logic [LANES-1:0]                    update_write,
  input  logic [LANES-1:0]                    update_last,
  input  logic [LANES-1:0][7:0]               update_address,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]     update_sum,

  // read-out, pairs in order i * 8 + j, so a read of row i rotates its ring
  input  logic                                read_request,
  input  logic [2:0]                          read_row,
  output logic [SUM_WIDTH+4:0]                read_data
);

  localparam int PEAK_WIDTH = SUM_WIDTH + 5;

  logic [1:0]            read_pending;
  logic [1:0][2:0]       read_rows;
  logic                  read_clk;
  logic [LANES-1:0][PEAK_WIDTH-1:0] heads;

  // request pipeline, to match the latency of the bank reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_rows <= {read_rows[0], read_row};
  end

  // one ring of eight peaks per bank i, with pair j at the head while bank i writes it
  for (genvar row = 0; row < LANES; row++) begin : g_row
    logic [PEAK_WIDTH-1:0]            head;
    logic [LANES-2:0][PEAK_WIDTH-1:0] tail;
    logic [SUM_WIDTH-1:0]             head_sum;
    logic [4:0]                       update_lag;
    logic                             take;
    logic                             rotate;
    logic [PEAK_WIDTH-1:0]            head_next;
    logic                             head_clk;
    logic                             tail_clk;

    assign head_sum = head[SUM_WIDTH-1:0];
    assign update_lag = update_address[row][4:0];

    // lag 0 comes first in a search, and a later lag must be strictly larger
    assign take = update_write[row] & ((update_lag == 5'd0) | ($signed(update_sum[row]) > $signed(head_sum)));
    assign rotate = (update_strobe[row] & update_last[row]) | (read_pending[1] & (read_rows[1] == 3'(row)));
    assign head_next = take ? {update_lag, update_sum[row]} : head;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (take | rotate),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (rotate),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= rotate ? tail[0] : head_next;
    end

    always_ff @(posedge tail_clk) begin
      tail <= {head_next, tail[LANES-2:1]};
    end

    assign heads[row] = head;
  end

  // read-out register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= heads[read_rows[1]];
  end

endmodule
