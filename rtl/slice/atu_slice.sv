// Translation slice. A request takes five stages: S0 registers it, S1 addresses the key table and the four
// cache ways, S2 registers their data, S3 checks the key, compares the tags, matches the page slots and
// searches the miss queue for its flow, and S4 registers the translation at the east edge. S3 sends a
// request out or parks it, and parked requests leave through the replay engine straight into S4. Table
// operations (cache writes, key-table accesses, invalidation and slotless relookups) use S1 to S3 in
// cycles without a new request.
module atu_slice #(
  parameter int PAGES = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rq_valid,
  input  logic [95:0] rq_data,
  output logic        rq_ready,

  output logic        tr_valid,
  output logic [79:0] tr_data,

  output logic        wk_valid,
  output logic [35:0] wk_vpn,
  output logic [4:0]  wk_slot,
  input  logic        wk_ready,

  input  logic        fl_valid,
  input  logic [4:0]  fl_slot,
  input  logic [2:0]  fl_status,
  input  logic [27:0] fl_ppn,
  input  logic [2:0]  fl_perm,
  input  logic [3:0]  fl_attr,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [1:0]  cfg_status,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int KIND_REQUEST = 0;
  localparam int KIND_RELOOKUP = 1;
  localparam int KIND_CACHE_WRITE = 2;
  localparam int KIND_KEY_WRITE = 3;
  localparam int KIND_KEY_READ = 4;
  localparam int KIND_INVALIDATE = 5;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_KEY_FAULT = 3'd1;
  localparam logic [2:0] STATUS_PERM_FAULT = 3'd2;

  // The flow stitches the scan chains, so the RTL passes them through
  assign scan_out = scan_in;

  // Submodule connections
  logic        issue;
  logic [5:0]  op_kind;
  logic [95:0] op_data;
  logic [4:0]  op_aux;
  logic        claim;
  logic        candidate_search;
  logic [4:0]  reserved_slot;
  logic        fetch;
  logic [4:0]  fetch_index;
  logic        fetch_force;
  logic [9:0]  fetch_flow;

  logic        config_op_valid;
  logic [2:0]  config_op_kind;
  logic [5:0]  config_op_index;
  logic [27:0] config_op_data;
  logic        config_grant;

  logic             free_slot_valid;
  logic [4:0]       free_slot_index;
  logic [PAGES-1:0] match_filled;
  logic [PAGES-1:0] match_walk;
  logic [37:0]      match_result;
  logic [37:0]      release_result;
  logic [PAGES-1:0] slot_filled;
  logic             write_valid;
  logic [4:0]       write_slot;
  logic [63:0]      write_way;
  logic [6:0]       write_set;
  logic             write_select;
  logic [4:0]       busy_slots;

  logic        flow_parked;
  logic        flow_slotless;
  logic        free_entry_valid;
  logic [4:0]  free_entry_index;
  logic [5:0]  used_entries;
  logic        pick_valid;
  logic [4:0]  pick_index;
  logic        pick_ordered;
  logic [4:0]  pick_slot;
  logic [9:0]  pick_flow;
  logic [2:0]  pick_key_perm;
  logic [91:0] read_payload;
  logic        candidate_valid;
  logic [4:0]  candidate_index;
  logic [31:0] entry_valid;
  logic        left_valid;
  logic [4:0]  left_index;

  logic [3:0]  lookup_valid;
  logic [1:0]  victim_way;

  // S0: west port register
  logic        s0_valid_q;
  logic [95:0] s0_request_q;
  logic        rq_ready_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= rq_valid && rq_ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    s0_request_q <= rq_data;
  end

  assign rq_ready = rq_ready_q;

  // S1: a new request or an op addresses the SRAMs
  logic        s1_a_valid_q;
  logic [5:0]  s1_a_kind_q;
  logic [95:0] s1_a_data_q;
  logic [4:0]  s1_a_aux_q;
  logic [1:0]  s1_a_way_q;
  logic        s1_b_valid_q;
  logic [95:0] s1_b_data_q;
  logic        s2_a_valid_q;
  logic [5:0]  s2_a_kind_q;
  logic [95:0] s2_a_data_q;
  logic [4:0]  s2_a_aux_q;
  logic [1:0]  s2_a_way_q;
  logic        s2_b_valid_q;
  logic [85:0] s2_b_payload_q;
  logic [9:0]  s2_flow_q;
  logic [27:0] s2_key_q;
  logic [3:0][63:0] s2_way_q;

  logic [95:0] s1_subject;
  logic        invalidate_s3;
  logic        key_enable;
  logic        key_write;
  logic [27:0] key_read_data;
  logic [3:0]  way_enable;
  logic [3:0]  way_write;
  logic [3:0][63:0] way_read_data;
  logic [3:0]  victim_busy;

  assign s1_subject = issue ? op_data : s0_request_q;
  assign invalidate_s3 = s2_a_valid_q && s2_a_kind_q[KIND_INVALIDATE];

  assign key_enable = issue ? (op_kind[KIND_RELOOKUP] || op_kind[KIND_KEY_WRITE] || op_kind[KIND_KEY_READ]) : s0_valid_q;
  assign key_write = issue && op_kind[KIND_KEY_WRITE];

  atu_sram_keys u_keys (
    .clk       (core_clk),
    .enable    (key_enable),
    .write     (key_write),
    .address   (s1_subject[65:60]),
    .write_data(op_data[27:0]),
    .read_data (key_read_data)
  );

  // Way choice for a cache write, a cycle ahead of its S1
  // Cache writes in S2 and S3 to the same set keep their ways. One that completes at the next edge has set
  // its valid bit by the time the waiting write issues.
  logic [1:0] victim_way_q;

  always_ff @(posedge core_clk) begin
    victim_way_q <= victim_way;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      victim_busy[w] = (s1_a_valid_q && s1_a_kind_q[KIND_CACHE_WRITE] && (s1_a_data_q[18:12] == op_data[18:12])
                        && (s1_a_way_q == 2'(w)))
                     || (s2_a_valid_q && s2_a_kind_q[KIND_CACHE_WRITE] && (s2_a_data_q[18:12] == op_data[18:12])
                        && (s2_a_way_q == 2'(w)));
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_write[w] = issue && op_kind[KIND_CACHE_WRITE] && (victim_way_q == 2'(w));
    assign way_enable[w] = issue ? (op_kind[KIND_RELOOKUP] || way_write[w]) : s0_valid_q;

    atu_sram_way u_way (
      .clk       (core_clk),
      .enable    (way_enable[w]),
      .write     (way_write[w]),
      .address   (s1_subject[18:12]),
      .write_data(op_data[95:32]),
      .read_data (way_read_data[w])
    );
  end

  // Lane A carries the lookup or the op, lane B a request that an op displaced
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_a_valid_q <= 1'b0;
      s1_b_valid_q <= 1'b0;
      s2_a_valid_q <= 1'b0;
      s2_b_valid_q <= 1'b0;
    end else begin
      s1_a_valid_q <= issue ? !(invalidate_s3 && op_kind[KIND_CACHE_WRITE]) : s0_valid_q;
      s1_b_valid_q <= issue && s0_valid_q;
      s2_a_valid_q <= s1_a_valid_q && !(invalidate_s3 && s1_a_kind_q[KIND_CACHE_WRITE]);
      s2_b_valid_q <= s1_b_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_a_kind_q <= issue ? op_kind : 6'(1 << KIND_REQUEST);
    s1_a_data_q <= s1_subject;
    s1_a_aux_q <= op_aux;
    s1_a_way_q <= victim_way_q;
    s2_a_kind_q <= s1_a_kind_q;
    s2_a_data_q <= s1_a_data_q;
    s2_a_aux_q <= s1_a_aux_q;
    s2_a_way_q <= s1_a_way_q;
    s2_flow_q <= s1_b_valid_q ? s1_b_data_q[91:82] : s1_a_data_q[91:82];
  end

  // Lane B only moves when an op displaces a request. Only a forced op displaces one, and forced ops are
  // at least 64 cycles apart, so s2_b_payload_q still holds the request when its payload is written a cycle
  // after it parks. Its flow goes with lane A's in s2_flow_q.
  logic lane_b_clk1;
  logic lane_b_clk2;

  atu_clock_gate u_lane_b_gate1 (
    .clk      (core_clk),
    .enable   (issue && s0_valid_q),
    .scan_en  (scan_en),
    .gated_clk(lane_b_clk1)
  );

  always_ff @(posedge lane_b_clk1) begin
    s1_b_data_q <= s0_request_q;
  end

  atu_clock_gate u_lane_b_gate2 (
    .clk      (core_clk),
    .enable   (s1_b_valid_q),
    .scan_en  (scan_en),
    .gated_clk(lane_b_clk2)
  );

  always_ff @(posedge lane_b_clk2) begin
    s2_b_payload_q <= {s1_b_data_q[95:92], s1_b_data_q[81:0]};
  end

  // S2: SRAM data registered beside the pins
  always_ff @(posedge core_clk) begin
    s2_key_q <= key_read_data;
    s2_way_q <= way_read_data;
  end

  // S3: key check, tag compare, page match and flow search
  logic [95:0] subject;
  logic        request_lookup;
  logic        relookup_lookup;
  logic        lookup;
  logic [63:0] key_valid_q;
  logic        key_ok;
  logic [3:0]  way_match;
  logic        cache_hit;
  logic [34:0] way_fields;
  logic        slot_hit;
  logic        walk_hit;
  logic [4:0]  walk_index;
  logic [9:0]  search_flow;

  assign subject = s2_a_data_q;
  assign request_lookup = s2_a_valid_q && s2_a_kind_q[KIND_REQUEST];
  assign relookup_lookup = s2_a_valid_q && s2_a_kind_q[KIND_RELOOKUP];
  assign lookup = request_lookup || relookup_lookup;

  assign key_ok = key_valid_q[subject[65:60]] && s2_key_q[27] && (s2_key_q[26:15] == subject[59:48])
               && (s2_key_q[11:0] == subject[81:70]);

  logic [3:0][34:0] way_hit_fields;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_match[w] = lookup_valid[w] && (s2_way_q[w][63:35] == subject[47:19]);
    assign way_hit_fields[w] = way_match[w] ? s2_way_q[w][34:0] : '0;
  end

  assign way_fields = way_hit_fields[0] | way_hit_fields[1] | way_hit_fields[2] | way_hit_fields[3];

  assign cache_hit = |way_match;
  assign slot_hit = |match_filled;
  assign walk_hit = |match_walk;
  assign search_flow = s2_flow_q;

  always_comb begin
    walk_index = '0;
    for (int s = 0; s < PAGES; s++) begin
      if (match_walk[s]) begin
        walk_index = walk_index | 5'(s);
      end
    end
  end

  // S3: decision
  // A relookup never meets a replay at S4, because the replay pick is held off while it is in S2.
  logic free_slot_ok;
  logic s4_free;
  logic resolved;
  logic request_out;
  logic request_ordered;
  logic request_miss;
  logic request_join;
  logic request_take;
  logic request_slotless;
  logic displaced_park;
  logic relookup_out;
  logic relookup_join;
  logic relookup_take;
  logic alloc;

  assign free_slot_ok = free_slot_valid && !claim;
  assign s4_free = !pick_valid;
  assign resolved = !key_ok || cache_hit || slot_hit;

  assign request_out = request_lookup && resolved && !flow_parked && s4_free;
  assign request_ordered = request_lookup && resolved && (flow_parked || !s4_free);
  assign request_miss = request_lookup && !resolved;
  assign request_join = request_miss && !flow_slotless && walk_hit;
  assign request_take = request_miss && !flow_slotless && !walk_hit && free_slot_ok;
  assign request_slotless = request_miss && (flow_slotless || (!walk_hit && !free_slot_ok));
  assign displaced_park = s2_b_valid_q;

  assign relookup_out = relookup_lookup && resolved;
  assign relookup_join = relookup_lookup && !resolved && walk_hit;
  assign relookup_take = relookup_lookup && !resolved && !walk_hit;

  assign alloc = request_ordered || request_join || request_take || request_slotless || displaced_park;

  // S3: translation in payload format
  // A queue payload is either the request without its flow (waiting and slotless entries) or a translation
  // before its permission check (ordered entries, and every request on its way to S4). Both keep the
  // opcode in [85:82], the handle in [81:66] and the page offset in [11:0]. A translation holds the PPN in
  // [39:12], the status so far in [50:48], the key and page permissions in [53:51] and [56:54] and the
  // attributes in [60:57].
  // A page can be in the cache and in a filled slot at once, with the same translation, so the two
  // sources are simply ORed.
  logic [91:0] translation;
  logic [91:0] subject_payload;
  logic [91:0] displaced_payload;

  always_comb begin
    translation = '0;
    translation[85:82] = subject[95:92];
    translation[81:66] = subject[81:66];
    translation[60:57] = way_fields[3:0] | match_result[31:28];
    translation[56:54] = way_fields[6:4] | match_result[34:32];
    translation[53:51] = s2_key_q[14:12];
    translation[50:48] = key_ok ? match_result[37:35] : STATUS_KEY_FAULT;
    translation[39:12] = way_fields[34:7] | match_result[27:0];
    translation[11:0] = subject[11:0];
  end

  assign subject_payload = {6'd0, subject[95:92], subject[81:0]};
  assign displaced_payload = {6'd0, s2_b_payload_q};

  // S3 result register
  // A relookup that leaves can meet a displaced request in S3, so the displaced payload is written from
  // lane B and the translation keeps the result register.
  logic        s3_out_valid_q;
  logic        s3_from_queue_q;
  logic [9:0]  s3_flow_q;
  logic        s3_park_q;
  logic        s3_park_displaced_q;
  logic [4:0]  s3_park_index_q;
  logic [91:0] s3_payload_q;
  logic [91:0] park_payload;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_out_valid_q <= 1'b0;
      s3_park_q <= 1'b0;
    end else begin
      s3_out_valid_q <= request_out || relookup_out;
      s3_park_q <= alloc;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_from_queue_q <= relookup_out;
    s3_flow_q <= subject[91:82];
    s3_park_displaced_q <= displaced_park;
    s3_park_index_q <= free_entry_index;
    if (request_out || request_ordered || relookup_out) begin
      s3_payload_q <= translation;
    end else begin
      s3_payload_q <= subject_payload;
    end
  end

  assign park_payload = s3_park_displaced_q ? displaced_payload : s3_payload_q;

  // Key valid flops
  logic [5:0] key_index;

  assign key_index = subject[65:60];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      key_valid_q <= '0;
    end else if (s2_a_valid_q && s2_a_kind_q[KIND_KEY_WRITE]) begin
      key_valid_q[key_index] <= subject[27];
    end
  end

  // Replay read stage: the register file reads the payload while the slot result is registered
  logic        rp_valid_q;
  logic        rp_ordered_q;
  logic [9:0]  rp_flow_q;
  logic [2:0]  rp_key_perm_q;
  logic [37:0] rp_result_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rp_valid_q <= 1'b0;
    end else begin
      rp_valid_q <= pick_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rp_ordered_q <= pick_ordered;
    rp_flow_q <= pick_flow;
    rp_key_perm_q <= pick_key_perm;
    rp_result_q <= release_result;
  end

  // S4: final status and permission check, east port register
  logic        waiting_replay;
  // The two payload formats leave different bits unused here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0] out_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  out_flow;
  logic [2:0]  status_pre;
  logic [2:0]  key_perm;
  logic [2:0]  page_perm;
  logic [3:0]  out_attr;
  logic [27:0] out_ppn;
  logic [3:0]  opcode;
  logic [2:0]  granted;
  logic [2:0]  needed;
  logic [2:0]  status;
  logic        status_ok;
  logic        tr_valid_q;
  logic [79:0] tr_data_q;
  logic        tr_from_queue_q;
  logic        tr_no_walk_q;

  assign waiting_replay = rp_valid_q && !rp_ordered_q;
  assign out_payload = rp_valid_q ? read_payload : s3_payload_q;
  assign out_flow = rp_valid_q ? rp_flow_q : s3_flow_q;
  assign status_pre = waiting_replay ? rp_result_q[37:35] : out_payload[50:48];
  assign key_perm = waiting_replay ? rp_key_perm_q : out_payload[53:51];
  assign page_perm = waiting_replay ? rp_result_q[34:32] : out_payload[56:54];
  assign out_attr = waiting_replay ? rp_result_q[31:28] : out_payload[60:57];
  assign out_ppn = waiting_replay ? rp_result_q[27:0] : out_payload[39:12];
  assign opcode = out_payload[85:82];
  assign granted = key_perm & page_perm;

  // Opcode class 0 to 2 needs read, write or reduce, class 3 all three
  always_comb begin
    case (opcode[3:2])
      2'd0: needed = 3'b001;
      2'd1: needed = 3'b010;
      2'd2: needed = 3'b100;
      default: needed = 3'b111;
    endcase
  end

  always_comb begin
    if (status_pre != STATUS_OK) begin
      status = status_pre;
    end else if ((needed & ~granted) != 3'd0) begin
      status = STATUS_PERM_FAULT;
    end else begin
      status = STATUS_OK;
    end
  end

  assign status_ok = status == STATUS_OK;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tr_valid_q <= 1'b0;
    end else begin
      tr_valid_q <= rp_valid_q || s3_out_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    tr_data_q[79:77] <= status;
    tr_data_q[76:74] <= status_ok ? granted : 3'd0;
    tr_data_q[73:70] <= status_ok ? out_attr : 4'd0;
    tr_data_q[69:66] <= opcode;
    tr_data_q[65:56] <= out_flow;
    tr_data_q[55:40] <= out_payload[81:66];
    tr_data_q[39:0] <= status_ok ? {out_ppn, out_payload[11:0]} : 40'd0;
    tr_from_queue_q <= rp_valid_q || s3_from_queue_q;
    tr_no_walk_q <= !waiting_replay;
  end

  assign tr_valid = tr_valid_q;
  assign tr_data = tr_data_q;

  // Ready covers every request in S0 to S3 and the one that a high ready would admit
  // The count of entries in use is a cycle old, so the entry allocated at the last edge is added to it.
  // Entries that left since then only make the estimate safer.
  logic [2:0] in_flight;
  logic       s1_request;
  logic       s2_request;
  logic [5:0] free_estimate;

  assign s1_request = (s1_a_valid_q && s1_a_kind_q[KIND_REQUEST]) || s1_b_valid_q;
  assign s2_request = (s2_a_valid_q && s2_a_kind_q[KIND_REQUEST]) || s2_b_valid_q;
  assign in_flight = {2'd0, s0_valid_q} + {2'd0, s1_request} + {2'd0, s2_request} + {2'd0, rq_ready_q};
  assign free_estimate = 6'd32 - used_entries - {5'd0, s3_park_q};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rq_ready_q <= 1'b0;
    end else begin
      rq_ready_q <= free_estimate > {3'd0, in_flight};
    end
  end

  // Cache state
  atu_slice_cache u_cache (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .lookup_set  (subject[18:12]),
    .lookup_valid(lookup_valid),
    .hit_update  (lookup && cache_hit),
    .hit_way     ({way_match[3] || way_match[2], way_match[3] || way_match[1]}),
    .write_update(s2_a_valid_q && s2_a_kind_q[KIND_CACHE_WRITE]),
    .write_way   (s2_a_way_q),
    .invalidate  (invalidate_s3),
    .victim_set  (op_data[18:12]),
    .victim_busy (victim_busy),
    .victim_way  (victim_way)
  );

  // Page slots, walks and fills
  atu_slice_pages #(
    .PAGES(PAGES)
  ) u_pages (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .match_vpn       (subject[47:12]),
    .match_filled    (match_filled),
    .match_walk      (match_walk),
    .match_result    (match_result),
    .free_valid      (free_slot_valid),
    .free_index      (free_slot_index),
    .take            (request_take),
    .join_walk       (request_join || relookup_join),
    .reserve         (claim),
    .reserved_lookup (relookup_lookup),
    .reserved_take   (relookup_take),
    .reserved_release(relookup_out || relookup_join),
    .reserved_slot   (reserved_slot),
    .invalidate      (invalidate_s3),
    .release_valid   (pick_valid && !pick_ordered),
    .release_slot    (pick_slot),
    .release_result  (release_result),
    .filled          (slot_filled),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_way       (write_way),
    .write_set       (write_set),
    .write_select    (write_select),
    .write_done      (s2_a_valid_q && s2_a_kind_q[KIND_CACHE_WRITE]),
    .write_done_slot (s2_a_aux_q),
    .busy_count      (busy_slots),
    .wk_valid        (wk_valid),
    .wk_vpn          (wk_vpn),
    .wk_slot         (wk_slot),
    .wk_ready        (wk_ready),
    .fl_valid        (fl_valid),
    .fl_slot         (fl_slot),
    .fl_status       (fl_status),
    .fl_ppn          (fl_ppn),
    .fl_perm         (fl_perm),
    .fl_attr         (fl_attr)
  );

  // Miss queue and replay engine
  atu_slice_queue #(
    .PAGES(PAGES)
  ) u_queue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .search_flow      (search_flow),
    .flow_parked      (flow_parked),
    .flow_slotless    (flow_slotless),
    .free_valid       (free_entry_valid),
    .free_index       (free_entry_index),
    .used_count       (used_entries),
    .alloc            (alloc),
    .alloc_ordered    (request_ordered),
    .alloc_waiting    (request_join || request_take),
    .alloc_slotless   (request_slotless || displaced_park),
    .alloc_slot       (walk_hit ? walk_index : free_slot_index),
    .alloc_key_perm   (s2_key_q[14:12]),
    .payload_write    (s3_park_q),
    .payload_index    (s3_park_index_q),
    .payload          (park_payload),
    .relookup_lookup  (relookup_lookup),
    .relookup_wait    (relookup_join || relookup_take),
    .relookup_leave   (relookup_out),
    .relookup_index   (s2_a_aux_q),
    .relookup_slot    (walk_hit ? walk_index : reserved_slot),
    .relookup_key_perm(s2_key_q[14:12]),
    .slot_filled      (slot_filled),
    .pick_block       ((s1_a_valid_q && s1_a_kind_q[KIND_RELOOKUP]) || fetch_force),
    .pick_valid       (pick_valid),
    .pick_index       (pick_index),
    .pick_ordered     (pick_ordered),
    .pick_slot        (pick_slot),
    .pick_flow        (pick_flow),
    .pick_key_perm    (pick_key_perm),
    .read_payload     (read_payload),
    .fetch            (fetch),
    .fetch_index      (fetch_index),
    .fetch_flow       (fetch_flow),
    .candidate_search (candidate_search),
    .candidate_valid  (candidate_valid),
    .candidate_index  (candidate_index),
    .entry_valid      (entry_valid),
    .left_valid       (left_valid),
    .left_index       (left_index)
  );

  // Op lane
  atu_slice_ops u_ops (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s0_valid        (s0_valid_q),
    .issue           (issue),
    .op_kind         (op_kind),
    .op_data         (op_data),
    .op_aux          (op_aux),
    .config_valid    (config_op_valid),
    .config_kind     (config_op_kind),
    .config_index    (config_op_index),
    .config_data     (config_op_data),
    .config_grant    (config_grant),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_way       (write_way),
    .write_set       (write_set),
    .write_select    (write_select),
    .candidate_valid (candidate_valid),
    .candidate_index (candidate_index),
    .free_slot_valid (free_slot_valid),
    .free_slot_index (free_slot_index),
    .claim           (claim),
    .candidate_search(candidate_search),
    .relookup_slot   (reserved_slot),
    .relookup_done   (relookup_lookup),
    .pick_valid      (pick_valid),
    .fetch           (fetch),
    .fetch_index     (fetch_index),
    .fetch_force     (fetch_force),
    .read_payload    (read_payload[85:0]),
    .fetch_flow      (fetch_flow),
    .invalidate      (invalidate_s3)
  );

  // Register access, counters and drain
  atu_slice_config u_config (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_status   (cfg_status),
    .cfg_rdata    (cfg_rdata),
    .op_valid     (config_op_valid),
    .op_kind      (config_op_kind),
    .op_index     (config_op_index),
    .op_data      (config_op_data),
    .op_grant     (config_grant),
    .key_read_done(s2_a_valid_q && s2_a_kind_q[KIND_KEY_READ]),
    .key_read_data({s2_key_q[27] && key_valid_q[key_index], s2_key_q[26:0]}),
    .drain_start  (s2_a_valid_q && (s2_a_kind_q[KIND_KEY_WRITE] || s2_a_kind_q[KIND_INVALIDATE])),
    .entry_valid  (entry_valid),
    .pick_valid   (pick_valid),
    .pick_index   (pick_index),
    .left_valid   (left_valid),
    .left_index   (left_index),
    .count_hit    (tr_valid_q && tr_no_walk_q && (tr_data_q[79:77] == STATUS_OK)),
    .count_walk   (wk_valid && wk_ready),
    .count_replay (tr_valid_q && tr_from_queue_q),
    .count_fault  (tr_valid_q && (tr_data_q[79:77] != STATUS_OK)),
    .used_entries (used_entries),
    .busy_slots   (busy_slots)
  );

  // Checks
  // They wait for the first reset, because before it the flops, and rst_n from the top's own reset
  // register, can hold any value.
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!lookup || ((way_match & (way_match - 4'd1)) == 4'd0))
        else $error("two valid ways of set %0d hold one page", subject[18:12]);
      assert (!(rp_valid_q && s3_out_valid_q))
        else $error("a replay and a lookup meet at S4");
      assert (!alloc || free_entry_valid)
        else $error("miss queue has no free entry");
      assert (!(relookup_lookup && pick_valid))
        else $error("a relookup meets a replay pick");
      assert (!(fetch && pick_valid))
        else $error("relookup fetch and replay share the read port");
      assert (!(s1_b_valid_q && s2_b_valid_q))
        else $error("displaced requests in consecutive cycles");
    end
  end

endmodule
