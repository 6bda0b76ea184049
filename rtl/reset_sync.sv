module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // no asap7 scan flop has an asynchronous reset, so assertion is
  // synchronized too and rst_n_out falls two to three edges after rst_n_in
  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk) begin
    stage_meta <= rst_n_in;
    stage_out <= stage_meta;
  end

  assign rst_n_out = stage_out;

endmodule
