// Row-interleaved HDR reconstructor, one sensor port.
module jialing_hdr
  import jialing_hdr_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 7
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  // WEST: PIXELS AND METADATA IN
  input  logic         pix_in_valid,
  input  logic         pix_in_frame_start,
  input  logic         pix_in_line_start,
  input  logic [23:0]  pix_in_data,
  input  logic         meta_in_valid,
  input  logic [127:0] meta_in_data,

  // EAST: PIXELS AND METADATA OUT
  output logic         pix_out_valid,
  output logic         pix_out_frame_start,
  output logic         pix_out_line_start,
  output logic [39:0]  pix_out_data,
  output logic [23:0]  pix_out_conf,
  output logic         meta_out_valid,
  output logic [127:0] meta_out_data,

  // NORTH: AXI4-LITE SLAVE AND INTERRUPT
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

  // NORTH: SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RX = reach(NUM_DIRECTIONS);
  localparam int WINDOW_COLUMNS = 2 * RX + 2;
  localparam int WINDOW_BITS = 7 * WINDOW_COLUMNS * PIXEL_BITS;

  // RESETS
  logic core_rst_sync_n;
  logic core_rst;
  logic ctrl_rst_sync_n;

  jialing_hdr_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  // One distribution stage, so the core reset has a whole cycle to cross the strip
  always_ff @(posedge clk) begin
    core_rst <= !core_rst_sync_n;
  end

  jialing_hdr_reset_sync u_ctrl_reset_sync (
    .clk      (ctrl_clk),
    .rst_n_in (ctrl_rst_n),
    .rst_n_out(ctrl_rst_sync_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // REGISTER VALUES FROM THE CONTROL DOMAIN
  logic         reg_enable;
  logic         reg_pattern;
  logic         reg_first_short;
  logic [13:0]  reg_width;
  logic [13:0]  reg_height;
  logic [12:0]  reg_ratio;
  logic [11:0]  reg_sat_level;
  logic [11:0]  reg_hyst;
  logic [15:0]  reg_cons_threshold;
  logic [11:0]  reg_cons_penalty;
  logic [11:0]  reg_conf_saturated;
  logic [11:0]  reg_conf_motion;
  logic [255:0] reg_noise_long;
  logic [255:0] reg_noise_short;
  logic         update_request;
  logic         reset_pending;

  // SHADOW COPIES IN THE CORE DOMAIN
  logic         cfg_enable;
  logic         cfg_pattern;
  logic         cfg_first_short;
  logic [13:0]  cfg_width;
  logic [13:0]  cfg_height;
  logic [12:0]  cfg_ratio;
  logic [11:0]  cfg_sat_level;
  logic [11:0]  cfg_hyst;
  logic [15:0]  cfg_cons_threshold;
  logic [11:0]  cfg_cons_penalty;
  logic [11:0]  cfg_conf_saturated;
  logic [11:0]  cfg_conf_motion;
  logic [255:0] cfg_noise_long;
  logic [255:0] cfg_noise_short;

  // CORE EVENTS AND STATUS
  logic       take_shadows;
  logic [5:0] frame_events;
  logic       frame_active;
  logic       table_open;
  logic [5:0] core_events;
  logic       taken_request;
  logic       taken_reset;

  // TABLE BRIDGE
  logic        table_req;
  logic        table_write;
  logic [9:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_ack;
  logic        table_error;
  logic [31:0] table_rdata;

  // PIPELINE HAND-OFFS
  logic                   window_valid;
  logic                   window_line_start;
  logic                   window_frame_start;
  logic [1:0]             window_short;
  logic [WINDOW_BITS-1:0] window_pixels;

  logic        interp_valid;
  logic        interp_line_start;
  logic        interp_frame_start;
  logic [1:0]  interp_short;
  logic [23:0] interp_long_value;
  logic [23:0] interp_short_value;

  logic        merge_valid;
  logic        merge_line_start;
  logic        merge_frame_start;
  logic [39:0] merge_radiance;
  logic [23:0] merge_conf;

  // CONTROL DOMAIN
  jialing_hdr_control u_control (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_sync_n   (ctrl_rst_sync_n),
    .num_directions    (8'(NUM_DIRECTIONS)),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .irq               (irq),
    .test_en           (scan_en),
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
    .core_in_reset     (core_rst),
    .core_events       (core_events),
    .taken_request     (taken_request),
    .taken_reset       (taken_reset),
    .frame_active      (frame_active),
    .table_open        (table_open),
    .core_enabled      (cfg_enable),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_ack         (table_ack),
    .table_error       (table_error),
    .table_rdata       (table_rdata)
  );

  // CORE SIDE OF CONTROL
  jialing_hdr_shadow u_shadow (
    .clk               (clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .take              (take_shadows),
    .update_request    (update_request),
    .reset_pending     (reset_pending),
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
    .cfg_enable        (cfg_enable),
    .cfg_pattern       (cfg_pattern),
    .cfg_first_short   (cfg_first_short),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_ratio         (cfg_ratio),
    .cfg_sat_level     (cfg_sat_level),
    .cfg_hyst          (cfg_hyst),
    .cfg_cons_threshold(cfg_cons_threshold),
    .cfg_cons_penalty  (cfg_cons_penalty),
    .cfg_conf_saturated(cfg_conf_saturated),
    .cfg_conf_motion   (cfg_conf_motion),
    .cfg_noise_long    (cfg_noise_long),
    .cfg_noise_short   (cfg_noise_short),
    .frame_events      (frame_events),
    .core_events       (core_events),
    .taken_request     (taken_request),
    .taken_reset       (taken_reset)
  );

  // METADATA
  jialing_hdr_meta_pipe u_meta_pipe (
    .clk           (clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .meta_in_valid (meta_in_valid),
    .meta_in_data  (meta_in_data),
    .meta_out_valid(meta_out_valid),
    .meta_out_data (meta_out_data)
  );

  // INPUT, LINE BUFFER AND WINDOW: STAGES 0 TO 8
  jialing_hdr_front #(
    .NUM_DIRECTIONS(NUM_DIRECTIONS)
  ) u_front (
    .clk               (clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .pix_in_valid      (pix_in_valid),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_line_start (pix_in_line_start),
    .pix_in_data       (pix_in_data),
    .cfg_enable        (cfg_enable),
    .cfg_pattern       (cfg_pattern),
    .cfg_first_short   (cfg_first_short),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .take_shadows      (take_shadows),
    .frame_events      (frame_events),
    .frame_active      (frame_active),
    .table_open        (table_open),
    .window_valid      (window_valid),
    .window_line_start (window_line_start),
    .window_frame_start(window_frame_start),
    .window_short      (window_short),
    .window_pixels     (window_pixels)
  );

  // DIRECTION AND INTERPOLATOR: STAGES 9 TO 17
  jialing_hdr_direction #(
    .NUM_DIRECTIONS(NUM_DIRECTIONS)
  ) u_direction (
    .clk               (clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .cfg_pattern       (cfg_pattern),
    .cfg_ratio         (cfg_ratio),
    .cfg_sat_level     (cfg_sat_level),
    .cfg_hyst          (cfg_hyst),
    .cfg_cons_threshold(cfg_cons_threshold),
    .cfg_cons_penalty  (cfg_cons_penalty),
    .window_valid      (window_valid),
    .window_line_start (window_line_start),
    .window_frame_start(window_frame_start),
    .window_short      (window_short),
    .window_pixels     (window_pixels),
    .interp_valid      (interp_valid),
    .interp_line_start (interp_line_start),
    .interp_frame_start(interp_frame_start),
    .interp_short      (interp_short),
    .interp_long_value (interp_long_value),
    .interp_short_value(interp_short_value)
  );

  // MERGE AND RESPONSE BANKS: STAGES 18 TO 24
  jialing_hdr_merge u_merge (
    .clk               (clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .cfg_ratio         (cfg_ratio),
    .cfg_sat_level     (cfg_sat_level),
    .cfg_conf_saturated(cfg_conf_saturated),
    .cfg_conf_motion   (cfg_conf_motion),
    .cfg_noise_long    (cfg_noise_long),
    .cfg_noise_short   (cfg_noise_short),
    .interp_valid      (interp_valid),
    .interp_line_start (interp_line_start),
    .interp_frame_start(interp_frame_start),
    .interp_short      (interp_short),
    .interp_long_value (interp_long_value),
    .interp_short_value(interp_short_value),
    .table_open        (table_open),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_ack         (table_ack),
    .table_error       (table_error),
    .table_rdata       (table_rdata),
    .merge_valid       (merge_valid),
    .merge_line_start  (merge_line_start),
    .merge_frame_start (merge_frame_start),
    .merge_radiance    (merge_radiance),
    .merge_conf        (merge_conf)
  );

  // OUTPUT: STAGES 25 AND 26
  jialing_hdr_output u_output (
    .clk                (clk),
    .rst                (core_rst),
    .test_en            (scan_en),
    .merge_valid        (merge_valid),
    .merge_line_start   (merge_line_start),
    .merge_frame_start  (merge_frame_start),
    .merge_radiance     (merge_radiance),
    .merge_conf         (merge_conf),
    .pix_out_valid      (pix_out_valid),
    .pix_out_frame_start(pix_out_frame_start),
    .pix_out_line_start (pix_out_line_start),
    .pix_out_data       (pix_out_data),
    .pix_out_conf       (pix_out_conf)
  );

endmodule
