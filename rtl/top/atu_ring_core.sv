// Core side of the ring node. It takes one access from the ring side by a four-phase handshake,
// performs it on the walker tables, the error counters or a slice's cfg_ port, and holds the answer
// stable while ack is high. After a core reset it starts nothing until the ring side's request has
// been seen low, so an access from before the reset is never performed again.
module atu_ring_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // handshake with the ring side
  input  logic             ring_request,
  input  logic             ring_write,
  input  logic [15:0]      ring_address,
  input  logic [31:0]      ring_write_data,
  output logic             core_acknowledge,
  output logic             core_idle,
  output logic [1:0]       response_status,
  output logic [31:0]      response_data,

  // walker tables
  output logic             table_request,
  output logic             table_leaf,
  output logic             table_write,
  output logic [11:0]      table_address,
  output logic [63:0]      table_write_data,
  input  logic             table_grant,
  input  logic             table_done,
  input  logic [31:0]      table_read_data,

  // error counters
  output logic             clear_corrected,
  output logic             clear_uncorrectable,
  input  logic [31:0]      corrected_count,
  input  logic [31:0]      uncorrectable_count,

  // slice register access
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_done,
  input  logic [3:0][1:0]  cfg_status,
  input  logic [3:0][31:0] cfg_rdata
);

  logic        request_sync;
  logic        arm_q;
  logic        idle_q;
  logic        busy_q;
  logic        acknowledge_q;
  logic        start_q;
  logic        capture;
  logic        done;
  logic [15:0] address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic [31:0] staging_q;
  logic        table_request_q;
  logic        slice_wait_q;
  logic [3:0]  cfg_valid_q;

  atu_sync u_request_sync (
    .clk(clk),
    .d  (ring_request),
    .q  (request_sync)
  );

  // handshake state, one-hot
  assign capture = idle_q & request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q <= 1'b1;
      idle_q <= 1'b0;
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      arm_q <= arm_q & request_sync;
      idle_q <= (idle_q | arm_q | acknowledge_q) & ~request_sync;
      busy_q <= capture | (busy_q & ~done);
      acknowledge_q <= (busy_q & done) | (acknowledge_q & request_sync);
      start_q <= capture;
    end
  end

  assign core_acknowledge = acknowledge_q;
  assign core_idle = idle_q;

  // access capture; the ring side holds these stable while its request is high
  logic capture_clk;

  atu_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address_q <= ring_address;
    write_q <= ring_write;
    write_data_q <= ring_write_data;
  end

  // decode
  logic       target_directory;
  logic       target_leaf;
  logic       target_counter;
  logic       target_slice;
  logic [1:0] slice_index;
  logic       staging_write;
  logic       table_access;

  assign target_directory = address_q[15:12] == 4'h0;
  assign target_leaf = address_q[15:12] == 4'h1;
  assign target_counter = address_q[15:12] == 4'h2;
  assign target_slice = address_q[15:14] == 2'b01;
  assign slice_index = address_q[13:12];
  assign staging_write = (target_directory | target_leaf) & write_q & ~address_q[0];
  assign table_access = (target_directory | target_leaf) & ~staging_write;

  // staging register for the low half of a 64-bit write
  logic staging_clk;

  atu_clock_gate u_staging_gate (
    .clk      (clk),
    .enable   (start_q & staging_write),
    .scan_en  (scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= write_data_q;
  end

  // walker tables, counters and slices
  logic slice_answer;

  assign slice_answer = slice_wait_q & cfg_done[slice_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request_q <= 1'b0;
      slice_wait_q <= 1'b0;
      cfg_valid_q <= '0;
    end else begin
      table_request_q <= (start_q & table_access) | (table_request_q & ~table_grant);
      slice_wait_q <= (start_q & target_slice) | (slice_wait_q & ~slice_answer);
      for (int i = 0; i < 4; i++) begin
        cfg_valid_q[i] <= start_q & target_slice & (slice_index == 2'(i));
      end
    end
  end

  assign table_request = table_request_q;
  assign table_leaf = target_leaf;
  assign table_write = write_q;
  assign table_address = address_q[11:0];
  assign table_write_data = {write_data_q, staging_q};

  assign clear_corrected = start_q & target_counter & write_q & ~address_q[0];
  assign clear_uncorrectable = start_q & target_counter & write_q & address_q[0];

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = write_q;
  assign cfg_addr = address_q[11:0];
  assign cfg_wdata = write_data_q;

  // answer
  logic        answer_clk;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  assign done = (start_q & (staging_write | target_counter)) | (busy_q & table_done) | slice_answer;

  always_comb begin
    answer_status = 2'd0;
    answer_data = table_read_data;
    if (target_counter) begin
      answer_data = address_q[0] ? uncorrectable_count : corrected_count;
    end else if (target_slice) begin
      answer_status = cfg_status[slice_index];
      answer_data = cfg_rdata[slice_index];
    end
  end

  atu_clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (busy_q & done),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response_status <= answer_status;
    response_data <= answer_data;
  end

endmodule
