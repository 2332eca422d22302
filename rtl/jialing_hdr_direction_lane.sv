// One lane of the direction estimator, from the window taps to the keep vector.
module jialing_hdr_direction_lane
  import jialing_hdr_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 7,
  parameter int LANE = 0
) (
  input  logic [15:9]                                           stage_clk,
  input  logic                                                  cfg_pattern,
  input  logic [12:0]                                           cfg_ratio,
  input  logic [11:0]                                           cfg_sat_level,
  input  logic [11:0]                                           cfg_hyst,
  input  logic [15:0]                                           cfg_cons_threshold,
  input  logic [11:0]                                           cfg_cons_penalty,
  input  logic                                                  window_short,
  input  logic [7*(2*reach(NUM_DIRECTIONS)+2)*PIXEL_BITS-1:0]   window_pixels,
  output logic [NUM_DIRECTIONS-1:0]                             keep,
  output logic [$clog2(NUM_DIRECTIONS)-1:0]                     best,
  output logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0]             interpolated,
  output logic [PIXEL_BITS-1:0]                                 centre,
  output logic                                                  centre_short
);

  localparam int RX = reach(NUM_DIRECTIONS);
  localparam int WINDOW_COLUMNS = 2 * RX + 2;
  localparam int CENTRE_COLUMN = RX + LANE;
  localparam int NUM_LINES = 5;
  localparam int INDEX_BITS = $clog2(NUM_DIRECTIONS);
  localparam int NUM_GROUPS = (NUM_DIRECTIONS + 3) / 4;
  localparam int GAINED_BITS = 16;

  // TAP GEOMETRY
  // Cost lines K: (0, 0), (0, -2), (0, 2), (-1, 0), (1, 0)
  function automatic int line_dy(input int line);
    case (line)
      3: return -1;
      4: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int line_dx(input int line);
    case (line)
      1: return -2;
      2: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int step_dy(input int pattern, input int index);
    return (pattern == 1) ? zigzag_dy(index) : 2;
  endfunction

  function automatic int step_dx(input int pattern, input int index);
    return (pattern == 1) ? zigzag_dx(index) : row_pair_dx(index);
  endfunction

  // Bit offset of the tap p + k + side * d_i, side being -1 or +1
  function automatic int tap_offset(input int pattern, input int index, input int line, input int side);
    int row;
    int column;
    row = 3 + line_dy(line) + side * step_dy(pattern, index);
    column = CENTRE_COLUMN + line_dx(line) + side * step_dx(pattern, index);
    return (row * WINDOW_COLUMNS + column) * PIXEL_BITS;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] absolute_difference(
    input logic [PIXEL_BITS-1:0] a,
    input logic [PIXEL_BITS-1:0] b
  );
    logic [PIXEL_BITS:0]   forward;
    logic [PIXEL_BITS-1:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[PIXEL_BITS] ? backward : forward[PIXEL_BITS-1:0];
  endfunction

  // STAGE 9: TAPS, LINE DIFFERENCES, INTERPOLATED VALUES
  logic [NUM_DIRECTIONS-1:0][NUM_LINES-1:0][PIXEL_BITS-1:0] tap_minus;
  logic [NUM_DIRECTIONS-1:0][NUM_LINES-1:0][PIXEL_BITS-1:0] tap_plus;
  logic [NUM_DIRECTIONS-1:0][NUM_LINES-1:0][PIXEL_BITS-1:0] line_difference;

  for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_candidate_taps
    for (genvar k = 0; k < NUM_LINES; k++) begin : g_line
      localparam int ROW_PAIR_MINUS = tap_offset(0, i, k, -1);
      localparam int ROW_PAIR_PLUS = tap_offset(0, i, k, 1);
      localparam int ZIGZAG_MINUS = tap_offset(1, i, k, -1);
      localparam int ZIGZAG_PLUS = tap_offset(1, i, k, 1);

      assign tap_minus[i][k] = cfg_pattern ? window_pixels[ZIGZAG_MINUS +: PIXEL_BITS] : window_pixels[ROW_PAIR_MINUS +: PIXEL_BITS];
      assign tap_plus[i][k] = cfg_pattern ? window_pixels[ZIGZAG_PLUS +: PIXEL_BITS] : window_pixels[ROW_PAIR_PLUS +: PIXEL_BITS];
      assign line_difference[i][k] = absolute_difference(tap_minus[i][k], tap_plus[i][k]);
    end
  end

  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS:0]   line_sum_low_9;   // lines 0 and 1
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS:0]   line_sum_high_9;  // lines 2 and 3
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] line_last_9;      // line 4
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_9;
  logic [PIXEL_BITS-1:0]                     centre_9;
  logic                                      short_9;

  always_ff @(posedge stage_clk[9]) begin
    for (int i = 0; i < NUM_DIRECTIONS; i++) begin
      line_sum_low_9[i] <= {1'b0, line_difference[i][0]} + {1'b0, line_difference[i][1]};
      line_sum_high_9[i] <= {1'b0, line_difference[i][2]} + {1'b0, line_difference[i][3]};
      line_last_9[i] <= line_difference[i][4];
      interpolated_9[i] <= PIXEL_BITS'(({1'b0, tap_minus[i][0]} + {1'b0, tap_plus[i][0]} + 1'b1) >> 1);
    end
    centre_9 <= window_pixels[(3 * WINDOW_COLUMNS + CENTRE_COLUMN) * PIXEL_BITS +: PIXEL_BITS];
    short_9 <= window_short;
  end

  // STAGES 10 AND 11: GAIN
  logic [NUM_DIRECTIONS-1:0][GAINED_BITS-1:0] gained_interpolated_11;
  logic [GAINED_BITS-1:0]                     gained_centre_11;

  for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_candidate_gain
    jialing_hdr_gain u_gain (
      .partial_clk(stage_clk[10]),
      .product_clk(stage_clk[11]),
      .value      (interpolated_9[i]),
      .ratio      (cfg_ratio),
      .gained     (gained_interpolated_11[i])
    );
  end

  jialing_hdr_gain u_centre_gain (
    .partial_clk(stage_clk[10]),
    .product_clk(stage_clk[11]),
    .value      (centre_9),
    .ratio      (cfg_ratio),
    .gained     (gained_centre_11)
  );

  // STAGE 10: COST
  logic [NUM_DIRECTIONS-1:0][COST_BITS-1:0]  cost_10;
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_10;
  logic [PIXEL_BITS-1:0]                     centre_10;
  logic                                      short_10;

  always_ff @(posedge stage_clk[10]) begin
    for (int i = 0; i < NUM_DIRECTIONS; i++) begin
      cost_10[i] <= COST_BITS'(line_sum_low_9[i]) + COST_BITS'(line_sum_high_9[i]) + COST_BITS'(line_last_9[i]);
    end
    interpolated_10 <= interpolated_9;
    centre_10 <= centre_9;
    short_10 <= short_9;
  end

  // STAGE 11: PENALISED COST
  logic [NUM_DIRECTIONS-1:0][COST_BITS-1:0]  cost_11;
  logic [NUM_DIRECTIONS-1:0][COST_BITS-1:0]  penalised_11;
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_11;
  logic [PIXEL_BITS-1:0]                     centre_11;
  logic                                      short_11;

  always_ff @(posedge stage_clk[11]) begin
    for (int i = 0; i < NUM_DIRECTIONS; i++) begin
      penalised_11[i] <= cost_10[i] + COST_BITS'(cfg_cons_penalty);
    end
    cost_11 <= cost_10;
    interpolated_11 <= interpolated_10;
    centre_11 <= centre_10;
    short_11 <= short_10;
  end

  // STAGE 12: CONSISTENCY
  logic [GAINED_BITS-1:0]                    gained_centre;
  logic [GAINED_BITS:0]                      centre_bound;
  logic                                      centre_saturated;
  logic [NUM_DIRECTIONS-1:0][GAINED_BITS-1:0] gained_candidate;
  logic [NUM_DIRECTIONS-1:0][GAINED_BITS:0]  candidate_bound;
  logic [NUM_DIRECTIONS-1:0]                 candidate_saturated;
  logic [NUM_DIRECTIONS-1:0]                 inconsistent;

  assign gained_centre = short_11 ? gained_centre_11 : GAINED_BITS'(centre_11);
  assign centre_bound = {1'b0, gained_centre} + {1'b0, cfg_cons_threshold};
  assign centre_saturated = centre_11 >= cfg_sat_level;

  for (genvar i = 0; i < NUM_DIRECTIONS; i++) begin : g_candidate_consistency
    logic saturated;
    logic outside;

    assign gained_candidate[i] = short_11 ? GAINED_BITS'(interpolated_11[i]) : gained_interpolated_11[i];
    assign candidate_bound[i] = {1'b0, gained_candidate[i]} + {1'b0, cfg_cons_threshold};
    assign candidate_saturated[i] = interpolated_11[i] >= cfg_sat_level;
    assign saturated = short_11 ? candidate_saturated[i] : centre_saturated;
    assign outside = ({1'b0, gained_candidate[i]} > centre_bound) || ({1'b0, gained_centre} > candidate_bound[i]);
    assign inconsistent[i] = !saturated && outside;
  end

  logic [NUM_DIRECTIONS-1:0][COST_BITS-1:0]  cost_12;
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_12;
  logic [PIXEL_BITS-1:0]                     centre_12;
  logic                                      short_12;

  always_ff @(posedge stage_clk[12]) begin
    for (int i = 0; i < NUM_DIRECTIONS; i++) begin
      cost_12[i] <= inconsistent[i] ? penalised_11[i] : cost_11[i];
    end
    interpolated_12 <= interpolated_11;
    centre_12 <= centre_11;
    short_12 <= short_11;
  end

  // STAGE 13: ARGMIN WITHIN GROUPS OF FOUR
  // Ties keep the left entry, so the lowest index wins. Padding entries hold
  // the largest cost and never win against a real candidate.
  logic [4*NUM_GROUPS-1:0][COST_BITS-1:0] padded_cost;

  for (genvar i = 0; i < 4 * NUM_GROUPS; i++) begin : g_padding
    if (i < NUM_DIRECTIONS) begin : g_real
      assign padded_cost[i] = cost_12[i];
    end else begin : g_pad
      assign padded_cost[i] = '1;
    end
  end

  logic [NUM_GROUPS-1:0][COST_BITS-1:0] group_cost;
  logic [NUM_GROUPS-1:0][1:0]           group_member;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic                 first_right;
    logic                 second_right;
    logic                 final_right;
    logic [COST_BITS-1:0] first_cost;
    logic [COST_BITS-1:0] second_cost;

    assign first_right = padded_cost[4*g+1] < padded_cost[4*g];
    assign second_right = padded_cost[4*g+3] < padded_cost[4*g+2];
    assign first_cost = first_right ? padded_cost[4*g+1] : padded_cost[4*g];
    assign second_cost = second_right ? padded_cost[4*g+3] : padded_cost[4*g+2];
    assign final_right = second_cost < first_cost;
    assign group_cost[g] = final_right ? second_cost : first_cost;
    assign group_member[g] = final_right ? {1'b1, second_right} : {1'b0, first_right};
  end

  logic [NUM_GROUPS-1:0][COST_BITS-1:0]      group_cost_13;
  logic [NUM_GROUPS-1:0][1:0]                group_member_13;
  logic [NUM_DIRECTIONS-1:0][COST_BITS-1:0]  cost_13;
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_13;
  logic [PIXEL_BITS-1:0]                     centre_13;
  logic                                      short_13;

  always_ff @(posedge stage_clk[13]) begin
    group_cost_13 <= group_cost;
    group_member_13 <= group_member;
    cost_13 <= cost_12;
    interpolated_13 <= interpolated_12;
    centre_13 <= centre_12;
    short_13 <= short_12;
  end

  // STAGE 14: ARGMIN ACROSS GROUPS
  logic [COST_BITS-1:0]  best_cost;
  logic [INDEX_BITS-1:0] best_index;

  always_comb begin
    best_cost = group_cost_13[0];
    best_index = INDEX_BITS'(group_member_13[0]);
    for (int g = 1; g < NUM_GROUPS; g++) begin
      if (group_cost_13[g] < best_cost) begin
        best_cost = group_cost_13[g];
        best_index = INDEX_BITS'(4 * g + int'(group_member_13[g]));
      end
    end
  end

  logic [COST_BITS-1:0]                      best_cost_14;
  logic [INDEX_BITS-1:0]                     best_14;
  logic [NUM_DIRECTIONS-1:0][COST_BITS-1:0]  cost_14;
  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated_14;
  logic [PIXEL_BITS-1:0]                     centre_14;
  logic                                      short_14;

  always_ff @(posedge stage_clk[14]) begin
    best_cost_14 <= best_cost;
    best_14 <= best_index;
    cost_14 <= cost_13;
    interpolated_14 <= interpolated_13;
    centre_14 <= centre_13;
    short_14 <= short_13;
  end

  // STAGE 15: KEEP VECTOR
  logic [COST_BITS:0] keep_limit;

  assign keep_limit = {1'b0, best_cost_14} + (COST_BITS + 1)'(cfg_hyst);

  always_ff @(posedge stage_clk[15]) begin
    for (int i = 0; i < NUM_DIRECTIONS; i++) begin
      keep[i] <= {1'b0, cost_14[i]} <= keep_limit;
    end
    best <= best_14;
    interpolated <= interpolated_14;
    centre <= centre_14;
    centre_short <= short_14;
  end

endmodule
