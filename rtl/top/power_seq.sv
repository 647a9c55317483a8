module power_seq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pix_n,
  input  logic        test_mode,

  // load switch and partition controls
  input  logic        pwr_sw_good,
  output logic        pwr_sw_en,
  output logic        rst_sw_n,
  output logic        iso_en,
  output logic        corrected_enable,
  output logic        gate_enable,

  // ring commands and configuration
  input  logic        ctrl_written,
  input  logic        ctrl_domain_req,
  input  logic        clear_error,
  input  logic [15:0] pwr_delay,
  input  logic [10:0] frame_lines,
  input  logic        take_pending,
  input  logic        snapshot_waiting,
  output logic        config_open,
  output logic        take_open,

  // partition and plane store
  input  logic        rows_ready,
  input  logic        busy,
  input  logic        planes_loaded,

  // pixel stream at stage 0
  input  logic        frame_entering,
  input  logic        in_valid,
  input  logic        in_line,
  input  logic        in_frame,
  input  logic        corrected_in_flight,
  output logic        path_corrected,

  // status
  output logic        domain_on,
  output logic        seq_busy,
  output logic        supply_good,
  output logic        power_error,
  output logic        planes_valid
);

  typedef enum logic [2:0] {
    OFF,
    SUPPLY,
    SETTLE,
    RELEASE,
    ON,
    DRAIN,
    DOWN
  } state_t;

  localparam int LINE_CYCLES = (2880 + LANES - 1) / LANES;
  localparam int COLUMN_BITS = $clog2(LINE_CYCLES + 1);

  state_t state;
  state_t state_next;

  // the fault reset also feeds the synchronizer of the supply state
  /* verilator lint_off SYNCASYNCNET */
  logic                   fault_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                   domain_req;
  logic                   powered;
  logic                   pin_good;
  logic                   pin_seen;
  logic                   supply_lost;
  logic                   supply_failed;
  logic                   fault;
  logic [15:0]            settle_count;
  logic                   delay_done;
  logic                   pwr_en_q;
  logic                   running;
  logic                   iso_n_q;
  logic                   corrected_q;
  logic [10:0]            line_count;
  logic [COLUMN_BITS-1:0] column_count;
  logic [12:0]            idle_count;
  logic                   frame_over;

  // supply fault
  // a fall of pwr_sw_good clears the clamp and source flops at once. the
  // sequencer sees it through a second synchronizer behind the first, so
  // that even a short dip that closed the clamps reaches it. in test mode the
  // pair follows rst_pix_n alone, so that it shifts whatever the switch does.
  reset_sync u_fault_sync (
    .clk(clk),
    .rst_in_n((pwr_sw_good | test_mode) & rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(fault_n)
  );

  sync_2ff u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fault_n),
    .q(supply_good)
  );

  // a high pulse of two edges or less never releases the fault reset, so
  // SUPPLY also watches the pin through a plain synchronizer and takes a pin
  // seen high and then low again as a failed supply
  sync_2ff u_pin_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_sw_good),
    .q(pin_good)
  );

  assign powered = (state == SETTLE) | (state == RELEASE) | (state == ON) | (state == DRAIN);
  assign supply_lost = powered & !supply_good;
  assign supply_failed = (state == SUPPLY) & pin_seen & !pin_good & !supply_good;
  assign fault = supply_lost | supply_failed;
  assign delay_done = settle_count >= pwr_delay;

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (domain_req & !snapshot_waiting) begin
          state_next = SUPPLY;
        end
      end
      SUPPLY: begin
        if (supply_failed | !domain_req) begin
          state_next = DOWN;
        end else if (supply_good) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (supply_lost) begin
          state_next = DOWN;
        end else if (delay_done & !take_pending) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (supply_lost) begin
          state_next = DOWN;
        end else begin
          state_next = ON;
        end
      end
      ON: begin
        if (supply_lost) begin
          state_next = DOWN;
        end else if (!domain_req) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (supply_lost) begin
          state_next = DOWN;
        end else if (!path_corrected & !corrected_in_flight) begin
          state_next = DOWN;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      pwr_en_q <= 1'b0;
      running <= 1'b0;
      settle_count <= '0;
      domain_req <= 1'b0;
      power_error <= 1'b0;
      pin_seen <= 1'b0;
    end else begin
      state <= state_next;
      pwr_en_q <= state_next != OFF;
      running <= (state_next == ON) | (state_next == DRAIN);
      if (state != SETTLE) begin
        settle_count <= 16'd1;
      end else if (settle_count != 16'hffff) begin
        settle_count <= settle_count + 16'd1;
      end
      pin_seen <= (state == SUPPLY) & (pin_seen | pin_good);
      if (fault) begin
        domain_req <= 1'b0;
      end else if (ctrl_written) begin
        domain_req <= ctrl_domain_req;
      end
      if (fault) begin
        power_error <= 1'b1;
      end else if (clear_error) begin
        power_error <= 1'b0;
      end
    end
  end

  // clamp and source flops
  // released only on the way up, so a fault keeps them cleared even before
  // the sequencer has seen it. the clamps open with the edge that leaves
  // RELEASE, after the partition's first clock edge under reset, because a
  // partition flop that simulation starts at random holds that value until
  // an edge reaches it with the reset low
  always_ff @(posedge clk or negedge fault_n) begin
    if (!fault_n) begin
      iso_n_q <= 1'b0;
      corrected_q <= 1'b0;
    end else begin
      iso_n_q <= ((state == RELEASE) & (state_next == ON)) | (iso_n_q & ((state_next == ON) | (state_next == DRAIN)));
      corrected_q <= ((state == RELEASE) & (state_next == ON)) | (corrected_q & ((state_next == ON) | (state_next == DRAIN)));
    end
  end

  // end of the frame at stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      column_count <= '0;
      idle_count <= '0;
    end else begin
      if (in_valid) begin
        idle_count <= '0;
      end else if (!idle_count[12]) begin
        idle_count <= idle_count + 13'd1;
      end
      if (in_valid & in_line & in_frame) begin
        line_count <= 11'd1;
      end else if (in_valid & in_line & (line_count != 11'h7ff)) begin
        line_count <= line_count + 11'd1;
      end
      if (in_valid & in_line) begin
        column_count <= COLUMN_BITS'(1);
      end else if (in_valid & (column_count != COLUMN_BITS'(LINE_CYCLES))) begin
        column_count <= column_count + COLUMN_BITS'(1);
      end
    end
  end

  // a stream that stops mid-frame ends it after 4,096 empty cycles
  assign frame_over = ((line_count >= frame_lines) & (column_count == COLUMN_BITS'(LINE_CYCLES))) | idle_count[12];

  // source of the frame entering stage 0
  // the corrected path stays through frame starts until DRAIN, so that the
  // lines it passes unchanged are counted. in DRAIN it goes at the next frame
  // start, or once the running frame has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_corrected <= 1'b0;
      planes_valid <= 1'b0;
    end else begin
      if (!running) begin
        path_corrected <= 1'b0;
      end else if (frame_entering) begin
        path_corrected <= (state == ON) & (path_corrected | rows_ready);
      end else if ((state == DRAIN) & frame_over) begin
        path_corrected <= 1'b0;
      end
      if (!running | !planes_loaded | !rows_ready) begin
        planes_valid <= 1'b0;
      end else if (frame_entering) begin
        planes_valid <= 1'b1;
      end
    end
  end

  // transfers sent while the domain is off take the snapshot straight into
  // both sets. the active set follows the pending set until the clamps open.
  // OFF waits for a snapshot that the last transfer left in the ring, since
  // a power-down can pass DOWN and OFF within one transfer, and SETTLE waits
  // for such a transfer still in flight.
  assign take_open = (state == OFF) | (state == DOWN);
  assign config_open = take_open | (state == SUPPLY) | (state == SETTLE);

  // the clock also runs in RELEASE, while rst_sw_n is still low, so that the
  // partition's flops see an edge under reset even where the reset never fell
  // (a level-only reset is missed by event-driven and two-state simulation)
  assign gate_enable = (state == RELEASE) | (running & (in_valid | busy | (planes_loaded ^ rows_ready)));

  // test mode forcing after the flops
  assign pwr_sw_en = pwr_en_q | test_mode;
  assign rst_sw_n = test_mode ? rst_n : running;
  assign iso_en = ~(iso_n_q | test_mode);
  assign corrected_enable = corrected_q;

  assign domain_on = running;
  assign seq_busy = (state != OFF) & (state != ON);

endmodule
