module acq_stage #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q[WIDTH-1:WIDTH-2] <= '0;
    end else begin
      q[WIDTH-1:WIDTH-2] <= d[WIDTH-1:WIDTH-2];
    end
  end

  // data bits are not reset
  always_ff @(posedge clk) begin
    q[WIDTH-3:0] <= d[WIDTH-3:0];
  end

endmodule
