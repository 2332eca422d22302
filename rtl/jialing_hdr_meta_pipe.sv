// Metadata pipe of four flop stages from the west port to the east port.
module jialing_hdr_meta_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         meta_in_valid,
  input  logic [127:0] meta_in_data,
  output logic         meta_out_valid,
  output logic [127:0] meta_out_data
);

  logic         stage1_valid;  // west port register
  logic         stage2_valid;  // station near W/3
  logic         stage3_valid;  // station near 2W/3
  logic         stage4_valid;  // east port register
  logic [127:0] stage1_data;
  logic [127:0] stage2_data;
  logic [127:0] stage3_data;
  logic [127:0] stage4_data;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= meta_in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // DATA
  logic stage1_load;
  logic stage2_load;
  logic stage3_load;
  logic stage4_load;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;

  assign stage1_load = meta_in_valid || rst;
  assign stage2_load = stage1_valid || rst;
  assign stage3_load = stage2_valid || rst;
  assign stage4_load = stage3_valid || rst;

  jialing_hdr_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (stage1_load),
    .test_enable(test_en),
    .gclk       (stage1_clock)
  );

  jialing_hdr_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage2_load),
    .test_enable(test_en),
    .gclk       (stage2_clock)
  );

  jialing_hdr_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (stage3_load),
    .test_enable(test_en),
    .gclk       (stage3_clock)
  );

  jialing_hdr_clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (stage4_load),
    .test_enable(test_en),
    .gclk       (stage4_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= meta_in_data;
  end

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
  end

  always_ff @(posedge stage3_clock) begin
    stage3_data <= stage2_data;
  end

  always_ff @(posedge stage4_clock) begin
    stage4_data <= stage3_data;
  end

  assign meta_out_valid = stage4_valid;
  assign meta_out_data = stage4_data;

endmodule
