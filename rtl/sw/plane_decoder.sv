module plane_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        planes_loaded,
  input  logic        cfg_done,
  input  logic [11:0] next_range,
  input  logic [10:0] frame_lines,
  input  logic        frame_start,
  input  logic        free_any,
  input  logic        ps_rd_valid,
  input  logic [63:0] ps_rd_data,

  output logic        ps_rd_req,
  output logic [12:0] ps_rd_addr,
  output logic        cfg_req,
  output logic        rows_ready,
  output logic        frame_ready,

  output logic        claim,
  output logic [6:0]  claim_row,
  output logic        claim_next,
  output logic        write_enable,
  output logic [7:0]  write_node,
  output logic [59:0] write_data,
  output logic        done,
  output logic        decoder_busy
);

  localparam logic [6:0] LAST_WORD = 7'd68;
  localparam logic [7:0] LAST_NODE = 8'd180;

  logic [6:0]        last_row;
  logic              wanted;
  logic              resync;
  logic              issue;
  logic              returned;
  logic              first_word;
  logic              row_end;
  logic              first_row;
  logic [2:0]        row0_wait;

  logic              need_copy;
  logic              running;
  logic              next_frame;
  logic [6:0]        row;
  logic [11:0]       range;

  logic              read_active;
  logic              read_restart;
  logic [6:0]        read_count;
  logic [1:0]        read_wait;
  logic [1:0]        read_phase;
  logic [2:0]        in_flight;

  logic [6:0]        receive_count;
  logic [1:0]        group_slot;
  logic [191:0]      group;
  logic              node_wait;
  logic              node_active;
  logic [7:0]        node_count;
  logic [2:0]        node_phase;
  logic [23:0]       delta;
  logic [47:0]       code;
  logic [47:0]       next_code;
  logic              code_valid;
  logic [7:0]        code_node;

  // last node row that a frame of frame_lines lines needs; the set changes only at a frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= '0;
    end else begin
      last_row <= 7'((12'(frame_lines) + 12'd14) >> 4);
    end
  end
  assign wanted = next_frame | (row <= last_row);

  // an early frame start finds the decoder short of the copy point. a frame start that the
  // sequencer took while rows_ready was low restarts row 0 of a new load, and for the next frame,
  // so that the running frame never takes rows of the new load
  assign resync = frame_start & ~need_copy & (~next_frame | first_row | ~frame_ready);

  assign claim = planes_loaded & ~frame_start & ~need_copy & ~running & (in_flight == 3'd0) & wanted & free_any;
  assign claim_row = row;
  assign claim_next = next_frame;

  assign issue = running & read_active & (read_wait == 2'd0);
  assign returned = running & ps_rd_valid;
  assign first_word = returned & (receive_count == 7'd0);
  assign row_end = running & code_valid & (code_node == LAST_NODE);
  assign done = row_end & ~resync;

  assign write_enable = running & code_valid;
  assign write_node = code_node;

  assign decoder_busy = running | (in_flight != 3'd0) | (planes_loaded & (need_copy | (wanted & free_any))) |
                        (row0_wait != 3'd0) | (rows_ready ^ frame_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (ps_rd_req & ~ps_rd_valid) begin
      in_flight <= in_flight + 3'd1;
    end else if (~ps_rd_req & ps_rd_valid & (in_flight != 3'd0)) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // row sequence and plane-store reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_copy <= 1'b1;
      cfg_req <= 1'b0;
      running <= 1'b0;
      next_frame <= 1'b1;
      first_row <= 1'b1;
      row <= '0;
      rows_ready <= 1'b0;
      row0_wait <= '0;
      read_active <= 1'b0;
      read_restart <= 1'b1;
      read_count <= '0;
      read_wait <= '0;
      read_phase <= '0;
      ps_rd_req <= 1'b0;
      ps_rd_addr <= '0;
      receive_count <= '0;
      group_slot <= '0;
      node_wait <= 1'b0;
      node_active <= 1'b0;
      node_count <= '0;
      node_phase <= '0;
      code_valid <= 1'b0;
      code_node <= '0;
    end else if (!planes_loaded) begin
      need_copy <= 1'b1;
      cfg_req <= 1'b0;
      running <= 1'b0;
      next_frame <= 1'b1;
      first_row <= 1'b1;
      row <= '0;
      rows_ready <= 1'b0;
      row0_wait <= '0;
      read_active <= 1'b0;
      read_restart <= 1'b1;
      ps_rd_req <= 1'b0;
      ps_rd_addr <= '0;
      node_wait <= 1'b0;
      node_active <= 1'b0;
      code_valid <= 1'b0;
    end else if (resync) begin
      if (next_frame) begin
        rows_ready <= 1'b0;
        row0_wait <= '0;
      end
      running <= 1'b0;
      row <= '0;
      read_active <= 1'b0;
      read_restart <= 1'b1;
      ps_rd_req <= 1'b0;
      ps_rd_addr <= '0;
      node_wait <= 1'b0;
      node_active <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      // copy point
      if (cfg_req & cfg_done) begin
        cfg_req <= 1'b0;
        need_copy <= 1'b0;
      end else if (need_copy) begin
        cfg_req <= 1'b1;
      end

      if (frame_start & ~need_copy) begin
        next_frame <= 1'b0;
      end

      if (claim) begin
        running <= 1'b1;
        read_active <= 1'b1;
        read_count <= '0;
        read_wait <= '0;
        read_phase <= '0;
        receive_count <= '0;
        group_slot <= '0;
      end

      // word 0, word 1, then 8 nodes in every 3 words: spacing 1, then 2, 3, 3
      ps_rd_req <= issue;
      if (issue) begin
        read_restart <= 1'b0;
        if (!read_restart) begin
          ps_rd_addr <= ps_rd_addr + 13'd1;
        end
        read_count <= read_count + 7'd1;
        if (read_count == LAST_WORD) begin
          read_active <= 1'b0;
        end
        if (read_count == 7'd0) begin
          read_wait <= 2'd0;
        end else begin
          read_wait <= (read_phase == 2'd0) ? 2'd1 : 2'd2;
          read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
        end
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end

      // returned words
      if (returned) begin
        receive_count <= receive_count + 7'd1;
        if (receive_count != 7'd0) begin
          group_slot <= (group_slot == 2'd2) ? 2'd0 : group_slot + 2'd1;
        end
      end

      // node 0 from word 0, node j from the deltas one cycle apart
      node_wait <= first_word;
      if (node_wait) begin
        node_active <= 1'b1;
        node_count <= 8'd1;
        node_phase <= '0;
      end else if (node_active) begin
        node_count <= node_count + 8'd1;
        node_phase <= node_phase + 3'd1;
        if (node_count == LAST_NODE) begin
          node_active <= 1'b0;
        end
      end
      code_valid <= first_word | node_active;
      if (first_word) begin
        code_node <= '0;
      end else if (node_active) begin
        code_node <= node_count;
      end

      // a frame start needs row 0 alone, since row 1 is decoded during line 0.
      // the window of line 0 is read from row 0 in the three edges after the
      // lookup that follows its decode, so rows_ready rises at the third edge
      // after row 0 of a load is decoded, and a frame start taken after that
      // finds line 0's window ready
      row0_wait <= {row0_wait[1:0], row_end & (row == 7'd0) & ~rows_ready};
      if (row0_wait[2]) begin
        rows_ready <= 1'b1;
      end

      if (row_end) begin
        running <= 1'b0;
        first_row <= 1'b0;
        if (!next_frame && row == last_row) begin
          need_copy <= 1'b1;
          next_frame <= 1'b1;
          row <= '0;
          ps_rd_addr <= '0;
          read_restart <= 1'b1;
        end else begin
          row <= row + 7'd1;
        end
      end
    end
  end

  // the sequencer takes a frame start from the ports, one edge before this
  // partition takes it from stage 0, so it reads rows_ready as it stood one
  // edge earlier. frame_ready is that value: the decoder and line 0 of the
  // frame follow it, so that the lanes start to correct at the frame start at
  // which the sequencer sets STATUS.planes_valid and, after a power-up,
  // selects the corrected path. decoder_busy keeps the clock for the edge
  // that copies it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= rows_ready;
    end
  end

  // decode data
  always_ff @(posedge clk) begin
    if (claim && row == 7'd0) begin
      range <= next_range;
    end
    // fixed slices, because the flattened form of a variable part-select write is an
    // oversized select at a negative offset, which verilator takes as offset zero
    if (returned && receive_count != 7'd0) begin
      case (group_slot)
        2'd0: group[63:0] <= ps_rd_data;
        2'd1: group[127:64] <= ps_rd_data;
        default: group[191:128] <= ps_rd_data;
      endcase
    end
    if (first_word) begin
      code <= ps_rd_data[47:0];
    end else if (node_active) begin
      code <= next_code;
    end
  end

  assign delta = group[24*node_phase +: 24];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      next_code[8*p +: 8] = code[8*p +: 8] + {{4{delta[4*p+3]}}, delta[4*p +: 4]};
    end
  end

  // node word: code sign-extended and shifted by its plane range, 3 taken as 2
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      if (range[2*p+1]) begin
        write_data[10*p +: 10] = {code[8*p +: 8], 2'b00};
      end else if (range[2*p]) begin
        write_data[10*p +: 10] = {code[8*p+7], code[8*p +: 8], 1'b0};
      end else begin
        write_data[10*p +: 10] = {{2{code[8*p+7]}}, code[8*p +: 8]};
      end
    end
  end

endmodule
