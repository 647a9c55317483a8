module pix_input #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [30*LANES-1:0] pix_i_data,
  input  logic                pix_i_valid,
  input  logic                pix_i_line,
  input  logic                pix_i_frame,
  input  logic                pix_i_slot,
  output logic [30*LANES-1:0] data,
  output logic                valid,
  output logic                line,
  output logic                frame,
  output logic                slot,
  output logic                frame_entering
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      line <= 1'b0;
      frame <= 1'b0;
      slot <= 1'b0;
    end else begin
      valid <= pix_i_valid;
      line <= pix_i_valid & pix_i_line;
      frame <= pix_i_valid & pix_i_frame;
      slot <= pix_i_valid & pix_i_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (pix_i_valid) begin
      data <= pix_i_data;
    end
  end

  // the active set and the source choice change on the edge that loads a
  // frame start into these registers, so this decode is taken from the ports
  assign frame_entering = pix_i_valid & pix_i_line & pix_i_frame;

endmodule
