module frame_timing #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_line,
  input  logic                in_frame,
  input  logic                in_slot,
  input  logic [30*LANES-1:0] in_data,
  input  logic [10:0]         frame_lines,
  input  logic [127:0]        zone_gain,
  input  logic [127:0]        decay,
  input  logic                window_ready,
  input  logic                frame_ready,
  input  logic                slot_valid,

  output logic                line_start,
  output logic                frame_start,
  output logic                slot_start,
  output logic                column_step,
  output logic                line_ready_next,
  output logic                gap_trigger,
  output logic                gap_prefetch,
  output logic                gap_busy,

  output logic                stage1_valid,
  output logic                stage1_first,
  output logic [11:0]         stage1_column,
  output logic                stage1_inside,
  output logic                stage1_last,
  output logic                line_ready,
  output logic                slot_line,
  output logic [6:0]          band,

  output logic                predict_frame,
  output logic [6:0]          predict_row,
  output logic                predict_lower,

  output logic                s_valid,
  output logic                s_correct,
  output logic [30*LANES-1:0] s_pixel,
  output logic [4*LANES-1:0]  s_fx,
  output logic [3:0]          s_fy,

  output logic                t_slot,
  output logic [7:0]          t_zone_gain,
  output logic [7:0]          t_decay,

  output logic                line_skip
);

  localparam logic [11:0] LINE_END = 12'd2880;
  localparam logic [11:0] LINE_LAST = 12'(2880 - LANES);
  localparam logic [11:0] STEP = 12'(LANES);
  localparam logic [7:0] ZONE_LAST = 8'(180 - LANES);
  localparam logic [4:0] GAP_FULL = 5'd24;
  localparam logic [4:0] GAP_PREFETCH = 5'd21;

  logic [30*LANES-1:0] stage1_data;
  logic [10:0]         line_count;
  logic [4:0]          slot_rows;
  logic [3:0]          zone;
  logic [7:0]          zone_column;
  logic [4:0]          gap;
  logic [11:0]         next_column;
  logic                step_next;
  logic [11:0]         next_line;
  logic                next_is_frame;

  logic [3:0]          zone_upcoming;
  logic [3:0]          rows_step;
  logic [7:0]          gain_read;
  logic [7:0]          gain_first;
  logic [7:0]          decay_first;
  logic [7:0]          decay_line;
  logic [4:0][7:0]     gain_pipe;
  logic [3:0][7:0]     decay_pipe;
  logic [4:0]          slot_pipe;

  // stage 0 events
  assign line_start = in_valid & in_line;
  assign frame_start = line_start & in_frame;
  assign slot_start = line_start & in_slot;
  assign column_step = in_valid & ~in_line & step_next;

  // gap between lines
  assign gap_prefetch = gap >= GAP_PREFETCH;
  assign gap_trigger = gap == GAP_PREFETCH;
  assign gap_busy = in_valid | (gap < 5'd23);
  // line 0 of a frame is corrected only when the sequencer took its frame
  // start with rows_ready high
  assign line_ready_next = window_ready & (gap == GAP_FULL) & (in_frame == predict_frame) & (frame_ready | ~in_frame);

  assign next_column = stage1_column + STEP;
  assign stage1_inside = stage1_column != LINE_END;
  assign stage1_last = stage1_column == LINE_LAST;
  assign slot_line = line_ready & ~slot_rows[4];
  assign band = line_count[10:4];

  // stage 1 counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_column <= LINE_END;
      step_next <= 1'b0;
      line_count <= '1;
      slot_rows <= 5'd16;
      line_ready <= 1'b0;
      gap <= GAP_FULL;
      line_skip <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_first <= line_start;
      line_skip <= line_start & ~line_ready_next;

      if (in_valid) begin
        gap <= '0;
      end else if (gap != GAP_FULL) begin
        gap <= gap + 5'd1;
      end

      if (line_start) begin
        stage1_column <= '0;
        step_next <= 1'b0;
        line_ready <= line_ready_next;
        if (in_frame) begin
          line_count <= '0;
        end else if (line_count != '1) begin
          line_count <= line_count + 11'd1;
        end
        // the blanking lines never pass the block, so a frame start
        // without a slot marker ends the count until the next slot
        if (in_slot) begin
          slot_rows <= slot_valid ? 5'd0 : 5'd16;
        end else if (in_frame) begin
          slot_rows <= 5'd16;
        end else if (!slot_rows[4]) begin
          slot_rows <= slot_rows + 5'd1;
        end
      end else if (in_valid & stage1_inside) begin
        stage1_column <= next_column;
        step_next <= (5'(next_column[3:0]) + 5'(LANES) > 5'd15) & (next_column < LINE_LAST);
      end
    end
  end

  // zones of 180 columns hold whole cycles for every lane count
  always_ff @(posedge clk) begin
    if (line_start) begin
      zone <= '0;
      zone_column <= '0;
    end else if (in_valid & stage1_inside) begin
      if (zone_column == ZONE_LAST) begin
        zone <= zone + 4'd1;
        zone_column <= '0;
      end else begin
        zone_column <= zone_column + 8'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_data <= in_data;
    end
  end

  // rows of the next line, or of line 0
  assign next_line = 12'(line_count) + 12'd1;
  assign next_is_frame = next_line >= 12'(frame_lines);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_frame <= 1'b1;
      predict_row <= '0;
      predict_lower <= 1'b0;
    end else begin
      predict_frame <= next_is_frame;
      predict_row <= next_is_frame ? 7'd0 : next_line[10:4];
      predict_lower <= ~next_is_frame & (next_line[3:0] != 4'd0);
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_correct <= 1'b0;
    end else begin
      s_valid <= stage1_valid;
      s_correct <= stage1_valid & line_ready & stage1_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      s_pixel <= stage1_data;
      s_fy <= line_count[3:0];
      for (int lane = 0; lane < LANES; lane++) begin
        s_fx[4*lane +: 4] <= stage1_column[3:0] + 4'(lane);
      end
    end
  end

  // stages 2 to 6, then the stage 7 tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pipe <= '0;
      t_slot <= 1'b0;
    end else begin
      slot_pipe <= {slot_pipe[3:0], slot_line};
      t_slot <= slot_pipe[4];
    end
  end

  // The zone gain and decay value are taken from the active set while the
  // pixel is in stage 0 and travel with it, so that a frame start right
  // behind a line cannot give that line's last pixels the new frame's values.
  // The zone gain is read at the zone that stage 1 will hold, formed from
  // registers alone, and at zone 0, and stage 2 picks one with the registered
  // line start, so no path runs from a marker port through a table select.
  // The decay value of a line is read at its start and held from stage 2 on.
  // The value of a cycle without a valid pixel is never used.
  assign zone_upcoming = (stage1_inside & (zone_column == ZONE_LAST)) ? zone + 4'd1 : zone;
  assign rows_step = slot_rows[4] ? slot_rows[3:0] : slot_rows[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    gain_read <= zone_gain[8*zone_upcoming +: 8];
    gain_first <= zone_gain[7:0];
  end

  always_ff @(posedge clk) begin
    decay_first <= in_slot ? decay[7:0] : decay[8*rows_step +: 8];
  end

  always_ff @(posedge clk) begin
    if (stage1_first) begin
      decay_line <= decay_first;
    end
  end

  always_ff @(posedge clk) begin
    gain_pipe <= {gain_pipe[3:0], stage1_first ? gain_first : gain_read};
    decay_pipe <= {decay_pipe[2:0], decay_line};
    t_zone_gain <= gain_pipe[4];
    t_decay <= decay_pipe[3];
  end

endmodule
