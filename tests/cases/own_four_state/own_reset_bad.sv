// Top whose ready register has no reset, so it stays unknown after the reset
module own_reset_bad (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] rq_valid,
  output logic [3:0] rq_ready,
  output logic [3:0] tr_valid,
  input  logic       nb_in_valid,
  output logic       nb_out_valid,
  input  logic       ring_in_valid,
  output logic       ring_out_valid
);

  logic nb_valid_q;

  always_ff @(posedge core_clk) begin
    rq_ready <= ~rq_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tr_valid <= '0;
    end else begin
      tr_valid <= rq_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    nb_valid_q <= nb_in_valid;
    nb_out_valid <= nb_valid_q;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule
