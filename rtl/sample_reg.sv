module sample_reg
  import saloum_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [8*SAMPLES-1:0] lane_data,
  input  logic                 lane_valid,
  output logic [8*SAMPLES-1:0] samples,
  output logic                 samples_valid
);

  always_ff @(posedge clk) begin
    samples <= lane_data;
  end

  // the port is ignored in lane reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_valid <= 1'b0;
    end else begin
      samples_valid <= lane_valid;
    end
  end

endmodule
