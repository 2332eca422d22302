// Missing exposure of one lane from its chosen direction, and its long and short pair.
module jialing_hdr_interpolator
  import jialing_hdr_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 7
) (
  input  logic                                      clk,
  input  logic [$clog2(NUM_DIRECTIONS)-1:0]         choice,
  input  logic [NUM_DIRECTIONS-1:0][PIXEL_BITS-1:0] interpolated,
  input  logic [PIXEL_BITS-1:0]                     centre,
  input  logic                                      centre_short,
  output logic [PIXEL_BITS-1:0]                     long_value,
  output logic [PIXEL_BITS-1:0]                     short_value,
  output logic                                      short_tag
);

  localparam int SLOTS = 2 ** $clog2(NUM_DIRECTIONS);

  logic [SLOTS-1:0][PIXEL_BITS-1:0] padded;
  logic [PIXEL_BITS-1:0]            missing;

  // Unused choice codes read zero rather than past the end of the vector
  always_comb begin
    padded = '0;
    padded[NUM_DIRECTIONS-1:0] = interpolated;
  end

  assign missing = padded[choice];

  always_ff @(posedge clk) begin
    long_value <= centre_short ? missing : centre;
    short_value <= centre_short ? centre : missing;
    short_tag <= centre_short;
  end

endmodule
