// Bilinear blend of one table field over the four corners of a cell, stages 20 to 23.
module jialing_hdr_bilinear #(
  parameter int WIDTH = 20
) (
  input  logic             gclk20,
  input  logic             gclk21,
  input  logic             gclk22,
  input  logic             gclk23,

  // CORNERS AT STAGE 19: corner_xy HOLDS T[a + x][b + y]
  input  logic [WIDTH-1:0] corner_00,
  input  logic [WIDTH-1:0] corner_10,
  input  logic [WIDTH-1:0] corner_01,
  input  logic [WIDTH-1:0] corner_11,

  input  logic [6:0]       fraction_long,   // stage 20
  input  logic [6:0]       fraction_short,  // stage 22
  output logic [WIDTH-1:0] value            // stage 23
);

  localparam int COLUMN_BITS = WIDTH + 7;
  localparam int BLEND_BITS = WIDTH + 14;
  localparam logic [BLEND_BITS-1:0] ROUNDING = BLEND_BITS'(8192);

  // STAGE 20: BASE AND STEP ALONG THE LONG INDEX
  logic [WIDTH-1:0]      base0_20;
  logic [WIDTH-1:0]      base1_20;
  logic signed [WIDTH:0] step0_20;
  logic signed [WIDTH:0] step1_20;

  always_ff @(posedge gclk20) begin
    base0_20 <= corner_00;
    base1_20 <= corner_01;
    step0_20 <= $signed({1'b0, corner_10}) - $signed({1'b0, corner_00});
    step1_20 <= $signed({1'b0, corner_11}) - $signed({1'b0, corner_01});
  end

  // STAGE 21: BOTH COLUMNS AT THE LONG FRACTION
  // Both sums are taken modulo 2^COLUMN_BITS. The true value is a weighted mean
  // scaled by 128 and always fits, so the sign-extended step needs no extra bit.
  logic [COLUMN_BITS-1:0] column0_next;
  logic [COLUMN_BITS-1:0] column1_next;
  logic [COLUMN_BITS-1:0] column0_21;
  logic [COLUMN_BITS-1:0] column1_21;

  assign column0_next = {base0_20, 7'd0} + COLUMN_BITS'(fraction_long) * COLUMN_BITS'(step0_20);
  assign column1_next = {base1_20, 7'd0} + COLUMN_BITS'(fraction_long) * COLUMN_BITS'(step1_20);

  always_ff @(posedge gclk21) begin
    column0_21 <= column0_next;
    column1_21 <= column1_next;
  end

  // STAGE 22: SPAN BETWEEN THE COLUMNS
  logic [COLUMN_BITS-1:0]      column0_22;
  logic signed [COLUMN_BITS:0] span_22;

  always_ff @(posedge gclk22) begin
    column0_22 <= column0_21;
    span_22 <= $signed({1'b0, column1_21}) - $signed({1'b0, column0_21});
  end

  // STAGE 23: SHORT FRACTION AND ROUNDING
  logic [BLEND_BITS-1:0] blend;

  assign blend = {column0_22, 7'd0} + BLEND_BITS'(fraction_short) * BLEND_BITS'(span_22) + ROUNDING;

  always_ff @(posedge gclk23) begin
    value <= WIDTH'(blend >> 14);
  end

endmodule
