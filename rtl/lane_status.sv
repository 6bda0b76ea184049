module lane_status (
  input  logic        lane_clk,
  input  logic        lane_side_rst_n,
  input  logic        lock,
  input  logic        overflow,
  input  logic [15:0] edge_count,

  input  logic        core_clk,
  input  logic        core_side_rst_n,
  output logic        stat_lock,
  output logic        stat_overflow,
  output logic [15:0] stat_edges
);

  logic [17:0] held;
  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        start;

  // lane side, a new sample as soon as the last one is taken
  sync_2ff u_acknowledge_sync (
    .clk (lane_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign start = request == acknowledge_synced;

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      held <= {lock, overflow, edge_count};
    end
  end

  // core side
  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      acknowledge <= 1'b0;
      stat_lock <= 1'b0;
      stat_overflow <= 1'b0;
      stat_edges <= 16'd0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      {stat_lock, stat_overflow, stat_edges} <= held;
    end
  end

endmodule
