// Control side of the table bridge.
module jialing_hdr_table_access (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        core_in_reset,

  // ACCESSES FROM THE SLAVE
  input  logic        write_request,
  input  logic [9:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [9:0]  read_index,
  output logic        write_done,
  output logic        write_error,
  output logic        read_done,
  output logic        read_error,
  output logic [31:0] read_data,

  // BRIDGE
  output logic        table_req,
  output logic        table_write,
  output logic [9:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_ack,
  input  logic        table_error,
  input  logic [31:0] table_rdata
);

  // QUEUE
  // At most one write and one read wait here. A request counts as waiting in the cycle it
  // arrives, and when both wait the older goes first, the write if they arrived together.
  logic write_waiting;
  logic read_waiting;
  logic write_older;
  logic write_pending;
  logic read_pending;
  logic write_first;
  logic bridge_free;
  logic start_write;
  logic start_read;
  logic start;
  logic finish;

  assign write_pending = write_waiting || write_request;
  assign read_pending = read_waiting || read_request;
  assign write_first = !read_waiting || (write_waiting && write_older);
  assign bridge_free = !table_req && !table_ack && !core_in_reset;
  assign start_write = bridge_free && write_pending && write_first;
  assign start_read = bridge_free && read_pending && !start_write;
  assign start = start_write || start_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_older <= 1'b0;
    end else if (read_request) begin
      write_older <= 1'b1;
    end else if (write_request) begin
      write_older <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_in_reset) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      write_waiting <= write_pending && !start_write;
      read_waiting <= read_pending && !start_read;
    end
  end

  // HANDSHAKE
  // A core reset ends the access in flight at once, and everything waiting with it. The next
  // access starts only when the acknowledge is seen low, which covers the merge's reset.
  assign finish = table_req && (table_ack || core_in_reset);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_req <= 1'b0;
    end else if (start) begin
      table_req <= 1'b1;
    end else if (finish) begin
      table_req <= 1'b0;
    end
  end

  logic request_load;
  logic request_clock;

  assign request_load = start || rst;

  jialing_hdr_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_load),
    .test_enable(test_en),
    .gclk       (request_clock)
  );

  always_ff @(posedge request_clock) begin
    table_write <= start_write;
    table_addr <= start_write ? write_index : read_index;
    table_wdata <= write_data;
  end

  // COMPLETION
  assign write_done = (finish && table_write) || (core_in_reset && write_pending);
  assign read_done = (finish && !table_write) || (core_in_reset && read_pending);
  assign write_error = table_error || core_in_reset;
  assign read_error = table_error || core_in_reset;
  assign read_data = read_error ? 32'h0000_0000 : table_rdata;

endmodule
