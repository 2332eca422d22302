// Line-buffer address and write-data station beside three macro pairs.
module jialing_hdr_lb_station (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // STAGE 3 BEAT
  input  logic        beat_valid,
  input  logic        beat_read,
  input  logic        beat_write,
  input  logic [11:0] beat_index,
  input  logic [2:0]  live_slot,     // one-hot within this half
  input  logic [23:0] write_pixels,  // stage 4, previous live pair

  // STAGE 4: MACRO PINS
  output logic [2:0]  even_enable,
  output logic [2:0]  even_write,
  output logic [2:0]  odd_enable,
  output logic [2:0]  odd_write,
  output logic [10:0] even_address,
  output logic [10:0] odd_address,
  output logic [23:0] write_data,

  // STAGE 5: READ SELECT
  output logic        read_valid,
  output logic        read_odd
);

  logic       odd_beat;
  logic [2:0] even_writes;
  logic [2:0] odd_writes;
  logic       station_read;
  logic       station_odd;
  logic       station_clk;

  // An even beat reads the even macros and writes the odd pair before it, and the other way round
  assign odd_beat = beat_index[0];
  assign even_writes = {3{beat_write & odd_beat}} & live_slot;
  assign odd_writes = {3{beat_write & !odd_beat}} & live_slot;

  // STAGE 4
  always_ff @(posedge clk) begin
    if (rst) begin
      even_enable <= 3'd0;
      even_write <= 3'd0;
      odd_enable <= 3'd0;
      odd_write <= 3'd0;
      station_read <= 1'b0;
    end else begin
      even_enable <= {3{beat_read & !odd_beat}} | even_writes;
      even_write <= even_writes;
      odd_enable <= {3{beat_read & odd_beat}} | odd_writes;
      odd_write <= odd_writes;
      station_read <= beat_read;
    end
  end

  jialing_hdr_clock_gate u_station_gate (
    .clk        (clk),
    .enable     (beat_valid | rst),
    .test_enable(test_en),
    .gclk       (station_clk)
  );

  // The odd bus is the even bus one beat later
  always_ff @(posedge station_clk) begin
    even_address <= beat_index[11:1];
    odd_address <= even_address;
    write_data <= write_pixels;
    station_odd <= odd_beat;
  end

  // STAGE 5
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      read_valid <= station_read;
      read_odd <= station_odd;
    end
  end

endmodule
