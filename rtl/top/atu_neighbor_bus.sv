// Two pipeline stages of the neighbor's bus, stage 1 at the north edge and stage 2 at the south edge
module atu_neighbor_bus (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic stage1_valid_q;
  logic stage2_valid_q;

  // No reset on any bus flop, so a core reset never drops a transfer.
  always_ff @(posedge clk) begin
    stage1_valid_q <= in_valid;
    stage2_valid_q <= stage1_valid_q;
  end

  assign out_valid = stage2_valid_q;

  // one clock gate per 64 bits and stage, placed with its flops
  for (genvar g = 0; g < 9; g++) begin : gen_group
    logic        stage1_clk;
    logic        stage2_clk;
    logic [63:0] stage1_data_q;
    logic [63:0] stage2_data_q;

    atu_clock_gate u_stage1_gate (
      .clk      (clk),
      .enable   (in_valid),
      .scan_en  (scan_en),
      .gated_clk(stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data_q <= in_data[64*g +: 64];
    end

    atu_clock_gate u_stage2_gate (
      .clk      (clk),
      .enable   (stage1_valid_q),
      .scan_en  (scan_en),
      .gated_clk(stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_data_q <= stage1_data_q;
    end

    assign out_data[64*g +: 64] = stage2_data_q;
  end

endmodule
