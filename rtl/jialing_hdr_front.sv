// Front of the pixel pipeline: input unit, line buffer and window, stages 0 to 8.
module jialing_hdr_front
  import jialing_hdr_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 7,
  localparam int RX = reach(NUM_DIRECTIONS),
  localparam int WINDOW_BITS = 7 * (2 * RX + 2) * PIXEL_BITS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  // WEST PORT
  input  logic                   pix_in_valid,
  input  logic                   pix_in_frame_start,
  input  logic                   pix_in_line_start,
  input  logic [23:0]            pix_in_data,

  // SHADOWED SETTINGS
  input  logic                   cfg_enable,
  input  logic                   cfg_pattern,
  input  logic                   cfg_first_short,
  input  logic [13:0]            cfg_width,
  input  logic [13:0]            cfg_height,

  // FRAME EVENTS AND STATUS
  output logic                   take_shadows,
  output logic [5:0]             frame_events,
  output logic                   frame_active,
  output logic                   table_open,

  // WINDOW, STAGE 8
  output logic                   window_valid,
  output logic                   window_line_start,
  output logic                   window_frame_start,
  output logic [1:0]             window_short,
  output logic [WINDOW_BITS-1:0] window_pixels
);

  // STAGE 3 BEAT
  logic         beat_valid;
  logic         beat_read;
  logic         beat_write;
  logic         beat_live;
  logic         beat_internal;
  logic [12:0]  beat_index;
  logic [14:0]  line_row;
  logic [2:0]   line_slot;
  logic [1:0]   line_flush;
  logic [23:0]  beat_pixels;

  // STAGE 7 ROWS
  logic [143:0] slot_pixels;
  logic [23:0]  live_pixels;

  jialing_hdr_input #(
    .REACH_HALF(RX / 2)
  ) u_input (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .pix_in_valid      (pix_in_valid),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_line_start (pix_in_line_start),
    .pix_in_data       (pix_in_data),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .take_shadows      (take_shadows),
    .frame_events      (frame_events),
    .frame_active      (frame_active),
    .table_open        (table_open),
    .beat_valid        (beat_valid),
    .beat_read         (beat_read),
    .beat_write        (beat_write),
    .beat_live         (beat_live),
    .beat_internal     (beat_internal),
    .beat_index        (beat_index),
    .line_row          (line_row),
    .line_slot         (line_slot),
    .line_flush        (line_flush),
    .beat_pixels       (beat_pixels)
  );

  jialing_hdr_line_buffer u_line_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .beat_valid (beat_valid),
    .beat_read  (beat_read),
    .beat_write (beat_write),
    .beat_live  (beat_live),
    .beat_index (beat_index[11:0]),
    .line_slot  (line_slot),
    .beat_pixels(beat_pixels),
    .slot_pixels(slot_pixels),
    .live_pixels(live_pixels)
  );

  jialing_hdr_window #(
    .NUM_DIRECTIONS(NUM_DIRECTIONS)
  ) u_window (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .cfg_pattern       (cfg_pattern),
    .cfg_first_short   (cfg_first_short),
    .beat_valid        (beat_valid),
    .beat_internal     (beat_internal),
    .beat_index        (beat_index),
    .line_row          (line_row),
    .line_slot         (line_slot),
    .line_flush        (line_flush),
    .slot_pixels       (slot_pixels),
    .live_pixels       (live_pixels),
    .window_valid      (window_valid),
    .window_line_start (window_line_start),
    .window_frame_start(window_frame_start),
    .window_short      (window_short),
    .window_pixels     (window_pixels)
  );

endmodule
