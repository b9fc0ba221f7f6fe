// Top with one block whose clock passes six delay cells, far later than the top's own flop
module own_top (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire clk_root;
 wire top_q;
 wire block_q;

 BUFx4_ASAP7_75t_R root_buffer (.A(clk),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R top_flop (.CLK(clk_root),
    .D(in),
    .QN(top_q));
 own_block u_block (.clk(clk_root),
    .d(top_q),
    .q(block_q));
 BUFx2_ASAP7_75t_R out_buffer (.A(block_q),
    .Y(out));
endmodule
