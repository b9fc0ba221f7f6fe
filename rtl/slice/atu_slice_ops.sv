// Table operations for the S1 op lane. One op waits in a holding register, chosen round robin among a
// register access, a cache write and a relookup. It takes S1 in a cycle without a new request, or after
// waiting 64 cycles. A relookup first reserves a free page slot for the oldest slotless flow head, then
// reads that entry's payload through the queue's read port when no replay is using it.
module atu_slice_ops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // S1
  input  logic        s0_valid,
  output logic        issue,
  output logic [5:0]  op_kind,
  output logic [95:0] op_data,
  output logic [4:0]  op_aux,

  // Register access candidate: {invalidate, key read, key write}
  input  logic        config_valid,
  input  logic [2:0]  config_kind,
  input  logic [5:0]  config_index,
  input  logic [27:0] config_data,
  output logic        config_grant,

  // Cache write candidate
  input  logic        write_valid,
  input  logic [4:0]  write_slot,
  input  logic [63:0] write_way,
  input  logic [6:0]  write_set,
  output logic        write_select,

  // Relookup start
  input  logic        candidate_valid,
  input  logic [4:0]  candidate_index,
  input  logic        free_slot_valid,
  input  logic [4:0]  free_slot_index,
  output logic        claim,
  output logic        candidate_search,
  output logic [4:0]  relookup_slot,
  input  logic        relookup_done,

  // Relookup fetch
  input  logic        pick_valid,
  output logic        fetch,
  output logic [4:0]  fetch_index,
  output logic        fetch_force,
  input  logic [85:0] read_payload,
  input  logic [9:0]  fetch_flow,

  // Invalidation in S3
  input  logic        invalidate
);

  localparam int KIND_RELOOKUP = 1;
  localparam int KIND_CACHE_WRITE = 2;

  // Holding register
  logic        op_valid_q;
  logic [5:0]  op_kind_q;
  logic [95:0] op_data_q;
  logic [4:0]  op_aux_q;
  logic        fetch_pending_q;
  logic        fetch_arrive_q;
  logic [5:0]  issue_wait_q;
  logic [5:0]  fetch_wait_q;
  logic        ready_q;
  logic        forced_q;
  logic        load;
  logic        drop;

  // Issue is two gates from flops, because it selects the SRAM addresses in S1
  assign issue = ready_q && (!s0_valid || forced_q);
  assign load = !op_valid_q || issue;
  assign drop = invalidate && op_kind_q[KIND_CACHE_WRITE] && !issue;

  assign op_kind = op_kind_q;
  assign op_data = op_data_q;
  assign op_aux = op_aux_q;

  // Round robin over {relookup, cache write, register access}
  logic [2:0] last_q;
  logic       config_ok;
  logic       write_ok;
  logic       relookup_ok;
  logic       grant_config;
  logic       grant_write;
  logic       grant_relookup;
  logic       rl_idle_q;
  logic       rl_held_q;
  logic [4:0] rl_entry_q;
  logic [4:0] rl_slot_q;

  assign config_ok = load && config_valid;
  assign write_ok = load && write_valid && !invalidate;
  assign relookup_ok = load && rl_held_q;

  always_comb begin
    grant_config = 1'b0;
    grant_write = 1'b0;
    grant_relookup = 1'b0;
    if (last_q[0]) begin
      if (write_ok) begin
        grant_write = 1'b1;
      end else if (relookup_ok) begin
        grant_relookup = 1'b1;
      end else if (config_ok) begin
        grant_config = 1'b1;
      end
    end else if (last_q[1]) begin
      if (relookup_ok) begin
        grant_relookup = 1'b1;
      end else if (config_ok) begin
        grant_config = 1'b1;
      end else if (write_ok) begin
        grant_write = 1'b1;
      end
    end else if (last_q[2]) begin
      if (config_ok) begin
        grant_config = 1'b1;
      end else if (write_ok) begin
        grant_write = 1'b1;
      end else if (relookup_ok) begin
        grant_relookup = 1'b1;
      end
    end
  end

  assign config_grant = grant_config;
  assign write_select = grant_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 3'b100;
    end else if (grant_config || grant_write || grant_relookup) begin
      last_q <= {grant_relookup, grant_write, grant_config};
    end
  end

  // Relookup fetch
  // A fetch that has waited 64 cycles blocks the replay pick once, so the read port is free next cycle.
  assign fetch = op_valid_q && fetch_pending_q && !pick_valid;
  assign fetch_index = op_aux_q;
  assign fetch_force = fetch_wait_q == 6'd63;

  // Holding register next state
  // A cache write waits one cycle in the holding register, because its way is chosen there a cycle ahead.
  logic       op_valid_d;
  logic [5:0] op_kind_d;
  logic       fetch_pending_d;
  logic       settled_d;
  logic [5:0] issue_wait_d;

  always_comb begin
    op_valid_d = op_valid_q;
    op_kind_d = op_kind_q;
    fetch_pending_d = fetch_pending_q && !fetch;
    settled_d = op_valid_q && !load;
    issue_wait_d = '0;
    if (ready_q && !issue) begin
      issue_wait_d = issue_wait_q + 6'd1;
    end
    if (grant_config) begin
      op_valid_d = 1'b1;
      op_kind_d = {config_kind, 3'b000};
    end else if (grant_write) begin
      op_valid_d = 1'b1;
      op_kind_d = 6'(1 << KIND_CACHE_WRITE);
    end else if (grant_relookup) begin
      op_valid_d = 1'b1;
      op_kind_d = 6'(1 << KIND_RELOOKUP);
      fetch_pending_d = 1'b1;
    end else if (issue || drop) begin
      op_valid_d = 1'b0;
      op_kind_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_kind_q <= '0;
      fetch_pending_q <= 1'b0;
      fetch_arrive_q <= 1'b0;
      issue_wait_q <= '0;
      fetch_wait_q <= '0;
      ready_q <= 1'b0;
      forced_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid_d;
      op_kind_q <= op_kind_d;
      fetch_pending_q <= fetch_pending_d;
      fetch_arrive_q <= fetch;
      issue_wait_q <= issue_wait_d;
      ready_q <= op_valid_d && !fetch_pending_d && !fetch && (settled_d || !op_kind_d[KIND_CACHE_WRITE]);
      forced_q <= issue_wait_d == 6'd63;
      if (!fetch_pending_q || fetch) begin
        fetch_wait_q <= '0;
      end else if (!fetch_force) begin
        fetch_wait_q <= fetch_wait_q + 6'd1;
      end
    end
  end

  // Op data, loaded at a grant and again when a relookup's payload arrives
  logic        data_clk;
  logic [95:0] data_next;
  logic [4:0]  aux_next;

  always_comb begin
    data_next = '0;
    aux_next = rl_entry_q;
    if (fetch_arrive_q) begin
      data_next = {read_payload[85:82], fetch_flow, read_payload[81:0]};
      aux_next = op_aux_q;
    end else if (grant_config) begin
      data_next[65:60] = config_index;
      data_next[27:0] = config_data;
    end else if (grant_write) begin
      data_next[95:32] = write_way;
      data_next[18:12] = write_set;
      aux_next = write_slot;
    end
  end

  atu_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (fetch_arrive_q || grant_config || grant_write || grant_relookup),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    op_data_q <= data_next;
    op_aux_q <= aux_next;
  end

  // Relookup sequence: idle, holding a reserved slot, then in the op lane until its S3
  assign claim = rl_idle_q && candidate_valid && free_slot_valid;
  assign candidate_search = rl_idle_q && !claim;
  assign relookup_slot = rl_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_idle_q <= 1'b1;
      rl_held_q <= 1'b0;
    end else if (claim) begin
      rl_idle_q <= 1'b0;
      rl_held_q <= 1'b1;
    end else if (grant_relookup) begin
      rl_held_q <= 1'b0;
    end else if (relookup_done) begin
      rl_idle_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      rl_entry_q <= candidate_index;
      rl_slot_q <= free_slot_index;
    end
  end

endmodule
