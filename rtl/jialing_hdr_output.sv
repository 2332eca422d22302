// East output station and port registers, stages 25 and 26.
module jialing_hdr_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // FROM THE MERGE, STAGE 24
  input  logic        merge_valid,
  input  logic        merge_line_start,
  input  logic        merge_frame_start,
  input  logic [39:0] merge_radiance,
  input  logic [23:0] merge_conf,

  // EAST PORT, STAGE 26
  output logic        pix_out_valid,
  output logic        pix_out_frame_start,
  output logic        pix_out_line_start,
  output logic [39:0] pix_out_data,
  output logic [23:0] pix_out_conf
);

  // VALID AND SYNCS
  logic valid_25;
  logic line_start_25;
  logic frame_start_25;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_25 <= 1'b0;
      line_start_25 <= 1'b0;
      frame_start_25 <= 1'b0;
      pix_out_valid <= 1'b0;
      pix_out_line_start <= 1'b0;
      pix_out_frame_start <= 1'b0;
    end else begin
      valid_25 <= merge_valid;
      line_start_25 <= merge_line_start;
      frame_start_25 <= merge_frame_start;
      pix_out_valid <= valid_25;
      pix_out_line_start <= line_start_25;
      pix_out_frame_start <= frame_start_25;
    end
  end

  // STAGE 25: STATION
  logic        gclk_station;
  logic [39:0] radiance_25;
  logic [23:0] conf_25;

  jialing_hdr_clock_gate u_gate_station (
    .clk        (clk),
    .enable     (merge_valid || rst),
    .test_enable(test_en),
    .gclk       (gclk_station)
  );

  always_ff @(posedge gclk_station) begin
    radiance_25 <= merge_radiance;
    conf_25 <= merge_conf;
  end

  // STAGE 26: EAST PORT
  logic gclk_port;

  jialing_hdr_clock_gate u_gate_port (
    .clk        (clk),
    .enable     (valid_25 || rst),
    .test_enable(test_en),
    .gclk       (gclk_port)
  );

  always_ff @(posedge gclk_port) begin
    pix_out_data <= radiance_25;
    pix_out_conf <= conf_25;
  end

endmodule
