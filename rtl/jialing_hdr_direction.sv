// Direction estimator and interpolator, pixel stages 9 to 17.
module jialing_hdr_direction
  import jialing_hdr_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 7
) (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                test_en,

  // SETTINGS
  input  logic                                                cfg_pattern,
  input  logic [12:0]                                         cfg_ratio,
  input  logic [11:0]                                         cfg_sat_level,
  input  logic [11:0]                                         cfg_hyst,
  input  logic [15:0]                                         cfg_cons_threshold,
  input  logic [11:0]                                         cfg_cons_penalty,

  // WINDOW, STAGE 8
  input  logic                                                window_valid,
  input  logic                                                window_line_start,
  input  logic                                                window_frame_start,
  input  logic [1:0]                                          window_short,
  input  logic [7*(2*reach(NUM_DIRECTIONS)+2)*PIXEL_BITS-1:0] window_pixels,

  // LONG AND SHORT PAIR, STAGE 17
  output logic                                                interp_valid,
  output logic                                                interp_line_start,
  output logic                                                interp_frame_start,
  output logic [1:0]                                          interp_short,
  output logic [23:0]                                         interp_long_value,
  output logic [23:0]                                         interp_short_value
);

  localparam int INDEX_BITS = $clog2(NUM_DIRECTIONS);

  // VALID AND SYNC PIPELINE
  logic [17:9] stage_valid;
  logic [17:9] stage_line_start;
  logic [17:9] stage_frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_line_start <= '0;
      stage_frame_start <= '0;
    end else begin
      stage_valid <= {stage_valid[16:9], window_valid};
      stage_line_start <= {stage_line_start[16:9], window_line_start};
      stage_frame_start <= {stage_frame_start[16:9], window_frame_start};
    end
  end

  assign interp_valid = stage_valid[17];
  assign interp_line_start = stage_line_start[17];
  assign interp_frame_start = stage_frame_start[17];

  // STAGE CLOCK GATES
  logic [17:9] stage_enable;
  logic [17:9] stage_clk;

  assign stage_enable = {stage_valid[16:9], window_valid} | {9{rst}};

  for (genvar s = 9; s <= 17; s++) begin : g_stage_gate
    jialing_hdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .test_enable(test_en),
      .gclk       (stage_clk[s])
    );
  end

  // LANES, STAGES 9 TO 15
  logic [1:0][NUM_DIRECTIONS-1:0]                  lane_keep;
  logic [1:0][INDEX_BITS-1:0]                      lane_best;
  logic [1:0][NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0]  interpolated_15;
  logic [1:0][PIXEL_BITS-1:0]                      centre_15;
  logic [1:0]                                      short_15;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    jialing_hdr_direction_lane #(
      .NUM_DIRECTIONS(NUM_DIRECTIONS),
      .LANE          (lane)
    ) u_lane (
      .stage_clk         (stage_clk[15:9]),
      .cfg_pattern       (cfg_pattern),
      .cfg_ratio         (cfg_ratio),
      .cfg_sat_level     (cfg_sat_level),
      .cfg_hyst          (cfg_hyst),
      .cfg_cons_threshold(cfg_cons_threshold),
      .cfg_cons_penalty  (cfg_cons_penalty),
      .window_short      (window_short[lane]),
      .window_pixels     (window_pixels),
      .keep              (lane_keep[lane]),
      .best              (lane_best[lane]),
      .interpolated      (interpolated_15[lane]),
      .centre            (centre_15[lane]),
      .centre_short      (short_15[lane])
    );
  end

  // STAGE 16: HYSTERESIS
  logic [1:0][INDEX_BITS-1:0] choice_16;

  jialing_hdr_hysteresis #(
    .NUM_DIRECTIONS(NUM_DIRECTIONS)
  ) u_hysteresis (
    .clk       (stage_clk[16]),
    .first_pair(stage_line_start[15]),
    .keep_0    (lane_keep[0]),
    .keep_1    (lane_keep[1]),
    .best_0    (lane_best[0]),
    .best_1    (lane_best[1]),
    .choice_0  (choice_16[0]),
    .choice_1  (choice_16[1])
  );

  logic [1:0][NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_16;
  logic [1:0][PIXEL_BITS-1:0]                     centre_16;
  logic [1:0]                                     short_16;

  always_ff @(posedge stage_clk[16]) begin
    interpolated_16 <= interpolated_15;
    centre_16 <= centre_15;
    short_16 <= short_15;
  end

  // STAGE 17: INTERPOLATOR
  for (genvar lane = 0; lane < 2; lane++) begin : g_interpolator
    jialing_hdr_interpolator #(
      .NUM_DIRECTIONS(NUM_DIRECTIONS)
    ) u_interpolator (
      .clk         (stage_clk[17]),
      .choice      (choice_16[lane]),
      .interpolated(interpolated_16[lane]),
      .centre      (centre_16[lane]),
      .centre_short(short_16[lane]),
      .long_value  (interp_long_value[lane*PIXEL_BITS +: PIXEL_BITS]),
      .short_value (interp_short_value[lane*PIXEL_BITS +: PIXEL_BITS]),
      .short_tag   (interp_short[lane])
    );
  end

endmodule
