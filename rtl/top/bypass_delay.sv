module bypass_delay #(
  parameter int LANES = 4,
  parameter int LATENCY = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [30*LANES-1:0] in_data,
  input  logic                in_valid,
  input  logic                in_line,
  input  logic                in_frame,
  input  logic                in_slot,
  input  logic                in_corrected,
  output logic [30*LANES-1:0] out_data,
  output logic                out_valid,
  output logic                out_line,
  output logic                out_frame,
  output logic                out_slot,
  output logic                out_corrected,
  output logic                corrected_in_flight
);

  // input and output registers take the other two cycles
  localparam int DEPTH = LATENCY - 2;

  logic [DEPTH-1:0]    valid;
  logic [DEPTH-1:0]    line;
  logic [DEPTH-1:0]    frame;
  logic [DEPTH-1:0]    slot;
  logic [DEPTH-1:0]    corrected;
  logic [30*LANES-1:0] data [DEPTH];

  // markers and source choice, every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      line <= '0;
      frame <= '0;
      slot <= '0;
      corrected <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
      line <= {line[DEPTH-2:0], in_line};
      frame <= {frame[DEPTH-2:0], in_frame};
      slot <= {slot[DEPTH-2:0], in_slot};
      corrected <= {corrected[DEPTH-2:0], in_corrected};
    end
  end

  // data, moved only with a pixel
  // each stage has its own clock gate, because the data stages are most of
  // the top's flip-flops and would otherwise be clocked through every slot
  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic stage_clk;

    if (k == 0) begin : g_first
      clock_gate u_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(test_mode),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          data[k] <= '0;
        end else begin
          data[k] <= in_data;
        end
      end
    end else begin : g_next
      clock_gate u_gate (
        .clk(clk),
        .enable(valid[k-1]),
        .test_enable(test_mode),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          data[k] <= '0;
        end else begin
          data[k] <= data[k-1];
        end
      end
    end
  end

  assign out_data = data[DEPTH-1];
  assign out_valid = valid[DEPTH-1];
  assign out_line = line[DEPTH-1];
  assign out_frame = frame[DEPTH-1];
  assign out_slot = slot[DEPTH-1];
  assign out_corrected = corrected[DEPTH-1];
  assign corrected_in_flight = |corrected;

endmodule
