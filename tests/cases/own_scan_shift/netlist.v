// Three-flop chain whose last flop takes its scan input from the first, so the chain is one short
module own_scan_bad (core_clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clock_buffered;
 wire first_qn;
 wire second_qn;

 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_buffered));
 SDFHx1_ASAP7_75t_R first (.CLK(clock_buffered),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(first_qn));
 SDFHx1_ASAP7_75t_L second (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(first_qn),
    .QN(second_qn));
 SDFHx1_ASAP7_75t_SL third (.CLK(clock_buffered),
    .D(second_qn),
    .SE(scan_en),
    .SI(first_qn),
    .QN(scan_out[0]));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
