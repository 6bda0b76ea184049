module lag_product_row
  import saloum_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LAG_WIDTH-1:0] lag_data,
  input  logic [7:0]           own_data,
  input  logic                 lag_valid,
  input  logic                 mac_clear,
  input  logic                 mac_dump,
  output logic [ACC_WIDTH-1:0] dump_data,
  output logic                 dump_valid
);

  localparam int INDEX_WIDTH = $clog2(MACS);

  // east edge
  logic [LAG_WIDTH-1:0] lag_edge;
  logic [7:0]           own_edge;
  logic                 valid_edge;
  logic                 clear_edge;
  logic                 dump_edge;

  always_ff @(posedge clk) begin
    lag_edge <= lag_data;
    own_edge <= own_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_edge <= 1'b0;
      clear_edge <= 1'b0;
      dump_edge <= 1'b0;
    end else begin
      valid_edge <= lag_valid;
      clear_edge <= mac_clear;
      dump_edge <= mac_dump;
    end
  end

  // operands spread over the row
  logic                 operand_clk;
  logic [LAG_WIDTH-1:0] lag_operand;
  logic [7:0]           own_operand;
  logic                 valid_operand;
  logic                 clear_operand;
  logic                 dump_operand;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid_edge),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    lag_operand <= lag_edge;
    own_operand <= own_edge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      clear_operand <= 1'b0;
      dump_operand <= 1'b0;
    end else begin
      valid_operand <= valid_edge;
      clear_operand <= clear_edge;
      dump_operand <= dump_edge;
    end
  end

  // products
  logic                        product_clk;
  logic [MACS-1:0][15:0]       product;
  logic                        valid_product;
  logic                        clear_product;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_operand),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      clear_product <= 1'b0;
    end else begin
      valid_product <= valid_operand;
      clear_product <= clear_operand;
    end
  end

  // dump sequence, one word every second cycle
  logic                   dump_clk;
  logic                   dump_active;
  logic                   dump_phase;
  logic [INDEX_WIDTH-1:0] dump_index;
  logic                   dump_read;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_operand | dump_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
      dump_phase <= 1'b0;
      dump_index <= '0;
    end else if (dump_operand) begin
      dump_active <= 1'b1;
      dump_phase <= 1'b0;
      dump_index <= '0;
    end else begin
      dump_phase <= ~dump_phase;
      if (dump_phase) begin
        if (dump_index == INDEX_WIDTH'(MACS - 1)) begin
          dump_active <= 1'b0;
        end else begin
          dump_index <= dump_index + 1'b1;
        end
      end
    end
  end

  assign dump_read = dump_active & !dump_phase;

  // accumulators, each behind its own gate
  // a dump or clear empties the accumulator before a product that
  // arrives in the same cycle is added
  logic [MACS-1:0][ACC_WIDTH-1:0] accumulator;

  for (genvar q = 0; q < MACS; q++) begin : mac
    logic                 empty;
    logic                 accumulator_clk;
    logic [ACC_WIDTH-1:0] sum;

    assign empty = clear_product || !rst_n || (dump_read && dump_index == INDEX_WIDTH'(q));

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (valid_product | empty),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge product_clk) begin
      product[q] <= 16'(signed'(own_operand) * signed'(lag_operand[8*q +: 8]));
    end

    always_ff @(posedge accumulator_clk) begin
      sum <= (empty ? '0 : sum) + (valid_product ? ACC_WIDTH'(signed'(product[q])) : '0);
    end

    assign accumulator[q] = sum;
  end

  // dump word, then the east edge
  logic                 word_clk;
  logic [ACC_WIDTH-1:0] dump_word;
  logic                 word_valid;
  logic                 edge_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (dump_read),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    dump_word <= accumulator[dump_index];
  end

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    dump_data <= dump_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      word_valid <= dump_read;
      dump_valid <= word_valid;
    end
  end

endmodule
