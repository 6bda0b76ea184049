module saloum
  import saloum_pkg::*;
(
  // core
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // samples
  input  logic                   lane_clk0,
  input  logic                   lane_clk1,
  input  logic                   lane_clk2,
  input  logic                   lane_clk3,
  input  logic                   lane_clk4,
  input  logic                   lane_clk5,
  input  logic                   lane_clk6,
  input  logic                   lane_clk7,
  input  logic                   lane_rst_n0,
  input  logic                   lane_rst_n1,
  input  logic                   lane_rst_n2,
  input  logic                   lane_rst_n3,
  input  logic                   lane_rst_n4,
  input  logic                   lane_rst_n5,
  input  logic                   lane_rst_n6,
  input  logic                   lane_rst_n7,
  input  logic [127:0]           lane_data0,
  input  logic [127:0]           lane_data1,
  input  logic [127:0]           lane_data2,
  input  logic [127:0]           lane_data3,
  input  logic [127:0]           lane_data4,
  input  logic [127:0]           lane_data5,
  input  logic [127:0]           lane_data6,
  input  logic [127:0]           lane_data7,
  input  logic                   lane_valid0,
  input  logic                   lane_valid1,
  input  logic                   lane_valid2,
  input  logic                   lane_valid3,
  input  logic                   lane_valid4,
  input  logic                   lane_valid5,
  input  logic                   lane_valid6,
  input  logic                   lane_valid7,

  // pass-through bus
  input  logic                   acq_clk,
  input  logic                   acq_rst_n,
  input  logic [511:0]           acq_in_data,
  input  logic [15:0]            acq_in_ctrl,
  output logic [511:0]           acq_out_data,
  output logic [15:0]            acq_out_ctrl,

  // commands
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  // results
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  // test
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_WIDTH-1:0]  scan_in,
  output logic [SCAN_WIDTH-1:0]  scan_out
);

  // clock roots
  logic core_root;
  logic acq_root;

  clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root)
  );

  clock_mux u_acq_mux (
    .clk0    (acq_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (acq_root)
  );

  // reset distribution, two registers after the synchronizer at every level
  logic core_rst_sync;
  logic acq_rst_sync;
  logic core_rst_stage;
  logic acq_rst_stage;
  logic rst_n;
  logic acq_rst_top;
  (* keep *) logic [LANES-1:0] core_rst_band;
  (* keep *) logic [LANES-1:0] acq_rst_band;

  reset_sync u_core_reset (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync)
  );

  reset_sync u_acq_reset (
    .clk       (acq_root),
    .rst_n_in  (acq_rst_n),
    .rst_n_out (acq_rst_sync)
  );

  always_ff @(posedge core_root) begin
    core_rst_band <= {LANES{core_rst_sync}};
    core_rst_stage <= core_rst_sync;
    rst_n <= core_rst_stage;
  end

  always_ff @(posedge acq_root) begin
    acq_rst_band <= {LANES{acq_rst_sync}};
    acq_rst_stage <= acq_rst_sync;
    acq_rst_top <= acq_rst_stage;
  end

  // partition interface
  logic [LANES-1:0][7:0]             err_data;
  logic [LANES-1:0]                  err_valid;
  logic [LANES-1:0][3:0]             eb_level;
  logic [LANES-1:0][LAG_WIDTH-1:0]   lag_data;
  logic [LANES-1:0][7:0]             own_data;
  logic [LANES-1:0]                  lag_valid;
  logic [LANES-1:0]                  mac_clear;
  logic [LANES-1:0]                  mac_dump;
  logic [LANES-1:0][ACC_WIDTH-1:0]   dump_data;
  logic [LANES-1:0]                  dump_valid;
  logic [LANES-1:0][CFG_WIDTH-1:0]   cfg_data;
  logic [LANES-1:0]                  cfg_write;
  logic [LANES-1:0]                  stat_lock;
  logic [LANES-1:0]                  stat_overflow;
  logic [LANES-1:0]                  stat_underflow;
  logic [LANES-1:0][15:0]            stat_edges;
  logic [LANES-1:0][65:0]            acq_through;

  // partitions
  saloum_lane u_lane0 (
    .lane_clk       (lane_clk0),
    .lane_rst_n     (lane_rst_n0),
    .lane_data      (lane_data0),
    .lane_valid     (lane_valid0),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[0]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[0]),
    .acq_in         ({acq_in_ctrl[1:0], acq_in_data[63:0]}),
    .acq_out        (acq_through[0]),
    .err_data       (err_data[0]),
    .err_valid      (err_valid[0]),
    .eb_level       (eb_level[0]),
    .lag_data       (lag_data[0]),
    .own_data       (own_data[0]),
    .lag_valid      (lag_valid[0]),
    .mac_clear      (mac_clear[0]),
    .mac_dump       (mac_dump[0]),
    .dump_data      (dump_data[0]),
    .dump_valid     (dump_valid[0]),
    .cfg_data       (cfg_data[0]),
    .cfg_write      (cfg_write[0]),
    .stat_lock      (stat_lock[0]),
    .stat_overflow  (stat_overflow[0]),
    .stat_underflow (stat_underflow[0]),
    .stat_edges     (stat_edges[0]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  saloum_lane u_lane1 (
    .lane_clk       (lane_clk1),
    .lane_rst_n     (lane_rst_n1),
    .lane_data      (lane_data1),
    .lane_valid     (lane_valid1),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[1]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[1]),
    .acq_in         ({acq_in_ctrl[3:2], acq_in_data[127:64]}),
    .acq_out        (acq_through[1]),
    .err_data       (err_data[1]),
    .err_valid      (err_valid[1]),
    .eb_level       (eb_level[1]),
    .lag_data       (lag_data[1]),
    .own_data       (own_data[1]),
    .lag_valid      (lag_valid[1]),
    .mac_clear      (mac_clear[1]),
    .mac_dump       (mac_dump[1]),
    .dump_data      (dump_data[1]),
    .dump_valid     (dump_valid[1]),
    .cfg_data       (cfg_data[1]),
    .cfg_write      (cfg_write[1]),
    .stat_lock      (stat_lock[1]),
    .stat_overflow  (stat_overflow[1]),
    .stat_underflow (stat_underflow[1]),
    .stat_edges     (stat_edges[1]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  saloum_lane u_lane2 (
    .lane_clk       (lane_clk2),
    .lane_rst_n     (lane_rst_n2),
    .lane_data      (lane_data2),
    .lane_valid     (lane_valid2),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[2]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[2]),
    .acq_in         ({acq_in_ctrl[5:4], acq_in_data[191:128]}),
    .acq_out        (acq_through[2]),
    .err_data       (err_data[2]),
    .err_valid      (err_valid[2]),
    .eb_level       (eb_level[2]),
    .lag_data       (lag_data[2]),
    .own_data       (own_data[2]),
    .lag_valid      (lag_valid[2]),
    .mac_clear      (mac_clear[2]),
    .mac_dump       (mac_dump[2]),
    .dump_data      (dump_data[2]),
    .dump_valid     (dump_valid[2]),
    .cfg_data       (cfg_data[2]),
    .cfg_write      (cfg_write[2]),
    .stat_lock      (stat_lock[2]),
    .stat_overflow  (stat_overflow[2]),
    .stat_underflow (stat_underflow[2]),
    .stat_edges     (stat_edges[2]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  saloum_lane u_lane3 (
    .lane_clk       (lane_clk3),
    .lane_rst_n     (lane_rst_n3),
    .lane_data      (lane_data3),
    .lane_valid     (lane_valid3),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[3]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[3]),
    .acq_in         ({acq_in_ctrl[7:6], acq_in_data[255:192]}),
    .acq_out        (acq_through[3]),
    .err_data       (err_data[3]),
    .err_valid      (err_valid[3]),
    .eb_level       (eb_level[3]),
    .lag_data       (lag_data[3]),
    .own_data       (own_data[3]),
    .lag_valid      (lag_valid[3]),
    .mac_clear      (mac_clear[3]),
    .mac_dump       (mac_dump[3]),
    .dump_data      (dump_data[3]),
    .dump_valid     (dump_valid[3]),
    .cfg_data       (cfg_data[3]),
    .cfg_write      (cfg_write[3]),
    .stat_lock      (stat_lock[3]),
    .stat_overflow  (stat_overflow[3]),
    .stat_underflow (stat_underflow[3]),
    .stat_edges     (stat_edges[3]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  saloum_lane u_lane4 (
    .lane_clk       (lane_clk4),
    .lane_rst_n     (lane_rst_n4),
    .lane_data      (lane_data4),
    .lane_valid     (lane_valid4),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[4]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[4]),
    .acq_in         ({acq_in_ctrl[9:8], acq_in_data[319:256]}),
    .acq_out        (acq_through[4]),
    .err_data       (err_data[4]),
    .err_valid      (err_valid[4]),
    .eb_level       (eb_level[4]),
    .lag_data       (lag_data[4]),
    .own_data       (own_data[4]),
    .lag_valid      (lag_valid[4]),
    .mac_clear      (mac_clear[4]),
    .mac_dump       (mac_dump[4]),
    .dump_data      (dump_data[4]),
    .dump_valid     (dump_valid[4]),
    .cfg_data       (cfg_data[4]),
    .cfg_write      (cfg_write[4]),
    .stat_lock      (stat_lock[4]),
    .stat_overflow  (stat_overflow[4]),
    .stat_underflow (stat_underflow[4]),
    .stat_edges     (stat_edges[4]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  saloum_lane u_lane5 (
    .lane_clk       (lane_clk5),
    .lane_rst_n     (lane_rst_n5),
    .lane_data      (lane_data5),
    .lane_valid     (lane_valid5),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[5]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[5]),
    .acq_in         ({acq_in_ctrl[11:10], acq_in_data[383:320]}),
    .acq_out        (acq_through[5]),
    .err_data       (err_data[5]),
    .err_valid      (err_valid[5]),
    .eb_level       (eb_level[5]),
    .lag_data       (lag_data[5]),
    .own_data       (own_data[5]),
    .lag_valid      (lag_valid[5]),
    .mac_clear      (mac_clear[5]),
    .mac_dump       (mac_dump[5]),
    .dump_data      (dump_data[5]),
    .dump_valid     (dump_valid[5]),
    .cfg_data       (cfg_data[5]),
    .cfg_write      (cfg_write[5]),
    .stat_lock      (stat_lock[5]),
    .stat_overflow  (stat_overflow[5]),
    .stat_underflow (stat_underflow[5]),
    .stat_edges     (stat_edges[5]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  saloum_lane u_lane6 (
    .lane_clk       (lane_clk6),
    .lane_rst_n     (lane_rst_n6),
    .lane_data      (lane_data6),
    .lane_valid     (lane_valid6),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[6]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[6]),
    .acq_in         ({acq_in_ctrl[13:12], acq_in_data[447:384]}),
    .acq_out        (acq_through[6]),
    .err_data       (err_data[6]),
    .err_valid      (err_valid[6]),
    .eb_level       (eb_level[6]),
    .lag_data       (lag_data[6]),
    .own_data       (own_data[6]),
    .lag_valid      (lag_valid[6]),
    .mac_clear      (mac_clear[6]),
    .mac_dump       (mac_dump[6]),
    .dump_data      (dump_data[6]),
    .dump_valid     (dump_valid[6]),
    .cfg_data       (cfg_data[6]),
    .cfg_write      (cfg_write[6]),
    .stat_lock      (stat_lock[6]),
    .stat_overflow  (stat_overflow[6]),
    .stat_underflow (stat_underflow[6]),
    .stat_edges     (stat_edges[6]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48])
  );

  saloum_lane u_lane7 (
    .lane_clk       (lane_clk7),
    .lane_rst_n     (lane_rst_n7),
    .lane_data      (lane_data7),
    .lane_valid     (lane_valid7),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_band[7]),
    .acq_clk        (acq_root),
    .acq_rst_n      (acq_rst_band[7]),
    .acq_in         ({acq_in_ctrl[15:14], acq_in_data[511:448]}),
    .acq_out        (acq_through[7]),
    .err_data       (err_data[7]),
    .err_valid      (err_valid[7]),
    .eb_level       (eb_level[7]),
    .lag_data       (lag_data[7]),
    .own_data       (own_data[7]),
    .lag_valid      (lag_valid[7]),
    .mac_clear      (mac_clear[7]),
    .mac_dump       (mac_dump[7]),
    .dump_data      (dump_data[7]),
    .dump_valid     (dump_valid[7]),
    .cfg_data       (cfg_data[7]),
    .cfg_write      (cfg_write[7]),
    .stat_lock      (stat_lock[7]),
    .stat_overflow  (stat_overflow[7]),
    .stat_underflow (stat_underflow[7]),
    .stat_edges     (stat_edges[7]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56])
  );

  // top chains are stitched by the flow, so their ports stay open here
  assign scan_out[SCAN_WIDTH-1:LANES*LANE_SCAN_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[SCAN_WIDTH-1:LANES*LANE_SCAN_CHAINS];
  /* verilator lint_on UNUSEDSIGNAL */

  // second pass-through stage
  for (genvar band = 0; band < LANES; band++) begin : g_acq
    acq_stage #(
      .WIDTH (66)
    ) u_acq_stage (
      .clk   (acq_root),
      .rst_n (acq_rst_top),
      .d     (acq_through[band]),
      .q     ({acq_out_ctrl[2*band+1:2*band], acq_out_data[64*band+63:64*band]})
    );
  end

  // engine control
  logic                         capture_start;
  logic                         search_start;
  logic                         clear_start;
  logic                         request_valid;
  logic [3:0]                   request_opcode;
  logic [3:0]                   request_lane;
  logic                         engine_busy;
  logic                         search_busy_engine;
  logic                         packet_busy;
  logic                         bulk_busy;

  logic                         capture_gate;
  logic                         capture_step;
  logic                         capture_first;
  logic                         capture_word_end;
  logic [6:0]                   capture_address;
  logic                         capture_end;
  logic                         read_enable;
  logic                         read_lagged;
  logic [6:0]                   read_address;
  logic                         shift_lagged;
  logic                         shift_own;
  logic                         step_valid;
  logic [2:0]                   own_offset;
  logic [2:0]                   lag_offset;
  logic [LAGS_PER_PASS-1:0]     lag_mask;
  logic                         bus_valid;
  logic                         bus_clear;
  logic                         bus_dump;
  logic                         search_begin;
  logic                         clear_enable;
  logic [7:0]                   clear_address;
  logic                         capture_busy;
  logic                         search_busy;
  logic                         clear_busy;
  logic                         block_valid;
  logic                         peaks_valid;
  logic                         search_done;
  logic [15:0]                  search_count;

  cmd_decoder u_cmd_decoder (
    .clk            (core_root),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .engine_busy    (engine_busy),
    .packet_busy    (packet_busy),
    .capture_start  (capture_start),
    .search_start   (search_start),
    .clear_start    (clear_start),
    .request_valid  (request_valid),
    .request_opcode (request_opcode),
    .request_lane   (request_lane),
    .cfg_data       (cfg_data),
    .cfg_write      (cfg_write)
  );

  assign engine_busy = search_busy_engine | bulk_busy;

  search_ctrl u_search_ctrl (
    .clk              (core_root),
    .rst_n            (rst_n),
    .capture_start    (capture_start),
    .search_start     (search_start),
    .clear_start      (clear_start),
    .capture_gate     (capture_gate),
    .capture_step     (capture_step),
    .capture_first    (capture_first),
    .capture_word_end (capture_word_end),
    .capture_address  (capture_address),
    .capture_end      (capture_end),
    .read_enable      (read_enable),
    .read_lagged      (read_lagged),
    .read_address     (read_address),
    .shift_lagged     (shift_lagged),
    .shift_own        (shift_own),
    .step_valid       (step_valid),
    .own_offset       (own_offset),
    .lag_offset       (lag_offset),
    .lag_mask         (lag_mask),
    .bus_valid        (bus_valid),
    .bus_clear        (bus_clear),
    .bus_dump         (bus_dump),
    .search_begin     (search_begin),
    .clear_enable     (clear_enable),
    .clear_address    (clear_address),
    .engine_busy      (search_busy_engine),
    .capture_busy     (capture_busy),
    .search_busy      (search_busy),
    .clear_busy       (clear_busy),
    .block_valid      (block_valid),
    .peaks_valid      (peaks_valid),
    .search_done      (search_done),
    .search_count     (search_count)
  );

  // per-lane capture, shifters, memories and banks
  logic [LANES-1:0][7:0]                own_bytes;
  logic [LANES-1:0][8*LAGS_PER_PASS-1:0] lag_bytes;
  logic [LANES-1:0][63:0]               block_data;
  logic [LANES-1:0][SUM_WIDTH-1:0]      cov_data;
  logic [LANES-1:0]                     lane_invalid;
  logic [LANES-1:0][3:0]                level_recorded;
  logic [LANES-1:0]                     bank_overflow;
  logic [LANES-1:0]                     update_strobe;
  logic [LANES-1:0]                     update_write;
  logic [LANES-1:0]                     update_last;
  logic [LANES-1:0][7:0]                update_address;
  logic [LANES-1:0][SUM_WIDTH-1:0]      update_sum;
  logic [LANES-1:0]                     cov_read;
  logic [LANES-1:0]                     block_read;
  logic                                 peak_read;
  logic [7:0]                           read_index;
  logic [SUM_WIDTH+4:0]                 peak_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    logic        pack_write;
    logic [6:0]  pack_addr;
    logic [63:0] pack_wd;
    logic        shift_read;
    logic [6:0]  shift_addr;
    logic [63:0] buffer_rd;
    logic        bank_ce;
    logic        bank_we;
    logic [7:0]  bank_addr;
    logic [63:0] bank_wd;
    logic [63:0] bank_rd;

    err_packer u_err_packer (
      .clk              (core_root),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .err_data         (err_data[lane]),
      .err_valid        (err_valid[lane]),
      .eb_level         (eb_level[lane]),
      .stat_overflow    (stat_overflow[lane]),
      .stat_underflow   (stat_underflow[lane]),
      .capture_gate     (capture_gate),
      .capture_step     (capture_step),
      .capture_first    (capture_first),
      .capture_word_end (capture_word_end),
      .capture_address  (capture_address),
      .capture_end      (capture_end),
      .sram_write       (pack_write),
      .sram_addr        (pack_addr),
      .sram_wd          (pack_wd),
      .lane_invalid     (lane_invalid[lane]),
      .level_recorded   (level_recorded[lane])
    );

    lag_shifter u_lag_shifter (
      .clk          (core_root),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_lagged  (read_lagged),
      .read_address (read_address),
      .shift_lagged (shift_lagged),
      .shift_own    (shift_own),
      .step_valid   (step_valid),
      .own_offset   (own_offset),
      .lag_offset   (lag_offset),
      .lag_mask     (lag_mask),
      .block_read   (block_read[lane]),
      .block_index  (read_index[6:0]),
      .sram_read    (shift_read),
      .sram_addr    (shift_addr),
      .sram_rd      (buffer_rd),
      .own_byte     (own_bytes[lane]),
      .lag_bytes    (lag_bytes[lane]),
      .block_data   (block_data[lane])
    );

    // a capture never overlaps a search or a block read
    sram_128x64 u_block_buffer (
      .clk     (core_root),
      .ce_in   (pack_write | shift_read),
      .we_in   (pack_write),
      .addr_in (pack_write ? pack_addr : shift_addr),
      .wd_in   (pack_wd),
      .rd_out  (buffer_rd)
    );

    cov_bank u_cov_bank (
      .clk            (core_root),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .dump_data      (dump_data[lane]),
      .dump_valid     (dump_valid[lane]),
      .search_begin   (search_begin),
      .clear_enable   (clear_enable),
      .clear_address  (clear_address),
      .read_request   (cov_read[lane]),
      .read_index     (read_index),
      .sram_ce        (bank_ce),
      .sram_we        (bank_we),
      .sram_addr      (bank_addr),
      .sram_wd        (bank_wd),
      .sram_rd        (bank_rd),
      .update_strobe  (update_strobe[lane]),
      .update_write   (update_write[lane]),
      .update_last    (update_last[lane]),
      .update_address (update_address[lane]),
      .update_sum     (update_sum[lane]),
      .read_data      (cov_data[lane]),
      .overflow       (bank_overflow[lane])
    );

    sram_256x64 u_cov_memory (
      .clk     (core_root),
      .ce_in   (bank_ce),
      .we_in   (bank_we),
      .addr_in (bank_addr),
      .wd_in   (bank_wd),
      .rd_out  (bank_rd)
    );
  end

  // broadcast to the partitions
  lag_bus u_lag_bus (
    .clk       (core_root),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .own_bytes (own_bytes),
    .lag_bytes (lag_bytes),
    .bus_valid (bus_valid),
    .bus_clear (bus_clear),
    .bus_dump  (bus_dump),
    .lag_data  (lag_data),
    .own_data  (own_data),
    .lag_valid (lag_valid),
    .mac_clear (mac_clear),
    .mac_dump  (mac_dump)
  );

  peak_finder u_peak_finder (
    .clk            (core_root),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .update_strobe  (update_strobe),
    .update_write   (update_write),
    .update_last    (update_last),
    .update_address (update_address),
    .update_sum     (update_sum),
    .read_request   (peak_read),
    .read_row       (read_index[5:3]),
    .read_data      (peak_data)
  );

  result_packer u_result_packer (
    .clk            (core_root),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_opcode (request_opcode),
    .request_lane   (request_lane),
    .search_start   (search_start),
    .search_done    (search_done),
    .lane_invalid   (lane_invalid),
    .bank_overflow  (bank_overflow),
    .block_valid    (block_valid),
    .peaks_valid    (peaks_valid),
    .capture_busy   (capture_busy),
    .search_busy    (search_busy),
    .clear_busy     (clear_busy),
    .search_count   (search_count),
    .stat_lock      (stat_lock),
    .stat_overflow  (stat_overflow),
    .stat_underflow (stat_underflow),
    .level_recorded (level_recorded),
    .level_now      (eb_level),
    .stat_edges     (stat_edges),
    .config_words   (cfg_data),
    .cov_read       (cov_read),
    .block_read     (block_read),
    .peak_read      (peak_read),
    .read_index     (read_index),
    .cov_data       (cov_data),
    .block_data     (block_data),
    .peak_data      (peak_data),
    .packet_busy    (packet_busy),
    .bulk_busy      (bulk_busy),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
