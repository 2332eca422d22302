// Shadow copies of the registers and the event stretchers in the core domain.
module jialing_hdr_shadow (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         take,
  input  logic         update_request,
  input  logic         reset_pending,

  // REGISTER VALUES
  input  logic         reg_enable,
  input  logic         reg_pattern,
  input  logic         reg_first_short,
  input  logic [13:0]  reg_width,
  input  logic [13:0]  reg_height,
  input  logic [12:0]  reg_ratio,
  input  logic [11:0]  reg_sat_level,
  input  logic [11:0]  reg_hyst,
  input  logic [15:0]  reg_cons_threshold,
  input  logic [11:0]  reg_cons_penalty,
  input  logic [11:0]  reg_conf_saturated,
  input  logic [11:0]  reg_conf_motion,
  input  logic [255:0] reg_noise_long,
  input  logic [255:0] reg_noise_short,

  // SHADOW COPIES
  output logic         cfg_enable,
  output logic         cfg_pattern,
  output logic         cfg_first_short,
  output logic [13:0]  cfg_width,
  output logic [13:0]  cfg_height,
  output logic [12:0]  cfg_ratio,
  output logic [11:0]  cfg_sat_level,
  output logic [11:0]  cfg_hyst,
  output logic [15:0]  cfg_cons_threshold,
  output logic [11:0]  cfg_cons_penalty,
  output logic [11:0]  cfg_conf_saturated,
  output logic [11:0]  cfg_conf_motion,
  output logic [255:0] cfg_noise_long,
  output logic [255:0] cfg_noise_short,

  // EVENTS TO THE CONTROL DOMAIN
  input  logic [5:0]   frame_events,
  output logic [5:0]   core_events,
  output logic         taken_request,
  output logic         taken_reset
);

  // RESET VALUES
  localparam logic [13:0]  RESET_WIDTH          = 14'h2000;
  localparam logic [13:0]  RESET_HEIGHT         = 14'h1800;
  localparam logic [12:0]  RESET_RATIO          = 13'h0100;
  localparam logic [11:0]  RESET_SAT_LEVEL      = 12'hF00;
  localparam logic [15:0]  RESET_CONS_THRESHOLD = 16'hFFFF;
  localparam logic [255:0] RESET_NOISE          = {16{16'hFFFF}};

  // TAKE
  // The copies load only when the take finds a request or a pending control reset, and the
  // request wins since it carries the whole new configuration. While the pulse of a take is
  // on its way, the control domain has not yet cleared what that take found, so a later take
  // ignores both flags: its pulse would reach a second control edge and clear a request
  // written after the first take.
  logic take_request;
  logic take_reset;
  logic load;
  logic load_defaults;
  logic shadow_clock;

  assign take_request = take && update_request && !taken_request;
  assign take_reset = take && !update_request && reset_pending && !taken_reset;
  assign load = take_request || take_reset || rst;
  assign load_defaults = rst || !update_request;

  jialing_hdr_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_en),
    .gclk       (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (load_defaults) begin
      cfg_enable <= 1'b0;
      cfg_pattern <= 1'b0;
      cfg_first_short <= 1'b0;
      cfg_width <= RESET_WIDTH;
      cfg_height <= RESET_HEIGHT;
      cfg_ratio <= RESET_RATIO;
      cfg_sat_level <= RESET_SAT_LEVEL;
      cfg_hyst <= 12'h000;
      cfg_cons_threshold <= RESET_CONS_THRESHOLD;
      cfg_cons_penalty <= 12'h000;
      cfg_conf_saturated <= 12'h000;
      cfg_conf_motion <= 12'h000;
      cfg_noise_long <= RESET_NOISE;
      cfg_noise_short <= RESET_NOISE;
    end else begin
      cfg_enable <= reg_enable;
      cfg_pattern <= reg_pattern;
      cfg_first_short <= reg_first_short;
      cfg_width <= reg_width;
      cfg_height <= reg_height;
      cfg_ratio <= reg_ratio;
      cfg_sat_level <= reg_sat_level;
      cfg_hyst <= reg_hyst;
      cfg_cons_threshold <= reg_cons_threshold;
      cfg_cons_penalty <= reg_cons_penalty;
      cfg_conf_saturated <= reg_conf_saturated;
      cfg_conf_motion <= reg_conf_motion;
      cfg_noise_long <= reg_noise_long;
      cfg_noise_short <= reg_noise_short;
    end
  end

  // PULSE STRETCHERS
  // Every pulse to the control domain is held for exactly two core cycles, so exactly one
  // control edge sees it. Two events of one kind within two cycles merge into one longer pulse;
  // two takes cannot come that close.
  logic [5:0] frame_events_last;
  logic       take_request_last;
  logic       take_reset_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_events_last <= 6'b000000;
      core_events <= 6'b000000;
      take_request_last <= 1'b0;
      take_reset_last <= 1'b0;
      taken_request <= 1'b0;
      taken_reset <= 1'b0;
    end else begin
      frame_events_last <= frame_events;
      core_events <= frame_events | frame_events_last;
      take_request_last <= take_request;
      take_reset_last <= take_reset;
      taken_request <= take_request || take_request_last;
      taken_reset <= take_reset || take_reset_last;
    end
  end

endmodule
