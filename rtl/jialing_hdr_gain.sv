// Gained value (value * ratio) >> SHIFT over two register stages.
module jialing_hdr_gain
  import jialing_hdr_pkg::*;
#(
  parameter int SHIFT = 8,
  parameter int GAINED_BITS = 16
) (
  input  logic                   partial_clk,
  input  logic                   product_clk,
  input  logic [PIXEL_BITS-1:0]  value,
  input  logic [12:0]            ratio,
  output logic [GAINED_BITS-1:0] gained
);

  // The ratio is split at bit SPLIT. Product bits below both SPLIT and SHIFT
  // come from the low partial product alone and never carry, so they are not kept.
  localparam int SPLIT = 7;
  localparam int DROPPED = (SHIFT < SPLIT) ? SHIFT : SPLIT;
  localparam int LOW_BITS = PIXEL_BITS + SPLIT - DROPPED;
  localparam int HIGH_BITS = PIXEL_BITS + 13 - SPLIT;
  localparam int SUM_BITS = PIXEL_BITS + 13 - DROPPED;

  logic [LOW_BITS-1:0]  low_partial;
  logic [HIGH_BITS-1:0] high_partial;

  // PARTIAL PRODUCTS
  always_ff @(posedge partial_clk) begin
    low_partial <= LOW_BITS'(({{SPLIT{1'b0}}, value} * {{PIXEL_BITS{1'b0}}, ratio[SPLIT-1:0]}) >> DROPPED);
    high_partial <= {{(13 - SPLIT){1'b0}}, value} * {{PIXEL_BITS{1'b0}}, ratio[12:SPLIT]};
  end

  // SUM AND SCALE
  always_ff @(posedge product_clk) begin
    gained <= GAINED_BITS'((SUM_BITS'(low_partial) + (SUM_BITS'(high_partial) << (SPLIT - DROPPED))) >> (SHIFT - DROPPED));
  end

endmodule
