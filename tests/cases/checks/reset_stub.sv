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

  // result valid from a register that no reset clears
  logic valid_q;

  always_ff @(posedge core_clk) begin
    valid_q <= valid_q | s_axis_tvalid;
  end

  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tdata = '0;
  assign s_axis_tready = core_rst_n;
  assign acq_out_data = '0;
  assign acq_out_ctrl = '0;
  assign scan_out = '0;

endmodule
