`timescale 1ns/1ps

module reset_xcheck_tb;
  import saloum_pkg::*;

  real reset_ns;
  int unknowns;
  bit checking;

  // clocks, lanes at staggered phases
  logic core_clk = 0;
  logic acq_clk = 0;
  logic [LANES-1:0] lane_clk = '0;

  always #0.5 core_clk = ~core_clk;
  always #0.4 acq_clk = ~acq_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(0.07 * lane + 0.03);
      forever #0.5 lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // resets
  logic core_rst_n = 0;
  logic acq_rst_n = 0;
  logic [LANES-1:0] lane_rst_n = '0;

  // outputs
  logic [511:0] acq_out_data;
  logic [15:0] acq_out_ctrl;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [SCAN_WIDTH-1:0] scan_out;

  saloum dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_clk4(lane_clk[4]),
    .lane_clk5(lane_clk[5]),
    .lane_clk6(lane_clk[6]),
    .lane_clk7(lane_clk[7]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_rst_n4(lane_rst_n[4]),
    .lane_rst_n5(lane_rst_n[5]),
    .lane_rst_n6(lane_rst_n[6]),
    .lane_rst_n7(lane_rst_n[7]),
    .lane_data0('0),
    .lane_data1('0),
    .lane_data2('0),
    .lane_data3('0),
    .lane_data4('0),
    .lane_data5('0),
    .lane_data6('0),
    .lane_data7('0),
    .lane_valid0(1'b0),
    .lane_valid1(1'b0),
    .lane_valid2(1'b0),
    .lane_valid3(1'b0),
    .lane_valid4(1'b0),
    .lane_valid5(1'b0),
    .lane_valid6(1'b0),
    .lane_valid7(1'b0),
    .acq_clk(acq_clk),
    .acq_rst_n(acq_rst_n),
    .acq_in_data('0),
    .acq_in_ctrl('0),
    .acq_out_data(acq_out_data),
    .acq_out_ctrl(acq_out_ctrl),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // control outputs, every half core cycle once the first reset has run its minimum length
  always @(core_clk) begin
    if (checking && (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, acq_out_ctrl} === 1'bx)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("%t unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b acq_out_ctrl %h",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, acq_out_ctrl);
      end
    end
  end

  // reset 0 is core, 1 is acq, 2 + n is lane n
  task automatic drive_reset(input int which, input logic value);
    if (which == 0) core_rst_n = value;
    else if (which == 1) acq_rst_n = value;
    else lane_rst_n[which - 2] = value;
  endtask

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 16.0;
    unknowns = 0;

    // every reset together from power-up
    #(reset_ns);
    checking = 1;
    core_rst_n = 1;
    acq_rst_n = 1;
    lane_rst_n = '1;
    #(64);
    $display("%t all resets done, %0d unknown samples so far", $realtime, unknowns);

    // each reset alone
    for (int which = 0; which < LANES + 2; which++) begin
      drive_reset(which, 1'b0);
      #(reset_ns);
      drive_reset(which, 1'b1);
      #(64);
      $display("%t reset %0d done, %0d unknown samples so far", $realtime, which, unknowns);
    end

    $display("FIGURE reset_xcheck_unknown_samples %0d", unknowns);
    if (unknowns == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
