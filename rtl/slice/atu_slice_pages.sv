// Page slots. A slot holds one page from the miss that starts its walk until its waiters have left and
// its translation has been written to the cache. Walk requests go out round robin over the slots that
// need one, and a fill lands in its slot directly. An invalidation marks a slot whose walk is already
// out as stale, so its fill is dropped and it walks again.
module atu_slice_pages #(
  parameter int PAGES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // S3 page match
  input  logic [35:0]      match_vpn,
  output logic [PAGES-1:0] match_filled,
  output logic [PAGES-1:0] match_walk,
  output logic [37:0]      match_result,

  // Free slot pointer
  output logic             free_valid,
  output logic [4:0]       free_index,

  // Slot changes from S3
  input  logic             take,
  input  logic             join_walk,
  input  logic             reserve,
  input  logic             reserved_lookup,
  input  logic             reserved_take,
  input  logic             reserved_release,
  input  logic [4:0]       reserved_slot,
  input  logic             invalidate,

  // Waiter replays
  input  logic             release_valid,
  input  logic [4:0]       release_slot,
  output logic [37:0]      release_result,
  output logic [PAGES-1:0] filled,

  // Cache writes
  output logic             write_valid,
  output logic [4:0]       write_slot,
  output logic [63:0]      write_way,
  output logic [6:0]       write_set,
  input  logic             write_select,
  input  logic             write_done,
  input  logic [4:0]       write_done_slot,

  // Occupancy
  output logic [4:0]       busy_count,

  // Walk requests and fills
  output logic             wk_valid,
  output logic [35:0]      wk_vpn,
  output logic [4:0]       wk_slot,
  input  logic             wk_ready,
  input  logic             fl_valid,
  input  logic [4:0]       fl_slot,
  input  logic [2:0]       fl_status,
  input  logic [27:0]      fl_ppn,
  input  logic [2:0]       fl_perm,
  input  logic [3:0]       fl_attr
);

  localparam logic [2:0] STATUS_OK = 3'd0;

  // Slot state: free, walk or filled, and reserved when none of them is set
  logic [PAGES-1:0]        free_q;
  logic [PAGES-1:0]        walk_q;
  logic [PAGES-1:0]        filled_q;
  logic [PAGES-1:0]        stale_q;
  logic [PAGES-1:0]        queued_q;
  logic [PAGES-1:0]        out_q;
  logic [PAGES-1:0]        pending_q;
  logic [PAGES-1:0]        selected_q;
  logic [PAGES-1:0][5:0]   waiters_q;
  logic [PAGES-1:0][35:0]  vpn_q;
  logic [PAGES-1:0][37:0]  result_q;

  // Fill register
  logic                    fill_valid_q;
  logic [4:0]              fill_slot_q;
  logic [37:0]             fill_result_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fl_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= fl_slot;
    fill_result_q <= {fl_status, fl_perm, fl_attr, fl_ppn};
  end

  // Page match
  always_comb begin
    match_result = '0;
    for (int s = 0; s < PAGES; s++) begin
      match_filled[s] = filled_q[s] & (vpn_q[s] == match_vpn);
      match_walk[s] = walk_q[s] & (vpn_q[s] == match_vpn);
      match_result = match_result | (match_filled[s] ? result_q[s] : '0);
    end
  end

  // Free slot pointer
  // The pointer is registered from the slots that stay free after this cycle's take, so that back-to-back
  // misses never share a slot.
  logic [PAGES-1:0] free_onehot_q;
  logic [PAGES-1:0] first_free;
  logic [PAGES-1:0] second_free;

  assign first_free = lowest_slot(free_q);
  assign second_free = lowest_slot(free_q & ~free_onehot_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_onehot_q <= '0;
    end else if (take || reserve) begin
      free_onehot_q <= second_free;
    end else begin
      free_onehot_q <= first_free;
    end
  end

  assign free_valid = |free_onehot_q;
  assign free_index = encode_slot(free_onehot_q);

  // Walk request register, loaded round robin
  logic             wk_valid_q;
  logic [4:0]       wk_slot_q;
  logic [35:0]      wk_vpn_q;
  logic [PAGES-1:0] above_q;
  logic [PAGES-1:0] upper_queued;
  logic [PAGES-1:0] stage_onehot;
  logic             stage_load;
  logic             stage;
  logic             sent;
  logic [35:0]      stage_vpn;

  assign upper_queued = queued_q & above_q;
  assign stage_onehot = |upper_queued ? lowest_slot(upper_queued) : lowest_slot(queued_q);
  assign stage_load = !wk_valid_q || wk_ready;
  assign stage = stage_load && (|queued_q);
  assign sent = wk_valid_q && wk_ready;

  always_comb begin
    stage_vpn = '0;
    for (int s = 0; s < PAGES; s++) begin
      stage_vpn = stage_vpn | (stage_onehot[s] ? vpn_q[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_valid_q <= 1'b0;
      above_q <= '0;
    end else if (stage_load) begin
      wk_valid_q <= |queued_q;
      if (stage) begin
        above_q <= ~((stage_onehot << 1) - 1'b1);
      end
    end
  end

  logic wk_clk;

  atu_clock_gate u_wk_gate (
    .clk      (clk),
    .enable   (stage),
    .scan_en  (scan_en),
    .gated_clk(wk_clk)
  );

  always_ff @(posedge wk_clk) begin
    wk_slot_q <= encode_slot(stage_onehot);
    wk_vpn_q <= stage_vpn;
  end

  assign wk_valid = wk_valid_q;
  assign wk_slot = wk_slot_q;
  assign wk_vpn = wk_vpn_q;

  // Cache write candidate
  logic [PAGES-1:0] write_candidates;
  logic [PAGES-1:0] write_onehot;

  assign write_candidates = pending_q & ~selected_q;
  assign write_onehot = lowest_slot(write_candidates);
  assign write_valid = |write_candidates;
  assign write_slot = encode_slot(write_onehot);

  logic [35:0] write_vpn;
  logic [37:0] write_result;

  always_comb begin
    write_vpn = '0;
    write_result = '0;
    for (int s = 0; s < PAGES; s++) begin
      if (write_onehot[s]) begin
        write_vpn = write_vpn | vpn_q[s];
        write_result = write_result | result_q[s];
      end
    end
  end

  assign write_way = {write_vpn[35:7], write_result[27:0], write_result[34:32], write_result[31:28]};
  assign write_set = write_vpn[6:0];

  // Replay read
  always_comb begin
    release_result = '0;
    for (int s = 0; s < PAGES; s++) begin
      if (release_slot == 5'(s)) begin
        release_result = result_q[s];
      end
    end
  end

  assign filled = filled_q;
  always_comb begin
    busy_count = '0;
    for (int s = 0; s < PAGES; s++) begin
      busy_count = busy_count + {4'd0, !free_q[s]};
    end
  end

  // Slots
  for (genvar s = 0; s < PAGES; s++) begin : g_slot
    logic       take_here;
    logic       reserve_here;
    logic       reserved_take_here;
    logic       reserved_release_here;
    logic       join_here;
    logic       release_here;
    logic       fill_here;
    logic       fill_keep;
    logic       stage_here;
    logic       sent_here;
    logic       select_here;
    logic       done_here;
    logic [5:0] waiters_next;
    logic       waiters_left;
    logic       idle;
    logic       vpn_clk;
    logic       result_clk;
    logic [35:0] vpn_slot_q;
    logic [37:0] result_slot_q;

    assign take_here = take && free_onehot_q[s];
    assign reserve_here = reserve && free_onehot_q[s];
    assign reserved_take_here = reserved_take && (reserved_slot == 5'(s));
    assign reserved_release_here = reserved_release && (reserved_slot == 5'(s));
    assign join_here = join_walk && match_walk[s];
    assign release_here = release_valid && (release_slot == 5'(s));
    assign fill_here = fill_valid_q && (fill_slot_q == 5'(s));
    assign fill_keep = fill_here && walk_q[s] && !stale_q[s] && !invalidate;
    assign stage_here = stage && stage_onehot[s];
    assign sent_here = sent && (wk_slot_q == 5'(s));
    assign select_here = write_select && write_onehot[s];
    assign done_here = write_done && (write_done_slot == 5'(s));
    assign waiters_next = join_here ? waiters_q[s] + 6'd1 - {5'd0, release_here} : waiters_q[s] - {5'd0, release_here};
    assign waiters_left = join_here || (waiters_q[s] != {5'd0, release_here});
    assign idle = (waiters_q[s] == 6'd0) && !pending_q[s] && !selected_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[s] <= 1'b1;
        walk_q[s] <= 1'b0;
        filled_q[s] <= 1'b0;
        stale_q[s] <= 1'b0;
        queued_q[s] <= 1'b0;
        out_q[s] <= 1'b0;
        pending_q[s] <= 1'b0;
        selected_q[s] <= 1'b0;
        waiters_q[s] <= 6'd0;
      end else begin
        waiters_q[s] <= waiters_next;

        // Walk progress
        if (stage_here) begin
          queued_q[s] <= 1'b0;
        end
        if (sent_here) begin
          out_q[s] <= 1'b1;
        end

        // Cache write progress
        if (select_here) begin
          selected_q[s] <= 1'b1;
        end
        if (done_here) begin
          pending_q[s] <= 1'b0;
          selected_q[s] <= 1'b0;
        end

        if (take_here || reserved_take_here) begin
          free_q[s] <= 1'b0;
          walk_q[s] <= 1'b1;
          stale_q[s] <= 1'b0;
          queued_q[s] <= 1'b1;
          waiters_q[s] <= 6'd1;
        end else if (reserve_here) begin
          free_q[s] <= 1'b0;
        end else if (reserved_release_here) begin
          free_q[s] <= 1'b1;
        end else if (walk_q[s] && fill_here) begin
          // A fill that meets an invalidation is dropped like a stale one
          out_q[s] <= 1'b0;
          stale_q[s] <= 1'b0;
          if (fill_keep) begin
            walk_q[s] <= 1'b0;
            filled_q[s] <= 1'b1;
            pending_q[s] <= fill_result_q[37:35] == STATUS_OK;
          end else if (waiters_left) begin
            queued_q[s] <= 1'b1;
          end else begin
            walk_q[s] <= 1'b0;
            free_q[s] <= 1'b1;
          end
        end else if (walk_q[s] && invalidate && (out_q[s] || sent_here)) begin
          stale_q[s] <= 1'b1;
        end else if (filled_q[s] && invalidate) begin
          filled_q[s] <= 1'b0;
          pending_q[s] <= 1'b0;
          selected_q[s] <= 1'b0;
          if (waiters_left) begin
            walk_q[s] <= 1'b1;
            queued_q[s] <= 1'b1;
          end else begin
            free_q[s] <= 1'b1;
          end
        end else if (filled_q[s] && idle) begin
          filled_q[s] <= 1'b0;
          free_q[s] <= 1'b1;
        end
      end
    end

    // Page and fill data
    // The page number is written into the free slot in every cycle, and into the reserved slot whenever
    // its relookup is in S3, so that the write enable does not wait for the S3 decision.
    atu_clock_gate u_vpn_gate (
      .clk      (clk),
      .enable   (free_onehot_q[s] || (reserved_lookup && (reserved_slot == 5'(s)))),
      .scan_en  (scan_en),
      .gated_clk(vpn_clk)
    );

    always_ff @(posedge vpn_clk) begin
      vpn_slot_q <= match_vpn;
    end

    assign vpn_q[s] = vpn_slot_q;

    atu_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (fill_keep),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_slot_q <= fill_result_q;
    end

    assign result_q[s] = result_slot_q;
  end

  function automatic logic [PAGES-1:0] lowest_slot(input logic [PAGES-1:0] slots);
    lowest_slot = slots & (~slots + 1'b1);
  endfunction

  function automatic logic [4:0] encode_slot(input logic [PAGES-1:0] onehot);
    encode_slot = '0;
    for (int s = 0; s < PAGES; s++) begin
      if (onehot[s]) begin
        encode_slot = encode_slot | 5'(s);
      end
    end
  endfunction

endmodule
