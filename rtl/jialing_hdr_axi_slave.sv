// AXI4-Lite slave for one write and one read at a time.
module jialing_hdr_axi_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         core_in_reset,

  // AXI4-LITE
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // REGISTERS
  output logic         register_write,
  output logic [13:0]  write_word,
  output logic [31:0]  write_data,
  output logic [3:0]   write_strobe,
  input  logic         register_write_error,
  output logic [13:0]  read_word,
  input  logic [31:0]  register_read_data,
  input  logic         register_read_error,

  // TABLE
  output logic         table_write_request,
  output logic         table_read_request,
  output logic [9:0]   table_read_index,
  input  logic         table_write_done,
  input  logic         table_write_error,
  input  logic         table_read_done,
  input  logic         table_read_error,
  input  logic [31:0]  table_read_data
);

  // Bits 1:0 of a byte address are ignored
  logic [3:0] unused_address_bits;

  assign unused_address_bits = {axi_awaddr[1:0], axi_araddr[1:0]};

  // WRITE ADDRESS AND DATA
  logic address_held;
  logic data_held;
  logic address_fire;
  logic data_fire;
  logic address_load;
  logic data_load;
  logic address_clock;
  logic data_clock;

  assign axi_awready = !rst && !address_held;
  assign axi_wready = !rst && !data_held;
  assign address_fire = axi_awvalid && axi_awready;
  assign data_fire = axi_wvalid && axi_wready;
  assign address_load = address_fire || rst;
  assign data_load = data_fire || rst;

  jialing_hdr_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (address_load),
    .test_enable(test_en),
    .gclk       (address_clock)
  );

  jialing_hdr_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_load),
    .test_enable(test_en),
    .gclk       (data_clock)
  );

  always_ff @(posedge address_clock) begin
    write_word <= axi_awaddr[15:2];
  end

  always_ff @(posedge data_clock) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // WRITE SEQUENCE
  // Both halves stay held until the response is taken, so the ready outputs stay low for the
  // whole write. A table write needs all four strobes and is refused here otherwise.
  logic write_issued;
  logic write_perform;
  logic write_to_table;
  logic write_direct;
  logic write_respond;
  logic write_error_next;
  logic write_error;
  logic response_fire;

  assign write_perform = address_held && data_held && !write_issued;
  assign write_to_table = write_word[13:10] == 4'h1;
  assign register_write = write_perform && !write_to_table;
  assign table_write_request = write_perform && write_to_table && write_strobe == 4'hF;
  assign write_direct = write_perform && !table_write_request;
  assign write_respond = write_direct || table_write_done;
  assign write_error_next = write_direct ? (write_to_table || register_write_error) : table_write_error;
  assign response_fire = axi_bvalid && axi_bready;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
    end else if (address_fire) begin
      address_held <= 1'b1;
    end else if (response_fire) begin
      address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_held <= 1'b0;
    end else if (data_fire) begin
      data_held <= 1'b1;
    end else if (response_fire) begin
      data_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_issued <= 1'b0;
    end else if (write_perform) begin
      write_issued <= 1'b1;
    end else if (response_fire) begin
      write_issued <= 1'b0;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_respond) begin
      axi_bvalid <= 1'b1;
      write_error <= write_error_next;
    end else if (response_fire) begin
      axi_bvalid <= 1'b0;
    end
  end

  assign axi_bresp = {write_error, 1'b0};

  // READ ADDRESS
  // A register read is answered from the registers as they stand at the accepting edge, so a
  // write performed at that edge is not seen. A table read goes to the bridge unless the core
  // is in reset. The registers then answer it with SLVERR and 0, since they map no table address.
  logic read_fire;
  logic read_to_table;
  logic register_read;
  logic table_read;
  logic table_read_held;
  logic table_index_load;
  logic table_index_clock;

  assign axi_arready = !rst && !table_read_held && !axi_rvalid;
  assign read_fire = axi_arvalid && axi_arready;
  assign read_to_table = axi_araddr[15:12] == 4'h1;
  assign read_word = axi_araddr[15:2];
  assign table_read = read_fire && read_to_table && !core_in_reset;
  assign register_read = read_fire && !table_read;
  assign table_index_load = table_read || rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_read_held <= 1'b0;
    end else if (table_read) begin
      table_read_held <= 1'b1;
    end else if (table_read_done) begin
      table_read_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_read_request <= 1'b0;
    end else begin
      table_read_request <= table_read;
    end
  end

  jialing_hdr_clock_gate u_table_index_gate (
    .clk        (clk),
    .enable     (table_index_load),
    .test_enable(test_en),
    .gclk       (table_index_clock)
  );

  always_ff @(posedge table_index_clock) begin
    table_read_index <= axi_araddr[11:2];
  end

  // READ RESPONSE
  logic read_respond;
  logic read_error;
  logic read_complete;
  logic read_data_load;
  logic read_data_clock;

  assign read_respond = register_read || table_read_done;
  assign read_complete = axi_rvalid && axi_rready;
  assign read_data_load = read_respond || rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_respond) begin
      axi_rvalid <= 1'b1;
      read_error <= table_read_done ? table_read_error : register_read_error;
    end else if (read_complete) begin
      axi_rvalid <= 1'b0;
    end
  end

  jialing_hdr_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (read_data_load),
    .test_enable(test_en),
    .gclk       (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    axi_rdata <= table_read_done ? table_read_data : register_read_data;
  end

  assign axi_rresp = {read_error, 1'b0};

endmodule
