// One byte lane of a control register, loaded through its own clock gate.
module jialing_hdr_register_lane #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic load;
  logic lane_clock;

  assign load = write || rst;

  jialing_hdr_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_en),
    .gclk       (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    value <= rst ? RESET_VALUE : write_data;
  end

endmodule
