// Walk buffers of the four slices and their round-robin pick. A buffer keeps only the slot bits that
// a slice of PAGES slots drives; the wider upper bits of wk_slot are constant and stay unread.
module atu_walk_arbiter #(
  parameter int PAGES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // walk requests
  input  logic [3:0]       wk_valid,
  input  logic [3:0][35:0] wk_vpn,
  input  logic [3:0][4:0]  wk_slot,
  output logic [3:0]       wk_ready,

  // issue into the walker
  input  logic             issue_enable,
  output logic             issue_valid,
  output logic [1:0]       issue_slice,
  output logic [35:0]      issue_vpn,
  output logic [4:0]       issue_slot
);

  logic [3:0]       full_q;
  logic [3:0]       ready_q;
  logic [1:0]       pointer_q;
  logic [3:0][35:0] buffer_vpn;
  localparam int SLOT_BITS = (PAGES > 1) ? $clog2(PAGES) : 1;

  logic [3:0][SLOT_BITS-1:0] buffer_slot;
  logic [3:0]       accept;
  logic [3:0]       grant;
  logic [3:0]       full_next;
  logic             found;
  logic [1:0]       chosen;

  assign accept = wk_valid & ready_q;

  // one-entry buffers
  for (genvar i = 0; i < 4; i++) begin : gen_buffer
    logic        buffer_clk;
    logic [35:0] vpn_q;
    logic [SLOT_BITS-1:0] slot_q;

    atu_clock_gate u_gate (
      .clk      (clk),
      .enable   (accept[i]),
      .scan_en  (scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      vpn_q <= wk_vpn[i];
      slot_q <= wk_slot[i][SLOT_BITS-1:0];
    end

    assign buffer_vpn[i] = vpn_q;
    assign buffer_slot[i] = slot_q;
  end

  // round robin from the pointer
  always_comb begin
    found = 1'b0;
    chosen = pointer_q;
    for (int k = 0; k < 4; k++) begin
      if (!found && full_q[2'(pointer_q + 2'(k))]) begin
        found = 1'b1;
        chosen = 2'(pointer_q + 2'(k));
      end
    end
  end

  assign issue_valid = issue_enable & found;
  assign issue_slice = chosen;
  assign issue_vpn = buffer_vpn[chosen];
  assign issue_slot = 5'(buffer_slot[chosen]);

  for (genvar i = 0; i < 4; i++) begin : gen_grant
    assign grant[i] = issue_valid & (chosen == 2'(i));
  end

  assign full_next = accept | (full_q & ~grant);

  // buffer state, ready registered from the next fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      ready_q <= '0;
      pointer_q <= '0;
    end else begin
      full_q <= full_next;
      ready_q <= ~full_next;
      if (issue_valid) begin
        pointer_q <= chosen + 2'd1;
      end
    end
  end

  assign wk_ready = ready_q;

endmodule
