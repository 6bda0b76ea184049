module cmd_decoder
  import saloum_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // command stream
  input  logic [63:0]                        s_axis_tdata,
  input  logic                               s_axis_tvalid,
  input  logic                               s_axis_tlast,
  output logic                               s_axis_tready,

  // waiting conditions
  input  logic                               engine_busy,
  input  logic                               packet_busy,

  // engine and result requests
  output logic                               capture_start,
  output logic                               search_start,
  output logic                               clear_start,
  output logic                               request_valid,
  output logic [3:0]                         request_opcode,
  output logic [3:0]                         request_lane,

  // lane configuration
  output logic [LANES-1:0][CFG_WIDTH-1:0]    cfg_data,
  output logic [LANES-1:0]                   cfg_write
);

  logic                 command_valid;
  logic [3:0]           command_opcode;
  logic [3:0]           command_lane;
  logic [CFG_WIDTH-1:0] command_config;
  logic                 command_go;
  logic                 accept;
  logic                 in_packet;
  logic                 dropping;
  logic                 peek_valid;
  logic [3:0]           peek_opcode;
  logic                 peek_go;
  logic                 uses_engine;
  logic                 returns_packet;

  // waiting rules, judged on the registered opcode of the beat at the port
  always_comb begin
    uses_engine = 1'b0;
    returns_packet = 1'b0;
    case (peek_opcode)
      OP_CAPTURE,
      OP_CLEAR: begin
        uses_engine = 1'b1;
      end
      OP_SEARCH,
      OP_READ_COV,
      OP_READ_PEAKS,
      OP_READ_BLOCK: begin
        uses_engine = 1'b1;
        returns_packet = 1'b1;
      end
      OP_STATUS,
      OP_READ_CONFIG: begin
        returns_packet = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // a waiting command holds tready low with its own beat, so the first beat of a
  // packet is registered and judged one cycle before it can be taken, which keeps
  // s_axis_tdata out of the tready path
  assign peek_go = peek_valid && !(uses_engine && engine_busy) && !(returns_packet && packet_busy);
  assign s_axis_tready = rst_n && (dropping || in_packet || peek_go);
  assign accept = s_axis_tvalid && s_axis_tready;
  assign command_go = command_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= s_axis_tvalid && !accept && !dropping && !in_packet;
    end
  end

  always_ff @(posedge clk) begin
    peek_opcode <= s_axis_tdata[63:60];
  end

  // first beat of a packet is the command, later beats are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      in_packet <= 1'b0;
      dropping <= 1'b1;
    end else begin
      command_valid <= 1'b0;
      if (accept) begin
        if (dropping) begin
          dropping <= !s_axis_tlast;
        end else begin
          in_packet <= !s_axis_tlast;
          if (!in_packet) begin
            command_valid <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !dropping && !in_packet) begin
      command_opcode <= s_axis_tdata[63:60];
      command_lane <= s_axis_tdata[59:56];
      command_config <= s_axis_tdata[CFG_WIDTH-1:0];
    end
  end

  // dispatch, the cycle after the beat is taken
  assign capture_start = command_go && command_opcode == OP_CAPTURE;
  assign search_start = command_go && command_opcode == OP_SEARCH;
  assign clear_start = command_go && command_opcode == OP_CLEAR;
  assign request_valid = command_go && (command_opcode == OP_STATUS || command_opcode == OP_READ_COV || command_opcode == OP_READ_PEAKS || command_opcode == OP_READ_BLOCK || command_opcode == OP_READ_CONFIG);
  assign request_opcode = command_opcode;
  assign request_lane = command_lane;

  // configuration words, and the one-cycle write to the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_data <= {LANES{CFG_RESET}};
      cfg_write <= '0;
    end else begin
      cfg_write <= '0;
      if (command_go && command_opcode == OP_CONFIG && !command_lane[3]) begin
        cfg_data[command_lane[2:0]] <= command_config;
        cfg_write[command_lane[2:0]] <= 1'b1;
      end
    end
  end

endmodule
