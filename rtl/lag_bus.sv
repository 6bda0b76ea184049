module lag_bus
  import saloum_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // from the shifters and the schedule
  input  logic [8*LANES-1:0]                  own_bytes,
  input  logic [LAG_WIDTH-1:0]                lag_bytes,
  input  logic                                bus_valid,
  input  logic                                bus_clear,
  input  logic                                bus_dump,

  // one copy per partition
  output logic [LANES-1:0][LAG_WIDTH-1:0]     lag_data,
  output logic [LANES-1:0][7:0]               own_data,
  output logic [LANES-1:0]                    lag_valid,
  output logic [LANES-1:0]                    mac_clear,
  output logic [LANES-1:0]                    mac_dump
);

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // the copies are kept apart so that each can sit in its own band
  for (genvar band = 0; band < LANES; band++) begin : g_band
    (* keep *) logic [LAG_WIDTH-1:0] lag_copy;
    (* keep *) logic [7:0]           own_copy;
    (* keep *) logic                 valid_copy;
    (* keep *) logic                 clear_copy;
    (* keep *) logic                 dump_copy;

    always_ff @(posedge data_clk) begin
      lag_copy <= lag_bytes;
      own_copy <= own_bytes[8*band +: 8];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
        clear_copy <= 1'b0;
        dump_copy <= 1'b0;
      end else begin
        valid_copy <= bus_valid;
        clear_copy <= bus_clear;
        dump_copy <= bus_dump;
      end
    end

    assign lag_data[band] = lag_copy;
    assign own_data[band] = own_copy;
    assign lag_valid[band] = valid_copy;
    assign mac_clear[band] = clear_copy;
    assign mac_dump[band] = dump_copy;
  end

endmodule
