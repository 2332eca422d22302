// Control domain with the AXI4-Lite slave, the registers and the control side of the table bridge.
module jialing_hdr_control (
  // CLOCK AND RESET
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_sync_n,
  input  logic [7:0]   num_directions,

  // AXI4-LITE SLAVE AND INTERRUPT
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
  output logic         irq,
  input  logic         test_en,

  // REGISTER VALUES FOR THE SHADOWS
  output logic         reg_enable,
  output logic         reg_pattern,
  output logic         reg_first_short,
  output logic [13:0]  reg_width,
  output logic [13:0]  reg_height,
  output logic [12:0]  reg_ratio,
  output logic [11:0]  reg_sat_level,
  output logic [11:0]  reg_hyst,
  output logic [15:0]  reg_cons_threshold,
  output logic [11:0]  reg_cons_penalty,
  output logic [11:0]  reg_conf_saturated,
  output logic [11:0]  reg_conf_motion,
  output logic [255:0] reg_noise_long,
  output logic [255:0] reg_noise_short,
  output logic         update_request,
  output logic         reset_pending,

  // CORE STATUS AND EVENTS
  input  logic         core_in_reset,
  input  logic [5:0]   core_events,
  input  logic         taken_request,
  input  logic         taken_reset,
  input  logic         frame_active,
  input  logic         table_open,
  input  logic         core_enabled,

  // TABLE BRIDGE
  output logic         table_req,
  output logic         table_write,
  output logic [9:0]   table_addr,
  output logic [31:0]  table_wdata,
  input  logic         table_ack,
  input  logic         table_error,
  input  logic [31:0]  table_rdata
);

  // The synchroniser's output falls with the port, at any time. One stage on ctrl_clk makes
  // the assertion synchronous as well, so every flop and clock gate of the domain sees the
  // reset begin and end at a clock edge.
  logic ctrl_rst;

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst <= !ctrl_rst_sync_n;
  end

  // SLAVE
  logic        register_write;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        register_write_error;
  logic [13:0] read_word;
  logic [31:0] register_read_data;
  logic        register_read_error;
  logic        table_write_request;
  logic        table_read_request;
  logic [9:0]  table_read_index;
  logic        table_write_done;
  logic        table_write_error;
  logic        table_read_done;
  logic        table_read_error;
  logic [31:0] table_read_data;

  jialing_hdr_axi_slave u_axi_slave (
    .clk                 (ctrl_clk),
    .rst                 (ctrl_rst),
    .test_en             (test_en),
    .core_in_reset       (core_in_reset),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .register_write      (register_write),
    .write_word          (write_word),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .register_write_error(register_write_error),
    .read_word           (read_word),
    .register_read_data  (register_read_data),
    .register_read_error (register_read_error),
    .table_write_request (table_write_request),
    .table_read_request  (table_read_request),
    .table_read_index    (table_read_index),
    .table_write_done    (table_write_done),
    .table_write_error   (table_write_error),
    .table_read_done     (table_read_done),
    .table_read_error    (table_read_error),
    .table_read_data     (table_read_data)
  );

  // REGISTERS
  jialing_hdr_registers u_registers (
    .clk               (ctrl_clk),
    .rst               (ctrl_rst),
    .test_en           (test_en),
    .num_directions    (num_directions),
    .write             (register_write),
    .write_word        (write_word),
    .write_data        (write_data[27:0]),
    .write_strobe      (write_strobe),
    .write_error       (register_write_error),
    .read_word         (read_word),
    .read_data         (register_read_data),
    .read_error        (register_read_error),
    .core_in_reset     (core_in_reset),
    .core_events       (core_events),
    .taken_request     (taken_request),
    .taken_reset       (taken_reset),
    .frame_active      (frame_active),
    .table_open        (table_open),
    .core_enabled      (core_enabled),
    .reg_enable        (reg_enable),
    .reg_pattern       (reg_pattern),
    .reg_first_short   (reg_first_short),
    .reg_width         (reg_width),
    .reg_height        (reg_height),
    .reg_ratio         (reg_ratio),
    .reg_sat_level     (reg_sat_level),
    .reg_hyst          (reg_hyst),
    .reg_cons_threshold(reg_cons_threshold),
    .reg_cons_penalty  (reg_cons_penalty),
    .reg_conf_saturated(reg_conf_saturated),
    .reg_conf_motion   (reg_conf_motion),
    .reg_noise_long    (reg_noise_long),
    .reg_noise_short   (reg_noise_short),
    .update_request    (update_request),
    .reset_pending     (reset_pending),
    .irq               (irq)
  );

  // TABLE BRIDGE
  jialing_hdr_table_access u_table_access (
    .clk          (ctrl_clk),
    .rst          (ctrl_rst),
    .test_en      (test_en),
    .core_in_reset(core_in_reset),
    .write_request(table_write_request),
    .write_index  (write_word[9:0]),
    .write_data   (write_data),
    .read_request (table_read_request),
    .read_index   (table_read_index),
    .write_done   (table_write_done),
    .write_error  (table_write_error),
    .read_done    (table_read_done),
    .read_error   (table_read_error),
    .read_data    (table_read_data),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_ack    (table_ack),
    .table_error  (table_error),
    .table_rdata  (table_rdata)
  );

endmodule
