module dmc_sw #(
  parameter int LANES = 5
) (
  input  logic                clk_pix,
  input  logic                rst_sw_n,
  // scan ports are used only once the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [11:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic                line_start;
  logic                frame_start;
  logic                slot_start;
  logic                column_step;
  logic                line_ready_next;
  logic                gap_trigger;
  logic                gap_prefetch;
  logic                gap_busy;

  logic                stage1_valid;
  logic                stage1_first;
  logic [11:0]         stage1_column;
  logic                stage1_inside;
  logic                stage1_last;
  logic                line_ready;
  logic                slot_line;
  logic [6:0]          band;

  logic                predict_frame;
  logic [6:0]          predict_row;
  logic                predict_lower;
  logic                window_ready;
  logic                frame_ready;
  logic                slot_valid;

  logic                free_any;
  logic                claim;
  logic [6:0]          claim_row;
  logic                claim_next;
  logic                write_enable;
  logic [7:0]          write_node;
  logic [59:0]         write_data;
  logic                done;
  logic                decoder_busy;

  logic [2:0]          upper_match;
  logic [2:0]          lower_match;
  logic [2:0]          read_enable;
  logic [6:0]          read_pair;
  logic [179:0]        even_data;
  logic [179:0]        odd_data;
  logic [2:0]          in_use;
  logic                fetch_busy;

  logic                s_valid;
  logic                s_correct;
  logic [30*LANES-1:0] s_pixel;
  logic [4*LANES-1:0]  s_fx;
  logic [3:0]          s_fy;
  logic [60*LANES-1:0] s_node00;
  logic [60*LANES-1:0] s_node01;
  logic [60*LANES-1:0] s_node10;
  logic [60*LANES-1:0] s_node11;
  logic                t_slot;
  logic [7:0]          t_zone_gain;
  logic [7:0]          t_decay;
  logic [8*LANES-1:0]  t_q;
  logic [8*LANES-1:0]  gray;

  assign scan_out = '0;

  frame_timing #(
    .LANES (LANES)
  ) u_frame_timing (
    .clk             (clk_pix),
    .rst_n           (rst_sw_n),
    .in_valid        (in_valid),
    .in_line         (in_line),
    .in_frame        (in_frame),
    .in_slot         (in_slot),
    .in_data         (in_data),
    .frame_lines     (frame_lines),
    .zone_gain       (zone_gain),
    .decay           (decay),
    .window_ready    (window_ready),
    .frame_ready     (frame_ready),
    .slot_valid      (slot_valid),
    .line_start      (line_start),
    .frame_start     (frame_start),
    .slot_start      (slot_start),
    .column_step     (column_step),
    .line_ready_next (line_ready_next),
    .gap_trigger     (gap_trigger),
    .gap_prefetch    (gap_prefetch),
    .gap_busy        (gap_busy),
    .stage1_valid    (stage1_valid),
    .stage1_first    (stage1_first),
    .stage1_column   (stage1_column),
    .stage1_inside   (stage1_inside),
    .stage1_last     (stage1_last),
    .line_ready      (line_ready),
    .slot_line       (slot_line),
    .band            (band),
    .predict_frame   (predict_frame),
    .predict_row     (predict_row),
    .predict_lower   (predict_lower),
    .s_valid         (s_valid),
    .s_correct       (s_correct),
    .s_pixel         (s_pixel),
    .s_fx            (s_fx),
    .s_fy            (s_fy),
    .t_slot          (t_slot),
    .t_zone_gain     (t_zone_gain),
    .t_decay         (t_decay),
    .line_skip       (line_skip)
  );

  plane_decoder u_plane_decoder (
    .clk           (clk_pix),
    .rst_n         (rst_sw_n),
    .planes_loaded (planes_loaded),
    .cfg_done      (cfg_done),
    .next_range    (next_range),
    .frame_lines   (frame_lines),
    .frame_start   (frame_start),
    .free_any      (free_any),
    .ps_rd_valid   (ps_rd_valid),
    .ps_rd_data    (ps_rd_data),
    .ps_rd_req     (ps_rd_req),
    .ps_rd_addr    (ps_rd_addr),
    .cfg_req       (cfg_req),
    .rows_ready    (rows_ready),
    .frame_ready   (frame_ready),
    .claim         (claim),
    .claim_row     (claim_row),
    .claim_next    (claim_next),
    .write_enable  (write_enable),
    .write_node    (write_node),
    .write_data    (write_data),
    .done          (done),
    .decoder_busy  (decoder_busy)
  );

  node_rows u_node_rows (
    .clk           (clk_pix),
    .rst_n         (rst_sw_n),
    .planes_loaded (planes_loaded),
    .frame_start   (frame_start),
    .band          (band),
    .in_use        (in_use),
    .claim         (claim),
    .claim_row     (claim_row),
    .claim_next    (claim_next),
    .write_enable  (write_enable),
    .write_node    (write_node),
    .write_data    (write_data),
    .done          (done),
    .free_any      (free_any),
    .predict_row   (predict_row),
    .predict_frame (predict_frame),
    .upper_match   (upper_match),
    .lower_match   (lower_match),
    .read_enable   (read_enable),
    .read_pair     (read_pair),
    .even_data     (even_data),
    .odd_data      (odd_data)
  );

  node_fetch #(
    .LANES (LANES)
  ) u_node_fetch (
    .clk             (clk_pix),
    .rst_n           (rst_sw_n),
    .planes_loaded   (planes_loaded),
    .pixel_valid     (in_valid),
    .line_start      (line_start),
    .line_ready_next (line_ready_next),
    .column_step     (column_step),
    .gap_trigger     (gap_trigger),
    .gap_prefetch    (gap_prefetch),
    .stage1_valid    (stage1_valid),
    .stage1_fx       (stage1_column[3:0]),
    .stage1_last     (stage1_last),
    .line_ready      (line_ready),
    .predict_lower   (predict_lower),
    .upper_match     (upper_match),
    .lower_match     (lower_match),
    .read_enable     (read_enable),
    .read_pair       (read_pair),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .in_use          (in_use),
    .window_ready    (window_ready),
    .fetch_busy      (fetch_busy),
    .s_node00        (s_node00),
    .s_node01        (s_node01),
    .s_node10        (s_node10),
    .s_node11        (s_node11)
  );

  preslot_store #(
    .LANES (LANES)
  ) u_preslot_store (
    .clk           (clk_pix),
    .rst_n         (rst_sw_n),
    .slot_start    (slot_start),
    .stage1_valid  (stage1_valid),
    .stage1_first  (stage1_first),
    .stage1_column (stage1_column),
    .stage1_inside (stage1_inside),
    .stage1_last   (stage1_last),
    .slot_line     (slot_line),
    .gray          (gray),
    .slot_valid    (slot_valid),
    .t_q           (t_q)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pixel_lane u_lane (
      .clk         (clk_pix),
      .rst_n       (rst_sw_n),
      .s_valid     (s_valid),
      .s_correct   (s_correct),
      .s_pixel     (s_pixel[30*lane +: 30]),
      .s_fx        (s_fx[4*lane +: 4]),
      .s_fy        (s_fy),
      .s_node00    (s_node00[60*lane +: 60]),
      .s_node01    (s_node01[60*lane +: 60]),
      .s_node10    (s_node10[60*lane +: 60]),
      .s_node11    (s_node11[60*lane +: 60]),
      .t_slot      (t_slot),
      .t_q         (t_q[8*lane +: 8]),
      .t_zone_gain (t_zone_gain),
      .t_decay     (t_decay),
      .gray        (gray[8*lane +: 8]),
      .out_pixel   (out_data[30*lane +: 30])
    );
  end

  // work for the root gate
  always_ff @(posedge clk_pix or negedge rst_sw_n) begin
    if (!rst_sw_n) begin
      busy <= 1'b0;
    end else begin
      busy <= gap_busy | fetch_busy | decoder_busy;
    end
  end

endmodule
