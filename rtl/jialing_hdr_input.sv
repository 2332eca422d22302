// Input unit: west port, centre station and the frame and line state.
module jialing_hdr_input
  import jialing_hdr_pkg::*;
#(
  parameter int REACH_HALF = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // WEST PORT
  input  logic        pix_in_valid,
  input  logic        pix_in_frame_start,
  input  logic        pix_in_line_start,
  input  logic [23:0] pix_in_data,

  // SHADOWED SETTINGS
  input  logic        cfg_enable,
  input  logic [13:0] cfg_width,
  input  logic [13:0] cfg_height,

  // FRAME EVENTS AND STATUS
  output logic        take_shadows,
  output logic [5:0]  frame_events,
  output logic        frame_active,
  output logic        table_open,

  // STAGE 3 BEAT
  output logic        beat_valid,
  output logic        beat_read,      // pair below W/2, read from every slot
  output logic        beat_write,     // previous pair of the live row is written
  output logic        beat_live,      // pixels from the port
  output logic        beat_internal,  // pair right of the last column
  output logic [12:0] beat_index,
  output logic [14:0] line_row,
  output logic [2:0]  line_slot,
  output logic [1:0]  line_flush,
  output logic [23:0] beat_pixels
);

  localparam int PERIOD_BITS = 20;
  localparam logic [4:0] DRAIN_CYCLES = 5'(PIPE_CYCLES - 3);

  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_LINE = 3'd1;
  localparam logic [2:0] MODE_TAIL = 3'd2;
  localparam logic [2:0] MODE_GAP = 3'd3;
  localparam logic [2:0] MODE_FLUSH = 3'd4;
  localparam logic [2:0] MODE_FLUSH_TAIL = 3'd5;
  localparam logic [2:0] MODE_WAIT = 3'd6;
  localparam logic [2:0] MODE_DRAIN = 3'd7;

  // STAGE 0: WEST PORT REGISTERS
  logic        port_valid;
  logic        port_frame_start;
  logic        port_line_start;
  logic [23:0] port_pixels;
  logic        port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_frame_start <= 1'b0;
      port_line_start <= 1'b0;
    end else begin
      port_valid <= pix_in_valid;
      port_frame_start <= pix_in_frame_start;
      port_line_start <= pix_in_line_start;
    end
  end

  jialing_hdr_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (pix_in_valid | rst),
    .test_enable(test_en),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_pixels <= pix_in_data;
  end

  // STAGE 1: STATION
  logic        station_valid;
  logic        station_frame_start;
  logic        station_line_start;
  logic        take_candidate;
  logic [23:0] station_pixels;
  logic        station_clk;
  logic        centre_take;
  logic        centre_starts;

  // A frame start taken one or two beats earlier is only known to be enabled once the
  // shadows hold it, so the candidate is confirmed against the centre stage here.
  assign centre_starts = centre_take & cfg_enable;
  assign take_shadows = take_candidate & !centre_starts;

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= 1'b0;
      station_frame_start <= 1'b0;
      station_line_start <= 1'b0;
      take_candidate <= 1'b0;
    end else begin
      station_valid <= port_valid;
      station_frame_start <= port_frame_start;
      station_line_start <= port_line_start;
      take_candidate <= port_valid & port_frame_start & !frame_active & !centre_starts;
    end
  end

  jialing_hdr_clock_gate u_station_gate (
    .clk        (clk),
    .enable     (port_valid | rst),
    .test_enable(test_en),
    .gclk       (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_pixels <= port_pixels;
  end

  // STAGE 2: CENTRE
  logic        centre_valid;
  logic        centre_frame_start;
  logic        centre_line_start;
  logic [23:0] centre_pixels;
  logic        centre_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      centre_frame_start <= 1'b0;
      centre_line_start <= 1'b0;
      centre_take <= 1'b0;
    end else begin
      centre_valid <= station_valid;
      centre_frame_start <= station_frame_start;
      centre_line_start <= station_line_start;
      centre_take <= take_shadows;
    end
  end

  jialing_hdr_clock_gate u_centre_gate (
    .clk        (clk),
    .enable     (station_valid | rst),
    .test_enable(test_en),
    .gclk       (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_pixels <= station_pixels;
  end

  // STAGE 3: FRAME AND LINE STATE
  logic [2:0]             mode;
  logic [2:0]             mode_next;
  logic                   last_row;
  logic [PERIOD_BITS-1:0] since_start;
  logic [PERIOD_BITS-1:0] line_period;
  logic [4:0]             quiet;
  logic [12:0]            half_width;
  logic [12:0]            next_index;
  logic [14:0]            height_less_two;
  logic                   last_real;
  logic                   last_tail;
  logic                   frame_start_beat;
  logic                   line_start_beat;
  logic                   flush_due;
  logic                   issue;
  logic                   issue_read;
  logic                   issue_write;
  logic                   issue_live;
  logic                   issue_internal;
  logic                   new_frame;
  logic                   new_line;
  logic                   new_flush;
  logic                   line_short;
  logic                   line_long;
  logic                   hblank_short;
  logic                   frame_early;
  logic                   frame_short;
  logic                   done;

  // The last-beat tests compare the index of the beat before, to keep the adder off the path
  assign half_width = cfg_width[13:1];
  assign next_index = beat_index + 13'd1;
  assign height_less_two = {1'b0, cfg_height} - 15'd2;
  assign last_real = beat_index == half_width - 13'd2;
  assign last_tail = beat_index == half_width + 13'(REACH_HALF - 2);
  assign frame_start_beat = centre_valid & centre_frame_start;
  assign line_start_beat = centre_valid & centre_line_start & !centre_frame_start;
  assign flush_due = since_start == line_period;

  always_comb begin
    mode_next = mode;
    issue = 1'b0;
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_live = 1'b0;
    issue_internal = 1'b0;
    new_frame = 1'b0;
    new_line = 1'b0;
    new_flush = 1'b0;
    line_short = 1'b0;
    line_long = 1'b0;
    hblank_short = 1'b0;
    frame_early = 1'b0;
    frame_short = 1'b0;

    case (mode)
      MODE_IDLE: begin
        if (frame_start_beat && centre_starts) begin
          new_frame = 1'b1;
          issue = 1'b1;
          issue_read = 1'b1;
          issue_live = 1'b1;
          mode_next = MODE_LINE;
        end else if (frame_start_beat && !centre_take) begin
          // Sampled before frame done, which came while it travelled to this stage
          frame_early = 1'b1;
        end
      end

      MODE_LINE: begin
        if (frame_start_beat) begin
          frame_short = 1'b1;
          mode_next = MODE_DRAIN;
        end else if (!centre_valid || centre_line_start) begin
          line_short = 1'b1;
          mode_next = MODE_DRAIN;
        end else begin
          issue = 1'b1;
          issue_read = 1'b1;
          issue_write = 1'b1;
          issue_live = 1'b1;
          if (last_real) begin
            mode_next = MODE_TAIL;
          end
        end
      end

      MODE_TAIL: begin
        if (frame_start_beat) begin
          frame_early = last_row;
          frame_short = !last_row;
          mode_next = MODE_DRAIN;
        end else if (centre_valid && !last_row) begin
          hblank_short = centre_line_start;
          line_long = !centre_line_start;
          mode_next = MODE_DRAIN;
        end else begin
          issue = 1'b1;
          issue_internal = 1'b1;
          issue_write = beat_live;
          if (last_tail) begin
            mode_next = last_row ? MODE_WAIT : MODE_GAP;
          end
        end
      end

      MODE_GAP: begin
        if (frame_start_beat) begin
          frame_short = 1'b1;
          mode_next = MODE_DRAIN;
        end else if (line_start_beat) begin
          new_line = 1'b1;
          issue = 1'b1;
          issue_read = 1'b1;
          issue_live = 1'b1;
          mode_next = MODE_LINE;
        end else if (centre_valid) begin
          line_long = 1'b1;
          mode_next = MODE_DRAIN;
        end
      end

      MODE_WAIT: begin
        if (frame_start_beat) begin
          frame_early = 1'b1;
          mode_next = MODE_DRAIN;
        end else if (flush_due) begin
          new_flush = 1'b1;
          issue = 1'b1;
          issue_read = 1'b1;
          mode_next = MODE_FLUSH;
        end
      end

      MODE_FLUSH: begin
        if (frame_start_beat) begin
          frame_early = 1'b1;
          mode_next = MODE_DRAIN;
        end else begin
          issue = 1'b1;
          issue_read = 1'b1;
          if (last_real) begin
            mode_next = MODE_FLUSH_TAIL;
          end
        end
      end

      MODE_FLUSH_TAIL: begin
        if (frame_start_beat) begin
          frame_early = 1'b1;
          mode_next = MODE_DRAIN;
        end else begin
          issue = 1'b1;
          issue_internal = 1'b1;
          if (last_tail) begin
            mode_next = (line_flush == 2'd3) ? MODE_DRAIN : MODE_WAIT;
          end
        end
      end

      default: begin
        frame_early = frame_start_beat;
      end
    endcase
  end

  // Frame done samples the last output beat, 27 edges after its beat was at the west port.
  // Nothing is issued while draining, so the count since the last beat decides it alone.
  assign done = (mode == MODE_DRAIN) & (quiet >= DRAIN_CYCLES - 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      frame_active <= 1'b0;
      frame_events <= 6'd0;
      quiet <= 5'd0;
      since_start <= '0;
      last_row <= 1'b0;
      beat_valid <= 1'b0;
      beat_read <= 1'b0;
      beat_write <= 1'b0;
      beat_live <= 1'b0;
      beat_internal <= 1'b0;
      beat_index <= 13'd0;
      line_row <= 15'd0;
      line_slot <= 3'd0;
      line_flush <= 2'd0;
    end else begin
      mode <= done ? MODE_IDLE : mode_next;
      frame_active <= (frame_active | new_frame) & !done;
      frame_events <= {frame_short, frame_early, hblank_short, line_long, line_short, done};
      if (issue) begin
        quiet <= 5'd0;
      end else if (quiet != DRAIN_CYCLES) begin
        quiet <= quiet + 5'd1;
      end
      beat_valid <= issue;
      beat_read <= issue_read;
      beat_write <= issue_write;
      beat_live <= issue_live;
      beat_internal <= issue_internal;

      if (new_frame || new_line || new_flush) begin
        since_start <= PERIOD_BITS'(1);
      end else if (~&since_start) begin
        since_start <= since_start + 1'b1;
      end

      if (new_frame || new_line || new_flush) begin
        beat_index <= 13'd0;
      end else if (issue) begin
        beat_index <= next_index;
      end

      if (new_frame) begin
        line_row <= 15'd0;
        line_slot <= 3'd0;
        line_flush <= 2'd0;
        last_row <= cfg_height == 14'd1;
      end else if (new_line || new_flush) begin
        line_row <= line_row + 15'd1;
        line_slot <= (line_slot == 3'd5) ? 3'd0 : line_slot + 3'd1;
        line_flush <= line_flush + {1'b0, new_flush};
        last_row <= new_line && (line_row == height_less_two);
      end
    end
  end

  // Period of the last row, which spaces the flush lines
  logic period_clk;

  jialing_hdr_clock_gate u_period_gate (
    .clk        (clk),
    .enable     (new_line | rst),
    .test_enable(test_en),
    .gclk       (period_clk)
  );

  always_ff @(posedge period_clk) begin
    line_period <= since_start;
  end

  // Pixels of the stage 3 beat
  logic pixels_clk;

  jialing_hdr_clock_gate u_pixels_gate (
    .clk        (clk),
    .enable     (centre_valid | rst),
    .test_enable(test_en),
    .gclk       (pixels_clk)
  );

  always_ff @(posedge pixels_clk) begin
    beat_pixels <= centre_pixels;
  end

  assign table_open = !rst & !frame_active;

endmodule
