module scan_pair (scan_clk,
    scan_en,
    test_mode,
    data_in,
    scan_in,
    scan_out);
 input scan_clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire chain1_2_buffered;
 wire chain1_3;

 SDFHx1_ASAP7_75t_R chain0_reg0 (.CLK(scan_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_1));
 SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(scan_clk),
    .D(chain1_1),
    .SE(scan_en),
    .SI(chain0_1),
    .QN(chain0_2));
 SDFHx2_ASAP7_75t_SL chain0_reg2 (.CLK(scan_clk),
    .D(chain0_1),
    .SE(scan_en),
    .SI(chain0_2),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_reg0 (.CLK(scan_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R chain1_reg1 (.CLK(scan_clk),
    .D(chain0_2),
    .SE(scan_en),
    .SI(chain1_1),
    .QN(chain1_2));
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_2),
    .Y(chain1_2_buffered));
 SDFHx1_ASAP7_75t_R chain1_reg2 (.CLK(scan_clk),
    .D(chain1_1),
    .SE(scan_en),
    .SI(chain1_2_buffered),
    .QN(chain1_3));
 SDFHx1_ASAP7_75t_R chain1_reg3 (.CLK(scan_clk),
    .D(chain1_3),
    .SE(scan_en),
    .SI(chain1_3),
    .QN(scan_out[1]));
endmodule
