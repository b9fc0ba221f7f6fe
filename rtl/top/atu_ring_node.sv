// Ring side of the register-ring node. Flits pass one node per ring cycle; a request with hops 0 is
// answered at once (BUSY, RESET or ERROR) or held and sent to the core side by a four-phase
// handshake, and its response goes out in the first empty slot. A crossing starts only while the
// synchronized core side is idle and out of reset, and is abandoned with RESET when a core reset is seen.
module atu_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // handshake with the core side
  output logic        request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        core_acknowledge,
  input  logic        core_idle,
  input  logic        core_reset_n,
  input  logic [1:0]  core_response_status,
  input  logic [31:0] core_response_data
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;

  logic        acknowledge_sync;
  logic        idle_sync;
  logic        core_reset_n_sync;

  atu_sync u_acknowledge_sync (
    .clk(clk),
    .d  (core_acknowledge),
    .q  (acknowledge_sync)
  );

  atu_sync u_idle_sync (
    .clk(clk),
    .d  (core_idle),
    .q  (idle_sync)
  );

  atu_sync u_core_reset_sync (
    .clk(clk),
    .d  (core_reset_n),
    .q  (core_reset_n_sync)
  );

  // input register
  logic        in_valid_q;
  logic [63:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // flit fields
  logic [3:0]  hops;
  logic [1:0]  kind;
  logic [7:0]  tag;
  logic [15:0] address;
  logic        address_known;

  assign hops = in_data_q[63:60];
  assign kind = in_data_q[59:58];
  assign tag = in_data_q[55:48];
  assign address = in_data_q[47:32];

  // register map
  assign address_known = (address[15:9] == 7'h00) |
                         (address[15:12] == 4'h1) |
                         (address[15:1] == 15'h1000) |
                         ((address[15:14] == 2'b01) & (address[11:6] == 6'h00)) |
                         ((address[15:14] == 2'b01) & (address[11:3] == 9'h020) & (address[2:0] <= 3'd5));

  // requests for this node
  logic        hold_valid_q;
  logic        request_q;
  logic        response_pending_q;
  logic        core_reset_seen_q;
  logic        core_resetting;
  logic        for_node;
  logic        take;
  logic        answer_now;
  logic [1:0]  answer_status;
  logic        send_response;
  logic        waiting;
  logic        start;
  logic        abandon;
  logic        complete;

  assign core_resetting = ~core_reset_n_sync | core_reset_seen_q;
  assign for_node = in_valid_q & ~kind[1] & (hops == 4'd0);
  assign take = for_node & ~hold_valid_q & ~core_resetting & address_known;
  assign answer_now = for_node & ~take;

  always_comb begin
    if (hold_valid_q) begin
      answer_status = STATUS_BUSY;
    end else if (core_resetting) begin
      answer_status = STATUS_RESET;
    end else begin
      answer_status = STATUS_ERROR;
    end
  end

  // crossing
  assign send_response = response_pending_q & ~in_valid_q;
  assign waiting = hold_valid_q & ~request_q & ~response_pending_q;
  assign start = waiting & ~core_resetting & ~acknowledge_sync & idle_sync;
  assign abandon = (waiting | request_q) & core_resetting;
  assign complete = request_q & ~core_resetting & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      request_q <= 1'b0;
      response_pending_q <= 1'b0;
      core_reset_seen_q <= 1'b0;
    end else begin
      hold_valid_q <= take | (hold_valid_q & ~send_response);
      request_q <= start | (request_q & ~abandon & ~complete);
      response_pending_q <= abandon | complete | (response_pending_q & ~send_response);
      core_reset_seen_q <= ~core_reset_n_sync | (core_reset_seen_q & ~idle_sync);
    end
  end

  // held access
  logic        hold_clk;
  logic        hold_write_q;
  logic [7:0]  hold_tag_q;
  logic [15:0] hold_address_q;
  logic [31:0] hold_data_q;

  atu_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= kind[0];
    hold_tag_q <= tag;
    hold_address_q <= address;
    hold_data_q <= in_data_q[31:0];
  end

  assign request = request_q;
  assign access_write = hold_write_q;
  assign access_address = hold_address_q;
  assign access_write_data = hold_data_q;

  // response
  logic        response_clk;
  logic [1:0]  response_status_q;
  logic [31:0] response_data_q;

  atu_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (abandon | complete),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (complete) begin
      response_status_q <= core_response_status;
    end else begin
      response_status_q <= STATUS_RESET;
    end
    if (complete && !hold_write_q && core_response_status == STATUS_OK) begin
      response_data_q <= core_response_data;
    end else begin
      response_data_q <= 32'd0;
    end
  end

  // output slot
  always_comb begin
    ring_out_valid = 1'b0;
    ring_out_data = in_data_q;
    if (in_valid_q) begin
      ring_out_valid = ~take;
      if (answer_now) begin
        ring_out_data = {4'd0, KIND_RESPONSE, answer_status, tag, address, 32'd0};
      end else if (!kind[1] && hops != 4'd0) begin
        ring_out_data[63:60] = hops - 4'd1;
      end
    end else if (response_pending_q) begin
      ring_out_valid = 1'b1;
      ring_out_data = {4'd0, KIND_RESPONSE, response_status_q, hold_tag_q, hold_address_q, response_data_q};
    end
    if (!rst_n) begin
      ring_out_valid = 1'b0;
    end
  end

endmodule
