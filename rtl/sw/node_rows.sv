module node_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         planes_loaded,
  input  logic         frame_start,
  input  logic [6:0]   band,
  input  logic [2:0]   in_use,

  input  logic         claim,
  input  logic [6:0]   claim_row,
  input  logic         claim_next,
  input  logic         write_enable,
  input  logic [7:0]   write_node,
  input  logic [59:0]  write_data,
  input  logic         done,
  output logic         free_any,

  input  logic [6:0]   predict_row,
  input  logic         predict_frame,
  output logic [2:0]   upper_match,
  output logic [2:0]   lower_match,
  input  logic [2:0]   read_enable,
  input  logic [6:0]   read_pair,
  output logic [179:0] even_data,
  output logic [179:0] odd_data
);

  logic [2:0][6:0] row;
  logic [2:0]      next;
  logic [2:0]      valid;
  logic [1:0]      target;
  logic [2:0]      free;
  logic [1:0]      pick;
  logic [6:0]      lower_row;

  logic [2:0]      even_enable;
  logic [2:0]      odd_enable;
  logic [2:0]      write_request;
  logic [2:0][6:0] address;
  logic [59:0]     data_in;

  // buffer table
  assign lower_row = predict_row + 7'd1;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      free[b] = (~valid[b] | (~next[b] & (row[b] < band))) & ~in_use[b];
      upper_match[b] = valid[b] & (row[b] == predict_row) & (next[b] == predict_frame);
      lower_match[b] = valid[b] & ~next[b] & (row[b] == lower_row);
    end
  end

  assign free_any = |free;
  assign pick = free[0] ? 2'd0 : free[1] ? 2'd1 : 2'd2;

  // a frame start makes the rows decoded ahead current and drops the others
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      next <= '0;
      valid <= '0;
      target <= '0;
    end else begin
      if (claim) begin
        target <= pick;
      end
      for (int b = 0; b < 3; b++) begin
        if (!planes_loaded) begin
          valid[b] <= 1'b0;
        end else if (claim && pick == 2'(b)) begin
          valid[b] <= 1'b0;
          row[b] <= claim_row;
          next[b] <= claim_next;
        end else if (frame_start) begin
          valid[b] <= (valid[b] | (done & target == 2'(b))) & next[b];
          next[b] <= 1'b0;
        end else if (done && target == 2'(b)) begin
          valid[b] <= 1'b1;
        end
      end
    end
  end

  // macro requests: the decoder writes only a claimed buffer and the fetch reads only valid ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= '0;
      odd_enable <= '0;
      write_request <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (write_enable && target == 2'(b)) begin
          even_enable[b] <= ~write_node[0];
          odd_enable[b] <= write_node[0];
          write_request[b] <= 1'b1;
        end else begin
          even_enable[b] <= read_enable[b];
          odd_enable[b] <= read_enable[b];
          write_request[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (write_enable && target == 2'(b)) begin
        address[b] <= write_node[7:1];
      end else begin
        address[b] <= read_pair;
      end
    end
    if (write_enable) begin
      data_in <= write_data;
    end
  end

  // three buffers of two banks, each bank two macros wide
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic [31:0] low_data;
      // bits 31 to 28 of the high macro hold the zero top of a node word
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] high_data;
      /* verilator lint_on UNUSEDSIGNAL */

      sram_256x32 u_low (
        .clk        (clk),
        .enable     (k == 0 ? even_enable[b] : odd_enable[b]),
        .write      (write_request[b]),
        .address    ({1'b0, address[b]}),
        .write_data (data_in[31:0]),
        .read_data  (low_data)
      );

      sram_256x32 u_high (
        .clk        (clk),
        .enable     (k == 0 ? even_enable[b] : odd_enable[b]),
        .write      (write_request[b]),
        .address    ({1'b0, address[b]}),
        .write_data ({4'd0, data_in[59:32]}),
        .read_data  (high_data)
      );

      if (k == 0) begin : g_even
        assign even_data[60*b +: 60] = {high_data[27:0], low_data};
      end else begin : g_odd
        assign odd_data[60*b +: 60] = {high_data[27:0], low_data};
      end
    end
  end

endmodule
