module out_select #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [30*LANES-1:0] bypass_data,
  input  logic                bypass_valid,
  input  logic                bypass_line,
  input  logic                bypass_frame,
  input  logic                bypass_slot,
  input  logic                bypass_corrected,
  input  logic [30*LANES-1:0] corrected_data,
  input  logic                corrected_enable,
  output logic [30*LANES-1:0] pix_o_data,
  output logic                pix_o_valid,
  output logic                pix_o_line,
  output logic                pix_o_frame,
  output logic                pix_o_slot,
  output logic                corrected
);

  // the source bit rides with the pixel from stage 0, and the fault flop
  // overrides it at once
  logic use_corrected;

  assign use_corrected = bypass_corrected & corrected_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_o_valid <= 1'b0;
      pix_o_line <= 1'b0;
      pix_o_frame <= 1'b0;
      pix_o_slot <= 1'b0;
      corrected <= 1'b0;
    end else begin
      pix_o_valid <= bypass_valid;
      pix_o_line <= bypass_line;
      pix_o_frame <= bypass_frame;
      pix_o_slot <= bypass_slot;
      corrected <= use_corrected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_o_data <= '0;
    end else if (!bypass_valid) begin
      pix_o_data <= '0;
    end else if (use_corrected) begin
      pix_o_data <= corrected_data;
    end else begin
      pix_o_data <= bypass_data;
    end
  end

endmodule
