module lane_config
  import saloum_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_side_rst_n,
  input  logic [CFG_WIDTH-1:0] cfg_data,
  input  logic                 cfg_write,

  input  logic                 lane_clk,
  input  logic                 lane_rst_n,
  input  logic                 lane_side_rst_n,
  output logic [CFG_WIDTH-1:0] lane_cfg,
  output logic                 lane_load
);

  logic [CFG_WIDTH-1:0] current;
  logic [CFG_WIDTH-1:0] held;
  logic                 pending;
  logic                 request;
  logic                 request_synced;
  logic                 acknowledge;
  logic                 acknowledge_synced;
  logic                 start;
  logic                 transfer;

  // core side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current <= CFG_RESET;
    end else if (cfg_write) begin
      current <= cfg_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign start = pending && request == acknowledge_synced;

  // pending comes out of reset set, so the whole word is resent after
  // either reset of the lane
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (cfg_write) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        request <= ~request;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      held <= current;
    end
  end

  // lane side
  sync_2ff u_request_sync (
    .clk (lane_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign transfer = lane_side_rst_n && request_synced != acknowledge;

  always_ff @(posedge lane_clk) begin
    if (!lane_side_rst_n) begin
      acknowledge <= 1'b0;
      lane_load <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      lane_load <= transfer;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      lane_cfg <= CFG_RESET;
    end else if (transfer) begin
      lane_cfg <= held;
    end
  end

endmodule
