// Translation cache valid bits and tree-PLRU state, in flops so that an invalidation clears in one cycle
module atu_slice_cache (
  input  logic       clk,
  input  logic       rst_n,

  // S3 lookup
  input  logic [6:0] lookup_set,
  output logic [3:0] lookup_valid,

  // S3 updates
  input  logic       hit_update,
  input  logic [1:0] hit_way,
  input  logic       write_update,
  input  logic [1:0] write_way,
  input  logic       invalidate,

  // S1 way choice for a cache write
  input  logic [6:0] victim_set,
  input  logic [3:0] victim_busy,
  output logic [1:0] victim_way
);

  logic [127:0][3:0] valid_q;
  logic [127:0][2:0] plru_q;

  assign lookup_valid = valid_q[lookup_set];

  // Victim: lowest free way, else PLRU
  // Ways that a cache write in S2 or S3 is filling count as taken, so two writes to one set in a row
  // do not land on the same way.
  logic [3:0] victim_valid;
  logic [2:0] victim_plru;
  logic [3:0] open_ways;
  logic [3:0] spare_ways;
  logic [1:0] plru_way;

  assign victim_valid = valid_q[victim_set];
  assign victim_plru = plru_q[victim_set];
  assign open_ways = ~victim_valid & ~victim_busy;
  assign spare_ways = ~victim_busy;
  assign plru_way = victim_plru[0] ? {1'b1, victim_plru[2]} : {1'b0, victim_plru[1]};

  always_comb begin
    victim_way = plru_way;
    if (|open_ways) begin
      victim_way = lowest_way(open_ways);
    end else if (victim_busy[plru_way]) begin
      victim_way = lowest_way(spare_ways);
    end
  end

  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    lowest_way = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        lowest_way = 2'(w);
      end
    end
  endfunction

  // Access to way w points the tree away from w
  logic       touch;
  logic [1:0] touch_way;

  assign touch = hit_update | write_update;
  assign touch_way = write_update ? write_way : hit_way;

  for (genvar set = 0; set < 128; set++) begin : g_set
    logic here;

    assign here = lookup_set == 7'(set);

    always_ff @(posedge clk) begin
      if (touch && here) begin
        plru_q[set][0] <= !touch_way[1];
        if (touch_way[1]) begin
          plru_q[set][2] <= !touch_way[0];
        end else begin
          plru_q[set][1] <= !touch_way[0];
        end
      end
    end

    // Valid bits
    always_ff @(posedge clk) begin
      if (!rst_n || invalidate) begin
        valid_q[set] <= '0;
      end else if (write_update && here) begin
        valid_q[set][write_way] <= 1'b1;
      end
    end
  end

endmodule
