module search_ctrl
  import saloum_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // commands
  input  logic                       capture_start,
  input  logic                       search_start,
  input  logic                       clear_start,

  // capture
  output logic                       capture_gate,
  output logic                       capture_step,
  output logic                       capture_first,
  output logic                       capture_word_end,
  output logic [6:0]                 capture_address,
  output logic                       capture_end,

  // shifters
  output logic                       read_enable,
  output logic                       read_lagged,
  output logic [6:0]                 read_address,
  output logic                       shift_lagged,
  output logic                       shift_own,
  output logic                       step_valid,
  output logic [2:0]                 own_offset,
  output logic [2:0]                 lag_offset,
  output logic [LAGS_PER_PASS-1:0]   lag_mask,

  // broadcast
  output logic                       bus_valid,
  output logic                       bus_clear,
  output logic                       bus_dump,

  // banks
  output logic                       search_begin,
  output logic                       clear_enable,
  output logic [7:0]                 clear_address,

  // status
  output logic                       engine_busy,
  output logic                       capture_busy,
  output logic                       search_busy,
  output logic                       clear_busy,
  output logic                       block_valid,
  output logic                       peaks_valid,
  output logic                       search_done,
  output logic [15:0]                search_count
);

  // the capture holds the engine 24 cycles past its last word so that late flags are seen
  localparam int CAPTURE_CYCLES = BLOCK_WORDS + 24;
  localparam int CLEAR_CYCLES = BANK_DEPTH;

  // pass timeline, counted in schedule cycles
  localparam int PRELOAD_CYCLES = 6;
  localparam int STEP_LAST = PRELOAD_CYCLES + BLOCK_WORDS - 1;
  localparam int BUS_DELAY = 2;
  localparam int DUMP_CYCLE = STEP_LAST + BUS_DELAY + MAC_LATENCY;

  // the next pass reaches the partitions one cycle after the last dump word leaves them
  localparam int PASS_CYCLES = BLOCK_WORDS + MAC_LATENCY + DUMP_LATENCY + DUMP_CYCLES - 2;

  // last dump word to its bank write and peak update
  localparam int SEARCH_TAIL = 14;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    CAPTURE,
    SEARCH,
    DONE
  } state_t;

  state_t      state;
  logic [10:0] cycle;
  logic [5:0]  pass;
  logic [5:0]  lag_base;
  logic        busy_delay;
  logic        pass_last;

  logic [10:0] step;
  logic [10:0] lagged_step;
  logic [2:0]  own_slot;
  logic [2:0]  preload_word;
  logic        in_steps;

  // engine state
  assign pass_last = pass == 6'(PASSES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      cycle <= '0;
      pass <= '0;
      lag_base <= '0;
      block_valid <= 1'b0;
      peaks_valid <= 1'b0;
      search_count <= '0;
    end else begin
      cycle <= cycle + 1'b1;
      case (state)
        IDLE: begin
          cycle <= '0;
          pass <= '0;
          lag_base <= '0;
          if (capture_start) begin
            state <= CAPTURE;
            block_valid <= 1'b0;
          end else if (search_start) begin
            if (block_valid) begin
              state <= SEARCH;
            end else begin
              state <= DONE;
            end
            peaks_valid <= 1'b0;
          end else if (clear_start) begin
            state <= CLEAR;
            peaks_valid <= 1'b0;
            search_count <= '0;
          end
        end
        CLEAR: begin
          if (cycle == 11'(CLEAR_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        CAPTURE: begin
          if (cycle == 11'(CAPTURE_CYCLES - 1)) begin
            state <= IDLE;
            block_valid <= 1'b1;
          end
        end
        SEARCH: begin
          if (!pass_last && cycle == 11'(PASS_CYCLES - 1)) begin
            cycle <= '0;
            pass <= pass + 1'b1;
            lag_base <= lag_base + 6'(LAGS_PER_PASS);
          end else if (pass_last && cycle == 11'(PASS_CYCLES + SEARCH_TAIL - 1)) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
          if (block_valid) begin
            peaks_valid <= 1'b1;
            search_count <= search_count + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_delay <= 1'b1;
    end else begin
      busy_delay <= state != IDLE;
    end
  end

  // outputs trail the state by one cycle
  assign engine_busy = (state != IDLE) | busy_delay;
  assign capture_busy = state == CAPTURE;
  assign search_busy = (state == SEARCH) | (state == DONE);
  assign clear_busy = state == CLEAR;

  // search step positions
  assign step = cycle - 11'(PRELOAD_CYCLES);
  assign lagged_step = step + 11'(lag_base);
  assign in_steps = (state == SEARCH) && cycle >= 11'(PRELOAD_CYCLES) && cycle <= 11'(STEP_LAST);
  assign own_slot = (lag_base[2:0] == 3'd4) ? 3'd4 : 3'd3;
  assign preload_word = 3'(lag_base[5:3]) + cycle[2:0];

  // capture schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_gate <= 1'b0;
      capture_step <= 1'b0;
      capture_first <= 1'b0;
      capture_word_end <= 1'b0;
      capture_end <= 1'b0;
    end else begin
      capture_gate <= (state == CAPTURE) && cycle <= 11'(BLOCK_WORDS);
      capture_step <= (state == CAPTURE) && cycle >= 11'd1 && cycle <= 11'(BLOCK_WORDS);
      capture_first <= (state == CAPTURE) && cycle == 11'd1;
      capture_word_end <= (state == CAPTURE) && cycle >= 11'd8 && cycle <= 11'(BLOCK_WORDS) && cycle[2:0] == 3'd0;
      capture_end <= (state == CAPTURE) && cycle == 11'(CAPTURE_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    capture_address <= 7'((cycle - 11'd1) >> 3);
  end

  // shifter schedule: preload, then one step per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_lagged <= 1'b0;
      read_address <= '0;
      shift_lagged <= 1'b0;
      shift_own <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      read_lagged <= 1'b0;
      read_address <= '0;
      shift_lagged <= 1'b0;
      shift_own <= 1'b0;
      step_valid <= 1'b0;
      if (state == SEARCH) begin
        if (cycle <= 11'd2) begin
          read_enable <= 1'b1;
          read_lagged <= 1'b1;
          read_address <= 7'(preload_word);
        end
        if (cycle == 11'd3) begin
          read_enable <= 1'b1;
        end
        shift_lagged <= cycle == 11'd2 || cycle == 11'd3;
        shift_own <= cycle == 11'd5;
      end
      if (in_steps) begin
        step_valid <= 1'b1;
        shift_lagged <= lagged_step[2:0] == 3'd7;
        shift_own <= step[2:0] == 3'd7;
        if (lagged_step[2:0] == 3'd7) begin
          if (lagged_step[10:3] + 8'd3 < 8'(BUFFER_DEPTH)) begin
            read_enable <= 1'b1;
            read_lagged <= 1'b1;
            read_address <= 7'(lagged_step[10:3] + 8'd3);
          end
        end else if (step[2:0] == own_slot) begin
          if (step[10:3] + 8'd1 < 8'(BUFFER_DEPTH)) begin
            read_enable <= 1'b1;
            read_address <= 7'(step[10:3] + 8'd1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    own_offset <= step[2:0];
    lag_offset <= lagged_step[2:0];
    for (int m = 0; m < LAGS_PER_PASS; m++) begin
      lag_mask[m] <= (lag_base + 6'(m) < 6'(MAX_LAG)) && (lagged_step + 11'(m) < 11'(BLOCK_WORDS));
    end
  end

  // broadcast and bank control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_clear <= 1'b0;
      bus_dump <= 1'b0;
      search_begin <= 1'b0;
      clear_enable <= 1'b0;
      search_done <= 1'b0;
    end else begin
      bus_valid <= (state == SEARCH) && cycle >= 11'(PRELOAD_CYCLES + BUS_DELAY) && cycle <= 11'(STEP_LAST + BUS_DELAY);
      bus_clear <= (state == SEARCH) && pass == '0 && cycle == '0;
      bus_dump <= (state == SEARCH) && cycle == 11'(DUMP_CYCLE);
      search_begin <= (state == SEARCH) && pass == '0 && cycle == '0;
      clear_enable <= state == CLEAR;
      search_done <= state == DONE;
    end
  end

  always_ff @(posedge clk) begin
    clear_address <= cycle[7:0];
  end

endmodule
