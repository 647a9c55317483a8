module reg_ring #(
  parameter int         LANES = 4,
  parameter logic [6:0] RING_NODE = 7'h01
) (
  input  logic         clk,
  input  logic         rst_n,

  // ring
  input  logic         ring_i_valid,
  input  logic [7:0]   ring_i_data,
  output logic         ring_o_valid,
  output logic [7:0]   ring_o_data,

  // transfer with the pixel clock domain
  input  logic         req,
  input  logic         req_take,
  input  logic         req_holds_set,
  input  logic [6:0]   req_status,
  input  logic [15:0]  req_notready,
  output logic         ack,
  output logic         mailbox_ctrl_written,
  output logic         mailbox_domain_req,
  output logic         mailbox_load,
  output logic [1:0]   mailbox_clear,
  output logic         mailbox_snapshot,
  output logic         mailbox_empty,
  output logic         mailbox_waiting,
  output logic [10:0]  snapshot_frame_lines,
  output logic [11:0]  snapshot_plane_range,
  output logic [15:0]  snapshot_pwr_delay,
  output logic [127:0] snapshot_zone_gain,
  output logic [127:0] snapshot_decay
);

  // revision of the function in bits 7 to 4
  localparam logic [3:0] REVISION = 4'd4;
  localparam logic [15:0] ID = 16'hdc00 + {8'd0, REVISION, 4'd0} + 16'(LANES);

  logic        synced;
  logic [2:0]  count;
  logic        forward;
  logic        replace;
  logic        execute;
  logic        frame_write;
  logic        frame_ours;
  logic [7:0]  address;
  logic [15:0] data;
  logic [7:0]  read_low;
  logic [15:0] read_value;

  logic            ctrl;
  logic [10:0]     frame_lines;
  logic [11:0]     plane_range;
  logic [15:0]     pwr_delay;
  logic [15:0][7:0] zone_gain;
  logic [15:0][7:0] decay;

  logic        req_seen;
  logic        start;
  logic        commit;
  logic        commit_deferred;
  logic        take_commit;
  logic        prime;
  logic        primed;
  logic        ctrl_pending;
  logic        load_pending;
  logic [1:0]  clear_pending;
  logic        snapshot_pending;
  logic        snapshot_valid;
  logic        commit_pending;
  logic [6:0]  status;
  logic [15:0] notready;

  // ring node
  // bytes are counted from the first idle cycle after reset, so a frame cut
  // by the reset is neither forwarded nor executed. a count of 5 stands for
  // a frame longer than four bytes.
  assign forward = synced & ring_i_valid;
  assign replace = frame_ours & !frame_write & ((count == 3'd2) | (count == 3'd3));
  assign execute = synced & !ring_i_valid & (count == 3'd4) & frame_write & frame_ours;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      count <= '0;
      ring_o_valid <= 1'b0;
      ring_o_data <= '0;
    end else begin
      if (!ring_i_valid) begin
        synced <= 1'b1;
      end
      if (!ring_i_valid) begin
        count <= '0;
      end else if (synced & (count != 3'd5)) begin
        count <= count + 3'd1;
      end
      ring_o_valid <= forward;
      if (!forward) begin
        ring_o_data <= '0;
      end else if (replace & (count == 3'd2)) begin
        ring_o_data <= read_value[15:8];
      end else if (replace) begin
        ring_o_data <= read_low;
      end else begin
        ring_o_data <= ring_i_data;
      end
    end
  end

  // frame fields
  // the low byte of a read is kept at byte 2, so both bytes come from one
  // value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write <= 1'b0;
      frame_ours <= 1'b0;
      address <= '0;
      data <= '0;
      read_low <= '0;
    end else if (forward) begin
      case (count)
        3'd0: begin
          frame_write <= ring_i_data[7];
          frame_ours <= ring_i_data[6:0] == RING_NODE;
        end
        3'd1: begin
          address <= ring_i_data;
        end
        3'd2: begin
          data[15:8] <= ring_i_data;
          read_low <= read_value[7:0];
        end
        3'd3: begin
          data[7:0] <= ring_i_data;
        end
        default: begin
        end
      endcase
    end
  end

  // register file, written after the idle cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 1'b0;
      frame_lines <= 11'd1080;
      plane_range <= '0;
      pwr_delay <= 16'd256;
      zone_gain <= '0;
      decay <= '0;
    end else if (execute) begin
      case (address)
        8'h01: ctrl <= data[0];
        8'h10: frame_lines <= data[10:0];
        8'h11: plane_range <= data[11:0];
        8'h12: pwr_delay <= data;
        default: begin
        end
      endcase
      if (address[7:4] == 4'h2) begin
        zone_gain[address[3:0]] <= data[7:0];
      end
      if (address[7:4] == 4'h3) begin
        decay[address[3:0]] <= data[7:0];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (address)
      8'h00: read_value = ID;
      8'h01: read_value = {15'd0, ctrl};
      8'h04: read_value = {8'd0, status[6:4], commit_pending, status[3:0]};
      8'h05: read_value = notready;
      8'h10: read_value = {5'd0, frame_lines};
      8'h11: read_value = {4'd0, plane_range};
      8'h12: read_value = pwr_delay;
      default: begin
        if (address[7:4] == 4'h2) begin
          read_value = {8'd0, zone_gain[address[3:0]]};
        end else if (address[7:4] == 4'h3) begin
          read_value = {8'd0, decay[address[3:0]]};
        end
      end
    endcase
  end

  // transfer
  // the mailbox is loaded when a request is seen and held until the request
  // falls. commands move from their pending flags into it, and the snapshot
  // flag only goes to a side that has promised to take it.
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_seen)
  );

  assign start = req_seen & !ack;
  assign commit = execute & (address == 8'h03);
  assign take_commit = (commit | commit_deferred) & !req_seen;
  assign prime = !primed & !req_seen;
  assign commit_pending = snapshot_pending | commit_deferred | (ack & mailbox_snapshot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      status <= '0;
      notready <= '0;
      primed <= 1'b0;
      commit_deferred <= 1'b0;
      ctrl_pending <= 1'b0;
      load_pending <= 1'b0;
      clear_pending <= '0;
      snapshot_pending <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (start) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
      if (start) begin
        status <= req_status;
        notready <= req_notready;
      end
      primed <= primed | prime;
      commit_deferred <= (commit | commit_deferred) & req_seen;
      ctrl_pending <= (ctrl_pending & !start) | (execute & (address == 8'h01));
      load_pending <= (load_pending & !start) | (execute & (address == 8'h02));
      clear_pending <= (clear_pending & {2{!start}}) | ({2{execute & (address == 8'h06)}} & data[1:0]);
      snapshot_pending <= (snapshot_pending & !(start & req_take)) | take_commit;
      snapshot_valid <= snapshot_valid | take_commit;
    end
  end

  // mailbox
  // no reset, so a ring reset during a transfer cannot leave it half
  // written. it is filled once after reset, unflagged, to be never unknown.
  always_ff @(posedge clk) begin
    if (start | prime) begin
      mailbox_ctrl_written <= ctrl_pending;
      mailbox_domain_req <= ctrl;
      mailbox_load <= load_pending;
      mailbox_clear <= clear_pending;
      mailbox_snapshot <= req_take & (snapshot_pending | (!req_holds_set & snapshot_valid));
      mailbox_empty <= !snapshot_valid;
      mailbox_waiting <= (snapshot_pending & !req_take) | commit_deferred | commit;
    end
    if (take_commit | prime) begin
      snapshot_frame_lines <= frame_lines;
      snapshot_plane_range <= plane_range;
      snapshot_pwr_delay <= pwr_delay;
      snapshot_zone_gain <= zone_gain;
      snapshot_decay <= decay;
    end
  end

endmodule
