// Exposure merge through the response table, stages 18 to 24.
module jialing_hdr_merge
  import jialing_hdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // SETTINGS
  input  logic [12:0]  cfg_ratio,
  input  logic [11:0]  cfg_sat_level,
  input  logic [11:0]  cfg_conf_saturated,
  input  logic [11:0]  cfg_conf_motion,
  input  logic [255:0] cfg_noise_long,
  input  logic [255:0] cfg_noise_short,

  // FROM THE INTERPOLATOR, STAGE 17
  input  logic         interp_valid,
  input  logic         interp_line_start,
  input  logic         interp_frame_start,
  input  logic [1:0]   interp_short,
  input  logic [23:0]  interp_long_value,
  input  logic [23:0]  interp_short_value,

  // TABLE BRIDGE
  input  logic         table_open,
  input  logic         table_req,
  input  logic         table_write,
  input  logic [9:0]   table_addr,
  input  logic [31:0]  table_wdata,
  output logic         table_ack,
  output logic         table_error,
  output logic [31:0]  table_rdata,

  // TO THE OUTPUT, STAGE 24
  output logic         merge_valid,
  output logic         merge_line_start,
  output logic         merge_frame_start,
  output logic [39:0]  merge_radiance,
  output logic [23:0]  merge_conf
);

  // VALID AND SYNCS
  logic [STAGE_MERGE:STAGE_INTERP+1] valid;
  logic [STAGE_MERGE:STAGE_INTERP+1] line_start;
  logic [STAGE_MERGE:STAGE_INTERP+1] frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      line_start <= '0;
      frame_start <= '0;
    end else begin
      valid <= {valid[STAGE_MERGE-1:STAGE_INTERP+1], interp_valid};
      line_start <= {line_start[STAGE_MERGE-1:STAGE_INTERP+1], interp_valid && interp_line_start};
      frame_start <= {frame_start[STAGE_MERGE-1:STAGE_INTERP+1], interp_valid && interp_frame_start};
    end
  end

  assign merge_valid = valid[STAGE_MERGE];
  assign merge_line_start = line_start[STAGE_MERGE];
  assign merge_frame_start = frame_start[STAGE_MERGE];

  // TABLE BRIDGE
  logic [1:0]            bridge_take;
  logic                  bridge_write;
  logic [1:0]            bridge_bank;
  logic [7:0]            bridge_word;
  logic [31:0]           bridge_wdata;
  logic [1:0][3:0][31:0] bank_rdata;

  jialing_hdr_table_port u_table_port (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .table_open  (table_open),
    .table_req   (table_req),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_ack   (table_ack),
    .table_error (table_error),
    .table_rdata (table_rdata),
    .pixel_next  (interp_valid),
    .bridge_take (bridge_take),
    .bridge_write(bridge_write),
    .bridge_bank (bridge_bank),
    .bridge_word (bridge_word),
    .bridge_wdata(bridge_wdata),
    .lane0_rdata (bank_rdata[0])
  );

  // LANES AND RESPONSE BANKS
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [3:0]      bank_enable;
    logic            bank_write;
    logic [3:0][7:0] bank_addr;
    logic [31:0]     bank_wdata;

    jialing_hdr_merge_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .test_en           (test_en),
      .cfg_ratio         (cfg_ratio),
      .cfg_sat_level     (cfg_sat_level),
      .cfg_conf_saturated(cfg_conf_saturated),
      .cfg_conf_motion   (cfg_conf_motion),
      .cfg_noise_long    (cfg_noise_long),
      .cfg_noise_short   (cfg_noise_short),
      .stage_valid       ({valid[STAGE_MERGE-1:STAGE_INTERP+1], interp_valid}),
      .centre_short      (interp_short[l]),
      .long_value        (interp_long_value[l*PIXEL_BITS +: PIXEL_BITS]),
      .short_value       (interp_short_value[l*PIXEL_BITS +: PIXEL_BITS]),
      .bridge_take       (bridge_take[l]),
      .bridge_write      (bridge_write),
      .bridge_bank       (bridge_bank),
      .bridge_word       (bridge_word),
      .bridge_wdata      (bridge_wdata),
      .bank_enable       (bank_enable),
      .bank_write        (bank_write),
      .bank_addr         (bank_addr),
      .bank_wdata        (bank_wdata),
      .bank_rdata        (bank_rdata[l]),
      .radiance          (merge_radiance[l*RADIANCE_BITS +: RADIANCE_BITS]),
      .conf              (merge_conf[l*CONF_BITS +: CONF_BITS])
    );

    for (genvar k = 0; k < 4; k++) begin : g_bank
      jialing_hdr_table_ram u_bank (
        .clk   (clk),
        .enable(bank_enable[k]),
        .write (bank_write),
        .addr  (bank_addr[k]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[l][k])
      );
    end
  end

endmodule
