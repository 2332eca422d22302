module jialing_hdr (clk,
    ctrl_clk,
    pix_out_valid,
    pix_in_data);
 input clk;
 input ctrl_clk;
 output pix_out_valid;
 input [1:0] pix_in_data;

 wire pix_valid_q;

 DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk),
    .D(pix_in_data[0]),
    .QN(pix_valid_q));
 INVx1_ASAP7_75t_L valid_out (.A(pix_valid_q),
    .Y(pix_out_valid));
endmodule
