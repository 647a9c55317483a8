module dmc_top #(
  parameter int         LANES = 5,
  parameter logic [6:0] RING_NODE = 7'h01,
  localparam int        SCAN_CHAINS = 20
) (
  input  logic                   clk_pix,
  input  logic                   clk_ring,
  input  logic                   rst_pix_n,
  input  logic                   rst_ring_n,

  input  logic [30*LANES-1:0]    pix_i_data,
  input  logic                   pix_i_valid,
  input  logic                   pix_i_line,
  input  logic                   pix_i_frame,
  input  logic                   pix_i_slot,
  output logic [30*LANES-1:0]    pix_o_data,
  output logic                   pix_o_valid,
  output logic                   pix_o_line,
  output logic                   pix_o_frame,
  output logic                   pix_o_slot,

  input  logic                   plane_valid,
  output logic                   plane_ready,
  input  logic [63:0]            plane_data,
  input  logic                   plane_last,

  input  logic                   ring_i_valid,
  input  logic [7:0]             ring_i_data,
  output logic                   ring_o_valid,
  output logic [7:0]             ring_o_data,

  output logic                   pwr_sw_en,
  input  logic                   pwr_sw_good,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // input and output registers plus the ten bypass stages
  localparam int LATENCY = 12;
  localparam int SW_CHAINS = 12;

  logic rst_pix_sync_n;
  logic rst_ring_sync_n;

  logic [30*LANES-1:0] in_data;
  logic                in_valid;
  logic                in_line;
  logic                in_frame;
  logic                in_slot;
  logic                frame_entering;

  logic [30*LANES-1:0] bypass_data;
  logic                bypass_valid;
  logic                bypass_line;
  logic                bypass_frame;
  logic                bypass_slot;
  logic                bypass_corrected;
  logic                corrected_in_flight;

  logic                clk_sw;
  logic                rst_sw_n;
  (* keep *) logic     iso_en;
  logic                iso_n;
  logic                gate_enable;
  logic                corrected_enable;
  logic                path_corrected;

  logic [30*LANES-1:0] sw_out_data;
  logic                sw_ps_rd_req;
  logic [12:0]         sw_ps_rd_addr;
  logic                sw_cfg_req;
  logic                sw_rows_ready;
  logic                sw_line_skip;
  logic                sw_busy;
  logic [SW_CHAINS-1:0] sw_scan_out;

  logic [30*LANES-1:0] out_data;
  logic                ps_rd_req;
  logic [12:0]         ps_rd_addr;
  logic                cfg_req;
  logic                rows_ready;
  logic                line_skip;
  logic                busy;

  logic                ps_rd_valid;
  logic [63:0]         ps_rd_data;
  logic                planes_loaded;
  logic                load;

  logic [10:0]         frame_lines;
  logic [11:0]         next_range;
  logic [127:0]        zone_gain;
  logic [127:0]        decay;
  logic                cfg_done;
  logic [15:0]         pwr_delay;
  logic                ctrl_written;
  logic                ctrl_domain_req;
  logic                clear_error;
  logic                config_open;
  logic                take_open;
  logic                take_pending;
  logic                snapshot_waiting;

  logic                domain_on;
  logic                corrected;
  logic                planes_valid;
  logic                power_error;
  logic                supply_good;
  logic                seq_busy;
  logic [6:0]          status;

  logic                req;
  logic                req_take;
  logic                req_holds_set;
  logic [6:0]          req_status;
  logic [15:0]         req_notready;
  logic                ack;
  logic                mailbox_ctrl_written;
  logic                mailbox_domain_req;
  logic                mailbox_load;
  logic [1:0]          mailbox_clear;
  logic                mailbox_snapshot;
  logic                mailbox_empty;
  logic                mailbox_waiting;
  logic [10:0]         snapshot_frame_lines;
  logic [11:0]         snapshot_plane_range;
  logic [15:0]         snapshot_pwr_delay;
  logic [127:0]        snapshot_zone_gain;
  logic [127:0]        snapshot_decay;

  // resets
  reset_sync u_pix_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_sync_n)
  );

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ring_sync_n)
  );

  // pixel path
  pix_input #(
    .LANES(LANES)
  ) u_pix_input (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .pix_i_data(pix_i_data),
    .pix_i_valid(pix_i_valid),
    .pix_i_line(pix_i_line),
    .pix_i_frame(pix_i_frame),
    .pix_i_slot(pix_i_slot),
    .data(in_data),
    .valid(in_valid),
    .line(in_line),
    .frame(in_frame),
    .slot(in_slot),
    .frame_entering(frame_entering)
  );

  bypass_delay #(
    .LANES(LANES),
    .LATENCY(LATENCY)
  ) u_bypass_delay (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .test_mode(test_mode),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_line(in_line),
    .in_frame(in_frame),
    .in_slot(in_slot),
    .in_corrected(path_corrected),
    .out_data(bypass_data),
    .out_valid(bypass_valid),
    .out_line(bypass_line),
    .out_frame(bypass_frame),
    .out_slot(bypass_slot),
    .out_corrected(bypass_corrected),
    .corrected_in_flight(corrected_in_flight)
  );

  out_select #(
    .LANES(LANES)
  ) u_out_select (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .bypass_data(bypass_data),
    .bypass_valid(bypass_valid),
    .bypass_line(bypass_line),
    .bypass_frame(bypass_frame),
    .bypass_slot(bypass_slot),
    .bypass_corrected(bypass_corrected),
    .corrected_data(out_data),
    .corrected_enable(corrected_enable),
    .pix_o_data(pix_o_data),
    .pix_o_valid(pix_o_valid),
    .pix_o_line(pix_o_line),
    .pix_o_frame(pix_o_frame),
    .pix_o_slot(pix_o_slot),
    .corrected(corrected)
  );

  // switched partition
  clock_gate u_root_gate (
    .clk(clk_pix),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(clk_sw)
  );

  dmc_sw u_sw (
    .clk_pix(clk_sw),
    .rst_sw_n(rst_sw_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SW_CHAINS-1:0]),
    .scan_out(sw_scan_out),
    .in_valid(in_valid),
    .in_line(in_line),
    .in_frame(in_frame),
    .in_slot(in_slot),
    .in_data(in_data),
    .frame_lines(frame_lines),
    .zone_gain(zone_gain),
    .decay(decay),
    .next_range(next_range),
    .planes_loaded(planes_loaded),
    .cfg_done(cfg_done),
    .ps_rd_valid(ps_rd_valid),
    .ps_rd_data(ps_rd_data),
    .out_data(sw_out_data),
    .ps_rd_req(sw_ps_rd_req),
    .ps_rd_addr(sw_ps_rd_addr),
    .cfg_req(sw_cfg_req),
    .rows_ready(sw_rows_ready),
    .line_skip(sw_line_skip),
    .busy(sw_busy)
  );

  // clamps on every output of the partition, enabled low through one inverter
  iso_enable u_iso_enable (
    .iso_en(iso_en),
    .iso_n(iso_n)
  );

  iso_clamp #(
    .WIDTH(30*LANES)
  ) u_iso_pixel (
    .sw_out(sw_out_data),
    .iso_n(iso_n),
    .clamped(out_data)
  );

  iso_clamp #(
    .WIDTH(14)
  ) u_iso_read (
    .sw_out({sw_ps_rd_req, sw_ps_rd_addr}),
    .iso_n(iso_n),
    .clamped({ps_rd_req, ps_rd_addr})
  );

  iso_clamp #(
    .WIDTH(4)
  ) u_iso_control (
    .sw_out({sw_cfg_req, sw_rows_ready, sw_line_skip, sw_busy}),
    .iso_n(iso_n),
    .clamped({cfg_req, rows_ready, line_skip, busy})
  );

  iso_clamp #(
    .WIDTH(SW_CHAINS)
  ) u_iso_scan (
    .sw_out(sw_scan_out),
    .iso_n(iso_n),
    .clamped(scan_out[SW_CHAINS-1:0])
  );

  // chains 12 to 19 are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:SW_CHAINS] = '0;

  // plane store
  plane_store u_plane_store (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .plane_valid(plane_valid),
    .plane_data(plane_data),
    .plane_last(plane_last),
    .plane_ready(plane_ready),
    .load(load),
    .planes_loaded(planes_loaded),
    .read_request(ps_rd_req),
    .read_address(ps_rd_addr),
    .read_valid(ps_rd_valid),
    .read_data(ps_rd_data)
  );

  // sequencer
  power_seq #(
    .LANES(LANES)
  ) u_power_seq (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .rst_pix_n(rst_pix_n),
    .test_mode(test_mode),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_en(pwr_sw_en),
    .rst_sw_n(rst_sw_n),
    .iso_en(iso_en),
    .corrected_enable(corrected_enable),
    .gate_enable(gate_enable),
    .ctrl_written(ctrl_written),
    .ctrl_domain_req(ctrl_domain_req),
    .clear_error(clear_error),
    .pwr_delay(pwr_delay),
    .frame_lines(frame_lines),
    .take_pending(take_pending),
    .snapshot_waiting(snapshot_waiting),
    .config_open(config_open),
    .take_open(take_open),
    .rows_ready(rows_ready),
    .busy(busy),
    .planes_loaded(planes_loaded),
    .frame_entering(frame_entering),
    .in_valid(in_valid),
    .in_line(in_line),
    .in_frame(in_frame),
    .corrected_in_flight(corrected_in_flight),
    .path_corrected(path_corrected),
    .domain_on(domain_on),
    .seq_busy(seq_busy),
    .supply_good(supply_good),
    .power_error(power_error),
    .planes_valid(planes_valid)
  );

  // configuration transfer between the clocks
  assign status = {seq_busy, supply_good, power_error, planes_valid, planes_loaded, corrected, domain_on};

  cfg_sync u_cfg_sync (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .req(req),
    .req_take(req_take),
    .req_holds_set(req_holds_set),
    .req_status(req_status),
    .req_notready(req_notready),
    .ack(ack),
    .mailbox_ctrl_written(mailbox_ctrl_written),
    .mailbox_domain_req(mailbox_domain_req),
    .mailbox_load(mailbox_load),
    .mailbox_clear(mailbox_clear),
    .mailbox_snapshot(mailbox_snapshot),
    .mailbox_empty(mailbox_empty),
    .mailbox_waiting(mailbox_waiting),
    .snapshot_frame_lines(snapshot_frame_lines),
    .snapshot_plane_range(snapshot_plane_range),
    .snapshot_pwr_delay(snapshot_pwr_delay),
    .snapshot_zone_gain(snapshot_zone_gain),
    .snapshot_decay(snapshot_decay),
    .config_open(config_open),
    .take_open(take_open),
    .take_pending(take_pending),
    .snapshot_waiting(snapshot_waiting),
    .status(status),
    .path_corrected(path_corrected),
    .ctrl_written(ctrl_written),
    .ctrl_domain_req(ctrl_domain_req),
    .clear_error(clear_error),
    .pwr_delay(pwr_delay),
    .frame_entering(frame_entering),
    .cfg_req(cfg_req),
    .line_skip(line_skip),
    .cfg_done(cfg_done),
    .frame_lines(frame_lines),
    .next_range(next_range),
    .zone_gain(zone_gain),
    .decay(decay),
    .load(load)
  );

  reg_ring #(
    .LANES(LANES),
    .RING_NODE(RING_NODE)
  ) u_reg_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_sync_n),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .req(req),
    .req_take(req_take),
    .req_holds_set(req_holds_set),
    .req_status(req_status),
    .req_notready(req_notready),
    .ack(ack),
    .mailbox_ctrl_written(mailbox_ctrl_written),
    .mailbox_domain_req(mailbox_domain_req),
    .mailbox_load(mailbox_load),
    .mailbox_clear(mailbox_clear),
    .mailbox_snapshot(mailbox_snapshot),
    .mailbox_empty(mailbox_empty),
    .mailbox_waiting(mailbox_waiting),
    .snapshot_frame_lines(snapshot_frame_lines),
    .snapshot_plane_range(snapshot_plane_range),
    .snapshot_pwr_delay(snapshot_pwr_delay),
    .snapshot_zone_gain(snapshot_zone_gain),
    .snapshot_decay(snapshot_decay)
  );

endmodule
