// switched partition with its supply off: every output unknown
module dmc_sw #(
  parameter int LANES = `CHECK_LANES
) (
  input  logic                clk_pix,
  input  logic                rst_sw_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [11:0]         scan_in,
  output logic [11:0]         scan_out,
  input  logic                in_valid,
  input  logic                in_line,
  input  logic                in_frame,
  input  logic                in_slot,
  input  logic [30*LANES-1:0] in_data,
  input  logic [10:0]         frame_lines,
  input  logic [127:0]        zone_gain,
  input  logic [127:0]        decay,
  input  logic [11:0]         next_range,
  input  logic                planes_loaded,
  input  logic                cfg_done,
  input  logic                ps_rd_valid,
  input  logic [63:0]         ps_rd_data,
  output logic [30*LANES-1:0] out_data,
  output logic                ps_rd_req,
  output logic [12:0]         ps_rd_addr,
  output logic                cfg_req,
  output logic                rows_ready,
  output logic                line_skip,
  output logic                busy
);

  assign scan_out = 'x;
  assign out_data = 'x;
  assign ps_rd_req = 1'bx;
  assign ps_rd_addr = 'x;
  assign cfg_req = 1'bx;
  assign rows_ready = 1'bx;
  assign line_skip = 1'bx;
  assign busy = 1'bx;

endmodule
