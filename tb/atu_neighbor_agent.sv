// Neighbor bus traffic and its two-cycle pass-through check
module atu_neighbor_agent (
  input  logic         clk,
  input  logic [1:0]   mode,
  output logic         in_valid,
  output logic [575:0] in_data,
  input  logic         out_valid,
  input  logic [575:0] out_data,
  output int           errors,
  output int           transfers
);
  timeunit 1ns;
  timeprecision 1ps;

  logic         sent_valid [2];
  logic [575:0] sent_data [2];
  logic         held_known;
  logic [575:0] held_data;
  int           edges;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    errors = 0;
    transfers = 0;
    held_known = 1'b0;
    held_data = '0;
    edges = 0;
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    sent_data[0] = '0;
    sent_data[1] = '0;
  end

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int i = 0; i < 18; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    logic [575:0] next_data;

    // output against the input sampled two edges back
    if (edges >= 3) begin
      if (out_valid !== sent_valid[1]) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR %t neighbor bus: nb_out_valid %b, nb_in_valid two cycles before %b", $realtime,
                   out_valid, sent_valid[1]);
        end
      end else if (out_valid) begin
        transfers++;
        if (out_data !== sent_data[1]) begin
          errors++;
          if (errors <= 5) begin
            $display("ERROR %t neighbor bus: nb_out_data differs from nb_in_data two cycles before in bits %h",
                     $realtime, out_data ^ sent_data[1]);
          end
        end
      end else if (held_known && out_data !== held_data) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR %t neighbor bus: nb_out_data changed while nb_out_valid is low", $realtime);
        end
      end
    end
    if (edges >= 3 && out_valid) begin
      held_known = 1'b1;
      held_data = out_data;
    end

    // history of what the bus sampled at this edge
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = in_valid;
    sent_data[0] = in_data;
    edges++;

    // next transfer, random data also while invalid; mode 1 sends every cycle and mode 2 never
    next_data = random_word();
    case (mode)
      2'd1: in_valid <= 1'b1;
      2'd2: in_valid <= 1'b0;
      default: in_valid <= ($urandom_range(0, 99) < 55);
    endcase
    in_data <= next_data;
  end

endmodule
