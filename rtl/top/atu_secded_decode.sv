// (64,57) SEC-DED decoder in two stages: syndrome and parity are registered, then the entry is corrected
module atu_secded_decode (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming position of data bit d[index]: the index-th position from 3 up that is not a power of two
  function automatic int data_position(input int index);
    int position;
    int seen;
    position = 2;
    seen = -1;
    while (seen < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        seen = seen + 1;
      end
    end
    return position;
  endfunction

  // data bits covered by check bit c[bit_index]
  function automatic logic [56:0] check_mask(input int bit_index);
    logic [56:0] mask;
    for (int index = 0; index < 57; index++) begin
      mask[index] = ((data_position(index) >> bit_index) & 1) != 0;
    end
    return mask;
  endfunction

  logic [5:0]  syndrome;
  logic        parity_odd;
  logic        stage_clk;
  logic [5:0]  syndrome_q;
  logic        parity_odd_q;
  logic [56:0] data_q;

  // syndrome and overall parity
  for (genvar i = 0; i < 6; i++) begin : gen_syndrome
    localparam logic [56:0] MASK = check_mask(i);
    assign syndrome[i] = codeword[57 + i] ^ (^(codeword[56:0] & MASK));
  end

  assign parity_odd = ^codeword;

  atu_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    syndrome_q <= syndrome;
    parity_odd_q <= parity_odd;
    data_q <= codeword[56:0];
  end

  // correction
  for (genvar j = 0; j < 57; j++) begin : gen_correct
    localparam logic [5:0] POSITION = 6'(data_position(j));
    assign data[j] = data_q[j] ^ (parity_odd_q & (syndrome_q == POSITION));
  end

  assign corrected = parity_odd_q;
  assign uncorrectable = ~parity_odd_q & (syndrome_q != 6'd0);

endmodule
