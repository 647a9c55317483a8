module plane_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        plane_valid,
  input  logic [63:0] plane_data,
  input  logic        plane_last,
  output logic        plane_ready,
  input  logic        load,
  output logic        planes_loaded,
  input  logic        read_request,
  input  logic [12:0] read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  localparam int MACROS = 10;
  localparam logic [12:0] WORDS = 13'd5120;

  logic        take;
  logic        load_done;
  logic        load_done_next;
  logic [12:0] next_word;

  logic        port_valid;
  logic        port_valid_next;
  logic [12:0] port_word;
  logic [63:0] port_data;

  logic        write_valid;
  logic        write_valid_next;
  logic [3:0]  write_macro;
  logic [3:0]  write_macro_next;
  logic [8:0]  write_row;
  logic [63:0] write_data;
  logic        write_free;

  logic        request_valid;
  logic [3:0]  request_macro;
  logic [8:0]  request_row;
  logic        conflict;
  logic        conflict_next;

  logic [1:0]  return_valid;
  logic [3:0]  return_macro [2];
  logic [63:0] captured [MACROS];
  logic [63:0] selected;

  // loader
  // a write waits in its request register while the decoder reads the same
  // macro. the conflict is found one edge ahead from the next contents of
  // both request registers, so ready is low exactly in the cycles of a
  // conflict and a taken word always finds room in the port register.
  assign take = plane_valid & plane_ready;
  assign write_free = !write_valid | !conflict;

  assign load_done_next = !load & (load_done | (take & plane_last));
  assign port_valid_next = take ? (next_word < WORDS) : (port_valid & !write_free);
  assign write_valid_next = write_free ? port_valid : write_valid;
  assign write_macro_next = write_free ? port_word[12:9] : write_macro;
  assign conflict_next = write_valid_next & read_request & (write_macro_next == read_address[12:9]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      next_word <= '0;
      plane_ready <= 1'b0;
      conflict <= 1'b0;
      planes_loaded <= 1'b0;
      port_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      load_done <= load_done_next;
      plane_ready <= !load_done_next & !conflict_next;
      conflict <= conflict_next;
      planes_loaded <= load_done_next & !port_valid_next & !write_valid_next;
      port_valid <= port_valid_next;
      write_valid <= write_valid_next;
      if (load) begin
        next_word <= '0;
      end else if (take & (next_word < WORDS)) begin
        next_word <= next_word + 13'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word <= '0;
      port_data <= '0;
    end else if (take) begin
      port_word <= next_word;
      port_data <= plane_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_macro <= '0;
      write_row <= '0;
      write_data <= '0;
    end else if (write_free & port_valid) begin
      write_macro <= port_word[12:9];
      write_row <= port_word[8:0];
      write_data <= port_data;
    end
  end

  // read request, taken after the clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_macro <= '0;
      request_row <= '0;
    end else begin
      request_valid <= read_request;
      if (read_request) begin
        request_macro <= read_address[12:9];
        request_row <= read_address[8:0];
      end
    end
  end

  // macros, the decoder first
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read_hit;
    logic write_hit;

    assign read_hit = request_valid & (request_macro == 4'(m));
    assign write_hit = write_valid & (write_macro == 4'(m));

    sram_512x64 u_sram (
      .clk(clk),
      .enable(read_hit | write_hit),
      .write(write_hit & !read_hit),
      .address(read_hit ? request_row : write_row),
      .write_data(write_data),
      .read_data(captured[m])
    );
  end

  // return path: capture in the wrapper, then the multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_macro[0] <= '0;
      return_macro[1] <= '0;
      read_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[0], request_valid};
      return_macro[0] <= request_macro;
      return_macro[1] <= return_macro[0];
      read_valid <= return_valid[1];
    end
  end

  always_comb begin
    selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (return_macro[1] == 4'(m)) begin
        selected = captured[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (return_valid[1]) begin
      read_data <= selected;
    end
  end

endmodule
