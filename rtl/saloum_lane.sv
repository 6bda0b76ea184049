module saloum_lane
  import saloum_pkg::*;
(
  // samples
  input  logic                        lane_clk,
  input  logic                        lane_rst_n,
  input  logic [8*SAMPLES-1:0]        lane_data,
  input  logic                        lane_valid,

  // core clock, reset synchronized at the top
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // pass-through stage, reset synchronized at the top
  input  logic                        acq_clk,
  input  logic                        acq_rst_n,
  input  logic [65:0]                 acq_in,
  output logic [65:0]                 acq_out,

  // error words to the block buffer
  output logic [7:0]                  err_data,
  output logic                        err_valid,
  output logic [3:0]                  eb_level,

  // lag-product row
  input  logic [LAG_WIDTH-1:0]        lag_data,
  input  logic [7:0]                  own_data,
  input  logic                        lag_valid,
  input  logic                        mac_clear,
  input  logic                        mac_dump,
  output logic [ACC_WIDTH-1:0]        dump_data,
  output logic                        dump_valid,

  // configuration and status
  input  logic [CFG_WIDTH-1:0]        cfg_data,
  input  logic                        cfg_write,
  output logic                        stat_lock,
  output logic                        stat_overflow,
  output logic                        stat_underflow,
  output logic [15:0]                 stat_edges,

  // test
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
