// Core side of the response-table bridge.
module jialing_hdr_table_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  // CONTROL DOMAIN
  input  logic             table_open,
  input  logic             table_req,
  input  logic             table_write,
  input  logic [9:0]       table_addr,
  input  logic [31:0]      table_wdata,
  output logic             table_ack,
  output logic             table_error,
  output logic [31:0]      table_rdata,

  // BANK-ADDRESS STAGE
  input  logic             pixel_next,   // a pixel enters the stage at the next edge
  output logic [1:0]       bridge_take,  // per lane
  output logic             bridge_write,
  output logic [1:0]       bridge_bank,
  output logic [7:0]       bridge_word,
  output logic [31:0]      bridge_wdata,
  input  logic [3:0][31:0] lane0_rdata
);

  // ENTRY (a, b) AT BANK (a & 1, b & 1), WORD (a >> 1) * 16 + (b >> 1)
  assign bridge_write = table_write;
  assign bridge_bank = {table_addr[5], table_addr[0]};
  assign bridge_word = {table_addr[9:6], table_addr[4:1]};
  assign bridge_wdata = table_wdata;

  // HANDSHAKE
  logic busy_18;   // access held in the bank-address stage
  logic busy_19;   // banks have sampled it
  logic request;
  logic refuse;
  logic take;

  assign request = table_req && !table_ack && !busy_18 && !busy_19;
  assign refuse = request && table_write && !table_open;
  assign take = request && !refuse && !pixel_next;

  assign bridge_take[0] = take;
  assign bridge_take[1] = take && table_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_18 <= 1'b0;
      busy_19 <= 1'b0;
      table_ack <= 1'b0;
      table_error <= 1'b0;
    end else begin
      busy_18 <= take;
      busy_19 <= busy_18;
      if (!table_req) begin
        table_ack <= 1'b0;
      end else if (busy_19 || refuse) begin
        table_ack <= 1'b1;
      end
      if (busy_19 || refuse) begin
        table_error <= refuse;
      end
    end
  end

  // READ DATA
  // Control holds the address until the ack, so the bank is picked from it directly.
  logic capture;
  logic gclk_capture;

  assign capture = (busy_19 && !table_write) || rst;

  jialing_hdr_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_en),
    .gclk       (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    table_rdata <= lane0_rdata[bridge_bank];
  end

endmodule
