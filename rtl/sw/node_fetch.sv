module node_fetch #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                planes_loaded,

  input  logic                pixel_valid,
  input  logic                line_start,
  input  logic                line_ready_next,
  input  logic                column_step,
  input  logic                gap_trigger,
  input  logic                gap_prefetch,

  input  logic                stage1_valid,
  input  logic [3:0]          stage1_fx,
  input  logic                stage1_last,
  input  logic                line_ready,

  input  logic                predict_lower,
  input  logic [2:0]          upper_match,
  input  logic [2:0]          lower_match,
  output logic [2:0]          read_enable,
  output logic [6:0]          read_pair,
  input  logic [179:0]        even_data,
  input  logic [179:0]        odd_data,
  output logic [2:0]          in_use,
  output logic                window_ready,
  output logic                fetch_busy,

  output logic [60*LANES-1:0] s_node00,
  output logic [60*LANES-1:0] s_node01,
  output logic [60*LANES-1:0] s_node10,
  output logic [60*LANES-1:0] s_node11
);

  // lanes that never straddle a node column need no third column
  localparam int COLUMNS = (16 % LANES == 0) ? 2 : 3;

  function automatic logic [59:0] pick(input logic [179:0] data, input logic [1:0] buffer);
    case (buffer)
      2'd1: pick = data[119:60];
      2'd2: pick = data[179:120];
      default: pick = data[59:0];
    endcase
  endfunction

  function automatic logic [1:0] encode(input logic [2:1] match);
    encode = match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd0;
  endfunction

  function automatic logic [2:0] decode(input logic [1:0] buffer);
    decode = 3'b001 << buffer;
  endfunction

  logic [1:0]   upper_hit;
  logic [1:0]   lower_hit;
  logic         predict_now;
  logic         predict_ok;
  logic [1:0]   upper_buffer;
  logic [1:0]   lower_buffer;
  logic         use_lower;
  logic         use_predicted;
  logic [1:0]   upper_select;
  logic [1:0]   lower_select;

  logic [119:0] window [COLUMNS];
  logic [119:0] park_even;
  logic [119:0] park_odd;
  logic         parked;
  logic [1:0]   pending;
  logic [6:0]   next_pair;

  logic [119:0] fresh_even;
  logic [119:0] fresh_odd;
  logic [119:0] incoming;
  logic         take_shift;
  logic         take_fill;
  logic         line_read;
  logic         prefetch;
  logic         predicted_read;
  logic         prefetch_done;
  logic         prefetch_wait;
  logic         prefetch_clear;
  logic         rows_held;

  // the lookup for the predicted line is registered, since only line gaps use it. busy takes the
  // current lookup, so that the clock keeps running for a row that has just been decoded. a load
  // clears the lookup at the first edge without planes_loaded, since the clock may stop right
  // after it and a hit kept from the old rows would prefetch them once the load ends
  assign predict_now = (|upper_match) & (~predict_lower | (|lower_match));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_hit <= '0;
      lower_hit <= '0;
      predict_ok <= 1'b0;
    end else begin
      upper_hit <= encode(upper_match[2:1]);
      lower_hit <= encode(lower_match[2:1]);
      predict_ok <= predict_now & planes_loaded;
    end
  end

  // columns come from the capture flops or from the pair parked in a long gap
  assign upper_select = use_predicted ? upper_hit : upper_buffer;
  assign lower_select = use_predicted ? lower_hit : lower_buffer;
  assign fresh_even = {pick(even_data, lower_select), pick(even_data, upper_select)};
  assign fresh_odd = {pick(odd_data, lower_select), pick(odd_data, upper_select)};

  always_comb begin
    if (pending == 2'd2) begin
      incoming = parked ? park_even : fresh_even;
    end else begin
      incoming = parked ? park_odd : fresh_odd;
    end
  end

  // reads: pair 1 at a line start, the next pair once the last is taken, pair 0 ahead of a line
  assign take_shift = column_step & line_ready;
  assign line_read = (take_shift | take_fill) & (pending == 2'd1);
  assign prefetch = gap_prefetch & ~pixel_valid & ~prefetch_done & predict_ok & planes_loaded;
  assign predicted_read = (line_start & line_ready_next) | prefetch;
  assign prefetch_clear = ~planes_loaded | line_start | line_read;

  always_comb begin
    if (predicted_read) begin
      read_enable = decode(upper_hit) | (predict_lower ? decode(lower_hit) : 3'b000);
    end else if (line_read) begin
      read_enable = decode(upper_buffer) | (use_lower ? decode(lower_buffer) : 3'b000);
    end else begin
      read_enable = 3'b000;
    end
  end

  assign read_pair = line_start ? 7'd1 : line_read ? next_pair : 7'd0;
  assign in_use = rows_held ? decode(upper_buffer) | (use_lower ? decode(lower_buffer) : 3'b000) : 3'b000;
  assign fetch_busy = (gap_prefetch & ~prefetch_done & predict_now & planes_loaded) | (prefetch_done & ~window_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_buffer <= '0;
      lower_buffer <= '0;
      use_lower <= 1'b0;
      use_predicted <= 1'b1;
      parked <= 1'b0;
      pending <= '0;
      next_pair <= '0;
    end else if (line_start) begin
      upper_buffer <= upper_hit;
      lower_buffer <= lower_hit;
      use_lower <= predict_lower;
      use_predicted <= 1'b0;
      parked <= 1'b0;
      pending <= 2'd2;
      next_pair <= 7'd2;
    end else begin
      if (pixel_valid) begin
        use_predicted <= 1'b0;
      end else if (gap_trigger) begin
        use_predicted <= 1'b1;
      end
      if (line_read) begin
        parked <= 1'b0;
      end else if (gap_trigger) begin
        parked <= 1'b1;
      end
      if (line_read) begin
        pending <= 2'd2;
        next_pair <= next_pair + 7'd1;
      end else if (take_shift | take_fill) begin
        pending <= pending - 2'd1;
      end
    end
  end

  // a line holds its buffers until its last column has left stage 1, not
  // until the next line start, so that a load that ends in the gap finds
  // all three free for rows 0 and 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_held <= 1'b0;
    end else if (line_start) begin
      rows_held <= line_ready_next;
    end else if (stage1_valid & stage1_last) begin
      rows_held <= 1'b0;
    end
  end

  // the read of pair 0 lands two cycles after its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_done <= 1'b0;
      prefetch_wait <= 1'b0;
      window_ready <= 1'b0;
    end else if (prefetch_clear) begin
      prefetch_done <= 1'b0;
      prefetch_wait <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      if (prefetch) begin
        prefetch_done <= 1'b1;
      end
      prefetch_wait <= prefetch_done;
      window_ready <= prefetch_wait;
    end
  end

  // window
  always_ff @(posedge clk) begin
    if (line_start) begin
      window[0] <= fresh_even;
      window[1] <= fresh_odd;
    end else if (take_shift) begin
      for (int c = 0; c < COLUMNS - 1; c++) begin
        window[c] <= window[c+1];
      end
      window[COLUMNS-1] <= incoming;
    end else if (take_fill) begin
      window[COLUMNS-1] <= incoming;
    end
  end

  // the line may go on after a long gap, so its pending pair is kept
  always_ff @(posedge clk) begin
    if (gap_trigger && !parked) begin
      park_even <= fresh_even;
      park_odd <= fresh_odd;
    end
  end

  // third column, filled three cycles after the line start
  if (COLUMNS == 3) begin : g_fill
    logic [2:0] fill_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_delay <= '0;
      end else begin
        fill_delay <= {fill_delay[1:0], line_start & line_ready_next};
      end
    end

    assign take_fill = fill_delay[2] & line_ready;
  end else begin : g_no_fill
    assign take_fill = 1'b0;
  end

  // each lane picks its pair from the window
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (COLUMNS == 3 && 5'(stage1_fx) + 5'(lane) > 5'd15) begin
          s_node00[60*lane +: 60] <= window[1][59:0];
          s_node01[60*lane +: 60] <= window[COLUMNS-1][59:0];
          s_node10[60*lane +: 60] <= window[1][119:60];
          s_node11[60*lane +: 60] <= window[COLUMNS-1][119:60];
        end else begin
          s_node00[60*lane +: 60] <= window[0][59:0];
          s_node01[60*lane +: 60] <= window[1][59:0];
          s_node10[60*lane +: 60] <= window[0][119:60];
          s_node11[60*lane +: 60] <= window[1][119:60];
        end
      end
    end
  end

endmodule
