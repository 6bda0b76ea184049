module result_packer
  import saloum_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // requests
  input  logic                               request_valid,
  input  logic [3:0]                         request_opcode,
  input  logic [3:0]                         request_lane,
  input  logic                               search_start,
  input  logic                               search_done,

  // engine and bank state
  input  logic [LANES-1:0]                   lane_invalid,
  input  logic [LANES-1:0]                   bank_overflow,
  input  logic                               block_valid,
  input  logic                               peaks_valid,
  input  logic                               capture_busy,
  input  logic                               search_busy,
  input  logic                               clear_busy,
  input  logic [15:0]                        search_count,

  // lane state
  input  logic [LANES-1:0]                   stat_lock,
  input  logic [LANES-1:0]                   stat_overflow,
  input  logic [LANES-1:0]                   stat_underflow,
  input  logic [LANES-1:0][3:0]              level_recorded,
  input  logic [LANES-1:0][3:0]              level_now,
  input  logic [LANES-1:0][15:0]             stat_edges,
  input  logic [LANES-1:0][CFG_WIDTH-1:0]    config_words,

  // bulk reads
  output logic [LANES-1:0]                   cov_read,
  output logic [LANES-1:0]                   block_read,
  output logic                               peak_read,
  output logic [7:0]                         read_index,
  input  logic [LANES-1:0][SUM_WIDTH-1:0]    cov_data,
  input  logic [LANES-1:0][63:0]             block_data,
  input  logic [SUM_WIDTH+4:0]               peak_data,
  output logic                               packet_busy,
  output logic                               bulk_busy,

  // result stream
  output logic [63:0]                        m_axis_tdata,
  output logic                               m_axis_tvalid,
  output logic                               m_axis_tlast,
  input  logic                               m_axis_tready
);

  localparam int FIFO_DEPTH = 4;

  // queued work
  logic [SUM_WIDTH-1:0] cov_sum;
  logic                 done_pending;
  logic [3:0]           done_lane;
  logic [3:0]           search_lane;
  logic [32:0]          done_fields;
  logic                 request_pending;
  logic [3:0]           pending_opcode;
  logic [3:0]           pending_lane;
  logic                 pending_bulk;

  // packet in progress
  logic                 active;
  logic [3:0]           opcode;
  logic [3:0]           lane;
  logic [8:0]           beat;
  logic [8:0]           beat_last;
  logic                 bulk;
  logic                 start;
  logic                 start_done;
  logic [8:0]           start_last;
  logic                 start_bulk;

  // reads and skid buffer
  logic                 reading;
  logic [8:0]           read_count;
  logic                 issue;
  logic [3:0]           landing;
  logic [2:0]           reserved;
  logic [63:0]          landed_word;
  logic [FIFO_DEPTH-1:0][63:0] fifo;
  logic [1:0]           fifo_write;
  logic [1:0]           fifo_read;
  logic [2:0]           fifo_count;
  logic                 push;
  logic                 pop;

  // output stage
  logic                 out_ready;
  logic                 emit;
  logic [63:0]          beat_data;
  logic [55:0]          header_fields;
  logic [LANES-1:0]     lane_select;
  logic [2:0]           status_lane;
  logic                 out_clk;

  assign pending_bulk = (pending_opcode == OP_READ_COV) || (pending_opcode == OP_READ_PEAKS) || (pending_opcode == OP_READ_BLOCK);

  // done packet snapshot, and one waiting request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      if (search_done) begin
        done_pending <= 1'b1;
      end else if (start_done) begin
        done_pending <= 1'b0;
      end
      if (request_valid) begin
        request_pending <= 1'b1;
      end else if (start && !start_done) begin
        request_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_lane <= request_lane;
    end
    if (search_done) begin
      done_lane <= search_lane;
      done_fields <= {lane_invalid, bank_overflow, block_valid, search_count};
    end
    if (request_valid) begin
      pending_opcode <= request_opcode;
      pending_lane <= request_lane;
    end
  end

  // packet start, the done packet goes first
  assign start = !active && (done_pending || request_pending);
  assign start_done = start && done_pending;
  assign start_bulk = start && !done_pending && pending_bulk;

  always_comb begin
    case (pending_opcode)
      OP_STATUS:      start_last = 9'(LANES);
      OP_READ_COV:    start_last = 9'(BANK_DEPTH);
      OP_READ_PEAKS:  start_last = 9'(LANES * LANES);
      OP_READ_BLOCK:  start_last = 9'(BUFFER_DEPTH);
      OP_READ_CONFIG: start_last = 9'd1;
      default:        start_last = 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= '0;
    end else if (start) begin
      active <= 1'b1;
      beat <= '0;
    end else if (emit) begin
      beat <= beat + 1'b1;
      if (beat == beat_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      opcode <= done_pending ? OP_SEARCH : pending_opcode;
      lane <= done_pending ? done_lane : pending_lane;
      beat_last <= done_pending ? 9'd0 : start_last;
      bulk <= start_bulk;
    end
  end

  // read issue against the skid buffer space
  assign issue = reading && ((reserved < 3'(FIFO_DEPTH)) || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      landing <= '0;
      reserved <= '0;
      cov_read <= '0;
      block_read <= '0;
      peak_read <= 1'b0;
    end else begin
      if (start_bulk) begin
        reading <= 1'b1;
        read_count <= '0;
      end else if (issue) begin
        read_count <= read_count + 1'b1;
        if (read_count == beat_last - 1'b1) begin
          reading <= 1'b0;
        end
      end
      landing <= {landing[2:0], issue};
      reserved <= reserved + 3'(issue) - 3'(pop);
      cov_read <= issue && opcode == OP_READ_COV ? lane_select : '0;
      block_read <= issue && opcode == OP_READ_BLOCK ? lane_select : '0;
      peak_read <= issue && opcode == OP_READ_PEAKS;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= read_count[7:0];
  end

  assign lane_select = LANES'(1) << lane[2:0];
  assign bulk_busy = (request_pending && pending_bulk) || reading || (|landing);

  // data arrives three cycles after its read is issued
  assign push = landing[3];

  assign cov_sum = cov_data[lane[2:0]];

  always_comb begin
    case (opcode)
      OP_READ_COV:   landed_word = 64'(signed'(cov_sum));
      OP_READ_BLOCK: landed_word = block_data[lane[2:0]];
      default:       landed_word = peaks_valid ? 64'(peak_data) : 64'd0;
    endcase
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        entry_clk;
    logic [63:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && fifo_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= landed_word;
    end

    assign fifo[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 2'(push);
      fifo_read <= fifo_read + 2'(pop);
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // beats
  assign status_lane = 3'(beat - 9'd1);
  assign header_fields = {done_fields[32:17], done_fields[16], 7'd0, done_fields[15:0], 16'd0};

  always_comb begin
    beat_data = '0;
    if (beat == '0) begin
      beat_data[63:60] = opcode;
      beat_data[59:56] = lane;
      case (opcode)
        OP_SEARCH: begin
          beat_data[55:0] = header_fields;
        end
        OP_STATUS: begin
          beat_data[55:48] = lane_invalid;
          beat_data[47:40] = bank_overflow;
          beat_data[39] = block_valid;
          beat_data[38] = peaks_valid;
          beat_data[37] = capture_busy;
          beat_data[36] = search_busy;
          beat_data[35] = clear_busy;
          beat_data[31:16] = search_count;
        end
        OP_READ_PEAKS: begin
          beat_data[0] = peaks_valid;
        end
        default: begin
        end
      endcase
    end else if (bulk) begin
      beat_data = fifo[fifo_read];
    end else if (opcode == OP_STATUS) begin
      beat_data[0] = stat_lock[status_lane];
      beat_data[1] = stat_overflow[status_lane];
      beat_data[2] = stat_underflow[status_lane];
      beat_data[3] = lane_invalid[status_lane];
      beat_data[11:8] = level_recorded[status_lane];
      beat_data[19:16] = level_now[status_lane];
      beat_data[47:32] = stat_edges[status_lane];
    end else begin
      beat_data[CFG_WIDTH-1:0] = config_words[lane[2:0]];
    end
  end

  assign out_ready = !m_axis_tvalid || m_axis_tready;
  assign emit = active && out_ready && (beat == '0 || !bulk || fifo_count != '0);
  assign pop = emit && bulk && beat != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (out_ready) begin
      m_axis_tvalid <= emit;
      m_axis_tlast <= emit && beat == beat_last;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= beat_data;
  end

  assign packet_busy = active || request_pending || done_pending || m_axis_tvalid;

endmodule
