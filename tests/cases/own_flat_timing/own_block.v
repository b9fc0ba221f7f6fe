// Block with a slow, heavily loaded clock path
module own_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire c5;
 wire c6;
 wire n1;
 wire n2;
 wire n3;

 HB4xp67_ASAP7_75t_R delay1 (.A(clk),
    .Y(c1));
 HB4xp67_ASAP7_75t_R delay2 (.A(c1),
    .Y(c2));
 HB4xp67_ASAP7_75t_R delay3 (.A(c2),
    .Y(c3));
 HB4xp67_ASAP7_75t_R delay4 (.A(c3),
    .Y(c4));
 HB4xp67_ASAP7_75t_R delay5 (.A(c4),
    .Y(c5));
 HB4xp67_ASAP7_75t_R delay6 (.A(c5),
    .Y(c6));
 DFFHQNx1_ASAP7_75t_R first (.CLK(c6),
    .D(d),
    .QN(n1));
 INVx1_ASAP7_75t_R inverter1 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_R inverter2 (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_R second (.CLK(c6),
    .D(n3),
    .QN(q));
endmodule
