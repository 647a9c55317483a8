// dmc_top whose ring data register has no reset and loads only with a valid
// byte, so ring_o_data is unknown after the resets: xsim_reset must fail
module dmc_top #(
  parameter int LANES = 4
) (
  input  logic                clk_pix,
  input  logic                clk_ring,
  input  logic                rst_pix_n,
  input  logic                rst_ring_n,
  input  logic [30*LANES-1:0] pix_i_data,
  input  logic                pix_i_valid,
  input  logic                pix_i_line,
  input  logic                pix_i_frame,
  input  logic                pix_i_slot,
  output logic [30*LANES-1:0] pix_o_data,
  output logic                pix_o_valid,
  output logic                pix_o_line,
  output logic                pix_o_frame,
  output logic                pix_o_slot,
  input  logic                plane_valid,
  output logic                plane_ready,
  input  logic [63:0]         plane_data,
  input  logic                plane_last,
  input  logic                ring_i_valid,
  input  logic [7:0]          ring_i_data,
  output logic                ring_o_valid,
  output logic [7:0]          ring_o_data,
  output logic                pwr_sw_en,
  input  logic                pwr_sw_good,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out
);

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_o_data <= '0;
      pix_o_valid <= 1'b0;
      pix_o_line <= 1'b0;
      pix_o_frame <= 1'b0;
      pix_o_slot <= 1'b0;
      plane_ready <= 1'b0;
    end else begin
      pix_o_data <= pix_i_valid ? pix_i_data : '0;
      pix_o_valid <= pix_i_valid;
      pix_o_line <= pix_i_valid & pix_i_line;
      pix_o_frame <= pix_i_valid & pix_i_frame;
      pix_o_slot <= pix_i_valid & pix_i_slot;
      plane_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_o_valid <= 1'b0;
    end else begin
      ring_o_valid <= ring_i_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_i_valid) begin
      ring_o_data <= ring_i_data;
    end
  end

  assign pwr_sw_en = 1'b0;
  assign scan_out = '0;

endmodule
