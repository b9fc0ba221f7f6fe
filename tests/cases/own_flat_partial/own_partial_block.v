// Block with one flop on the block's clock
module own_partial_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(d),
    .QN(q));
endmodule
