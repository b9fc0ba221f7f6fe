// Top whose block output also feeds a flop that the top's SPEF leaves out
module own_partial_top (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire clk_root;
 wire top_q;
 wire block_q;
 wire last_q;

 BUFx4_ASAP7_75t_R root_buffer (.A(clk),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_root),
    .D(in),
    .QN(top_q));
 own_partial_block u_block (.clk(clk_root),
    .d(top_q),
    .q(block_q));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk_root),
    .D(block_q),
    .QN(last_q));
 BUFx2_ASAP7_75t_R out_buffer (.A(last_q),
    .Y(out));
endmodule
