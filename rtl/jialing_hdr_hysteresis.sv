// Choice of both lanes of a pair, preferring the left neighbour's direction.
module jialing_hdr_hysteresis #(
  parameter int NUM_DIRECTIONS = 7
) (
  input  logic                              clk,
  input  logic                              first_pair,
  input  logic [NUM_DIRECTIONS-1:0]         keep_0,
  input  logic [NUM_DIRECTIONS-1:0]         keep_1,
  input  logic [$clog2(NUM_DIRECTIONS)-1:0] best_0,
  input  logic [$clog2(NUM_DIRECTIONS)-1:0] best_1,
  output logic [$clog2(NUM_DIRECTIONS)-1:0] choice_0,
  output logic [$clog2(NUM_DIRECTIONS)-1:0] choice_1
);

  localparam int INDEX_BITS = $clog2(NUM_DIRECTIONS);
  localparam int SLOTS = 2 ** INDEX_BITS;

  // The clock is gated by the pair valid, so choice_1 keeps the previous
  // pair's lane 1 choice across idle cycles. Its value after reset is never
  // used because the first pair of every row ignores it.
  logic                  keep_previous;
  logic                  keep_left;
  logic [INDEX_BITS-1:0] next_choice_0;
  logic [INDEX_BITS-1:0] next_choice_1;
  logic [SLOTS-1:0]      keep_0_padded;
  logic [SLOTS-1:0]      keep_1_padded;

  // Unused choice codes never keep, rather than reading past the end of the vector
  assign keep_0_padded = SLOTS'(keep_0);
  assign keep_1_padded = SLOTS'(keep_1);

  assign keep_previous = !first_pair && keep_0_padded[choice_1];
  assign next_choice_0 = keep_previous ? choice_1 : best_0;
  assign keep_left = keep_1_padded[next_choice_0];
  assign next_choice_1 = keep_left ? next_choice_0 : best_1;

  always_ff @(posedge clk) begin
    choice_0 <= next_choice_0;
    choice_1 <= next_choice_1;
  end

endmodule
