// Control and status registers and the interrupt.
module jialing_hdr_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [7:0]   num_directions,

  // ACCESS
  input  logic         write,
  input  logic [13:0]  write_word,
  input  logic [27:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_error,
  input  logic [13:0]  read_word,
  output logic [31:0]  read_data,
  output logic         read_error,

  // CORE STATUS AND EVENTS
  input  logic         core_in_reset,
  input  logic [5:0]   core_events,
  input  logic         taken_request,
  input  logic         taken_reset,
  input  logic         frame_active,
  input  logic         table_open,
  input  logic         core_enabled,

  // REGISTER VALUES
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
  output logic         irq
);

  // WORD OFFSETS
  localparam logic [13:0] WORD_ID             = 14'h000;
  localparam logic [13:0] WORD_CTRL           = 14'h001;
  localparam logic [13:0] WORD_UPDATE         = 14'h002;
  localparam logic [13:0] WORD_STATUS         = 14'h003;
  localparam logic [13:0] WORD_IRQ_STATUS     = 14'h004;
  localparam logic [13:0] WORD_IRQ_ENABLE     = 14'h005;
  localparam logic [13:0] WORD_WIDTH          = 14'h006;
  localparam logic [13:0] WORD_HEIGHT         = 14'h007;
  localparam logic [13:0] WORD_RATIO          = 14'h008;
  localparam logic [13:0] WORD_SAT_LEVEL      = 14'h009;
  localparam logic [13:0] WORD_HYST           = 14'h00A;
  localparam logic [13:0] WORD_CONS_THRESHOLD = 14'h00B;
  localparam logic [13:0] WORD_CONS_PENALTY   = 14'h00C;
  localparam logic [13:0] WORD_CONF           = 14'h00D;
  localparam logic [9:0]  BLOCK_NOISE_LONG    = 10'h001;  // words 0x010 to 0x01F
  localparam logic [9:0]  BLOCK_NOISE_SHORT   = 10'h002;  // words 0x020 to 0x02F

  // RESET VALUES
  localparam logic [23:0] ID_PREFIX            = 24'h4A4801;
  localparam logic [13:0] RESET_WIDTH          = 14'h2000;
  localparam logic [13:0] RESET_HEIGHT         = 14'h1800;
  localparam logic [12:0] RESET_RATIO          = 13'h0100;
  localparam logic [11:0] RESET_SAT_LEVEL      = 12'hF00;
  localparam logic [15:0] RESET_CONS_THRESHOLD = 16'hFFFF;
  localparam logic [15:0] RESET_NOISE          = 16'hFFFF;

  // WRITE DECODE
  logic       select_id;
  logic       select_ctrl;
  logic       select_update;
  logic       select_status;
  logic       select_irq_status;
  logic       select_irq_enable;
  logic       select_width;
  logic       select_height;
  logic       select_ratio;
  logic       select_sat_level;
  logic       select_hyst;
  logic       select_cons_threshold;
  logic       select_cons_penalty;
  logic       select_conf;
  logic       select_noise_long;
  logic       select_noise_short;
  logic       select_shadowed;
  logic       select_mapped;
  logic       write_accept;
  logic [3:0] lane_write;

  assign select_id = write_word == WORD_ID;
  assign select_ctrl = write_word == WORD_CTRL;
  assign select_update = write_word == WORD_UPDATE;
  assign select_status = write_word == WORD_STATUS;
  assign select_irq_status = write_word == WORD_IRQ_STATUS;
  assign select_irq_enable = write_word == WORD_IRQ_ENABLE;
  assign select_width = write_word == WORD_WIDTH;
  assign select_height = write_word == WORD_HEIGHT;
  assign select_ratio = write_word == WORD_RATIO;
  assign select_sat_level = write_word == WORD_SAT_LEVEL;
  assign select_hyst = write_word == WORD_HYST;
  assign select_cons_threshold = write_word == WORD_CONS_THRESHOLD;
  assign select_cons_penalty = write_word == WORD_CONS_PENALTY;
  assign select_conf = write_word == WORD_CONF;
  assign select_noise_long = write_word[13:4] == BLOCK_NOISE_LONG;
  assign select_noise_short = write_word[13:4] == BLOCK_NOISE_SHORT;

  assign select_shadowed = select_ctrl
                        || select_width
                        || select_height
                        || select_ratio
                        || select_sat_level
                        || select_hyst
                        || select_cons_threshold
                        || select_cons_penalty
                        || select_conf
                        || select_noise_long
                        || select_noise_short;

  assign select_mapped = select_shadowed
                      || select_id
                      || select_update
                      || select_status
                      || select_irq_status
                      || select_irq_enable;

  // RANGE CHECKS
  // The check sees the field as it would be after the strobes merge the new bytes into it.
  logic [13:0] width_result;
  logic [13:0] height_result;
  logic [12:0] ratio_result;
  logic        width_bad;
  logic        height_bad;
  logic        ratio_bad;

  assign width_result[7:0] = write_strobe[0] ? write_data[7:0] : reg_width[7:0];
  assign width_result[13:8] = write_strobe[1] ? write_data[13:8] : reg_width[13:8];
  assign height_result[7:0] = write_strobe[0] ? write_data[7:0] : reg_height[7:0];
  assign height_result[13:8] = write_strobe[1] ? write_data[13:8] : reg_height[13:8];
  assign ratio_result[7:0] = write_strobe[0] ? write_data[7:0] : reg_ratio[7:0];
  assign ratio_result[12:8] = write_strobe[1] ? write_data[12:8] : reg_ratio[12:8];

  assign width_bad = select_width && (width_result[1:0] != 2'b00 || width_result < 14'd8 || width_result > 14'd8192);
  assign height_bad = select_height && height_result < 14'd4;
  assign ratio_bad = select_ratio && (ratio_result < 13'h0100 || ratio_result > 13'h1000);

  // WRITE RESPONSE
  assign write_error = !select_mapped
                    || select_id
                    || select_status
                    || (select_shadowed && update_request)
                    || width_bad
                    || height_bad
                    || ratio_bad;

  assign write_accept = write && !write_error;
  assign lane_write = {4{write_accept}} & write_strobe;

  // CTRL
  jialing_hdr_register_lane #(
    .WIDTH      (3),
    .RESET_VALUE(3'b000)
  ) u_ctrl (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_ctrl && lane_write[0]),
    .write_data(write_data[2:0]),
    .value     ({reg_first_short, reg_pattern, reg_enable})
  );

  // WIDTH
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(RESET_WIDTH[7:0])
  ) u_width_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_width && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_width[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (6),
    .RESET_VALUE(RESET_WIDTH[13:8])
  ) u_width_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_width && lane_write[1]),
    .write_data(write_data[13:8]),
    .value     (reg_width[13:8])
  );

  // HEIGHT
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(RESET_HEIGHT[7:0])
  ) u_height_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_height && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_height[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (6),
    .RESET_VALUE(RESET_HEIGHT[13:8])
  ) u_height_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_height && lane_write[1]),
    .write_data(write_data[13:8]),
    .value     (reg_height[13:8])
  );

  // RATIO
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(RESET_RATIO[7:0])
  ) u_ratio_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_ratio && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_ratio[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (5),
    .RESET_VALUE(RESET_RATIO[12:8])
  ) u_ratio_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_ratio && lane_write[1]),
    .write_data(write_data[12:8]),
    .value     (reg_ratio[12:8])
  );

  // SAT_LEVEL
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(RESET_SAT_LEVEL[7:0])
  ) u_sat_level_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_sat_level && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_sat_level[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (4),
    .RESET_VALUE(RESET_SAT_LEVEL[11:8])
  ) u_sat_level_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_sat_level && lane_write[1]),
    .write_data(write_data[11:8]),
    .value     (reg_sat_level[11:8])
  );

  // HYST
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(8'h00)
  ) u_hyst_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_hyst && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_hyst[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (4),
    .RESET_VALUE(4'h0)
  ) u_hyst_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_hyst && lane_write[1]),
    .write_data(write_data[11:8]),
    .value     (reg_hyst[11:8])
  );

  // CONS_THRESHOLD
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(RESET_CONS_THRESHOLD[7:0])
  ) u_cons_threshold_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_cons_threshold && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_cons_threshold[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(RESET_CONS_THRESHOLD[15:8])
  ) u_cons_threshold_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_cons_threshold && lane_write[1]),
    .write_data(write_data[15:8]),
    .value     (reg_cons_threshold[15:8])
  );

  // CONS_PENALTY
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(8'h00)
  ) u_cons_penalty_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_cons_penalty && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_cons_penalty[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (4),
    .RESET_VALUE(4'h0)
  ) u_cons_penalty_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_cons_penalty && lane_write[1]),
    .write_data(write_data[11:8]),
    .value     (reg_cons_penalty[11:8])
  );

  // CONF
  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(8'h00)
  ) u_conf_saturated_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_conf && lane_write[0]),
    .write_data(write_data[7:0]),
    .value     (reg_conf_saturated[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (4),
    .RESET_VALUE(4'h0)
  ) u_conf_saturated_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_conf && lane_write[1]),
    .write_data(write_data[11:8]),
    .value     (reg_conf_saturated[11:8])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(8'h00)
  ) u_conf_motion_low (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_conf && lane_write[2]),
    .write_data(write_data[23:16]),
    .value     (reg_conf_motion[7:0])
  );

  jialing_hdr_register_lane #(
    .WIDTH      (4),
    .RESET_VALUE(4'h0)
  ) u_conf_motion_high (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (select_conf && lane_write[3]),
    .write_data(write_data[27:24]),
    .value     (reg_conf_motion[11:8])
  );

  // NOISE_LONG AND NOISE_SHORT
  for (genvar entry = 0; entry < 16; entry++) begin : g_noise
    logic long_select;
    logic short_select;

    assign long_select = select_noise_long && write_word[3:0] == 4'(entry);
    assign short_select = select_noise_short && write_word[3:0] == 4'(entry);

    jialing_hdr_register_lane #(
      .WIDTH      (8),
      .RESET_VALUE(RESET_NOISE[7:0])
    ) u_long_low (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .write     (long_select && lane_write[0]),
      .write_data(write_data[7:0]),
      .value     (reg_noise_long[16*entry +: 8])
    );

    jialing_hdr_register_lane #(
      .WIDTH      (8),
      .RESET_VALUE(RESET_NOISE[15:8])
    ) u_long_high (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .write     (long_select && lane_write[1]),
      .write_data(write_data[15:8]),
      .value     (reg_noise_long[16*entry+8 +: 8])
    );

    jialing_hdr_register_lane #(
      .WIDTH      (8),
      .RESET_VALUE(RESET_NOISE[7:0])
    ) u_short_low (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .write     (short_select && lane_write[0]),
      .write_data(write_data[7:0]),
      .value     (reg_noise_short[16*entry +: 8])
    );

    jialing_hdr_register_lane #(
      .WIDTH      (8),
      .RESET_VALUE(RESET_NOISE[15:8])
    ) u_short_high (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .write     (short_select && lane_write[1]),
      .write_data(write_data[15:8]),
      .value     (reg_noise_short[16*entry+8 +: 8])
    );
  end

  // IRQ_ENABLE
  logic       irq_enable_write;
  logic [7:0] irq_enable;
  logic [7:0] irq_enable_next;

  assign irq_enable_write = select_irq_enable && lane_write[0];

  jialing_hdr_register_lane #(
    .WIDTH      (8),
    .RESET_VALUE(8'h00)
  ) u_irq_enable (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .write     (irq_enable_write),
    .write_data(write_data[7:0]),
    .value     (irq_enable)
  );

  assign irq_enable_next = irq_enable_write ? write_data[7:0] : irq_enable;

  // UPDATE
  // Clearing wins over a write of 1, which in that cycle finds the bit still set.
  logic request_set;

  assign request_set = write_accept && select_update && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      update_request <= 1'b0;
    end else if (taken_request) begin
      update_request <= 1'b0;
    end else if (request_set) begin
      update_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b1;
    end else if (taken_request || taken_reset) begin
      reset_pending <= 1'b0;
    end
  end

  // IRQ_STATUS AND IRQ
  // The interrupt is registered from the next values, so it follows IRQ_STATUS and IRQ_ENABLE
  // in the same cycle rather than one cycle behind.
  logic [7:0] irq_status;
  logic [7:0] irq_set;
  logic [7:0] irq_clear;
  logic [7:0] irq_status_next;

  assign irq_set = {core_in_reset, taken_request, core_events};
  assign irq_clear = (select_irq_status && lane_write[0]) ? write_data[7:0] : 8'h00;
  assign irq_status_next = irq_set | (irq_status & ~irq_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 8'h00;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ
  always_comb begin
    read_data = 32'h0000_0000;
    read_error = 1'b0;
    if (read_word[13:4] == BLOCK_NOISE_LONG) begin
      read_data[15:0] = reg_noise_long[{read_word[3:0], 4'h0} +: 16];
    end else if (read_word[13:4] == BLOCK_NOISE_SHORT) begin
      read_data[15:0] = reg_noise_short[{read_word[3:0], 4'h0} +: 16];
    end else begin
      case (read_word)
        WORD_ID:             read_data = {ID_PREFIX, num_directions};
        WORD_CTRL:           read_data[2:0] = {reg_first_short, reg_pattern, reg_enable};
        WORD_UPDATE:         read_data[0] = update_request;
        WORD_STATUS:         read_data[4:0] = {reset_pending, core_enabled, frame_active, core_in_reset, table_open};
        WORD_IRQ_STATUS:     read_data[7:0] = irq_status;
        WORD_IRQ_ENABLE:     read_data[7:0] = irq_enable;
        WORD_WIDTH:          read_data[13:0] = reg_width;
        WORD_HEIGHT:         read_data[13:0] = reg_height;
        WORD_RATIO:          read_data[12:0] = reg_ratio;
        WORD_SAT_LEVEL:      read_data[11:0] = reg_sat_level;
        WORD_HYST:           read_data[11:0] = reg_hyst;
        WORD_CONS_THRESHOLD: read_data[15:0] = reg_cons_threshold;
        WORD_CONS_PENALTY:   read_data[11:0] = reg_cons_penalty;
        WORD_CONF:           read_data[27:0] = {reg_conf_motion, 4'h0, reg_conf_saturated};
        default:             read_error = 1'b1;
      endcase
    end
  end

endmodule
