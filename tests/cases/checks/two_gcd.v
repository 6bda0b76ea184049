module two_gcd (clk,
    reset,
    req_val,
    resp_rdy,
    req_msg,
    req_rdy,
    resp_val,
    resp_msg);
 input clk;
 input reset;
 input req_val;
 input resp_rdy;
 input [31:0] req_msg;
 output [1:0] req_rdy;
 output [1:0] resp_val;
 output [31:0] resp_msg;

 wire clk_root;
 wire req_val_q;
 wire req_val_qn;

 BUFx4_ASAP7_75t_R clk_buffer (.A(clk),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R req_val_reg (.CLK(clk_root),
    .D(req_val),
    .QN(req_val_qn));
 INVx1_ASAP7_75t_R req_val_inv (.A(req_val_qn),
    .Y(req_val_q));
 gcd u_lane0 (.clk(clk_root),
    .reset(reset),
    .req_val(req_val_q),
    .resp_rdy(resp_rdy),
    .req_msg(req_msg),
    .req_rdy(req_rdy[0]),
    .resp_val(resp_val[0]),
    .resp_msg(resp_msg[15:0]));
 gcd u_lane1 (.clk(clk_root),
    .reset(reset),
    .req_val(req_val_q),
    .resp_rdy(resp_rdy),
    .req_msg(req_msg),
    .req_rdy(req_rdy[1]),
    .resp_val(resp_val[1]),
    .resp_msg(resp_msg[31:16]));
endmodule
