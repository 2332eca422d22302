// One line-buffer macro, 2048 words of 39 bits, 24 used.
module jialing_hdr_lb_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [23:0] wdata,
  output logic [23:0] rdata
);

  logic [38:0] macro_rdata;

  fakeram7_2048x39 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  ({15'd0, wdata}),
    .rd_out (macro_rdata)
  );

  assign rdata = macro_rdata[23:0];

endmodule
