module elastic_buffer (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic [7:0] write_data,
  output logic       overflow,

  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic [7:0] read_data,
  output logic       read_valid,
  output logic [3:0] level,
  output logic       underflow
);

  logic [7:0][7:0] storage;
  logic [3:0]      write_pointer;
  logic [3:0]      write_gray;
  logic [3:0]      read_pointer;
  logic [3:0]      read_gray;
  logic [3:0]      read_gray_synced;
  logic [3:0]      write_gray_synced;

  // write side
  logic       full;
  logic [3:0] write_next;

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
      overflow <= 1'b0;
    end else if (full) begin
      overflow <= 1'b1;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!full) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // read side
  logic [3:0] write_view;
  logic [3:0] occupancy;
  logic       started;
  logic       read_enable;
  logic [3:0] read_next;

  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_view[3] = write_gray_synced[3];
  assign write_view[2] = ^write_gray_synced[3:2];
  assign write_view[1] = ^write_gray_synced[3:1];
  assign write_view[0] = ^write_gray_synced[3:0];

  assign occupancy = write_view - read_pointer;
  assign read_enable = (started || occupancy >= 4'd2) && occupancy != 4'd0;
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      started <= 1'b0;
      underflow <= 1'b0;
      read_valid <= 1'b0;
      level <= 4'd0;
    end else begin
      if (occupancy >= 4'd2) begin
        started <= 1'b1;
      end
      if (started && occupancy == 4'd0) begin
        underflow <= 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      read_valid <= read_enable;
      level <= occupancy;
    end
  end

  // words are read only once the synchronized pointer shows them written
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
