// Line buffer: six rows in twelve macros, with stations on the write and read buses.
module jialing_hdr_line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // STAGE 3 BEAT
  input  logic         beat_valid,
  input  logic         beat_read,
  input  logic         beat_write,
  input  logic         beat_live,
  input  logic [11:0]  beat_index,
  input  logic [2:0]   line_slot,
  input  logic [23:0]  beat_pixels,

  // STAGE 7: ROWS AT THE WINDOW
  output logic [143:0] slot_pixels,  // slot s in bits 24 s + 23 to 24 s
  output logic [23:0]  live_pixels
);

  // LIVE ROW
  logic        read_stage4;
  logic        read_stage5;
  logic        read_stage6;
  logic [23:0] live_stage4;
  logic [23:0] live_stage5;
  logic [23:0] live_stage6;
  logic        live_clk;
  logic        live_stage5_clk;
  logic        live_stage6_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage4 <= 1'b0;
      read_stage5 <= 1'b0;
      read_stage6 <= 1'b0;
    end else begin
      read_stage4 <= beat_read;
      read_stage5 <= read_stage4;
      read_stage6 <= read_stage5;
    end
  end

  // Loaded by live beats only, so it still holds the last pair of a row when the
  // first internal beat writes it
  jialing_hdr_clock_gate u_live_gate (
    .clk        (clk),
    .enable     (beat_live | rst),
    .test_enable(test_en),
    .gclk       (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_stage4 <= beat_pixels;
  end

  jialing_hdr_clock_gate u_live_stage5_gate (
    .clk        (clk),
    .enable     (read_stage4 | rst),
    .test_enable(test_en),
    .gclk       (live_stage5_clk)
  );

  always_ff @(posedge live_stage5_clk) begin
    live_stage5 <= live_stage4;
  end

  jialing_hdr_clock_gate u_live_stage6_gate (
    .clk        (clk),
    .enable     (read_stage5 | rst),
    .test_enable(test_en),
    .gclk       (live_stage6_clk)
  );

  always_ff @(posedge live_stage6_clk) begin
    live_stage6 <= live_stage5;
  end

  // STATIONS: WEST HALF SLOTS 0 TO 2, EAST HALF SLOTS 3 TO 5
  logic [5:0]  live_slot;
  logic [5:0]  even_enable;
  logic [5:0]  even_write;
  logic [5:0]  odd_enable;
  logic [5:0]  odd_write;
  logic [10:0] even_address [2];
  logic [10:0] odd_address [2];
  logic [23:0] write_data [2];
  logic [1:0]  read_valid;
  logic [1:0]  read_odd;

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      live_slot[slot] = line_slot == 3'(slot);
    end
  end

  jialing_hdr_lb_station u_west_station (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .beat_valid  (beat_valid),
    .beat_read   (beat_read),
    .beat_write  (beat_write),
    .beat_index  (beat_index),
    .live_slot   (live_slot[2:0]),
    .write_pixels(live_stage4),
    .even_enable (even_enable[2:0]),
    .even_write  (even_write[2:0]),
    .odd_enable  (odd_enable[2:0]),
    .odd_write   (odd_write[2:0]),
    .even_address(even_address[0]),
    .odd_address (odd_address[0]),
    .write_data  (write_data[0]),
    .read_valid  (read_valid[0]),
    .read_odd    (read_odd[0])
  );

  jialing_hdr_lb_station u_east_station (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .beat_valid  (beat_valid),
    .beat_read   (beat_read),
    .beat_write  (beat_write),
    .beat_index  (beat_index),
    .live_slot   (live_slot[5:3]),
    .write_pixels(live_stage4),
    .even_enable (even_enable[5:3]),
    .even_write  (even_write[5:3]),
    .odd_enable  (odd_enable[5:3]),
    .odd_write   (odd_write[5:3]),
    .even_address(even_address[1]),
    .odd_address (odd_address[1]),
    .write_data  (write_data[1]),
    .read_valid  (read_valid[1]),
    .read_odd    (read_odd[1])
  );

  // MACRO PAIRS AND STAGE 6
  logic [23:0] slot_read [6];

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    localparam int HALF = slot / 3;

    logic [23:0] even_pixels;
    logic [23:0] odd_pixels;
    logic [23:0] pair_pixels;
    logic        pair_clk;

    jialing_hdr_lb_ram u_even (
      .clk   (clk),
      .enable(even_enable[slot]),
      .write (even_write[slot]),
      .addr  (even_address[HALF]),
      .wdata (write_data[HALF]),
      .rdata (even_pixels)
    );

    jialing_hdr_lb_ram u_odd (
      .clk   (clk),
      .enable(odd_enable[slot]),
      .write (odd_write[slot]),
      .addr  (odd_address[HALF]),
      .wdata (write_data[HALF]),
      .rdata (odd_pixels)
    );

    jialing_hdr_clock_gate u_pair_gate (
      .clk        (clk),
      .enable     (read_valid[HALF] | rst),
      .test_enable(test_en),
      .gclk       (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_pixels <= read_odd[HALF] ? odd_pixels : even_pixels;
    end

    assign slot_read[slot] = pair_pixels;
  end

  // STAGE 7
  logic window_side_clk;

  jialing_hdr_clock_gate u_window_side_gate (
    .clk        (clk),
    .enable     (read_stage6 | rst),
    .test_enable(test_en),
    .gclk       (window_side_clk)
  );

  always_ff @(posedge window_side_clk) begin
    live_pixels <= live_stage6;
    for (int slot = 0; slot < 6; slot++) begin
      slot_pixels[slot*24 +: 24] <= slot_read[slot];
    end
  end

endmodule
