module preslot_store #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_start,
  input  logic               stage1_valid,
  input  logic               stage1_first,
  input  logic [11:0]        stage1_column,
  input  logic               stage1_inside,
  input  logic               stage1_last,
  input  logic               slot_line,
  input  logic [8*LANES-1:0] gray,
  output logic               slot_valid,
  output logic [8*LANES-1:0] t_q
);

  logic             write_select;
  logic [1:0]       line_valid;

  logic [7:2]       valid_pipe;
  logic [7:2]       first_pipe;
  logic [7:2]       inside_pipe;
  logic [7:2]       select_pipe;
  logic [7:2][2:0]  low_pipe;

  logic             follow_read;
  logic [8:0]       follow_word;
  logic             first_read;
  logic             read_any;
  logic [8:0]       read_word;
  logic             read_macro;
  logic [2:0]       shift_pipe;
  logic [2:0]       macro_pipe;

  logic [63:0]      gray_bytes;
  logic [2:0]       position;
  logic             write_valid;
  logic             complete;
  logic [7:0][2:0]  lane_of;
  logic [63:0]      placed;
  logic [7:0]       placed_mask;
  logic [63:0]      word_data;
  logic [63:0]      assembly;
  logic [8:0]       write_count;
  logic [63:0]      write_data;

  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][8:0]  address;
  logic [1:0][63:0] read_data;
  logic [63:0]      window_low;
  logic [63:0]      window_high;
  logic [127:0]     window;

  // roles change at each slot, and a macro is valid once it has taken a whole
  // line since the start of the line that it is taking
  assign slot_valid = line_valid[write_select] | (stage1_valid & stage1_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      line_valid <= '0;
    end else begin
      if (stage1_valid & stage1_first) begin
        line_valid[write_select] <= 1'b0;
      end
      if (stage1_valid & stage1_last) begin
        line_valid[write_select] <= 1'b1;
      end
      if (slot_start) begin
        write_select <= ~write_select;
      end
    end
  end

  // stages 2 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      follow_read <= 1'b0;
      shift_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:2], stage1_valid};
      follow_read <= stage1_valid & slot_line & stage1_inside & (stage1_column[2:0] < 3'(LANES));
      shift_pipe <= {shift_pipe[1:0], read_any};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[6:2], stage1_first};
    inside_pipe <= {inside_pipe[6:2], stage1_inside};
    select_pipe <= {select_pipe[6:2], write_select};
    low_pipe <= {low_pipe[6:2], stage1_column[2:0]};
    follow_word <= stage1_column[11:3] + 9'd1;
    macro_pipe <= {macro_pipe[1:0], read_macro};
  end

  // word 0 is read for a line's first pixel and then the word after each new one, so that
  // the window holds words w and w + 1 of the pixel in stage 6
  assign first_read = stage1_valid & stage1_first & slot_line;
  assign read_any = follow_read | first_read;
  assign read_word = follow_read ? follow_word : 9'd0;
  assign read_macro = follow_read ? ~select_pipe[2] : ~write_select;

  // gray levels of stage 7 gathered into words of eight
  assign gray_bytes = 64'(gray);
  assign position = low_pipe[7];
  assign write_valid = valid_pipe[7] & inside_pipe[7];
  assign complete = write_valid & ({1'b0, position} + 4'(LANES) > 4'd7);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_of[b] = 3'(b) - position;
      placed[8*b +: 8] = gray_bytes[8*lane_of[b] +: 8];
      placed_mask[b] = lane_of[b] < 3'(LANES);
      word_data[8*b +: 8] = (3'(b) >= position) ? placed[8*b +: 8] : assembly[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (placed_mask[b]) begin
          assembly[8*b +: 8] <= placed[8*b +: 8];
        end
      end
    end
    if (valid_pipe[7] & first_pipe[7]) begin
      write_count <= '0;
    end else if (complete) begin
      write_count <= write_count + 9'd1;
    end
    if (complete) begin
      write_data <= word_data;
    end
  end

  // macro requests, a write before a read of the same macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (complete && select_pipe[7] == 1'(m)) begin
          enable[m] <= 1'b1;
          write[m] <= 1'b1;
        end else begin
          enable[m] <= read_any && read_macro == 1'(m);
          write[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (complete && select_pipe[7] == 1'(m)) begin
        address[m] <= write_count;
      end else begin
        address[m] <= read_word;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_512x64 u_macro (
      .clk        (clk),
      .enable     (enable[m]),
      .write      (write[m]),
      .address    (address[m]),
      .write_data (write_data),
      .read_data  (read_data[m])
    );
  end

  // window of two words, moved on three cycles after each read request
  always_ff @(posedge clk) begin
    if (shift_pipe[2]) begin
      window_low <= window_high;
      window_high <= read_data[macro_pipe[2]];
    end
  end

  assign window = {window_high, window_low};

  always_ff @(posedge clk) begin
    if (valid_pipe[6]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        t_q[8*lane +: 8] <= window[8*(4'(low_pipe[6]) + 4'(lane)) +: 8];
      end
    end
  end

endmodule
