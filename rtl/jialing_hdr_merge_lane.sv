// One merge lane: masks, bank addresses, bilinear blend and the final select.
module jialing_hdr_merge_lane
  import jialing_hdr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  // SETTINGS
  input  logic [12:0]                       cfg_ratio,
  input  logic [11:0]                       cfg_sat_level,
  input  logic [11:0]                       cfg_conf_saturated,
  input  logic [11:0]                       cfg_conf_motion,
  input  logic [255:0]                      cfg_noise_long,
  input  logic [255:0]                      cfg_noise_short,

  // PIXEL AT STAGE 17
  input  logic [STAGE_MERGE-1:STAGE_INTERP] stage_valid,
  input  logic                              centre_short,
  input  logic [PIXEL_BITS-1:0]             long_value,
  input  logic [PIXEL_BITS-1:0]             short_value,

  // BRIDGE ACCESS
  input  logic                              bridge_take,
  input  logic                              bridge_write,
  input  logic [1:0]                        bridge_bank,
  input  logic [7:0]                        bridge_word,
  input  logic [31:0]                       bridge_wdata,

  // RESPONSE BANKS, INDEX 2 (a & 1) + (b & 1)
  output logic [3:0]                        bank_enable,
  output logic                              bank_write,
  output logic [3:0][7:0]                   bank_addr,
  output logic [31:0]                       bank_wdata,
  input  logic [3:0][31:0]                  bank_rdata,

  // RESULT AT STAGE 24
  output logic [RADIANCE_BITS-1:0]          radiance,
  output logic [CONF_BITS-1:0]              conf
);

  // CLOCK GATES
  logic [STAGE_MERGE:STAGE_INTERP+1] gate_enable;
  logic [STAGE_MERGE:STAGE_INTERP+1] gclk;

  assign gate_enable[STAGE_INTERP+1] = stage_valid[STAGE_INTERP] | bridge_take | rst;
  assign gate_enable[STAGE_MERGE:STAGE_INTERP+2] = stage_valid[STAGE_MERGE-1:STAGE_INTERP+1] | {(STAGE_MERGE-STAGE_INTERP-1){rst}};

  for (genvar n = STAGE_INTERP + 1; n <= STAGE_MERGE; n++) begin : g_gate
    jialing_hdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable[n]),
      .test_enable(test_en),
      .gclk       (gclk[n])
    );
  end

  // BANK ADDRESSES
  // The bank of the other parity holds index a + 1. At a = 31 that index is 32,
  // so the bank reads row 15 instead and the corner gets weight 0.
  logic [4:0]      long_index;
  logic [4:0]      short_index;
  logic [3:0]      row [2];
  logic [3:0]      column [2];
  logic [3:0][7:0] pixel_word;

  assign long_index = long_value[11:7];
  assign short_index = short_value[11:7];

  assign row[1] = long_index[4:1];
  assign row[0] = (long_index[0] && long_index != 5'd31) ? long_index[4:1] + 4'd1 : long_index[4:1];
  assign column[1] = short_index[4:1];
  assign column[0] = (short_index[0] && short_index != 5'd31) ? short_index[4:1] + 4'd1 : short_index[4:1];

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign pixel_word[k] = {row[k / 2], column[k % 2]};
  end

  // STAGE 18: BANK ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_enable[k] <= stage_valid[STAGE_INTERP] | (bridge_take & (bridge_bank == 2'(k)));
      end
      bank_write <= bridge_take & bridge_write;
    end
  end

  logic [PIXEL_BITS-1:0] long_18;
  logic [PIXEL_BITS-1:0] short_18;
  logic                  centre_short_18;

  always_ff @(posedge gclk[18]) begin
    for (int k = 0; k < 4; k++) begin
      bank_addr[k] <= stage_valid[STAGE_INTERP] ? pixel_word[k] : bridge_word;
    end
    bank_wdata <= bridge_wdata;
    long_18 <= long_value;
    short_18 <= short_value;
    centre_short_18 <= centre_short;
  end

  // STAGE 19: GAIN, MASK INPUTS AND FRACTIONS WHILE THE BANKS READ
  logic [19:0]           short_radiance_19;   // (S * r) >> 4
  logic [PIXEL_BITS-1:0] long_19;
  logic                  centre_short_19;
  logic                  saturated_19;
  logic [16:0]           noise_19;
  logic [6:0]            fraction_long_19;
  logic [6:0]            fraction_short_19;
  logic                  long_odd_19;
  logic                  short_odd_19;

  always_ff @(posedge gclk[19]) begin
    short_radiance_19 <= 20'((24'(short_18) * 24'(cfg_ratio)) >> 4);
    long_19 <= long_18;
    centre_short_19 <= centre_short_18;
    saturated_19 <= long_18 >= cfg_sat_level;
    noise_19 <= {1'b0, cfg_noise_long[{long_18[11:8], 4'd0} +: 16]} + {1'b0, cfg_noise_short[{short_18[11:8], 4'd0} +: 16]};
    fraction_long_19 <= (long_18[11:7] == 5'd31) ? 7'd0 : long_18[6:0];
    fraction_short_19 <= (short_18[11:7] == 5'd31) ? 7'd0 : short_18[6:0];
    long_odd_19 <= long_18[7];
    short_odd_19 <= short_18[7];
  end

  // CORNER STEERING
  logic [31:0] corner_00;
  logic [31:0] corner_10;
  logic [31:0] corner_01;
  logic [31:0] corner_11;

  assign corner_00 = bank_rdata[{long_odd_19, short_odd_19}];
  assign corner_10 = bank_rdata[{!long_odd_19, short_odd_19}];
  assign corner_01 = bank_rdata[{long_odd_19, !short_odd_19}];
  assign corner_11 = bank_rdata[{!long_odd_19, !short_odd_19}];

  // STAGE 20: MOTION DISTANCE
  logic [15:0]           gained_short;
  logic [15:0]           long_wide;
  logic [15:0]           distance_next;
  logic [15:0]           distance_20;
  logic [16:0]           noise_20;
  logic [19:0]           short_radiance_20;
  logic [PIXEL_BITS-1:0] long_20;
  logic                  centre_short_20;
  logic                  saturated_20;
  logic [6:0]            fraction_long_20;
  logic [6:0]            fraction_short_20;

  assign gained_short = short_radiance_19[19:4];
  assign long_wide = 16'(long_19);
  assign distance_next = (gained_short > long_wide) ? gained_short - long_wide : long_wide - gained_short;

  always_ff @(posedge gclk[20]) begin
    distance_20 <= distance_next;
    noise_20 <= noise_19;
    short_radiance_20 <= short_radiance_19;
    long_20 <= long_19;
    centre_short_20 <= centre_short_19;
    saturated_20 <= saturated_19;
    fraction_long_20 <= fraction_long_19;
    fraction_short_20 <= fraction_short_19;
  end

  // STAGE 21: MASKS AND FALLBACK
  logic                     motion;
  logic                     use_table_21;
  logic                     saturated_21;
  logic [RADIANCE_BITS-1:0] fallback_21;
  logic [6:0]               fraction_short_21;

  assign motion = {1'b0, distance_20} > noise_20;

  always_ff @(posedge gclk[21]) begin
    use_table_21 <= !saturated_20 && !motion;
    saturated_21 <= saturated_20;
    fallback_21 <= (saturated_20 || centre_short_20) ? short_radiance_20 : {4'd0, long_20, 4'd0};
    fraction_short_21 <= fraction_short_20;
  end

  // STAGE 22
  logic                     use_table_22;
  logic                     saturated_22;
  logic [RADIANCE_BITS-1:0] fallback_22;
  logic [6:0]               fraction_short_22;

  always_ff @(posedge gclk[22]) begin
    use_table_22 <= use_table_21;
    saturated_22 <= saturated_21;
    fallback_22 <= fallback_21;
    fraction_short_22 <= fraction_short_21;
  end

  // STAGE 23
  logic                     use_table_23;
  logic                     saturated_23;
  logic [RADIANCE_BITS-1:0] fallback_23;

  always_ff @(posedge gclk[23]) begin
    use_table_23 <= use_table_22;
    saturated_23 <= saturated_22;
    fallback_23 <= fallback_22;
  end

  // BILINEAR BLEND, STAGES 20 TO 23
  logic [RADIANCE_BITS-1:0] table_radiance_23;
  logic [CONF_BITS-1:0]     table_conf_23;

  jialing_hdr_bilinear #(
    .WIDTH(RADIANCE_BITS)
  ) u_radiance (
    .gclk20    (gclk[20]),
    .gclk21    (gclk[21]),
    .gclk22    (gclk[22]),
    .gclk23    (gclk[23]),
    .corner_00 (corner_00[31:12]),
    .corner_10 (corner_10[31:12]),
    .corner_01 (corner_01[31:12]),
    .corner_11 (corner_11[31:12]),
    .fraction_long (fraction_long_20),
    .fraction_short(fraction_short_22),
    .value     (table_radiance_23)
  );

  jialing_hdr_bilinear #(
    .WIDTH(CONF_BITS)
  ) u_conf (
    .gclk20    (gclk[20]),
    .gclk21    (gclk[21]),
    .gclk22    (gclk[22]),
    .gclk23    (gclk[23]),
    .corner_00 (corner_00[11:0]),
    .corner_10 (corner_10[11:0]),
    .corner_01 (corner_01[11:0]),
    .corner_11 (corner_11[11:0]),
    .fraction_long (fraction_long_20),
    .fraction_short(fraction_short_22),
    .value     (table_conf_23)
  );

  // STAGE 24: SELECT
  always_ff @(posedge gclk[24]) begin
    radiance <= use_table_23 ? table_radiance_23 : fallback_23;
    if (use_table_23) begin
      conf <= table_conf_23;
    end else if (saturated_23) begin
      conf <= cfg_conf_saturated;
    end else begin
      conf <= cfg_conf_motion;
    end
  end

endmodule
