// Register access from the cfg_ port, which is registered at the slice's edge. Counter and occupancy
// accesses are answered in the cycle after that. Key-table accesses and the invalidation go through the
// op lane, and a key-table write or an invalidation is answered only after every request that was in the
// slice when it took effect has left. That drain tracks queue entries by a mask, which is captured once
// the requests in S0 to S2 have decided.
module atu_slice_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  // Key entries are 28 bits, so write data [31:28] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_done,
  output logic [1:0]  cfg_status,
  output logic [31:0] cfg_rdata,

  // Table access through the op lane: {invalidate, key read, key write}
  output logic        op_valid,
  output logic [2:0]  op_kind,
  output logic [5:0]  op_index,
  output logic [27:0] op_data,
  input  logic        op_grant,
  input  logic        key_read_done,
  input  logic [27:0] key_read_data,
  input  logic        drain_start,

  // Drain
  input  logic [31:0] entry_valid,
  input  logic        pick_valid,
  input  logic [4:0]  pick_index,
  input  logic        left_valid,
  input  logic [4:0]  left_index,

  // Counters and occupancy
  input  logic        count_hit,
  input  logic        count_walk,
  input  logic        count_replay,
  input  logic        count_fault,
  input  logic [5:0]  used_entries,
  input  logic [4:0]  busy_slots
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Access register
  // The top's cfg_ fan-out reaches the slices over up to 170 um of wire. Decoded straight from the pins,
  // a read missed setup by 64 ps when the top and its slices were timed flat.
  logic        access_valid_q;
  logic        access_write_q;
  logic [11:0] access_addr_q;
  logic [27:0] access_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write_q <= cfg_write;
      access_addr_q <= cfg_addr;
      access_wdata_q <= cfg_wdata[27:0];
    end
  end

  // Decode
  logic key_access;
  logic invalidate_access;
  logic counter_access;
  logic occupancy_access;
  logic table_access;
  logic error;

  assign key_access = access_addr_q[11:6] == 6'd0;
  assign invalidate_access = access_addr_q == 12'h100;
  assign counter_access = (access_addr_q >= 12'h101) && (access_addr_q <= 12'h104);
  assign occupancy_access = access_addr_q == 12'h105;
  assign table_access = key_access || (invalidate_access && access_write_q);
  assign error = !(table_access || counter_access || (occupancy_access && !access_write_q));

  // Table access waiting for the op lane
  logic        op_valid_q;
  logic [2:0]  op_kind_q;
  logic [5:0]  op_index_q;
  logic [27:0] op_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else if (access_valid_q && table_access) begin
      op_valid_q <= 1'b1;
    end else if (op_grant) begin
      op_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      op_kind_q <= {invalidate_access, !invalidate_access && !access_write_q,
                    !invalidate_access && access_write_q};
      op_index_q <= access_addr_q[5:0];
      op_data_q <= access_wdata_q;
    end
  end

  assign op_valid = op_valid_q;
  assign op_kind = op_kind_q;
  assign op_index = op_index_q;
  assign op_data = op_data_q;

  // Counters: hits, walks, replays, faults
  logic [3:0]       count_event;
  logic [3:0]       count_clear;
  logic [3:0][31:0] counter_q;

  assign count_event = {count_fault, count_replay, count_walk, count_hit};

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    assign count_clear[k] = access_valid_q && access_write_q && (access_addr_q == 12'(12'h101 + k));

    atu_clock_gate u_counter_gate (
      .clk      (clk),
      .enable   (!rst_n || count_event[k] || count_clear[k]),
      .scan_en  (scan_en),
      .gated_clk(counter_clk)
    );

    // A write clears the counter but still counts an event of the same cycle
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (count_clear[k]) begin
        count_q <= {31'd0, count_event[k]};
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter_q[k] = count_q;
  end

  // Occupancy
  logic [12:0] occupancy_q;

  always_ff @(posedge clk) begin
    occupancy_q <= {busy_slots, 2'd0, used_entries};
  end

  // Direct read data
  logic [31:0] direct_data;

  always_comb begin
    direct_data = '0;
    if (counter_access && !access_write_q) begin
      direct_data = counter_q[access_addr_q[1:0] - 2'd1];
    end else if (occupancy_access && !access_write_q) begin
      direct_data = {19'd0, occupancy_q};
    end
  end

  // Drain
  logic        settling_q;
  logic [1:0]  settle_q;
  logic        draining_q;
  logic        flushing_q;
  logic [31:0] mask_q;
  logic [31:0] left_onehot;

  assign left_onehot = (pick_valid ? 32'(1) << pick_index : '0) | (left_valid ? 32'(1) << left_index : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling_q <= 1'b0;
      settle_q <= '0;
      draining_q <= 1'b0;
      flushing_q <= 1'b0;
    end else begin
      flushing_q <= 1'b0;
      if (drain_start) begin
        settling_q <= 1'b1;
        settle_q <= 2'd2;
      end else if (settling_q) begin
        if (settle_q == 2'd0) begin
          settling_q <= 1'b0;
          draining_q <= 1'b1;
        end else begin
          settle_q <= settle_q - 2'd1;
        end
      end else if (draining_q && (mask_q == '0)) begin
        draining_q <= 1'b0;
        flushing_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settling_q && (settle_q == 2'd0)) begin
      mask_q <= entry_valid;
    end else begin
      mask_q <= mask_q & ~left_onehot;
    end
  end

  // Answer
  logic        done_q;
  logic [1:0]  status_q;
  logic [31:0] rdata_q;
  logic        direct;

  assign direct = access_valid_q && !table_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= direct || key_read_done || flushing_q;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      status_q <= error ? STATUS_ERROR : STATUS_OK;
      rdata_q <= direct_data;
    end else begin
      status_q <= STATUS_OK;
      rdata_q <= key_read_done ? {4'd0, key_read_data} : '0;
    end
  end

  assign cfg_done = done_q;
  assign cfg_status = status_q;
  assign cfg_rdata = rdata_q;

endmodule
