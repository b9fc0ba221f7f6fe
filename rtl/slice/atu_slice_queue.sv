// Miss queue. A parked request holds an entry until it leaves. Its flow, state, page slot and a link to
// the next older entry of its flow are in flops, because S3 searches them, and its payload is in two
// register files. Every cycle the replay engine picks the oldest flow head that is ordered or waits on a
// filled slot, and that entry leaves at once. A second age pick finds the oldest slotless head for the
// next relookup.
module atu_slice_queue #(
  parameter int PAGES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Flow search in S3
  input  logic [9:0]       search_flow,
  output logic             flow_parked,
  output logic             flow_slotless,

  // Allocation in S3
  output logic             free_valid,
  output logic [4:0]       free_index,
  output logic [5:0]       used_count,
  input  logic             alloc,
  input  logic             alloc_ordered,
  input  logic             alloc_waiting,
  input  logic             alloc_slotless,
  input  logic [4:0]       alloc_slot,
  input  logic [2:0]       alloc_key_perm,

  // Payload write, one cycle after allocation
  input  logic             payload_write,
  input  logic [4:0]       payload_index,
  input  logic [91:0]      payload,

  // Relookup in S3 and its outcome
  input  logic             relookup_lookup,
  input  logic             relookup_wait,
  input  logic             relookup_leave,
  input  logic [4:0]       relookup_index,
  input  logic [4:0]       relookup_slot,
  input  logic [2:0]       relookup_key_perm,

  // Replay pick
  input  logic [PAGES-1:0] slot_filled,
  input  logic             pick_block,
  output logic             pick_valid,
  output logic [4:0]       pick_index,
  output logic             pick_ordered,
  output logic [4:0]       pick_slot,
  output logic [9:0]       pick_flow,
  output logic [2:0]       pick_key_perm,
  output logic [91:0]      read_payload,

  // Relookup fetch
  input  logic             fetch,
  input  logic [4:0]       fetch_index,
  output logic [9:0]       fetch_flow,

  // Slotless head for the next relookup
  input  logic             candidate_search,
  output logic             candidate_valid,
  output logic [4:0]       candidate_index,

  // Entries and leaves, for the drain of table changes
  output logic [31:0]      entry_valid,
  output logic             left_valid,
  output logic [4:0]       left_index
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       ordered_q;
  logic [ENTRIES-1:0]       waiting_q;
  logic [ENTRIES-1:0]       slotless_q;
  logic [ENTRIES-1:0]       tail_q;
  logic [ENTRIES-1:0]       pred_valid_q;
  logic [ENTRIES-1:0][9:0]  flow_q;
  logic [ENTRIES-1:0][4:0]  pred_q;
  logic [ENTRIES-1:0][4:0]  slot_q;
  logic [ENTRIES-1:0][2:0]  key_perm_q;

  // Flow search
  logic [ENTRIES-1:0] flow_match;
  logic [ENTRIES-1:0] tail_match;
  logic [4:0]         tail_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      flow_match[i] = valid_q[i] & (flow_q[i] == search_flow);
    end
  end

  assign tail_match = flow_match & tail_q;
  assign tail_index = encode_entry(tail_match);
  assign flow_parked = |flow_match;
  assign flow_slotless = |(flow_match & slotless_q);

  // Free entry pointer
  // Registered from the entries that stay free after this cycle's allocation. An entry that leaves becomes
  // free a cycle later, by which time its successor's link has been cleared.
  logic [ENTRIES-1:0] free_onehot_q;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;

  assign first_free = lowest_entry(~valid_q);
  assign second_free = lowest_entry(~valid_q & ~free_onehot_q);
  assign alloc_onehot = alloc ? free_onehot_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_onehot_q <= '0;
    end else if (alloc) begin
      free_onehot_q <= second_free;
    end else begin
      free_onehot_q <= first_free;
    end
  end

  assign free_valid = |free_onehot_q;
  assign free_index = encode_entry(free_onehot_q);

  // Entries in use, registered, so one cycle behind
  logic [5:0] used_q;
  logic [5:0] used_next;

  always_comb begin
    used_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      used_next = used_next + {5'd0, valid_q[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_next;
    end
  end

  assign used_count = used_q;

  // Age matrix
  // One flop per pair holds whether the lower-numbered entry is older. The entry under the free pointer
  // is made younger than every other entry in each cycle, so the matrix is right when it is allocated and
  // the update does not wait for the S3 decision.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic first_q;

        always_ff @(posedge clk) begin
          if (free_onehot_q[j]) begin
            first_q <= 1'b1;
          end else if (free_onehot_q[i]) begin
            first_q <= 1'b0;
          end
        end

        assign older[j][i] = first_q;
        assign older[i][j] = !first_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Flow heads
  // An entry heads its flow when it has no predecessor, or when its predecessor left at the last edge.
  logic             pick_valid_q;
  logic [4:0]       pick_index_q;
  logic             left_valid_q;
  logic [4:0]       left_index_q;
  logic [ENTRIES-1:0] pred_left;
  logic [ENTRIES-1:0] head;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pred_left[i] = pred_valid_q[i]
                   & ((pick_valid_q & (pred_q[i] == pick_index_q)) | (left_valid_q & (pred_q[i] == left_index_q)));
      head[i] = !pred_valid_q[i] | pred_left[i];
    end
  end

  // Replay pick
  logic [31:0]        filled_padded;
  logic [ENTRIES-1:0] slot_ready;
  logic [ENTRIES-1:0] replay_request;
  logic [ENTRIES-1:0] replay_grant;
  logic [ENTRIES-1:0] pick_onehot;

  assign filled_padded = 32'(slot_filled);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      slot_ready[i] = filled_padded[slot_q[i]];
    end
  end

  assign replay_request = valid_q & head & (ordered_q | (waiting_q & slot_ready));

  atu_slice_oldest #(
    .ENTRIES(ENTRIES)
  ) u_replay_pick (
    .request(replay_request),
    .older  (older),
    .grant  (replay_grant)
  );

  assign pick_onehot = pick_block ? '0 : replay_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      left_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= |pick_onehot;
      left_valid_q <= relookup_leave;
    end
  end

  always_ff @(posedge clk) begin
    pick_index_q <= encode_entry(pick_onehot);
    left_index_q <= relookup_index;
  end

  assign pick_valid = pick_valid_q;
  assign pick_index = pick_index_q;
  assign pick_ordered = ordered_q[pick_index_q];
  assign pick_slot = slot_q[pick_index_q];
  assign pick_flow = flow_q[pick_index_q];
  assign pick_key_perm = key_perm_q[pick_index_q];
  assign left_valid = left_valid_q;
  assign left_index = left_index_q;

  // Slotless head pick
  logic [ENTRIES-1:0] slotless_request;
  logic [ENTRIES-1:0] slotless_grant;
  logic               candidate_valid_q;
  logic [4:0]         candidate_index_q;

  assign slotless_request = valid_q & head & slotless_q;

  atu_slice_oldest #(
    .ENTRIES(ENTRIES)
  ) u_slotless_pick (
    .request(slotless_request),
    .older  (older),
    .grant  (slotless_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= candidate_search && (|slotless_grant);
    end
  end

  always_ff @(posedge clk) begin
    candidate_index_q <= encode_entry(slotless_grant);
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_index = candidate_index_q;
  assign fetch_flow = flow_q[fetch_index];
  assign entry_valid = valid_q;

  // Entries
  logic [ENTRIES-1:0] leave_onehot;
  logic [ENTRIES-1:0] wait_onehot;

  assign leave_onehot = pick_onehot | (relookup_leave ? decode_entry(relookup_index) : '0);
  assign wait_onehot = relookup_wait ? decode_entry(relookup_index) : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       link_clk;
    logic [9:0] flow_entry_q;
    logic [4:0] pred_entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        ordered_q[i] <= 1'b0;
        waiting_q[i] <= 1'b0;
        slotless_q[i] <= 1'b0;
        tail_q[i] <= 1'b0;
        pred_valid_q[i] <= 1'b0;
      end else begin
        if (pred_left[i]) begin
          pred_valid_q[i] <= 1'b0;
        end
        if (alloc && tail_match[i]) begin
          tail_q[i] <= 1'b0;
        end
        if (wait_onehot[i]) begin
          slotless_q[i] <= 1'b0;
          waiting_q[i] <= 1'b1;
        end
        if (alloc_onehot[i]) begin
          valid_q[i] <= 1'b1;
          ordered_q[i] <= alloc_ordered;
          waiting_q[i] <= alloc_waiting;
          slotless_q[i] <= alloc_slotless;
          tail_q[i] <= 1'b1;
          pred_valid_q[i] <= flow_parked;
        end else if (leave_onehot[i]) begin
          valid_q[i] <= 1'b0;
          tail_q[i] <= 1'b0;
        end
      end
    end

    // Entry fields are written into the free entry in every cycle, and into the relookup's entry whenever
    // it is in S3, so the write does not wait for the S3 decision. A relookup entry that leaves instead
    // of waiting is no longer valid, so its fields do not matter.
    always_ff @(posedge clk) begin
      if (free_onehot_q[i]) begin
        slot_q[i] <= alloc_slot;
        key_perm_q[i] <= alloc_key_perm;
      end else if (relookup_lookup && (relookup_index == 5'(i))) begin
        slot_q[i] <= relookup_slot;
        key_perm_q[i] <= relookup_key_perm;
      end
    end

    // Flow and link
    atu_clock_gate u_link_gate (
      .clk      (clk),
      .enable   (free_onehot_q[i]),
      .scan_en  (scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      flow_entry_q <= search_flow;
      pred_entry_q <= tail_index;
    end

    assign flow_q[i] = flow_entry_q;
    assign pred_q[i] = pred_entry_q;
  end

  // Payload register files
  logic [4:0] read_index;
  logic       read_enable;

  assign read_enable = pick_valid_q || fetch;
  assign read_index = pick_valid_q ? pick_index_q : fetch_index;

  atu_rf_queue u_payload_low (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_index),
    .read_data    (read_payload[45:0]),
    .write_enable (payload_write),
    .write_address(payload_index),
    .write_data   (payload[45:0])
  );

  atu_rf_queue u_payload_high (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_index),
    .read_data    (read_payload[91:46]),
    .write_enable (payload_write),
    .write_address(payload_index),
    .write_data   (payload[91:46])
  );

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] entries);
    lowest_entry = entries & (~entries + 1'b1);
  endfunction

  function automatic logic [4:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    encode_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode_entry = encode_entry | 5'(i);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] decode_entry(input logic [4:0] index);
    decode_entry = '0;
    decode_entry[index] = 1'b1;
  endfunction

endmodule
