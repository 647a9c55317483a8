module cfg_sync (
  input  logic         clk,
  input  logic         rst_n,

  // transfer with the ring node
  output logic         req,
  output logic         req_take,
  output logic         req_holds_set,
  output logic [6:0]   req_status,
  output logic [15:0]  req_notready,
  input  logic         ack,
  input  logic         mailbox_ctrl_written,
  input  logic         mailbox_domain_req,
  input  logic         mailbox_load,
  input  logic [1:0]   mailbox_clear,
  input  logic         mailbox_snapshot,
  input  logic         mailbox_empty,
  input  logic         mailbox_waiting,
  input  logic [10:0]  snapshot_frame_lines,
  input  logic [11:0]  snapshot_plane_range,
  input  logic [15:0]  snapshot_pwr_delay,
  input  logic [127:0] snapshot_zone_gain,
  input  logic [127:0] snapshot_decay,

  // power sequencer and status
  input  logic         config_open,
  input  logic         take_open,
  output logic         take_pending,
  output logic         snapshot_waiting,
  input  logic [6:0]   status,
  input  logic         path_corrected,
  output logic         ctrl_written,
  output logic         ctrl_domain_req,
  output logic         clear_error,
  output logic [15:0]  pwr_delay,

  // partition
  input  logic         frame_entering,
  input  logic         cfg_req,
  input  logic         line_skip,
  output logic         cfg_done,
  output logic [10:0]  frame_lines,
  output logic [11:0]  next_range,
  output logic [127:0] zone_gain,
  output logic [127:0] decay,

  // plane store
  output logic         load
);

  logic        ack_seen;
  logic        start;
  logic        take_mailbox;
  logic        copy;
  logic        asking;
  logic        answered;
  logic        answer_now;
  logic        none_waiting;
  logic        clear_count;
  logic        fresh;
  logic        command;
  logic [15:0] notready;

  logic         take_set;
  logic [10:0]  pending_frame_lines;
  logic [11:0]  pending_plane_range;
  logic [15:0]  pending_pwr_delay;
  logic [127:0] pending_zone_gain;
  logic [127:0] pending_decay;
  logic [10:0]  lines_clamped;
  logic         switched;
  logic [10:0]  held_frame_lines;
  logic [127:0] held_zone_gain;
  logic [127:0] held_decay;

  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  // four-phase transfer
  // the ring flags a snapshot only for a request with the take flag, and
  // that promise is always kept. a pixel reset shorter than the ring's
  // synchronizer can leave the ring answering the request from before it, so
  // a flagged snapshot is always taken (the domain is off after a reset), and
  // the last one is asked for until one arrives or the ring reports none.
  assign start = !req & !ack_seen;
  assign take_mailbox = req & ack_seen;
  assign take_pending = req & req_take;

  // copy point
  // answered at once when the last transfer found no committed snapshot, so
  // that a ring held in reset cannot stall the decoder
  assign asking = cfg_req & !answered;
  assign answer_now = asking & none_waiting & !(req & copy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      req_take <= 1'b0;
      req_holds_set <= 1'b0;
      req_status <= '0;
      req_notready <= '0;
      copy <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
      req_take <= take_open | (asking & !answer_now);
      req_status <= status;
      req_notready <= notready;
      copy <= asking & !answer_now;
    end else if (take_mailbox) begin
      req <= 1'b0;
      if (mailbox_snapshot | mailbox_empty) begin
        req_holds_set <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      none_waiting <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (take_mailbox) begin
        none_waiting <= !mailbox_waiting;
      end
      answered <= cfg_req & (answered | answer_now | (take_mailbox & copy));
    end
  end

  assign snapshot_waiting = !none_waiting;

  // commands, one cycle each
  // the first transfer after a reset may carry commands written before it,
  // which the reset has cancelled, so its commands are dropped
  assign command = take_mailbox & !fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (take_mailbox) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_written <= 1'b0;
      ctrl_domain_req <= 1'b0;
      load <= 1'b0;
      clear_error <= 1'b0;
      clear_count <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      ctrl_written <= command & mailbox_ctrl_written;
      load <= command & mailbox_load;
      clear_error <= command & mailbox_clear[0];
      clear_count <= command & mailbox_clear[1];
      cfg_done <= answer_now | (take_mailbox & copy);
      if (command & mailbox_ctrl_written) begin
        ctrl_domain_req <= mailbox_domain_req;
      end
    end
  end

  // pending set
  assign take_set = take_mailbox & mailbox_snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_frame_lines <= 11'd1080;
      pending_plane_range <= '0;
      pending_pwr_delay <= 16'd256;
      pending_zone_gain <= '0;
      pending_decay <= '0;
    end else if (take_set) begin
      pending_frame_lines <= snapshot_frame_lines;
      pending_plane_range <= snapshot_plane_range;
      pending_pwr_delay <= snapshot_pwr_delay;
      pending_zone_gain <= snapshot_zone_gain;
      pending_decay <= snapshot_decay;
    end
  end

  // active set
  // the pending set is in force from the edge that loads a frame start into
  // stage 0. only the select flop hangs on the pixel ports, and the held copy
  // keeps the old set while a new one waits for its frame start.
  assign lines_clamped = (pending_frame_lines < 11'd48) ? 11'd48
                       : (pending_frame_lines > 11'd1080) ? 11'd1080
                       : pending_frame_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switched <= 1'b0;
    end else begin
      switched <= (switched & !take_set) | frame_entering | config_open;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_frame_lines <= 11'd1080;
      held_zone_gain <= '0;
      held_decay <= '0;
    end else if (switched) begin
      held_frame_lines <= lines_clamped;
      held_zone_gain <= pending_zone_gain;
      held_decay <= pending_decay;
    end
  end

  assign frame_lines = switched ? lines_clamped : held_frame_lines;
  assign zone_gain = switched ? pending_zone_gain : held_zone_gain;
  assign decay = switched ? pending_decay : held_decay;

  // a range of 3 is taken as 2
  for (genvar p = 0; p < 6; p++) begin : g_range
    assign next_range[2*p+1] = pending_plane_range[2*p+1];
    assign next_range[2*p] = pending_plane_range[2*p] & !pending_plane_range[2*p+1];
  end

  assign pwr_delay = pending_pwr_delay;

  // lines that the corrected path passed unchanged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notready <= '0;
    end else if (clear_count) begin
      notready <= '0;
    end else if (line_skip & path_corrected & (notready != 16'hffff)) begin
      notready <= notready + 16'd1;
    end
  end

endmodule
