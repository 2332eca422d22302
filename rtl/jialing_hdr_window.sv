// Seven-row window with row multiplexer and edge extension.
module jialing_hdr_window
  import jialing_hdr_pkg::*;
#(
  parameter int NUM_DIRECTIONS = 7,
  localparam int RX = reach(NUM_DIRECTIONS),
  localparam int WINDOW_BITS = 7 * (2 * RX + 2) * PIXEL_BITS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic                   cfg_pattern,
  input  logic                   cfg_first_short,

  // STAGE 3 BEAT
  input  logic                   beat_valid,
  input  logic                   beat_internal,
  input  logic [12:0]            beat_index,
  input  logic [14:0]            line_row,
  input  logic [2:0]             line_slot,
  input  logic [1:0]             line_flush,

  // STAGE 7 ROWS
  input  logic [143:0]           slot_pixels,
  input  logic [23:0]            live_pixels,

  // STAGE 8
  output logic                   window_valid,
  output logic                   window_line_start,
  output logic                   window_frame_start,
  output logic [1:0]             window_short,
  output logic [WINDOW_BITS-1:0] window_pixels
);

  localparam int REACH_HALF = RX / 2;
  localparam int PAIRS = RX + 1;
  localparam int LIVE = 6;

  // BEAT FLAGS, STAGES 4 TO 7
  logic [7:4] step;
  logic [7:4] internal;
  logic [7:4] fill;       // trigger of pair 0: columns left of the frame are filled
  logic [7:4] emit;
  logic [6:4] first;
  logic [7:4] odd_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      internal <= '0;
      fill <= '0;
      emit <= '0;
      first <= '0;
      odd_pair <= '0;
    end else begin
      step <= {step[6:4], beat_valid};
      internal <= {internal[6:4], beat_internal};
      fill <= {fill[6:4], beat_valid && beat_index == 13'(REACH_HALF)};
      emit <= {emit[6:4], beat_valid && beat_index >= 13'(REACH_HALF) && line_row >= 15'd3};
      first <= {first[5:4], beat_valid && beat_index == 13'd0};
      odd_pair <= {odd_pair[6:4], beat_index[0] ^ REACH_HALF[0]};
    end
  end

  // LINE CODE AT STAGE 4
  // Offset o of the window reads row y = r - 6 + o while input row r arrives. A row above
  // the frame reads y + 4, which for o = 2 is the live row itself, and a row below it y - 4.
  logic [5:0] code_slot;    // one-hot slot of row r
  logic [6:0] code_above;
  logic [6:0] code_below;
  logic       code_tag;
  logic       code_top;
  logic       code_clk;

  jialing_hdr_clock_gate u_code_gate (
    .clk        (clk),
    .enable     ((beat_valid && beat_index == 13'd0) | rst),
    .test_enable(test_en),
    .gclk       (code_clk)
  );

  always_ff @(posedge code_clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      code_slot[slot] <= line_slot == 3'(slot);
    end
    for (int offset = 0; offset < 7; offset++) begin
      code_above[offset] <= line_row < 15'(6 - offset);
      code_below[offset] <= 3'(line_flush) > 3'(6 - offset);
    end
    code_tag <= line_row[1] ^ line_row[0] ^ cfg_first_short;
    code_top <= line_row == 15'd3;
  end

  // ROW SELECTS AT STAGE 7
  logic [6:0] row_select [7];
  logic       line_tag;
  logic       line_top;
  logic       select_clk;

  jialing_hdr_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (first[6] | rst),
    .test_enable(test_en),
    .gclk       (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int offset = 0; offset < 7; offset++) begin
      for (int slot = 0; slot < 6; slot++) begin
        if (code_above[offset]) begin
          row_select[offset][slot] <= (offset != 2) && code_slot[(slot + 12 - offset - 4) % 6];
        end else if (code_below[offset]) begin
          row_select[offset][slot] <= code_slot[(slot + 12 - offset - 2) % 6];
        end else begin
          row_select[offset][slot] <= (offset != 6) && code_slot[(slot + 12 - offset) % 6];
        end
      end
      row_select[offset][LIVE] <= code_above[offset] ? (offset == 2) : !code_below[offset] && (offset == 6);
    end
    line_tag <= code_tag;
    line_top <= code_top;
  end

  // STAGE 8: WINDOW
  for (genvar row = 0; row < 7; row++) begin : g_row
    logic [23:0] cells [PAIRS];
    logic [23:0] fresh;
    logic [23:0] incoming;
    logic        row_clk;

    always_comb begin
      fresh = {24{row_select[row][LIVE]}} & live_pixels;
      for (int source = 0; source < 6; source++) begin
        fresh = fresh | ({24{row_select[row][source]}} & slot_pixels[source*24 +: 24]);
      end
    end

    // Internal beats repeat the pair four columns back, as the rule for the last four columns asks
    assign incoming = internal[7] ? cells[RX-1] : fresh;

    jialing_hdr_clock_gate u_gate (
      .clk        (clk),
      .enable     (step[7] | rst),
      .test_enable(test_en),
      .gclk       (row_clk)
    );

    // At the trigger of pair 0 the RX/2 pairs left of column 0 take pairs 0 and 1 in turn from
    // just right of the centre. Only these need the load, since the others hold real columns by then.
    always_ff @(posedge row_clk) begin
      cells[RX] <= incoming;
      for (int pair = 0; pair < RX; pair++) begin
        if (fill[7] && pair < REACH_HALF) begin
          cells[pair] <= ((REACH_HALF - pair) % 2 == 1) ? cells[REACH_HALF+2] : cells[REACH_HALF+1];
        end else begin
          cells[pair] <= cells[pair+1];
        end
      end
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign window_pixels[(row*PAIRS+pair)*24 +: 24] = cells[pair];
    end
  end

  // OUTPUT FLAGS
  logic short_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_line_start <= 1'b0;
      window_frame_start <= 1'b0;
      short_tag <= 1'b0;
    end else begin
      window_valid <= emit[7];
      window_line_start <= emit[7] & fill[7];
      window_frame_start <= emit[7] & fill[7] & line_top;
      short_tag <= line_tag ^ (cfg_pattern & odd_pair[7]);
    end
  end

  // Both lanes of a pair share row and x >> 1, so their tags are equal
  assign window_short = {2{short_tag}};

endmodule
