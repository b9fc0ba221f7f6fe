// Self-checking testbench of atu_top, one test a run (+test=NAME)
module atu_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // outcome codes
  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] KEY_FAULT = 3'd1;
  localparam logic [2:0] PERM_FAULT = 3'd2;
  localparam logic [2:0] PAGE_FAULT = 3'd3;
  localparam logic [2:0] ECC_ERROR = 3'd4;

  // ring flit kinds and response statuses
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_BUSY = 2'd1;
  localparam logic [1:0] RING_ERROR = 2'd2;
  localparam logic [1:0] RING_RESET = 2'd3;

  // register map
  localparam logic [15:0] LEAF_BASE = 16'h1000;
  localparam logic [15:0] CORRECTED_ERRORS = 16'h2000;
  localparam logic [15:0] UNCORRECTABLE_ERRORS = 16'h2001;
  localparam int INVALIDATE = 'h100;
  localparam int HITS = 'h101;
  localparam int WALKS = 'h102;
  localparam int REPLAYS = 'h103;
  localparam int FAULTS = 'h104;
  localparam int OCCUPANCY = 'h105;

  // key choices of a generated request
  localparam int KEY_GOOD = 0;
  localparam int KEY_READ_ONLY = 1;
  localparam int KEY_BAD_TAG = 2;
  localparam int KEY_BAD_BASE = 3;
  localparam int KEY_INVALID = 4;

  // Queue size, and the stages that hold a request outside the queue (S4 and the replay read). With 30
  // outstanding the queue can take them all and the next one even if one of them is still counted in S4.
  localparam int QUEUE_ENTRIES = 32;
  localparam int OUTSTANDING_LIMIT = QUEUE_ENTRIES + 2;
  localparam int READY_FLOOR = QUEUE_ENTRIES - 2;
  localparam int RESET_NS = 40;

  // ---------------------------------------------------------------------------------------------
  // DUT

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [3:0]   rq_valid;
  logic [383:0] rq_data;
  logic [3:0]   rq_ready;
  logic [3:0]   tr_valid;
  logic [319:0] tr_data;
  logic         nb_in_valid;
  logic [575:0] nb_in_data;
  logic         nb_out_valid;
  logic [575:0] nb_out_data;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  int           neighbor_errors;
  int           neighbor_transfers;
  logic [1:0]   neighbor_mode;

  atu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .rq_ready      (rq_ready),
    .tr_valid      (tr_valid),
    .tr_data       (tr_data),
    .nb_in_valid   (nb_in_valid),
    .nb_in_data    (nb_in_data),
    .nb_out_valid  (nb_out_valid),
    .nb_out_data   (nb_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  atu_neighbor_agent u_neighbor (
    .clk      (core_clk),
    .mode     (neighbor_mode),
    .in_valid (nb_in_valid),
    .in_data  (nb_in_data),
    .out_valid(nb_out_valid),
    .out_data (nb_out_data),
    .errors   (neighbor_errors),
    .transfers(neighbor_transfers)
  );

  // ---------------------------------------------------------------------------------------------
  // Run control and error reporting

  string   test_name;
  real     period_ns;
  int      error_count;
  longint  edge_count;
  longint  ring_edge_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic finish_run();
    if (neighbor_errors != 0) begin
      fail($sformatf("neighbor bus: %0d mismatches in %0d transfers", neighbor_errors, neighbor_transfers));
    end
    $display("neighbor bus: %0d transfers passed", neighbor_transfers);
    if (access_count > 0) begin
      $display("ring: %0d accesses answered OK, %0.1f ring cycles on average, %0d at most", access_count,
               real'(access_cycles_total) / real'(access_count), access_cycles_max);
    end
    $display("errors: %0d", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    wait (error_count > 60);
    $display("too many errors, stopping");
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Clocks

  initial begin
    realtime high;
    realtime low;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Reference function, mirrored from the Python model

  int          data_position [57];
  int          data_index [64];
  logic [56:0] check_mask [6];

  function automatic void init_positions();
    int j;
    j = 0;
    for (int i = 0; i < 6; i++) begin
      check_mask[i] = '0;
    end
    for (int p = 0; p < 64; p++) begin
      data_index[p] = -1;
    end
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        data_position[j] = p;
        data_index[p] = j;
        for (int i = 0; i < 6; i++) begin
          check_mask[i][j] = p[i];
        end
        j++;
      end
    end
  endfunction

  function automatic logic [5:0] check_bits(logic [56:0] data);
    logic [5:0] check;
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & check_mask[i]);
    end
    return check;
  endfunction

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [62:0] word;
    word = {check_bits(data), data};
    return {^word, word};
  endfunction

  function automatic void secded_decode(input logic [63:0] word, output logic [56:0] data,
                                        output bit corrected, output bit uncorrectable);
    logic [5:0] syndrome;
    data = word[56:0];
    syndrome = word[62:57] ^ check_bits(data);
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (^word) begin
      corrected = 1'b1;
      if (data_index[syndrome] >= 0) begin
        data[data_index[syndrome]] = ~data[data_index[syndrome]];
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
  endfunction

  function automatic logic [2:0] class_need(logic [3:0] opcode);
    case (opcode[3:2])
      2'd0: return 3'b001;
      2'd1: return 3'b010;
      2'd2: return 3'b100;
      default: return 3'b111;
    endcase
  endfunction

  function automatic logic [79:0] translated(logic [2:0] status, logic [2:0] perm, logic [3:0] attr,
                                             logic [95:0] request, logic [39:0] paddr);
    return {status, perm, attr, request[95:92], request[91:82], request[81:66], paddr};
  endfunction

  function automatic logic [79:0] translate(input logic [95:0] request, input logic [27:0] key,
                                            input bit key_written, input logic [63:0] dir,
                                            input bit dir_written, input logic [63:0] leaf,
                                            input bit leaf_written, output bit unknown);
    logic [35:0] vpn;
    logic [56:0] data;
    logic [2:0]  granted;
    logic [2:0]  need;
    bit          corrected;
    bit          uncorrectable;
    unknown = 1'b0;
    vpn = request[47:12];
    if (!key_written || !key[27] || key[26:15] != request[59:48] || key[11:0] != request[81:70]) begin
      return translated(KEY_FAULT, 3'd0, 4'd0, request, 40'd0);
    end
    if (!dir_written || !dir[63] || dir[62:37] != vpn[35:10]) begin
      return translated(PAGE_FAULT, 3'd0, 4'd0, request, 40'd0);
    end
    if (!leaf_written) begin
      unknown = 1'b1;
      return '0;
    end
    secded_decode(leaf, data, corrected, uncorrectable);
    if (uncorrectable) begin
      return translated(ECC_ERROR, 3'd0, 4'd0, request, 40'd0);
    end
    if (!data[0]) begin
      return translated(PAGE_FAULT, 3'd0, 4'd0, request, 40'd0);
    end
    granted = key[14:12] & data[31:29];
    need = class_need(request[95:92]);
    if ((granted & need) != need) begin
      return translated(PERM_FAULT, 3'd0, 4'd0, request, 40'd0);
    end
    return translated(OK, granted, data[35:32], request, {data[28:1], request[11:0]});
  endfunction

  function automatic string describe(logic [79:0] value);
    return $sformatf("status %0d perm %0d attr %h opcode %h flow %03h handle %04h paddr %010h", value[79:77],
                     value[76:74], value[73:70], value[69:66], value[65:56], value[55:40], value[39:0]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Table shadows: what the hardware holds (actual) and what each slice is committed to (view)

  logic [27:0] key_actual [4][64];
  bit          key_actual_written [4][64];
  logic [27:0] key_view [4][64];
  bit          key_view_written [4][64];
  logic [63:0] dir_actual [256];
  bit          dir_actual_written [256];
  logic [63:0] dir_view [4][256];
  bit          dir_view_written [4][256];
  logic [63:0] leaf_actual [2048];
  bit          leaf_actual_written [2048];
  logic [63:0] leaf_view [4][2048];
  bit          leaf_view_written [4][2048];
  bit          racing [4];
  bit          map_dirty [4];
  logic [31:0] staged_low;

  function automatic logic [79:0] outcome(int s, logic [95:0] request, bit actual);
    int          k;
    int          index;
    int          leaf_index;
    logic [35:0] vpn;
    logic [79:0] result;
    bit          unknown;
    k = int'(request[65:60]);
    vpn = request[47:12];
    index = int'(vpn[9:2]);
    if (actual) begin
      leaf_index = int'({dir_actual[index][36:28], vpn[1:0]});
      result = translate(request, key_actual[s][k], key_actual_written[s][k], dir_actual[index],
                         dir_actual_written[index], leaf_actual[leaf_index], leaf_actual_written[leaf_index], unknown);
    end else begin
      leaf_index = int'({dir_view[s][index][36:28], vpn[1:0]});
      result = translate(request, key_view[s][k], key_view_written[s][k], dir_view[s][index],
                         dir_view_written[s][index], leaf_view[s][leaf_index], leaf_view_written[s][leaf_index],
                         unknown);
    end
    if (unknown) begin
      fail($sformatf("bench: request for VPN %09h uses leaf entry %0d, which this run never wrote", vpn, leaf_index));
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Scoreboard

  class outstanding;
    logic [95:0] request;
    logic [79:0] outcomes[$];
    longint      accept_edge;
    realtime     accept_time;
    bit          hit_latency;
    int          watch;

    function void allow(logic [79:0] value);
      foreach (outcomes[i]) begin
        if (outcomes[i] == value) begin
          return;
        end
      end
      outcomes.push_back(value);
    endfunction
  endclass

  typedef struct {
    logic [95:0] request;
    int          gap;
    bit          has_expect;
    logic [79:0] expect_value;
    bit          hit_latency;
    int          watch;
  } stimulus_t;

  stimulus_t  stimulus [4][$];
  stimulus_t  pending [4];
  bit         pending_valid [4];
  int         pending_gap [4];
  stimulus_t  driven [4];
  outstanding board [4][$];

  longint accepted_count [4];
  longint delivered_count [4];
  longint window_low;
  longint window_high;
  longint window_count [4];
  longint lane_window_low [4];
  longint lane_window_high [4];
  longint lane_window_count [4];
  int     latency_max_hit;
  longint latency_hits;
  int     wait_max [4];
  longint wait_max_edge [4];
  bit     ready_low_seen [4];
  int     outstanding_max [4];
  int     outstanding_prev [4];
  bit     core_checks_on;
  bit     ready_floor_on;

  // Faults delivered since the slice's fault counter was cleared. A fault delivered while a clear is on
  // its way leaves the count unknown until the next clear or core reset.
  longint fault_count [4];
  bit     fault_count_known [4];
  bit     fault_clear_open [4];

  // Requests that a test follows by number, and per-lane limits and markers of the cases run
  localparam int WATCHES = 9;

  longint      watch_accept_edge [WATCHES];
  longint      watch_edge [WATCHES];
  realtime     watch_time [WATCHES];
  logic [79:0] watch_value [WATCHES];
  int          latency_bound [4];
  longint      parked_edge [4];
  int          parked_run [4];
  int          parked_run_max [4];
  bit          fault_armed [4];
  longint      fault_seen_edge [4];
  longint      gap_edge [4];

  // any change that a running request may meet adds the new outcome to it
  function automatic void allow_actual(int s);
    foreach (board[s][i]) begin
      board[s][i].allow(outcome(s, board[s][i].request, 1'b1));
    end
  endfunction

  function automatic void accept(int lane, logic [95:0] request, stimulus_t item);
    outstanding entry;
    logic [79:0] expected;
    entry = new();
    entry.request = request;
    entry.accept_edge = edge_count;
    entry.accept_time = $realtime;
    entry.hit_latency = item.hit_latency;
    entry.watch = item.watch;
    if (item.watch >= 0) begin
      watch_accept_edge[item.watch] = edge_count;
    end
    expected = outcome(lane, request, 1'b0);
    entry.outcomes.push_back(expected);
    if (racing[lane]) begin
      entry.allow(outcome(lane, request, 1'b1));
    end
    if (item.has_expect && !racing[lane] && expected != item.expect_value) begin
      fail($sformatf("bench: reference function and model disagree on lane %0d request %h: function %s, model %s",
                     lane, request, describe(expected), describe(item.expect_value)));
    end
    board[lane].push_back(entry);
    accepted_count[lane]++;
  endfunction

  function automatic void deliver(int lane, logic [79:0] value);
    int     found;
    int     latency;
    bit     match;
    string  allowed;
    found = -1;
    foreach (board[lane][i]) begin
      if (board[lane][i].request[91:82] == value[65:56]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("lane %0d: translation with no outstanding request of flow %03h: %s", lane, value[65:56],
                     describe(value)));
      return;
    end
    match = 1'b0;
    allowed = "";
    foreach (board[lane][found].outcomes[i]) begin
      if (board[lane][found].outcomes[i] == value) begin
        match = 1'b1;
      end
      allowed = {allowed, "\n    expected ", describe(board[lane][found].outcomes[i])};
    end
    latency = int'(edge_count - board[lane][found].accept_edge) + 1;
    if (!match) begin
      string later;
      later = "";
      for (int i = found + 1; i < board[lane].size(); i++) begin
        if (board[lane][i].request[91:82] == value[65:56] && board[lane][i].outcomes[0][55:0] == value[55:0]) begin
          later = $sformatf(" (it matches the request accepted at edge %0d, a later one of the flow)",
                            board[lane][i].accept_edge);
          break;
        end
      end
      fail($sformatf("lane %0d flow %03h: oldest outstanding request %h accepted at edge %0d%s\n    got      %s%s",
                     lane, value[65:56], board[lane][found].request, board[lane][found].accept_edge, allowed,
                     describe(value), later));
    end
    if (board[lane][found].hit_latency) begin
      if (latency != 6) begin
        fail($sformatf("lane %0d flow %03h: hit without contention took %0d cycles, not 6", lane, value[65:56],
                       latency));
      end
      if (latency > latency_max_hit) begin
        latency_max_hit = latency;
      end
      latency_hits++;
    end
    if (latency > wait_max[lane]) begin
      wait_max[lane] = latency;
      wait_max_edge[lane] = edge_count;
    end
    if (latency_bound[lane] > 0 && latency > latency_bound[lane]) begin
      fail($sformatf("lane %0d flow %03h: request accepted at edge %0d left after %0d cycles, more than %0d",
                     lane, value[65:56], board[lane][found].accept_edge, latency, latency_bound[lane]));
    end
    if (board[lane][found].watch >= 0) begin
      watch_edge[board[lane][found].watch] = edge_count;
      watch_time[board[lane][found].watch] = $realtime;
      watch_value[board[lane][found].watch] = value;
    end
    if (latency > 6) begin
      parked_run[lane] = parked_edge[lane] == edge_count - 1 ? parked_run[lane] + 1 : 1;
      parked_edge[lane] = edge_count;
      if (parked_run[lane] > parked_run_max[lane]) begin
        parked_run_max[lane] = parked_run[lane];
      end
    end
    if (fault_armed[lane] && value[79:77] == KEY_FAULT) begin
      fault_seen_edge[lane] = edge_count;
      fault_armed[lane] = 1'b0;
    end
    if (value[79:77] != OK) begin
      fault_count[lane]++;
      if (fault_clear_open[lane]) begin
        fault_count_known[lane] = 1'b0;
      end
    end
    board[lane].delete(found);
    delivered_count[lane]++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core reset tracking: the pin is sampled at every edge

  int     core_low_edges;
  int     core_high_edges;
  int     core_last_low;
  int     core_resets;
  bit     ready_seen_after_reset [4];
  longint first_accept_after_reset [4];

  // the reset takes effect at most four cycles after the pin, and the ports are quiet from the third cycle after that
  localparam int RESET_QUIET = 8;

  int reset_quiet_edge;
  int reset_quiet_reports;

  function automatic bit core_reset_strict();
    return core_low_edges >= RESET_QUIET || (core_low_edges == 0 && core_last_low >= RESET_QUIET && core_high_edges < 3);
  endfunction

  function automatic void core_reset_flush();
    foreach (board[l]) begin
      board[l].delete();
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 64; k++) begin
        key_actual_written[s][k] = 1'b0;
        key_view_written[s][k] = 1'b0;
      end
      for (int i = 0; i < 256; i++) begin
        dir_view_written[s][i] = 1'b0;
      end
      racing[s] = 1'b0;
      map_dirty[s] = 1'b0;
      fault_count[s] = 0;
      fault_count_known[s] = 1'b1;
      fault_clear_open[s] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      dir_actual_written[i] = 1'b0;
    end
    core_resets++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Request lanes: drive, accept, check outputs, every core edge

  always @(posedge core_clk) begin
    logic [3:0]   valid_next;
    logic [383:0] data_next;
    bit           strict;

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0 && core_low_edges > 0) begin
        core_last_low = core_low_edges;
        for (int l = 0; l < 4; l++) begin
          ready_seen_after_reset[l] = 1'b0;
          first_accept_after_reset[l] = -1;
        end
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_low_edges == 1) begin
      reset_quiet_edge = -1;
    end
    if (core_low_edges > 0 && reset_quiet_edge < 0 && rq_ready == 4'd0 && tr_valid == 4'd0) begin
      reset_quiet_edge = core_low_edges;
      if (core_checks_on && reset_quiet_reports < 3) begin
        note($sformatf("rq_ready and tr_valid low from the %0d-th edge after the core reset pin fell", core_low_edges));
        reset_quiet_reports++;
      end
    end
    if (core_low_edges == RESET_QUIET) begin
      core_reset_flush();
    end
    strict = core_reset_strict();

    valid_next = rq_valid;
    data_next = rq_data;
    for (int l = 0; l < 4; l++) begin
      bit accepted;
      accepted = rq_valid[l] && rq_ready[l];

      if (core_checks_on) begin
        if (strict) begin
          if (rq_ready[l]) begin
            fail($sformatf("lane %0d: rq_ready high during core reset", l));
          end
          if (tr_valid[l]) begin
            fail($sformatf("lane %0d: tr_valid high during core reset", l));
          end
        end else begin
          if (!tr_valid[l]) begin
            gap_edge[l] = edge_count;
          end
          if (tr_valid[l]) begin
            deliver(l, tr_data[80*l +: 80]);
            if (edge_count >= window_low && edge_count < window_high) begin
              window_count[l]++;
            end
            if (edge_count >= lane_window_low[l] && edge_count < lane_window_high[l]) begin
              lane_window_count[l]++;
            end
          end
          if (core_high_edges < 20 && core_last_low >= RESET_QUIET) begin
            if (rq_ready[l]) begin
              ready_seen_after_reset[l] = 1'b1;
            end
            if (core_high_edges == 14 && !ready_seen_after_reset[l]) begin
              fail($sformatf("lane %0d: rq_ready still low 14 cycles after the core reset pin was released", l));
            end
          end else if (ready_floor_on && !rq_ready[l] && board[l].size() <= READY_FLOOR
                       && outstanding_prev[l] <= READY_FLOOR) begin
            fail($sformatf("lane %0d: rq_ready low with only %0d requests outstanding", l, board[l].size()));
          end
          if (!rq_ready[l]) begin
            ready_low_seen[l] = 1'b1;
          end
          if (accepted) begin
            accept(l, rq_data[96*l +: 96], driven[l]);
            if (first_accept_after_reset[l] < 0) begin
              first_accept_after_reset[l] = core_high_edges;
            end
            if (board[l].size() > OUTSTANDING_LIMIT) begin
              fail($sformatf("lane %0d: %0d requests outstanding, more than the queue and the stages after it hold",
                             l, board[l].size()));
            end
          end
        end
        if (board[l].size() > outstanding_max[l]) begin
          outstanding_max[l] = board[l].size();
        end
        outstanding_prev[l] = board[l].size();
      end

      // next request of the lane, held until it is accepted
      if (!rq_valid[l] || accepted) begin
        if (!pending_valid[l] && stimulus[l].size() > 0) begin
          pending[l] = stimulus[l].pop_front();
          pending_valid[l] = 1'b1;
          pending_gap[l] = pending[l].gap;
        end
        if (pending_valid[l] && pending_gap[l] == 0) begin
          valid_next[l] = 1'b1;
          data_next[96*l +: 96] = pending[l].request;
          driven[l] = pending[l];
          pending_valid[l] = 1'b0;
        end else begin
          valid_next[l] = 1'b0;
          data_next[96*l +: 96] = {$urandom, $urandom, $urandom};
          if (pending_valid[l]) begin
            pending_gap[l]--;
          end
        end
      end
    end
    rq_valid <= valid_next;
    rq_data <= data_next;
    edge_count <= edge_count + 1;
  end

  function automatic bit lanes_idle();
    for (int l = 0; l < 4; l++) begin
      if (stimulus[l].size() > 0 || pending_valid[l] || rq_valid[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit board_empty();
    for (int l = 0; l < 4; l++) begin
      if (board[l].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // every accepted request must leave
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!(lanes_idle() && board_empty()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    @(posedge core_clk);
    if (!(lanes_idle() && board_empty())) begin
      for (int l = 0; l < 4; l++) begin
        if (board[l].size() > 0) begin
          fail($sformatf("lane %0d: %0d requests never left; the oldest, flow %03h VPN %09h, was accepted at edge %0d",
                         l, board[l].size(), board[l][0].request[91:82], board[l][0].request[47:12],
                         board[l][0].accept_edge));
        end else if (stimulus[l].size() > 0 || pending_valid[l] || rq_valid[l]) begin
          fail($sformatf("lane %0d: %0d requests were never accepted", l, stimulus[l].size() + rq_valid[l]));
        end
      end
    end
  endtask

  task automatic wait_lane_empty(int lane, int limit);
    int waited;
    waited = 0;
    while ((stimulus[lane].size() > 0 || board[lane].size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("lane %0d: %0d requests still outstanding after %0d cycles", lane, board[lane].size(), limit));
    end
  endtask

  task automatic wait_lanes_sent(int limit);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register ring agent

  typedef struct packed {
    logic        valid;
    logic        ours;
    logic [63:0] data;
  } ring_slot_t;

  // A change of ring_rst_n acts three to four ring cycles later. Slots within a margin of the edge at
  // either bound may show either behaviour.
  localparam realtime RING_NS = 5.0;
  localparam realtime RING_MARGIN = 0.5;
  localparam int RING_NORMAL = 0;
  localparam int RING_HELD = 1;
  localparam int RING_EITHER = 2;

  logic [63:0] ring_send [$];
  ring_slot_t  ring_history [2];
  bit          ring_monitor_on;
  int          ring_pass_percent;
  bit          tag_open [256];
  logic [15:0] tag_address [256];
  bit          tag_write [256];
  bit          response_valid [256];
  logic [63:0] response_flit [256];
  bit          response_immediate [256];
  bit          tag_dropped [256];
  realtime     response_time [256];
  realtime     tag_sent_time [256];
  logic [7:0]  ring_next_tag;
  int          ring_low_edges;
  realtime     ring_fell_at;
  realtime     ring_rose_at;
  longint      pass_flits;
  int          access_cycles_max;
  longint      access_cycles_total;
  longint      access_count;

  function automatic logic [63:0] ring_passed(logic [63:0] flit);
    if (flit[59:58] == KIND_READ || flit[59:58] == KIND_WRITE) begin
      flit[63:60] = flit[63:60] - 4'd1;
    end
    return flit;
  endfunction

  function automatic logic [63:0] random_pass_flit();
    logic [63:0] flit;
    flit = {$urandom, $urandom};
    case ($urandom_range(0, 3))
      0, 1: begin
        flit[59:58] = $urandom_range(0, 1);
        flit[63:60] = $urandom_range(1, 15);
        flit[57:56] = 2'd0;
      end
      2: flit[59:58] = KIND_RESPONSE;
      default: flit[59:58] = KIND_RESERVED;
    endcase
    return flit;
  endfunction

  function automatic void ring_response(logic [63:0] flit, bit immediate);
    logic [7:0] tag;
    tag = flit[55:48];
    if (flit[59:58] != KIND_RESPONSE) begin
      fail($sformatf("ring: flit %h in an empty slot is not a response", flit));
      return;
    end
    if (!tag_open[tag] || response_valid[tag]) begin
      fail($sformatf("ring: response %h to no outstanding access", flit));
      return;
    end
    if (tag_dropped[tag]) begin
      fail($sformatf("ring: response %h to an access that reached the node while the ring reset held it", flit));
    end
    if (flit[47:32] != tag_address[tag]) begin
      fail($sformatf("ring: response %h for tag %02h carries address %04h, the access was to %04h", flit, tag,
                     flit[47:32], tag_address[tag]));
    end
    if (tag_write[tag] && flit[57:56] == RING_OK && flit[31:0] != 32'd0) begin
      fail($sformatf("ring: response %h to a write carries data", flit));
    end
    if (!immediate && tag_write[tag] && flit[57:56] == RING_OK) begin
      drain_check(tag);
    end
    response_valid[tag] = 1'b1;
    response_flit[tag] = flit;
    response_immediate[tag] = immediate;
    response_time[tag] = $realtime;
  endfunction

  // A key write or an invalidation is answered only once every request that its slice accepted before
  // it has left, so none of them may still be outstanding when the answer is seen
  function automatic void drain_check(logic [7:0] tag);
    logic [15:0] address;
    int          s;
    address = tag_address[tag];
    if (address < 16'h4000 || address >= 16'h8000) begin
      return;
    end
    if (!(address[11:0] < 12'h040 || address[11:0] == 12'(INVALIDATE))) begin
      return;
    end
    s = address[13:12];
    foreach (board[s][i]) begin
      if (board[s][i].accept_time < tag_sent_time[tag]) begin
        fail($sformatf("ring: write to %04h answered while lane %0d still holds flow %03h accepted at edge %0d, before the write was sent",
                       address, s, board[s][i].request[91:82], board[s][i].accept_edge));
        break;
      end
    end
  endfunction

  always @(negedge ring_rst_n) begin
    ring_fell_at = $realtime;
  end

  always @(posedge ring_rst_n) begin
    ring_rose_at = $realtime;
  end

  // What the ring reset allows for the slot sampled on ring_out at time sampled, which the node took
  // from ring_in one ring cycle earlier
  function automatic int ring_reset_phase(realtime sampled);
    bit released;
    released = ring_rose_at > ring_fell_at;
    if (released && sampled - RING_NS > ring_rose_at + 4.0 * RING_NS + RING_MARGIN) begin
      return RING_NORMAL;
    end
    if (sampled < ring_fell_at + 3.0 * RING_NS - RING_MARGIN) begin
      return RING_NORMAL;
    end
    if (sampled > ring_fell_at + 4.0 * RING_NS + RING_MARGIN
        && (!released || sampled - RING_NS < ring_rose_at + 3.0 * RING_NS - RING_MARGIN)) begin
      return RING_HELD;
    end
    return RING_EITHER;
  endfunction

  always @(posedge ring_clk) begin
    ring_slot_t slot;
    ring_slot_t seen;
    int         phase;

    if (!ring_rst_n) begin
      ring_low_edges++;
    end else begin
      ring_low_edges = 0;
    end

    // slot driven two edges back
    seen = ring_history[1];
    phase = ring_reset_phase($realtime);
    if (ring_monitor_on) begin
      if (phase == RING_HELD) begin
        if (ring_out_valid) begin
          fail($sformatf("ring: ring_out_valid high during ring reset (%h)", ring_out_data));
        end
        if (seen.valid && seen.ours) begin
          tag_dropped[seen.data[55:48]] = 1'b1;
        end
      end else if (seen.valid && !seen.ours) begin
        if (ring_out_valid) begin
          if (ring_out_data != ring_passed(seen.data)) begin
            fail($sformatf("ring: flit %h passed as %h, expected %h", seen.data, ring_out_data,
                           ring_passed(seen.data)));
          end
          pass_flits++;
        end else if (phase == RING_NORMAL) begin
          fail($sformatf("ring: flit %h to another node was not passed on", seen.data));
        end
      end else if (seen.valid && seen.ours) begin
        if (ring_out_valid) begin
          if (ring_out_data[55:48] != seen.data[55:48]) begin
            fail($sformatf("ring: slot of access %h carries %h", seen.data, ring_out_data));
          end else begin
            ring_response(ring_out_data, 1'b1);
          end
        end
      end else if (ring_out_valid) begin
        ring_response(ring_out_data, 1'b0);
      end
    end

    // next slot: our access, a flit for another node, or nothing
    if (ring_send.size() > 0) begin
      slot.valid = 1'b1;
      slot.ours = 1'b1;
      slot.data = ring_send.pop_front();
    end else if ($urandom_range(0, 99) < ring_pass_percent) begin
      slot.valid = 1'b1;
      slot.ours = 1'b0;
      slot.data = random_pass_flit();
    end else begin
      slot.valid = 1'b0;
      slot.ours = 1'b0;
      slot.data = {$urandom, $urandom};
    end
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.data;
    ring_history[1] = ring_history[0];
    ring_history[0] = slot;
    ring_edge_count++;
  end

  // one access; answered is low when no response came within the limit
  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             input int limit, output bit answered, output logic [1:0] status,
                             output logic [31:0] read_data, output bit immediate);
    logic [7:0] tag;
    int         waited;
    tag = ring_next_tag;
    ring_next_tag++;
    tag_open[tag] = 1'b1;
    tag_address[tag] = address;
    tag_write[tag] = kind == KIND_WRITE;
    response_valid[tag] = 1'b0;
    tag_dropped[tag] = 1'b0;
    tag_sent_time[tag] = $realtime;
    ring_send.push_back({4'd0, kind, 2'd0, tag, address, kind == KIND_WRITE ? data : 32'd0});
    waited = 0;
    while (!response_valid[tag] && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = response_valid[tag];
    status = response_flit[tag][57:56];
    read_data = response_flit[tag][31:0];
    immediate = response_immediate[tag];
    tag_open[tag] = 1'b0;
    if (answered && status == RING_OK) begin
      access_cycles_total += waited;
      access_count++;
      if (waited > access_cycles_max) begin
        access_cycles_max = waited;
      end
    end
  endtask

  // shadow bookkeeping of a register write that is about to be sent
  function automatic void write_begins(logic [15:0] address, logic [31:0] data);
    if (address < 16'h0200) begin
      if (!address[0]) begin
        staged_low = data;
      end else begin
        dir_actual[address[8:1]] = {data, staged_low};
        dir_actual_written[address[8:1]] = 1'b1;
        for (int s = 0; s < 4; s++) begin
          racing[s] = 1'b1;
          map_dirty[s] = 1'b1;
          allow_actual(s);
        end
      end
    end else if (address >= LEAF_BASE && address < LEAF_BASE + 16'h1000) begin
      if (!address[0]) begin
        staged_low = data;
      end else begin
        leaf_actual[address[11:1]] = {data, staged_low};
        leaf_actual_written[address[11:1]] = 1'b1;
        for (int s = 0; s < 4; s++) begin
          racing[s] = 1'b1;
          map_dirty[s] = 1'b1;
          allow_actual(s);
        end
      end
    end else if (address >= 16'h4000 && address < 16'h8000 && address[11:0] < 12'h040) begin
      key_actual[address[13:12]][address[5:0]] = data[27:0];
      key_actual_written[address[13:12]][address[5:0]] = 1'b1;
      racing[address[13:12]] = 1'b1;
      allow_actual(address[13:12]);
    end else if (address >= 16'h4000 && address < 16'h8000 && address[11:0] == 12'(FAULTS)) begin
      fault_count[address[13:12]] = 0;
      fault_count_known[address[13:12]] = 1'b1;
      fault_clear_open[address[13:12]] = 1'b1;
    end
  endfunction

  function automatic void commit_slice(int s);
    for (int k = 0; k < 64; k++) begin
      key_view[s][k] = key_actual[s][k];
      key_view_written[s][k] = key_actual_written[s][k];
    end
    for (int i = 0; i < 256; i++) begin
      dir_view[s][i] = dir_actual[i];
      dir_view_written[s][i] = dir_actual_written[i];
    end
    for (int j = 0; j < 2048; j++) begin
      leaf_view[s][j] = leaf_actual[j];
      leaf_view_written[s][j] = leaf_actual_written[j];
    end
    racing[s] = 1'b0;
    map_dirty[s] = 1'b0;
  endfunction

  function automatic void write_answered(logic [15:0] address);
    if (address >= 16'h4000 && address < 16'h8000) begin
      int s;
      s = address[13:12];
      if (address[11:0] < 12'h040) begin
        key_view[s][address[5:0]] = key_actual[s][address[5:0]];
        key_view_written[s][address[5:0]] = key_actual_written[s][address[5:0]];
        racing[s] = map_dirty[s];
      end else if (address[11:0] == INVALIDATE) begin
        commit_slice(s);
      end else if (address[11:0] == FAULTS) begin
        fault_clear_open[s] = 1'b0;
      end
    end
  endfunction

  // Register accesses run one at a time in one process, which also keeps the shadows, so the reference
  // function is inlined in few places
  typedef struct {
    int          operation;
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  expected;
  } command_t;

  localparam int COMMAND_READ = 0;
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_COMMIT = 2;

  command_t    commands [$];
  int          commands_issued;
  int          commands_done;
  logic [31:0] command_result;

  initial begin
    commands_issued = 0;
    commands_done = 0;
    forever begin
      command_t    command;
      bit          answered;
      logic [1:0]  status;
      logic [31:0] read_data;
      bit          immediate;
      wait (commands.size() > 0);
      command = commands.pop_front();
      read_data = '0;
      if (command.operation == COMMAND_COMMIT) begin
        for (int s = 0; s < 4; s++) begin
          commit_slice(s);
        end
      end else begin
        if (command.operation == COMMAND_WRITE) begin
          write_begins(command.address, command.data);
        end
        ring_access(command.operation == COMMAND_WRITE ? KIND_WRITE : KIND_READ, command.address, command.data,
                    4000, answered, status, read_data, immediate);
        if (!answered) begin
          fail($sformatf("ring: %s %04h got no response", command.operation == COMMAND_WRITE ? "write to" : "read of",
                         command.address));
        end else if (status != command.expected) begin
          fail($sformatf("ring: %s %04h answered with status %0d, expected %0d",
                         command.operation == COMMAND_WRITE ? "write to" : "read of", command.address, status,
                         command.expected));
        end else if (status == RING_OK && command.operation == COMMAND_WRITE) begin
          write_answered(command.address);
        end
      end
      command_result = read_data;
      commands_done++;
    end
  end

  task automatic reg_command(input int operation, input logic [15:0] address, input logic [31:0] data,
                             input logic [1:0] expected, output logic [31:0] result);
    command_t command;
    int       ticket;
    command.operation = operation;
    command.address = address;
    command.data = data;
    command.expected = expected;
    commands.push_back(command);
    commands_issued++;
    ticket = commands_issued;
    wait (commands_done >= ticket);
    result = command_result;
  endtask

  // only where no slice can hold a translation of a changed entry, as after a core reset
  task automatic commit_views();
    logic [31:0] result;
    reg_command(COMMAND_COMMIT, '0, '0, RING_OK, result);
  endtask

  function automatic void commit_all();
    for (int s = 0; s < 4; s++) begin
      commit_slice(s);
    end
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected = RING_OK);
    logic [31:0] result;
    reg_command(COMMAND_WRITE, address, data, expected, result);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RING_OK);
    reg_command(COMMAND_READ, address, 32'd0, expected, data);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("ring: %s (%04h) reads %0d (%h), expected %0d (%h)", what, address, data, data, expected,
                     expected));
    end
  endtask

  function automatic logic [15:0] slice_address(int s, int offset);
    return 16'h4000 + 16'(s * 'h1000 + offset);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Table helpers

  function automatic logic [27:0] key_entry(bit valid, logic [11:0] tag, logic [2:0] perm, logic [11:0] base);
    return {valid, tag, perm, base};
  endfunction

  function automatic logic [63:0] dir_entry(bit valid, logic [25:0] high, logic [8:0] row);
    return {valid, high, row, 28'($urandom)};
  endfunction

  function automatic logic [56:0] leaf_data(bit valid, logic [27:0] ppn, logic [2:0] perm, logic [3:0] attr);
    return {21'($urandom), attr, perm, ppn, valid};
  endfunction

  task automatic write_key(int s, int k, logic [27:0] entry);
    reg_write(slice_address(s, k), {4'd0, entry});
  endtask

  task automatic write_dir(int index, logic [63:0] entry);
    reg_write(16'(2 * index), entry[31:0]);
    reg_write(16'(2 * index + 1), entry[63:32]);
  endtask

  task automatic write_leaf(int index, logic [63:0] word);
    reg_write(LEAF_BASE + 16'(2 * index), word[31:0]);
    reg_write(LEAF_BASE + 16'(2 * index + 1), word[63:32]);
  endtask

  task automatic invalidate(int s);
    reg_write(slice_address(s, INVALIDATE), $urandom);
  endtask

  task automatic invalidate_all();
    for (int s = 0; s < 4; s++) begin
      invalidate(s);
    end
  endtask

  task automatic clear_slice_counters(int s);
    for (int offset = HITS; offset <= FAULTS; offset++) begin
      reg_write(slice_address(s, offset), $urandom);
    end
  endtask

  // keys 0 to 3 grant everything, 4 only read, 5 is written invalid and 6 never written
  task automatic setup_keys();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        write_key(s, k, key_entry(1'b1, 12'($urandom), 3'b111, 12'($urandom)));
      end
      write_key(s, 4, key_entry(1'b1, 12'($urandom), 3'b001, 12'($urandom)));
      write_key(s, 5, key_entry(1'b0, 12'($urandom), 3'b111, 12'($urandom)));
    end
  endtask

  logic [25:0] region;

  function automatic logic [35:0] page(int index, int low);
    return {region, 8'(index), 2'(low)};
  endfunction

  // one directory entry and its four leaf entries; perm_mix also grants partial permissions
  task automatic map_group(int index, int row, bit perm_mix);
    write_dir(index, dir_entry(1'b1, region, 9'(row)));
    for (int low = 0; low < 4; low++) begin
      logic [2:0] perm;
      perm = 3'b111;
      if (perm_mix && $urandom_range(0, 2) == 0) begin
        perm = 3'($urandom_range(1, 6));
      end
      write_leaf(4 * row + low, secded_encode(leaf_data(1'b1, 28'($urandom), perm, 4'($urandom))));
    end
  endtask

  function automatic logic [95:0] make_request(int lane, logic [9:0] flow, logic [35:0] vpn, int key_mode,
                                               logic [3:0] opcode);
    int          k;
    logic [11:0] tag;
    logic [11:0] base;
    k = $urandom_range(0, key_pick_max);
    if (key_mode == KEY_READ_ONLY) begin
      k = 4;
    end else if (key_mode == KEY_INVALID) begin
      k = $urandom_range(5, 6);
    end
    tag = key_actual[lane][k][26:15];
    base = key_actual[lane][k][11:0];
    if (key_mode == KEY_BAD_TAG) begin
      tag ^= 12'(1 << $urandom_range(0, 11));
    end else if (key_mode == KEY_BAD_BASE) begin
      base ^= 12'(1 << $urandom_range(0, 11));
    end
    return {opcode, flow, base, 4'($urandom), 6'(k), tag, vpn, 12'($urandom)};
  endfunction

  function automatic stimulus_t item(logic [95:0] request, int gap, bit hit_latency = 1'b0);
    stimulus_t value;
    value.request = request;
    value.gap = gap;
    value.has_expect = 1'b0;
    value.expect_value = '0;
    value.hit_latency = hit_latency;
    value.watch = -1;
    return value;
  endfunction

  function automatic stimulus_t watched(logic [95:0] request, int number);
    stimulus_t value;
    value = item(request, 0);
    value.watch = number;
    watch_accept_edge[number] = -1;
    watch_edge[number] = -1;
    return value;
  endfunction

  function automatic logic [9:0] flow_of(int lane, int index);
    return 10'(lane * 200 + index * 7 + 3);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Traffic feeders that keep a lane busy until told to stop

  bit          feed_on [4];
  logic [35:0] feed_pages [4][$];
  int          feed_flows [4];
  int          feed_gap_max [4];
  int          feed_fault_percent [4];

  function automatic stimulus_t feed_item(int lane);
    int          key_mode;
    logic [35:0] vpn;
    key_mode = KEY_GOOD;
    if ($urandom_range(0, 99) < feed_fault_percent[lane]) begin
      key_mode = $urandom_range(KEY_READ_ONLY, KEY_INVALID);
    end
    vpn = feed_pages[lane][$urandom_range(0, feed_pages[lane].size() - 1)];
    return item(make_request(lane, flow_of(lane, $urandom_range(0, feed_flows[lane] - 1)), vpn, key_mode,
                             4'($urandom)), $urandom_range(0, 3) == 0 ? $urandom_range(0, feed_gap_max[lane]) : 0);
  endfunction

  task automatic feeder(int lane);
    while (feed_on[lane]) begin
      while (stimulus[lane].size() < 4) begin
        stimulus[lane].push_back(feed_item(lane));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_feeders(bit [3:0] lanes);
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        automatic int lane = l;
        feed_on[lane] = 1'b1;
        fork
          feeder(lane);
        join_none
      end
    end
  endtask

  task automatic stop_feeders();
    for (int l = 0; l < 4; l++) begin
      feed_on[l] = 1'b0;
    end
    @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Initial state, reset and the self-test of the reference function

  task automatic init_state();
    init_positions();
    error_count = 0;
    edge_count = 0;
    ring_edge_count = 0;
    rq_valid = '0;
    rq_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    neighbor_mode = 2'd0;
    staged_low = '0;
    window_low = -1;
    window_high = -1;
    latency_max_hit = 0;
    latency_hits = 0;
    core_checks_on = 1'b0;
    ready_floor_on = 1'b0;
    ring_monitor_on = 1'b0;
    ring_pass_percent = 0;
    ring_next_tag = 8'd0;
    ring_low_edges = 0;
    ring_fell_at = 0;
    ring_rose_at = -1000.0;
    pass_flits = 0;
    access_cycles_max = 0;
    access_cycles_total = 0;
    access_count = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low = 0;
    core_resets = 0;
    reset_quiet_edge = -1;
    reset_quiet_reports = 0;
    ring_history[0] = '0;
    ring_history[1] = '0;
    for (int i = 0; i < 256; i++) begin
      tag_open[i] = 1'b0;
      tag_address[i] = '0;
      tag_write[i] = 1'b0;
      response_valid[i] = 1'b0;
      response_flit[i] = '0;
      response_immediate[i] = 1'b0;
      tag_dropped[i] = 1'b0;
      response_time[i] = 0;
      tag_sent_time[i] = 0;
      dir_actual[i] = '0;
      dir_actual_written[i] = 1'b0;
    end
    for (int j = 0; j < 2048; j++) begin
      leaf_actual[j] = '0;
      leaf_actual_written[j] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 64; k++) begin
        key_actual[s][k] = '0;
        key_actual_written[s][k] = 1'b0;
      end
      accepted_count[s] = 0;
      delivered_count[s] = 0;
      window_count[s] = 0;
      lane_window_low[s] = -1;
      lane_window_high[s] = -1;
      lane_window_count[s] = 0;
      wait_max[s] = 0;
      wait_max_edge[s] = 0;
      ready_low_seen[s] = 1'b0;
      outstanding_max[s] = 0;
      outstanding_prev[s] = 0;
      pending_valid[s] = 1'b0;
      pending_gap[s] = 0;
      feed_on[s] = 1'b0;
      feed_flows[s] = 4;
      feed_gap_max[s] = 0;
      feed_fault_percent[s] = 0;
      ready_seen_after_reset[s] = 1'b0;
      first_accept_after_reset[s] = -1;
      fault_count[s] = 0;
      fault_count_known[s] = 1'b1;
      fault_clear_open[s] = 1'b0;
      latency_bound[s] = 0;
      parked_edge[s] = -1;
      parked_run[s] = 0;
      parked_run_max[s] = 0;
      fault_armed[s] = 1'b0;
      gap_edge[s] = -1;
    end
    for (int i = 0; i < WATCHES; i++) begin
      watch_accept_edge[i] = -1;
      watch_edge[i] = -1;
    end
    commit_all();
  endtask

  task automatic self_test();
    logic [319:0] vectors [64];
    int           count;
    for (int i = 0; i < 64; i++) begin
      vectors[i] = '1;
    end
    $readmemh("tests/cases/secded_vectors.hex", vectors);
    count = 0;
    for (int i = 0; i < 64; i++) begin
      logic [56:0] data;
      bit          corrected;
      bit          uncorrectable;
      if (vectors[i] == '1) begin
        continue;
      end
      count++;
      if (secded_encode(vectors[i][256 +: 57]) != vectors[i][255:192]) begin
        fail($sformatf("bench: SEC-DED encode of %h differs from the model", vectors[i][319:256]));
      end
      secded_decode(vectors[i][191:128], data, corrected, uncorrectable);
      if ({7'd0, data} != vectors[i][127:64] || corrected != vectors[i][0] || uncorrectable != vectors[i][1]) begin
        fail($sformatf("bench: SEC-DED decode of %h differs from the model", vectors[i][191:128]));
      end
    end
    if (count == 0) begin
      fail("bench: no SEC-DED vectors read from tests/cases/secded_vectors.hex");
    end
  endtask

  // both resets from power-up; nothing is judged before they have acted
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_edges(12);
    core_checks_on = 1'b1;
    @(posedge ring_clk);
    while (ring_low_edges < 6) begin
      @(posedge ring_clk);
    end
    ring_monitor_on = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_edges(20);
    for (int l = 0; l < 4; l++) begin
      if (!rq_ready[l]) begin
        fail($sformatf("lane %0d: rq_ready low 20 cycles after reset", l));
      end
    end
    ready_floor_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Page sets shared by the tests

  function automatic void shuffle_pages(ref logic [35:0] pages[$]);
    for (int i = pages.size() - 1; i > 0; i--) begin
      int          j;
      logic [35:0] swap;
      j = $urandom_range(0, i);
      swap = pages[i];
      pages[i] = pages[j];
      pages[j] = swap;
    end
  endfunction

  // a page whose directory entry holds another VPN, so its walk ends in PAGE_FAULT
  function automatic logic [35:0] unmapped_page();
    return {region ^ 26'h2AAAAAA, 10'($urandom)};
  endfunction

  function automatic logic [35:0] pick(ref logic [35:0] pages[$]);
    return pages[$urandom_range(0, pages.size() - 1)];
  endfunction

  task automatic warm(ref logic [35:0] pages[$], input bit [3:0] lanes);
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        foreach (pages[p]) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, p % 8), pages[p], KEY_GOOD, 4'($urandom)), 0));
        end
      end
    end
    drain(4000);
    wait_edges(100);
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: sustained hits on all four lanes

  task automatic test_workload();
    logic [35:0] hot[$];
    int          requests;
    longint      total;
    longint      span;
    realtime     window_start;
    realtime     window_end;
    if (!$value$plusargs("requests=%d", requests)) begin
      requests = 2000;
    end
    setup_keys();
    for (int g = 0; g < 4; g++) begin
      map_group('h40 + g, 64 + g, 1'b0);
      for (int low = 0; low < 4; low++) begin
        hot.push_back(page('h40 + g, low));
      end
    end
    commit_views();
    warm(hot, 4'b1111);
    for (int s = 0; s < 4; s++) begin
      clear_slice_counters(s);
    end

    for (int l = 0; l < 4; l++) begin
      repeat (requests) begin
        stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 7)), pick(hot), KEY_GOOD,
                                                4'($urandom)), 0, 1'b1));
      end
    end
    window_low = edge_count + 40;
    window_high = window_low + requests - 100;
    while (edge_count < window_low) begin
      @(posedge core_clk);
    end
    window_start = $realtime;
    while (edge_count < window_high) begin
      @(posedge core_clk);
    end
    window_end = $realtime;
    drain(2000);

    total = 0;
    span = window_high - window_low;
    for (int l = 0; l < 4; l++) begin
      total += window_count[l];
      if (window_count[l] != span) begin
        fail($sformatf("lane %0d delivered %0d translations in %0d cycles of sustained hits", l, window_count[l],
                       span));
      end
    end
    for (int s = 0; s < 4; s++) begin
      reg_check(slice_address(s, HITS), requests, $sformatf("hits of slice %0d", s));
      reg_check(slice_address(s, WALKS), 0, $sformatf("walks of slice %0d", s));
      reg_check(slice_address(s, REPLAYS), 0, $sformatf("replays of slice %0d", s));
    end
    $display("sustained hits: %0d translations in %0d cycles, %0d hits timed", total, span, latency_hits);
    $display("FIGURE translations_per_cycle %0.3f", real'(total) / real'(span));
    $display("FIGURE hit_latency_cycles %0d", latency_max_hit);
    $display("FIGURE workload_window_start_ns %0.1f", window_start);
    $display("FIGURE workload_window_end_ns %0.1f", window_end);
  endtask

  // ---------------------------------------------------------------------------------------------
  // replay: the model's tables and request stream, light traffic with many fills

  task automatic test_replay();
    logic [47:0]  writes [256];
    logic [191:0] lines [1024];
    int           faults [4];
    int           requests;
    bit           done;
    logic [31:0]  corrected;
    logic [31:0]  uncorrectable;
    for (int i = 0; i < 256; i++) begin
      writes[i] = '1;
    end
    for (int i = 0; i < 1024; i++) begin
      lines[i] = '1;
    end
    $readmemh("tests/cases/replay_tables.hex", writes);
    $readmemh("tests/cases/replay_requests.hex", lines);
    foreach (writes[i]) begin
      if (writes[i] != '1) begin
        reg_write(writes[i][47:32], writes[i][31:0]);
      end
    end
    commit_views();

    requests = 0;
    for (int l = 0; l < 4; l++) begin
      faults[l] = 0;
    end
    foreach (lines[i]) begin
      stimulus_t value;
      int        lane;
      if (lines[i] == '1) begin
        continue;
      end
      lane = int'(lines[i][191:188]);
      value = item(lines[i][175:80], int'(lines[i][187:180]));
      value.has_expect = 1'b1;
      value.expect_value = lines[i][79:0];
      stimulus[lane].push_back(value);
      if (lines[i][79:77] != OK) begin
        faults[lane]++;
      end
      requests++;
    end
    if (requests == 0) begin
      fail("bench: no requests read from tests/cases/replay_requests.hex");
    end

    // invalidations leave the tables alone, so they only force more walks
    done = 1'b0;
    fork
      begin
        while (!done) begin
          wait_edges($urandom_range(150, 350));
          if (!done) begin
            invalidate($urandom_range(0, 3));
          end
        end
      end
      begin
        drain(40000);
        done = 1'b1;
      end
    join

    for (int s = 0; s < 4; s++) begin
      reg_check(slice_address(s, FAULTS), faults[s], $sformatf("faults of slice %0d", s));
      reg_check(slice_address(s, OCCUPANCY), 0, $sformatf("occupancy of slice %0d", s));
    end
    reg_read(CORRECTED_ERRORS, corrected);
    reg_read(UNCORRECTABLE_ERRORS, uncorrectable);
    if (corrected == 0 || uncorrectable == 0) begin
      fail($sformatf("ring: %0d corrected and %0d uncorrectable walks counted, the stream has both kinds",
                     corrected, uncorrectable));
    end
    $display("replay: %0d requests, %0d corrected and %0d uncorrectable walks", requests, corrected, uncorrectable);
  endtask

  // ---------------------------------------------------------------------------------------------
  // recover: one flow misses at full input rate while the others hit

  task automatic test_recover();
    logic [35:0] hot[$];
    logic [35:0] miss[$];
    bit          done;
    longint      phase_start;
    longint      phase_end;
    longint      phase_delivered [4];
    int          replay_wait;
    setup_keys();
    for (int g = 0; g < 6; g++) begin
      map_group('h50 + g, 80 + g, 1'b0);
      for (int low = 0; low < 4; low++) begin
        if (g < 4) begin
          hot.push_back(page('h50 + g, low));
        end else begin
          miss.push_back(page('h50 + g, low));
        end
      end
    end
    for (int g = 6; g < 8; g++) begin
      write_dir('h50 + g, dir_entry(1'b1, region, 9'(80 + g)));
      for (int low = 0; low < 4; low++) begin
        write_leaf(4 * (80 + g) + low, secded_encode(leaf_data(1'b0, 28'($urandom), 3'b111, 4'($urandom))));
        miss.push_back(page('h50 + g, low));
      end
    end
    commit_views();
    warm(hot, 4'b1111);

    // every fourth request belongs to the missing flow, which opens a new page every fourth time and
    // parks its other requests behind it; the other flows hit
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 1200; i++) begin
        if ((l == 0 || l == 2) && i % 4 == 0) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, 9), i % 16 == 0 || $urandom_range(0, 1) ?
                                                  miss[(i / 16) % miss.size()] : pick(hot), KEY_GOOD,
                                                  4'($urandom)), 0));
        end else begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 5)), pick(hot), KEY_GOOD,
                                                  4'($urandom)), 0, l == 1 || l == 3));
        end
      end
      for (int i = 0; i < 600; i++) begin
        stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 5)), pick(hot), KEY_GOOD,
                                                4'($urandom)), 0, l == 1 || l == 3));
      end
    end
    phase_start = edge_count;
    fork
      begin
        while (stimulus[0].size() > 600 || stimulus[2].size() > 600) begin
          @(posedge core_clk);
        end
        phase_end = edge_count;
        phase_delivered[0] = delivered_count[0];
        phase_delivered[2] = delivered_count[2];
      end
      begin
        longint start [4];
        start[0] = -1;
        start[2] = -1;
        while (start[0] < 0 || start[2] < 0 || edge_count < start[0] + 205 || edge_count < start[2] + 205) begin
          for (int l = 0; l < 4; l += 2) begin
            if (start[l] < 0 && stimulus[l].size() <= 250) begin
              start[l] = edge_count;
              lane_window_low[l] = edge_count + 2;
              lane_window_high[l] = edge_count + 202;
            end
          end
          @(posedge core_clk);
        end
      end
    join
    drain(8000);
    for (int l = 0; l < 4; l += 2) begin
      real rate;
      rate = real'(phase_delivered[l] - 16) / real'(phase_end - phase_start);
      $display("lane %0d: %0.3f translations per cycle while one flow missed, longest wait %0d cycles", l, rate,
               wait_max[l]);
      if (lane_window_count[l] != 200) begin
        fail($sformatf("lane %0d delivered %0d translations in 200 cycles of hits after its missing flow stopped",
                       l, lane_window_count[l]));
      end
    end
    replay_wait = wait_max[0] > wait_max[2] ? wait_max[0] : wait_max[2];
    $display("longest replay wait: %0d cycles", replay_wait);

    // heavier: a new page every fourth cycle, with invalidations, reported but not judged
    wait_max[0] = 0;
    wait_max[2] = 0;
    for (int l = 0; l < 4; l += 2) begin
      for (int i = 0; i < 600; i++) begin
        if (i % 4 == 0) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, 9), miss[(i / 4) % miss.size()], KEY_GOOD,
                                                  4'($urandom)), 0));
        end else begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 5)), pick(hot), KEY_GOOD,
                                                  4'($urandom)), 0));
        end
      end
    end
    phase_start = edge_count;
    phase_delivered[0] = delivered_count[0];
    phase_delivered[2] = delivered_count[2];
    done = 1'b0;
    fork
      begin
        while (!done) begin
          wait_edges(300);
          if (!done) begin
            invalidate(0);
            invalidate(2);
          end
        end
      end
      begin
        wait_lanes_sent(20000);
        done = 1'b1;
      end
    join
    phase_end = edge_count;
    drain(8000);
    for (int l = 0; l < 4; l += 2) begin
      $display("lane %0d: %0.3f translations per cycle with a new page every fourth request, longest wait %0d cycles",
               l, real'(delivered_count[l] - phase_delivered[l]) / real'(phase_end - phase_start), wait_max[l]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // stride: one flow strides over more new pages than there are page slots

  // Walk order. Seven competing misses of other flows are kept in the slice, a new one for each one that
  // leaves. They go to new unmapped pages, so each one walks, ends in PAGE_FAULT and frees its slot as it
  // leaves.
  localparam int WALK_ORDER_LIMIT = 1000;
  localparam int WALK_ORDER_MISSES = 7;

  logic [9:0] competing_page [4];
  int         walk_wait_max [4];

  function automatic stimulus_t competing_item(int lane);
    logic [35:0] vpn;
    vpn = {region ^ 26'h2AAAAAA, competing_page[lane]};
    competing_page[lane]++;
    return item(make_request(lane, flow_of(lane, 20 + competing_page[lane] % 16), vpn, KEY_GOOD, 4'($urandom)), 0);
  endfunction

  // The slice starts idle, so the watched miss takes the last free page slot. The competing misses go on
  // until every lane's watched miss has left, because a slice that passes a slot over only while others are
  // queued lets it out as soon as the traffic stops. The design needs about 45 cycles here. The limit is far
  // above that on purpose, since the check is that the round robin passes no slot over, not a latency.
  task automatic walk_order(ref logic [35:0] pages[$], input int round);
    longint base [4];
    longint sent [4];
    int     waited;
    bit     open;
    for (int l = 0; l < 4; l++) begin
      latency_bound[l] = WALK_ORDER_LIMIT;
      base[l] = delivered_count[l];
      repeat (WALK_ORDER_MISSES) begin
        stimulus[l].push_back(competing_item(l));
      end
      stimulus[l].push_back(watched(make_request(l, flow_of(l, 19), pages[4 * round + l], KEY_GOOD,
                                                 4'($urandom)), l));
      sent[l] = WALK_ORDER_MISSES + 1;
    end

    // one competing miss in for each one out
    waited = 0;
    open = 1'b1;
    while (open && waited < WALK_ORDER_LIMIT) begin
      @(posedge core_clk);
      waited++;
      open = 1'b0;
      for (int l = 0; l < 4; l++) begin
        while (sent[l] - (delivered_count[l] - base[l]) < WALK_ORDER_MISSES + (watch_edge[l] < 0)) begin
          stimulus[l].push_back(competing_item(l));
          sent[l]++;
        end
        if (watch_edge[l] < 0) begin
          open = 1'b1;
        end
      end
    end

    for (int l = 0; l < 4; l++) begin
      int wait_cycles;
      wait_cycles = int'((watch_edge[l] < 0 ? edge_count : watch_edge[l]) - watch_accept_edge[l] + 1);
      if (wait_cycles > walk_wait_max[l]) begin
        walk_wait_max[l] = wait_cycles;
      end
      if (watch_edge[l] < 0) begin
        fail($sformatf("lane %0d: miss to VPN %09h accepted at edge %0d still waits after %0d cycles, while %0d %s",
                       l, pages[4 * round + l], watch_accept_edge[l], wait_cycles, delivered_count[l] - base[l],
                       "misses of other flows walked and left"));
      end
    end
    drain(2000);
    for (int l = 0; l < 4; l++) begin
      latency_bound[l] = 0;
    end
  endtask

  task automatic test_stride();
    logic [35:0] mapped[$];
    logic [35:0] strided[$];
    logic [35:0] unmapped[$];
    logic [9:0]  flow;
    setup_keys();
    for (int g = 0; g < 6; g++) begin
      map_group('h60 + g, 96 + g, 1'b0);
      for (int low = 0; low < 4; low++) begin
        mapped.push_back(page('h60 + g, low));
        strided.push_back(page('h60 + g, low));
        strided.push_back(page('h68 + g, low));
      end
    end
    commit_views();
    repeat (64) begin
      unmapped.push_back(unmapped_page());
    end

    // one lane, one flow, 48 new pages back to back
    flow = flow_of(0, 1);
    foreach (strided[i]) begin
      stimulus[0].push_back(item(make_request(0, flow, strided[i], KEY_GOOD, 4'($urandom)), 0));
    end
    drain(6000);
    invalidate(0);

    // sixteen flows take every slot, then one flow parks slotless and its later misses must not take slots
    for (int l = 1; l < 4; l++) begin
      feed_pages[l] = unmapped;
      feed_flows[l] = 3;
    end
    start_feeders(4'b1110);
    for (int i = 0; i < 16; i++) begin
      stimulus[0].push_back(item(make_request(0, flow_of(0, 10 + i), mapped[i], KEY_GOOD, 4'($urandom)), 0));
    end
    stimulus[0].push_back(item(make_request(0, flow, mapped[16], KEY_GOOD, 4'($urandom)), 0));
    for (int i = 0; i < 16; i++) begin
      stimulus[0].push_back(item(make_request(0, flow, mapped[i], KEY_GOOD, 4'($urandom)), 0));
    end
    wait_lane_empty(0, 6000);
    stop_feeders();
    drain(6000);
    invalidate_all();

    // every lane strides, two flows each
    for (int l = 0; l < 4; l++) begin
      logic [35:0] order[$];
      order = strided;
      shuffle_pages(order);
      foreach (order[i]) begin
        stimulus[l].push_back(item(make_request(l, flow_of(l, i % 2), order[i], KEY_GOOD, 4'($urandom)), 0));
      end
    end
    drain(12000);
    for (int l = 0; l < 4; l++) begin
      $display("lane %0d: at most %0d requests outstanding, longest wait %0d cycles", l, outstanding_max[l],
               wait_max[l]);
    end

    // on every lane, misses of other flows keep walking while one miss holds the last free page slot
    invalidate_all();
    wait_edges(100);
    for (int l = 0; l < 4; l++) begin
      competing_page[l] = '0;
      walk_wait_max[l] = 0;
    end
    for (int round = 0; round < 3; round++) begin
      walk_order(mapped, round);
    end
    for (int l = 0; l < 4; l++) begin
      $display("lane %0d: longest wait of a miss beside seven walking misses %0d cycles", l, walk_wait_max[l]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // queue: full queue on every lane, then back-to-back misses and hits behind their flow's miss

  task automatic test_queue();
    logic [35:0] hot[$];
    logic [35:0] cold[$];
    setup_keys();
    for (int g = 0; g < 4; g++) begin
      map_group('h70 + g, 112 + g, 1'b1);
      for (int low = 0; low < 4; low++) begin
        if (g == 0) begin
          hot.push_back(page('h70 + g, low));
        end else begin
          cold.push_back(page('h70 + g, low));
        end
      end
    end
    commit_views();
    for (int l = 0; l < 4; l++) begin
      ready_low_seen[l] = 1'b0;
      for (int i = 0; i < 200; i++) begin
        stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 3)),
                                                $urandom_range(0, 7) == 0 ? pick(cold) : unmapped_page(),
                                                KEY_GOOD, 4'($urandom)), 0));
      end
    end
    drain(20000);
    for (int l = 0; l < 4; l++) begin
      if (!ready_low_seen[l]) begin
        fail($sformatf("lane %0d: rq_ready never dropped, so the queue was never full", l));
      end
      $display("lane %0d: queue full reached, at most %0d requests outstanding", l, outstanding_max[l]);
    end
    wait_edges(5);
    for (int l = 0; l < 4; l++) begin
      if (!rq_ready[l]) begin
        fail($sformatf("lane %0d: rq_ready low after the queue drained", l));
      end
    end

    // occupancy while a known number of page slots wait for their cache writes
    for (int l = 0; l < 4; l++) begin
      for (int slots = 1; slots <= 8; slots++) begin
        busy_slots(l, slots, cold);
      end
    end

    // a hit right behind its own flow's miss, and misses to new pages back to back
    for (int round = 0; round < 3; round++) begin
      invalidate_all();
      warm(hot, 4'b1111);
      for (int l = 0; l < 4; l++) begin
        logic [35:0] order[$];
        order = cold;
        shuffle_pages(order);
        for (int i = 0; i < 6; i++) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, i), order[i], KEY_GOOD, 4'($urandom)), 0));
          stimulus[l].push_back(item(make_request(l, flow_of(l, i), hot[i % 4], KEY_GOOD, 4'($urandom)), 0));
        end
        for (int i = 6; i < 12; i++) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, i), order[i], KEY_GOOD, 4'($urandom)), 0));
        end
        for (int i = 6; i < 12; i++) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, i), hot[i % 4], KEY_GOOD, 4'($urandom)), 0));
        end
      end
      drain(4000);
    end
  endtask

  // Under full-rate key faults every cache write waits 64 cycles for S1, so the slots of new pages stay
  // in use for about that long after their fills, and the occupancy read lands well inside that time
  task automatic busy_slots(int lane, int slots, ref logic [35:0] pages[$]);
    logic [31:0] data;
    invalidate(lane);
    case_start(lane, 4, 0, KEY_BAD_TAG, pages);
    for (int i = slots - 1; i >= 0; i--) begin
      stimulus[lane].push_front(item(keyed_request(lane, flow_of(lane, 10 + i), pages[i], 0, KEY_GOOD), 0));
    end
    reg_read(slice_address(lane, OCCUPANCY), data);
    case_stop();
    drain(2000);
    if (data[12:8] != 5'(slots)) begin
      fail($sformatf("slice %0d: occupancy reads %0d page slots in use, %0d misses wait for their cache writes", lane,
                     data[12:8], slots));
    end
  endtask

  // Cache writes into one set, two cycles apart. Each lane misses on four pages of one set and then sends
  // full-rate hits, which hold the op lane: the fills' cache writes wait in turn, up to 64 cycles each.
  // When the hits stop, the writes still waiting issue one every two cycles, each choosing its way while
  // the write before it is a stage ahead and its valid bit not yet set. The hits run for a different
  // number of cycles in each round, so the stop falls at different points of the fills. While its set has
  // an empty way, a write never takes a way that an earlier write to the set has filled or is filling
  // (Cache replacement in the interface), so once the lane has been idle for 100 cycles all four pages must
  // hit at the uncontended latency, and the slice must have walked once for each.
  task automatic same_set_writes(ref logic [35:0] hot[$]);
    for (int k = 0; k < 4; k++) begin
      map_group('h0C + 32 * k, 136 + k, 1'b0);
    end
    commit_views();
    for (int round = 0; round < 16; round++) begin
      logic [35:0] set_pages [4][$];
      logic [31:0] walks_before [4];
      logic [31:0] walks_after [4];
      invalidate_all();
      warm(hot, 4'b1111);
      for (int l = 0; l < 4; l++) begin
        reg_read(slice_address(l, WALKS), walks_before[l]);
      end
      for (int l = 0; l < 4; l++) begin
        int hits;
        for (int k = 0; k < 4; k++) begin
          set_pages[l].push_back(page('h0C + 32 * k, (round + l) % 4));
        end
        shuffle_pages(set_pages[l]);
        foreach (set_pages[l][k]) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, 10 + k), set_pages[l][k], KEY_GOOD, 4'($urandom)),
                                     0));
        end
        hits = 20 + 9 * round + 3 * l;
        repeat (hits) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 3)), pick(hot), KEY_GOOD,
                                                  4'($urandom)), 0));
        end
      end
      drain(4000);
      wait_edges(100);
      for (int l = 0; l < 4; l++) begin
        shuffle_pages(set_pages[l]);
        foreach (set_pages[l][k]) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, k), set_pages[l][k], KEY_GOOD, 4'($urandom)), 0,
                                     1'b1));
        end
      end
      drain(2000);
      for (int l = 0; l < 4; l++) begin
        reg_read(slice_address(l, WALKS), walks_after[l]);
        if (walks_after[l] - walks_before[l] != 4) begin
          fail($sformatf("slice %0d round %0d: %0d walks for four pages of set %0d filled under hits, 4 expected",
                         l, round, walks_after[l] - walks_before[l], {5'h0C, 2'((round + l) % 4)}));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // tableops: key writes under full-rate traffic, key faults in a flow with misses parked, and cache writes
  // into one set two cycles apart

  task automatic test_tableops();
    logic [35:0] hot[$];
    logic [9:0]  first;
    logic [9:0]  second;
    bit          done;
    setup_keys();
    for (int g = 0; g < 4; g++) begin
      map_group('h80 + g, 128 + g, 1'b0);
      for (int low = 0; low < 4; low++) begin
        hot.push_back(page('h80 + g, low));
      end
    end
    commit_views();
    warm(hot, 4'b1111);

    // few flows, so a displaced request meets its own flow's older request
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 2400; i++) begin
        int key_mode;
        key_mode = $urandom_range(0, 99) < 8 ? $urandom_range(KEY_READ_ONLY, KEY_INVALID) : KEY_GOOD;
        stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 1)),
                                                $urandom_range(0, 6) == 0 ? unmapped_page() : pick(hot),
                                                key_mode, 4'($urandom)), 0));
      end
    end
    done = 1'b0;
    fork
      begin
        for (int i = 0; i < 16 && !lanes_idle(); i++) begin
          int          s;
          int          k;
          logic [27:0] entry;
          s = i % 4;
          k = (i / 4) % 4;
          entry = key_actual[s][k];
          entry[13] = ~entry[13];
          if (i % 5 == 4) begin
            entry[26:15] = ~entry[26:15];
          end
          write_key(s, k, entry);
          wait_edges($urandom_range(20, 120));
        end
      end
      begin
        drain(40000);
      end
    join
    drain(4000);

    // key faults mixed into a flow whose misses are parked; only good keys walk
    invalidate(1);
    clear_slice_counters(1);
    first = flow_of(1, 0);
    second = flow_of(1, 1);
    stimulus[1].push_back(item(make_request(1, first, hot[0], KEY_GOOD, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, first, hot[1], KEY_BAD_TAG, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, second, hot[2], KEY_GOOD, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, first, hot[3], KEY_BAD_BASE, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, first, hot[2], KEY_GOOD, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, first, hot[4], KEY_INVALID, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, first, hot[0], KEY_GOOD, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, second, hot[5], KEY_BAD_TAG, 4'b0000), 0));
    stimulus[1].push_back(item(make_request(1, first, hot[1], KEY_GOOD, 4'b0000), 0));
    drain(2000);
    reg_check(slice_address(1, WALKS), 3, "walks of slice 1 for three new pages with good keys");
    reg_check(slice_address(1, FAULTS), 4, "faults of slice 1 for four key faults");

    same_set_writes(hot);
  endtask

  // a new leaf entry for a remapped page; a fault is never cached, so only a stale cache write can
  // bring the old translation back after the invalidation
  function automatic logic [63:0] remapped_leaf(int choice);
    logic [63:0] word;
    word = secded_encode(leaf_data(choice % 4 != 0, 28'($urandom), 3'b111, 4'($urandom)));
    if (choice % 4 == 1) begin
      word[7] = ~word[7];
      word[44] = ~word[44];
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // invalidate: changes and fills in one cache set, invalidations racing fills and walks

  task automatic test_invalidate();
    logic [35:0] set_pages[$];
    logic [35:0] hot[$];
    logic [35:0] unmapped[$];
    logic [35:0] slot_pages[$];
    int          leaf_index [8];
    int          pre_cycles;
    if (!$value$plusargs("pre_cycles=%d", pre_cycles)) begin
      pre_cycles = 15;
    end
    setup_keys();

    // eight pages of one set: the same VPN[6:0], each in its own directory entry
    for (int k = 0; k < 8; k++) begin
      int index;
      index = 'h08 + 32 * k;
      write_dir(index, dir_entry(1'b1, region, 9'(144 + k)));
      leaf_index[k] = 4 * (144 + k) + 1;
      write_leaf(leaf_index[k], secded_encode(leaf_data(1'b1, 28'($urandom), 3'b111, 4'($urandom))));
      set_pages.push_back(page(index, 1));
    end
    map_group('h90, 152, 1'b0);
    for (int low = 0; low < 4; low++) begin
      hot.push_back(page('h90, low));
    end
    commit_views();
    repeat (64) begin
      unmapped.push_back(unmapped_page());
    end

    // new mappings under traffic into one set
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 1500; i++) begin
        stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 5)),
                                                $urandom_range(0, 9) < 7 ? pick(set_pages) : pick(hot),
                                                KEY_GOOD, 4'($urandom)), 0));
      end
    end
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          int k;
          k = $urandom_range(0, 7);
          write_leaf(leaf_index[k], remapped_leaf($urandom_range(0, 5)));
          invalidate_all();
          wait_edges($urandom_range(20, 100));
        end
      end
      begin
        wait_lanes_sent(20000);
      end
    join
    drain(6000);

    // a fill's cache write still waiting under full-rate traffic when its page is remapped and invalidated
    note("remaps under pending fills");
    feed_pages[0] = hot;
    feed_flows[0] = 6;
    start_feeders(4'b0001);
    for (int i = 0; i < 4; i++) begin
      logic [35:0] target;
      logic [63:0] word;
      target = set_pages[i];
      invalidate(0);
      word = remapped_leaf(i);
      reg_write(LEAF_BASE + 16'(2 * leaf_index[i]), word[31:0]);

      // other fills first, so that the target's cache write may queue behind theirs
      for (int k = 0; k < 8; k++) begin
        if (k != i) begin
          stimulus[0].push_front(item(make_request(0, flow_of(0, 10 + k), set_pages[k], KEY_GOOD, 4'($urandom)),
                                      0));
        end
      end
      wait_edges(40);
      stimulus[0].push_front(item(make_request(0, flow_of(0, 7), target, KEY_GOOD, 4'($urandom)), 0));
      feed_pages[0].push_back(target);
      feed_pages[0].push_back(target);
      wait_edges(pre_cycles + 5 * (i % 3));
      reg_write(LEAF_BASE + 16'(2 * leaf_index[i] + 1), word[63:32]);
      invalidate(0);

      // sparse requests let the page's slot free, so that later ones look in the cache
      feed_pages[0] = hot;
      repeat (8) begin
        wait_edges(40);
        stimulus[0].push_front(item(make_request(0, flow_of(0, 7), target, KEY_GOOD, 4'($urandom)), 0));
      end
      wait_edges(40);
    end
    stop_feeders();
    drain(4000);

    // an invalidation while the walk is outstanding, then new pages that may reuse its slot
    note("invalidations while walks are outstanding");
    for (int l = 1; l < 4; l++) begin
      feed_pages[l] = unmapped;
      feed_flows[l] = 3;
    end
    start_feeders(4'b1110);
    for (int i = 4; i < 8; i++) begin
      logic [63:0] word;
      invalidate(0);
      word = remapped_leaf(i);
      reg_write(LEAF_BASE + 16'(2 * leaf_index[i]), word[31:0]);
      stimulus[0].push_back(item(make_request(0, flow_of(0, 8), set_pages[i], KEY_GOOD, 4'($urandom)), 0));
      wait_edges(pre_cycles);
      reg_write(LEAF_BASE + 16'(2 * leaf_index[i] + 1), word[63:32]);
      fork
        invalidate(0);
        begin
          for (int j = 0; j < 8; j++) begin
            if (j != i) begin
              stimulus[0].push_back(item(make_request(0, flow_of(0, 10 + j), set_pages[j], KEY_GOOD,
                                                      4'($urandom)), 0));
            end
          end
          foreach (hot[j]) begin
            stimulus[0].push_back(item(make_request(0, flow_of(0, 20 + j), hot[j], KEY_GOOD, 4'($urandom)), 0));
          end
        end
      join
      wait_lane_empty(0, 6000);
    end
    stop_feeders();
    drain(4000);

    note("a cache write granted as the invalidation issues");
    write_race(hot);

    note("every cache set filled, remapped and invalidated");
    cache_sweep();

    note("every page slot of every slice invalidated while its walk is out");
    map_group('h94, 156, 1'b0);
    map_group('h95, 157, 1'b0);
    for (int low = 0; low < 8; low++) begin
      slot_pages.push_back(page('h94 + low / 4, low % 4));
    end
    for (int l = 0; l < 4; l++) begin
      for (int slot = 0; slot < 8; slot++) begin
        walk_in_flight(l, slot, slot_pages);
      end
    end

    note("a waiter replays as the invalidation acts, and a miss joins the slot behind it");
    for (int l = 0; l < 4; l++) begin
      for (int slot = 0; slot < 8; slot++) begin
        join_at_release(l, slot, slot_pages);
      end
    end
  endtask

  // Slots below the target hold filled pages whose waiters have left, and the invalidation waits for S1
  // under full-rate key faults, so their cache writes wait too. An unmapped page passes through the target
  // slot last, so its fault fill follows every other walk. The target page then misses into that slot, and
  // a gap three requests later lets the invalidation in while its walk is out. The filled slots free, and
  // the target slot drops its fill and walks again for its waiter: one walk more than misses.
  task automatic walk_in_flight(int lane, int slot, ref logic [35:0] pages[$]);
    logic [31:0] walks;
    stimulus_t   opening;
    invalidate(lane);
    clear_slice_counters(lane);
    case_start(lane, 4, 0, KEY_BAD_TAG, pages);
    fork
      invalidate(lane);
      begin
        wait_edges(24);
        stimulus[lane].push_front(watched(keyed_request(lane, flow_of(lane, 9), unmapped_page(), 0, KEY_GOOD), slot));
        for (int i = slot - 1; i >= 0; i--) begin
          stimulus[lane].push_front(watched(keyed_request(lane, flow_of(lane, 10 + i), pages[i], 0, KEY_GOOD), i));
        end
        for (int i = 0; i <= slot; i++) begin
          while (watch_edge[i] < 0) begin
            @(posedge core_clk);
          end
        end
        opening = item(keyed_request(lane, flow_of(lane, 40), pages[0], 0, KEY_BAD_TAG), 2);
        stimulus[lane].push_front(opening);
        for (int i = 0; i < 3; i++) begin
          stimulus[lane].push_front(item(keyed_request(lane, flow_of(lane, 40), pages[0], 0, KEY_BAD_TAG), 0));
        end
        stimulus[lane].push_front(item(keyed_request(lane, flow_of(lane, 18), pages[slot], 0, KEY_GOOD), 0));
      end
    join
    case_stop();
    drain(2000);
    reg_read(slice_address(lane, WALKS), walks);
    if (walks != slot + 3) begin
      fail($sformatf("slice %0d: %0d walks for %0d misses with an invalidation during the walk of slot %0d, %0d expected",
                     lane, walks, slot + 2, slot, slot + 3));
    end
  endtask

  // As in walk_in_flight, but the target page has ten waiters, and the gap comes while they replay one a
  // cycle. The slot walks again for the waiters left, and a miss right behind the invalidation joins it in
  // the cycle in which the last replay before the invalidation releases its place. The slot must still free.
  task automatic join_at_release(int lane, int slot, ref logic [35:0] pages[$]);
    invalidate(lane);
    case_start(lane, 4, 0, KEY_BAD_TAG, pages);
    fork
      invalidate(lane);
      begin
        wait_edges(24);
        for (int i = 0; i < slot; i++) begin
          stimulus[lane].push_front(watched(keyed_request(lane, flow_of(lane, 10 + i), pages[i], 0, KEY_GOOD), i));
        end
        for (int i = 0; i < slot; i++) begin
          while (watch_edge[i] < 0) begin
            @(posedge core_clk);
          end
        end
        stimulus[lane].push_front(item(keyed_request(lane, flow_of(lane, 30), pages[slot], 0, KEY_GOOD), 1));
        for (int i = 0; i < 6; i++) begin
          stimulus[lane].push_front(item(keyed_request(lane, flow_of(lane, 40), pages[0], 0, KEY_BAD_TAG), 0));
        end
        for (int i = 9; i >= 0; i--) begin
          stimulus[lane].push_front(item(keyed_request(lane, flow_of(lane, 18 + i), pages[slot], 0, KEY_GOOD), 0));
        end
      end
    join
    case_stop();
    drain(2000);
  endtask

  // Under full-rate hits every op waits 64 cycles for S1. Two blocker pages miss just ahead of the target,
  // so their cache writes hold the op lane while the target's write waits and its leaf entry is rewritten.
  // When the invalidation that follows takes S1, the target's write is the next op, and it must be dropped.
  // The delay before the rewrite varies, so that the invalidation arrives during the second blocker's write
  // in some rounds. The new entry is a fault, so only a surviving cache write could give the old frame.
  task automatic write_race(ref logic [35:0] hot[$]);
    map_group('h91, 153, 1'b0);
    map_group('h92, 154, 1'b0);
    map_group('h93, 155, 1'b0);
    feed_pages[0] = hot;
    feed_flows[0] = 6;
    start_feeders(4'b0001);
    for (int i = 0; i < 6; i++) begin
      logic [35:0] target;
      int          index;
      logic [63:0] word;
      target = page('h92 + i / 4, i % 4);
      index = 4 * (154 + i / 4) + i % 4;
      write_leaf(index, secded_encode(leaf_data(1'b1, 28'($urandom), 3'b111, 4'($urandom))));
      invalidate(0);
      wait_edges(350);
      word = remapped_leaf(0);
      reg_write(LEAF_BASE + 16'(2 * index), word[31:0]);
      stimulus[0].push_front(item(make_request(0, flow_of(0, 30), target, KEY_GOOD, 4'($urandom)), 0));
      stimulus[0].push_front(item(make_request(0, flow_of(0, 31), page('h91, 1), KEY_GOOD, 4'($urandom)), 0));
      stimulus[0].push_front(item(make_request(0, flow_of(0, 32), page('h91, 0), KEY_GOOD, 4'($urandom)), 0));
      wait_edges(20 * i);
      reg_write(LEAF_BASE + 16'(2 * index + 1), word[63:32]);
      invalidate(0);
      repeat (8) begin
        wait_edges(40);
        stimulus[0].push_front(item(make_request(0, flow_of(0, 30), target, KEY_GOOD, 4'($urandom)), 0));
      end
      wait_edges(40);
    end
    stop_feeders();
    drain(4000);
  endtask

  // Each lane asks for every page once, in its own order, from eight flows; untimed passes leave gaps
  // so that cache writes also find idle cycles
  task automatic sweep_pass(ref logic [35:0] pages[$], input bit timed);
    for (int l = 0; l < 4; l++) begin
      logic [35:0] order[$];
      order = pages;
      shuffle_pages(order);
      foreach (order[i]) begin
        int gap;
        gap = timed || $urandom_range(0, 3) != 0 ? 0 : $urandom_range(1, 3);
        stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 7)), order[i], KEY_GOOD,
                                                4'($urandom)), gap, timed));
      end
    end
    drain(20000);
    wait_edges(100);
  endtask

  task automatic check_sweep_counters(int hits);
    for (int s = 0; s < 4; s++) begin
      reg_check(slice_address(s, HITS), hits, $sformatf("hits of slice %0d in a pass over cached pages", s));
      reg_check(slice_address(s, WALKS), 0, $sformatf("walks of slice %0d in a pass over cached pages", s));
      reg_check(slice_address(s, REPLAYS), 0, $sformatf("replays of slice %0d in a pass over cached pages", s));
    end
  endtask

  // Four pages in every one of the 128 sets fill the cache exactly, so afterwards each of them must hit.
  // Then every leaf entry changes and the slices are invalidated, and no old translation may come back.
  // Directory entries 0 to 127 share their low half, so one staging write serves them all, and they point
  // alternately to two leaf rows, one in each leaf SRAM.
  task automatic cache_sweep();
    logic [35:0] pages[$];
    logic [35:0] good[$];
    logic [56:0] first [8];
    logic [63:0] low_entry;
    logic [31:0] data;
    int          row;
    region = 26'($urandom);
    row = $urandom_range(0, 255);
    for (int e = 0; e < 8; e++) begin
      first[e] = leaf_data(1'b1, 28'($urandom), 3'b111, 4'($urandom));
      write_leaf(4 * (row + 256 * (e / 4)) + e % 4, secded_encode(first[e]));
    end
    low_entry = dir_entry(1'b1, region, 9'(row));
    reg_write(16'd0, low_entry[31:0]);
    for (int i = 0; i < 128; i++) begin
      logic [63:0] entry;
      entry = {1'b1, region, 9'(row + 256 * (i % 2)), low_entry[27:0]};
      reg_write(16'(2 * i + 1), entry[63:32]);
      for (int low = 0; low < 4; low++) begin
        pages.push_back(page(i, low));
        if (!(i % 2 == 1 && low == 1)) begin
          good.push_back(page(i, low));
        end
      end
    end
    invalidate_all();
    reg_write(CORRECTED_ERRORS, $urandom);
    reg_write(UNCORRECTABLE_ERRORS, $urandom);

    // fill, then every page must hit in 6 cycles without a walk
    sweep_pass(pages, 1'b0);
    for (int s = 0; s < 4; s++) begin
      clear_slice_counters(s);
    end
    sweep_pass(pages, 1'b1);
    check_sweep_counters(pages.size());
    replacement_order(low_entry, row);

    // new frames in every entry, the bits of the first entries inverted, and one entry invalid
    for (int e = 0; e < 8; e++) begin
      logic [56:0] second;
      second = ~first[e];
      second[31:29] = 3'b111;
      second[0] = e != 5;
      write_leaf(4 * (row + 256 * (e / 4)) + e % 4, secded_encode(second));
    end
    invalidate_all();
    sweep_pass(pages, 1'b0);
    for (int s = 0; s < 4; s++) begin
      clear_slice_counters(s);
    end
    sweep_pass(good, 1'b1);
    check_sweep_counters(good.size());

    reg_check(CORRECTED_ERRORS, 0, "corrected errors after walks of clean leaf entries");
    reg_check(UNCORRECTABLE_ERRORS, 0, "uncorrectable errors after walks of clean leaf entries");
  endtask

  // Replacement order in every set of every slice. The cache starts empty and four waves of misses fill
  // the ways in order. Each of four rounds then touches the other three ways of a chosen way, its
  // partner in the pair first, so that the chosen way becomes the victim whatever the tree held before,
  // and a miss brings the set's fifth page into it. Touches are timed hits, so a page evicted in place of
  // the victim shows as a walk and a late hit. The chosen way moves on each round, so that every way of
  // every set is the victim once, with each tree bit at both values.
  task automatic replacement_order(logic [63:0] low_entry, int row);
    logic [35:0] choices [128][5];
    int          way_page [4][128][4];
    int          absent [4][128];
    int          order [$];

    // a fifth page in every set, from directory entries 128 to 159
    reg_write(16'(2 * 128), low_entry[31:0]);
    for (int i = 128; i < 160; i++) begin
      logic [63:0] entry;
      entry = {1'b1, region, 9'(row + 256 * (i % 2)), low_entry[27:0]};
      reg_write(16'(2 * i + 1), entry[63:32]);
    end
    for (int set = 0; set < 128; set++) begin
      for (int k = 0; k < 4; k++) begin
        choices[set][k] = page(set / 4 + 32 * k, set % 4);
      end
      choices[set][4] = page(128 + set / 4, set % 4);
    end
    for (int set = 0; set < 128; set++) begin
      order.push_back(set);
    end
    invalidate_all();
    for (int s = 0; s < 4; s++) begin
      clear_slice_counters(s);
    end

    // an empty set fills from way 0 up
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        order.shuffle();
        foreach (order[n]) begin
          stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 7)), choices[order[n]][k],
                                                  KEY_GOOD, 4'($urandom)), 2));
        end
      end
      drain(20000);
      wait_edges(100);
    end
    for (int l = 0; l < 4; l++) begin
      for (int set = 0; set < 128; set++) begin
        for (int k = 0; k < 4; k++) begin
          way_page[l][set][k] = k;
        end
        absent[l][set] = 4;
      end
    end
    for (int s = 0; s < 4; s++) begin
      reg_check(slice_address(s, WALKS), 512, $sformatf("walks of slice %0d filling every way", s));
      reg_write(slice_address(s, WALKS), $urandom);
    end

    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < 4; l++) begin
        order.shuffle();
        foreach (order[n]) begin
          int set;
          int victim;
          int touches [$];
          set = order[n];
          victim = (round + set + l) % 4;
          repeat ($urandom_range(0, 2)) begin
            touches.push_back($urandom_range(0, 3));
          end
          touches.push_back(victim ^ 1);
          if ($urandom_range(0, 1) == 0) begin
            touches.push_back(victim ^ 2);
            touches.push_back(victim ^ 3);
          end else begin
            touches.push_back(victim ^ 3);
            touches.push_back(victim ^ 2);
          end

          // A lookup that fails its key check still counts as a use of the way it matches
          foreach (touches[t]) begin
            int key_mode;
            key_mode = $urandom_range(0, 5) == 0 ? KEY_BAD_TAG : KEY_GOOD;
            stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 7)),
                                                    choices[set][way_page[l][set][touches[t]]], key_mode,
                                                    4'($urandom)), 0, 1'b1));
          end
        end
      end
      drain(20000);
      wait_edges(20);

      // the set's absent page misses and replaces the victim
      for (int l = 0; l < 4; l++) begin
        order.shuffle();
        foreach (order[n]) begin
          logic [35:0] vpn;
          vpn = choices[order[n]][absent[l][order[n]]];
          stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 7)), vpn, KEY_GOOD, 4'($urandom)), 2));
        end
      end
      drain(20000);
      wait_edges(100);
      for (int s = 0; s < 4; s++) begin
        reg_check(slice_address(s, WALKS), 128, $sformatf("walks of slice %0d in replacement round %0d", s, round));
        reg_write(slice_address(s, WALKS), $urandom);
      end
      for (int l = 0; l < 4; l++) begin
        for (int set = 0; set < 128; set++) begin
          int victim;
          int evicted;
          victim = (round + set + l) % 4;
          evicted = way_page[l][set][victim];
          way_page[l][set][victim] = absent[l][set];
          absent[l][set] = evicted;
        end
      end
    end

    // every page that should still be cached hits
    for (int l = 0; l < 4; l++) begin
      order.shuffle();
      foreach (order[n]) begin
        for (int w = 0; w < 4; w++) begin
          logic [35:0] vpn;
          vpn = choices[order[n]][way_page[l][order[n]][w]];
          stimulus[l].push_back(item(make_request(l, flow_of(l, $urandom_range(0, 7)), vpn, KEY_GOOD, 4'($urandom)), 0,
                                     1'b1));
        end
      end
    end
    drain(20000);
    for (int s = 0; s < 4; s++) begin
      reg_check(slice_address(s, WALKS), 0, $sformatf("walks of slice %0d over the pages left cached", s));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // ring: every register kind, immediate answers, SEC-DED through the ring, counters, RESET

  task automatic test_ring();
    logic [63:0] entry;
    logic [31:0] data;
    bit          answered;
    logic [1:0]  status;
    bit          immediate;
    logic [15:0] bad [$];
    logic [63:0] good [4];
    logic [63:0] stored [4];
    logic [35:0] mapped[$];
    int          slice_registers[$];
    bit          neighbor_seen[int];
    logic [1:0]  access_kinds[2];
    ring_pass_percent = 25;
    setup_keys();

    slice_registers = '{'h000, 'h03F, INVALIDATE, HITS, WALKS, REPLAYS, FAULTS, OCCUPANCY};
    access_kinds = '{KIND_WRITE, KIND_READ};

    // directory, leaf and key entries read back as written
    entry = {$urandom, $urandom};
    entry[63] = 1'b0;
    write_dir('h33, entry);
    reg_check(16'(2 * 'h33), entry[31:0], "directory entry 0x33, low half");
    reg_check(16'(2 * 'h33 + 1), entry[63:32], "directory entry 0x33, high half");
    entry = {$urandom, $urandom};
    write_leaf(777, entry);
    reg_check(LEAF_BASE + 16'(2 * 777), entry[31:0], "leaf entry 777, low half");
    reg_check(LEAF_BASE + 16'(2 * 777 + 1), entry[63:32], "leaf entry 777, high half");
    for (int s = 0; s < 4; s++) begin
      logic [27:0] key;
      key = 28'($urandom);
      write_key(s, 20 + s, key);
      reg_check(slice_address(s, 20 + s), {4'd0, key}, $sformatf("key entry %0d of slice %0d", 20 + s, s));
    end

    // counters after reset, then writes clear them
    reg_check(CORRECTED_ERRORS, 0, "corrected errors after reset");
    reg_check(UNCORRECTABLE_ERRORS, 0, "uncorrectable errors after reset");
    for (int s = 0; s < 4; s++) begin
      for (int offset = HITS; offset <= FAULTS; offset++) begin
        reg_check(slice_address(s, offset), 0, $sformatf("counter %03h of slice %0d after reset", offset, s));
      end
      reg_check(slice_address(s, OCCUPANCY), 0, $sformatf("occupancy of slice %0d when idle", s));
    end
    reg_write(CORRECTED_ERRORS, $urandom);
    reg_write(UNCORRECTABLE_ERRORS, $urandom);
    clear_slice_counters(3);

    // accesses that the core rejects
    invalidate(2);
    reg_read(slice_address(2, INVALIDATE), data, RING_ERROR);
    reg_write(slice_address(2, OCCUPANCY), $urandom, RING_ERROR);

    // addresses outside the map are answered at once
    bad = '{16'h0200, 16'h0FFF, 16'h2002, 16'h3000, 16'h4040, 16'h40FF, 16'h4106, 16'h4FFF, 16'h7106, 16'h8000,
            16'h8100, 16'hFFFF};
    foreach (bad[i]) begin
      ring_access(i % 2 ? KIND_WRITE : KIND_READ, bad[i], $urandom, 400, answered, status, data, immediate);
      if (!answered || status != RING_ERROR || !immediate) begin
        fail($sformatf("ring: access to %04h answered %0d, status %0d, at once %0d; expected ERROR at once", bad[i],
                       answered, status, immediate));
      end
    end

    // a second access while one is held gets BUSY
    fork
      begin
        reg_check(16'(2 * 'h33), dir_actual['h33][31:0], "directory entry 0x33 with a second access behind");
      end
      begin
        bit          second_answered;
        logic [1:0]  second_status;
        logic [31:0] second_data;
        bit          second_immediate;
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_access(KIND_READ, slice_address(1, 21), 32'd0, 400, second_answered, second_status, second_data,
                    second_immediate);
        if (!second_answered || second_status != RING_BUSY || !second_immediate) begin
          fail($sformatf("ring: second access answered %0d, status %0d, at once %0d; expected BUSY at once",
                         second_answered, second_status, second_immediate));
        end
      end
    join

    // SEC-DED: single errors in a data bit, a check bit and the parity bit, then a double error
    write_dir('hA0, dir_entry(1'b1, region, 9'd160));
    for (int i = 0; i < 4; i++) begin
      good[i] = secded_encode(leaf_data(1'b1, 28'($urandom), 3'b111, 4'($urandom)));
      stored[i] = good[i];
    end
    stored[0][10] = ~stored[0][10];
    stored[1][59] = ~stored[1][59];
    stored[2][63] = ~stored[2][63];
    stored[3][5] = ~stored[3][5];
    stored[3][40] = ~stored[3][40];
    for (int i = 0; i < 4; i++) begin
      write_leaf(640 + i, stored[i]);
    end
    commit_views();
    clear_slice_counters(0);
    for (int i = 0; i < 3; i++) begin
      stimulus[0].push_back(item(make_request(0, flow_of(0, i), page('hA0, i), KEY_GOOD, 4'b0000), 0));
      drain(2000);
      reg_check(CORRECTED_ERRORS, i + 1, "corrected errors");
    end
    stimulus[0].push_back(item(make_request(0, flow_of(0, 3), page('hA0, 0), KEY_GOOD, 4'b0000), 0));
    drain(2000);
    reg_check(CORRECTED_ERRORS, 3, "corrected errors after a hit on a corrected page");
    for (int i = 0; i < 2; i++) begin
      stimulus[0].push_back(item(make_request(0, flow_of(0, 4), page('hA0, 3), KEY_GOOD, 4'b0000), 0));
      drain(2000);
      reg_check(UNCORRECTABLE_ERRORS, i + 1, "uncorrectable errors");
    end
    reg_check(slice_address(0, WALKS), 5, "walks of slice 0 with a double error walked twice");
    reg_check(LEAF_BASE + 16'(2 * 643), stored[3][31:0], "raw leaf entry 643, low half");
    reg_check(LEAF_BASE + 16'(2 * 643 + 1), stored[3][63:32], "raw leaf entry 643, high half");

    // the error fill was never cached and its slot has freed, so the next walk reads the new entry
    write_leaf(643, good[3]);
    commit_views();
    stimulus[0].push_back(item(make_request(0, flow_of(0, 5), page('hA0, 3), KEY_GOOD, 4'b0000), 0));
    drain(2000);
    reg_check(slice_address(0, WALKS), 6, "walks of slice 0 after the entry was repaired");
    reg_check(UNCORRECTABLE_ERRORS, 2, "uncorrectable errors after the entry was repaired");

    // counters of one slice for a known sequence
    map_group('hB0, 176, 1'b0);
    for (int low = 0; low < 4; low++) begin
      mapped.push_back(page('hB0, low));
    end
    invalidate_all();
    clear_slice_counters(1);
    for (int i = 0; i < 3; i++) begin
      stimulus[1].push_back(item(make_request(1, flow_of(1, i), mapped[i], KEY_GOOD, 4'b0000), 0));
      drain(2000);
    end
    wait_edges(100);
    for (int i = 0; i < 5; i++) begin
      stimulus[1].push_back(item(make_request(1, flow_of(1, 5 + i), mapped[i % 3], KEY_GOOD, 4'b0000), 0));
    end
    stimulus[1].push_back(item(make_request(1, flow_of(1, 11), mapped[0], KEY_BAD_TAG, 4'b0000), 2));
    stimulus[1].push_back(item(make_request(1, flow_of(1, 12), mapped[1], KEY_INVALID, 4'b0000), 2));
    drain(2000);
    reg_check(slice_address(1, HITS), 5, "hits of slice 1");
    reg_check(slice_address(1, WALKS), 3, "walks of slice 1");
    reg_check(slice_address(1, REPLAYS), 3, "replays of slice 1");
    reg_check(slice_address(1, FAULTS), 2, "faults of slice 1");

    // Every slice offset one bit away from the first or last key entry or from a slice register, and
    // outside the map, is answered with ERROR at once. Afterwards the cached pages must still hit without a
    // walk, and the counters and keys must hold, so none of those writes reached a register.
    warm(mapped, 4'b1111);
    for (int s = 0; s < 4; s++) begin
      clear_slice_counters(s);
    end
    foreach (slice_registers[r]) begin
      for (int b = 0; b < 12; b++) begin
        int offset;
        offset = slice_registers[r] ^ (1 << b);
        if (!(offset < 'h40 || (offset >= INVALIDATE && offset <= OCCUPANCY))) begin
          neighbor_seen[offset] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      foreach (neighbor_seen[offset]) begin
        foreach (access_kinds[i]) begin
          ring_access(access_kinds[i], slice_address(s, offset), $urandom, 400, answered, status, data, immediate);
          if (!answered || status != RING_ERROR || !immediate) begin
            fail($sformatf("ring: %s of %04h answered %0d, status %0d, at once %0d; expected ERROR at once",
                           access_kinds[i] == KIND_WRITE ? "write" : "read", slice_address(s, offset), answered,
                           status, immediate));
          end
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      foreach (mapped[p]) begin
        stimulus[l].push_back(item(make_request(l, flow_of(l, p), mapped[p], KEY_GOOD, 4'b0000), 0, 1'b1));
      end
    end
    drain(2000);
    for (int s = 0; s < 4; s++) begin
      reg_check(slice_address(s, HITS), mapped.size(), $sformatf("hits of slice %0d after the unmapped writes", s));
      reg_check(slice_address(s, WALKS), 0, $sformatf("walks of slice %0d after the unmapped writes", s));
      for (int k = 0; k < 6; k++) begin
        reg_check(slice_address(s, k), {4'd0, key_actual[s][k]}, $sformatf("key entry %0d of slice %0d", k, s));
      end
    end

    // a long access under traffic, and BUSY while it is held
    feed_pages[0] = mapped;
    repeat (8) begin
      feed_pages[0].push_back(unmapped_page());
    end
    start_feeders(4'b0001);
    wait_edges(100);
    fork
      invalidate(0);
      begin
        bit          second_answered;
        logic [1:0]  second_status;
        logic [31:0] second_data;
        bit          second_immediate;
        repeat (3) @(posedge ring_clk);
        ring_access(KIND_WRITE, slice_address(3, 30), 32'd5, 400, second_answered, second_status, second_data,
                    second_immediate);
        if (!second_answered || second_status != RING_BUSY || !second_immediate) begin
          fail($sformatf("ring: access during an invalidation answered %0d, status %0d, at once %0d; expected BUSY",
                         second_answered, second_status, second_immediate));
        end
      end
    join
    stop_feeders();
    drain(4000);

    // RESET while the core is held in reset
    core_rst_n = 1'b0;
    #150;
    ring_access(KIND_READ, 16'(2 * 'h33), 32'd0, 400, answered, status, data, immediate);
    if (!answered || status != RING_RESET || !immediate) begin
      fail($sformatf("ring: read during core reset answered %0d, status %0d, at once %0d; expected RESET at once",
                     answered, status, immediate));
    end
    ring_access(KIND_WRITE, slice_address(2, 7), 32'd9, 400, answered, status, data, immediate);
    if (!answered || status != RING_RESET || !immediate) begin
      fail($sformatf("ring: write during core reset answered %0d, status %0d, at once %0d; expected RESET at once",
                     answered, status, immediate));
    end
    #100;
    core_rst_n = 1'b1;
    wait_edges(30);
    wait_ring_usable(400);
    reg_check(slice_address(1, HITS), 0, "hits of slice 1 after core reset");
    reg_check(CORRECTED_ERRORS, 0, "corrected errors after core reset");
    setup_keys();
    stimulus[1].push_back(item(make_request(1, flow_of(1, 1), mapped[0], KEY_GOOD, 4'b0000), 0));
    drain(2000);
  endtask

  // repeats a harmless read until the node answers OK
  task automatic wait_ring_usable(int limit);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] data;
    bit          immediate;
    int          tries;
    for (tries = 0; tries < limit; tries++) begin
      ring_access(KIND_READ, CORRECTED_ERRORS, 32'd0, 100, answered, status, data, immediate);
      if (answered && status == RING_OK) begin
        break;
      end
    end
    if (tries == limit) begin
      fail("ring: no access answered OK after a reset");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // reset: each reset alone and both together, at the minimum length, across an access in flight

  int key_pick_max;
  int flight_outcome [4];
  int first_outcome [5];

  task automatic reset_case(int kind, realtime offset, int operation, ref logic [63:0] dir_value);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] data;
    bit          immediate;
    realtime     asserted;
    realtime     released;
    logic [63:0] scratch;
    bit          core_part;
    bit          ring_part;
    core_part = kind != 1;
    ring_part = kind != 0;
    asserted = 0;
    fork
      begin
        case (operation)
          0: ring_access(KIND_WRITE, slice_address(0, 63), $urandom, core_part && !ring_part ? 600 : 30, answered,
                         status, data, immediate);
          1: ring_access(KIND_READ, 16'(2 * 'hFE), 32'd0, core_part && !ring_part ? 600 : 30, answered, status,
                         data, immediate);
          2: ring_access(KIND_READ, 16'(2 * 'hFE + 1), 32'd0, core_part && !ring_part ? 600 : 30, answered, status,
                         data, immediate);
          default: ring_access(KIND_WRITE, 16'(2 * 'hFC + 1), $urandom, core_part && !ring_part ? 600 : 30, answered,
                               status, data, immediate);
        endcase
      end
      begin
        #(offset);
        asserted = $realtime;
        if (core_part) begin
          core_rst_n = 1'b0;
        end
        if (ring_part) begin
          ring_rst_n = 1'b0;
          ring_pass_percent = 100;
        end
        #(RESET_NS);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        released = $realtime;
        if (ring_part) begin
          #(5.0 * RING_NS);
          ring_pass_percent = 10;
        end
      end
    join

    // the access in flight
    flight_outcome[answered ? int'(status) : 2]++;
    if (answered) begin
      if (ring_part && response_time[ring_next_tag - 8'd1] > asserted + 30.0) begin
        fail($sformatf("ring: access answered at %0.1f ns, after the ring reset of %0.1f ns acted",
                       response_time[ring_next_tag - 8'd1], asserted));
      end
      if (status == RING_OK && (operation == 1 || operation == 2)) begin
        if (data != (operation == 1 ? dir_value[31:0] : dir_value[63:32])) begin
          fail($sformatf("ring: read of directory entry 0xFE across a reset returned %h", data));
        end
      end
      if (!(status == RING_OK || (status == RING_RESET && core_part))) begin
        fail($sformatf("ring: access across a reset answered with status %0d", status));
      end
    end else if (!ring_part) begin
      fail("ring: access in flight across a core reset got no answer");
    end

    // an access in the first ring cycle after the reset, repeated until it is taken
    scratch = {$urandom, $urandom};
    scratch[63] = 1'b0;
    begin
      int tries;
      bit taken;
      taken = 1'b0;
      for (tries = 0; tries < 40 && !taken; tries++) begin
        realtime sent;
        sent = $realtime;
        ring_access(KIND_WRITE, 16'(2 * 'hFD), scratch[31:0], 30, answered, status, data, immediate);
        if (tries == 0) begin
          first_outcome[answered ? int'(status) : 4]++;
        end
        if (answered && status == RING_OK) begin
          taken = 1'b1;
        end else if (!answered && !(ring_part && sent < released + 3.0 * RING_NS + RING_MARGIN)) begin
          fail($sformatf("ring: access sent %0.1f ns after the reset ended got no answer", sent - released));
        end else if (answered && status == RING_RESET && !(core_part && sent < released + 200.0)) begin
          fail($sformatf("ring: access sent %0.1f ns after the core reset ended answered RESET", sent - released));
        end else if (answered && status == RING_ERROR) begin
          fail("ring: access after a reset answered ERROR");
        end
      end
      if (!taken) begin
        fail("ring: no access taken after a reset");
      end
    end
    staged_low = scratch[31:0];
    reg_write(16'(2 * 'hFD + 1), scratch[63:32]);
    reg_check(16'(2 * 'hFD), scratch[31:0], "directory entry 0xFD after a reset, low half");
    reg_check(16'(2 * 'hFD + 1), scratch[63:32], "directory entry 0xFD after a reset, high half");
  endtask

  task automatic test_reset();
    logic [35:0] pages[$];
    logic [63:0] dir_value;
    int          steps;
    realtime     step;
    if (!$value$plusargs("reset_steps=%d", steps)) begin
      steps = 12;
    end
    step = 5.3;
    ring_pass_percent = 10;
    key_pick_max = 0;
    for (int i = 0; i < 5; i++) begin
      first_outcome[i] = 0;
      flight_outcome[i % 4] = 0;
    end
    setup_keys();
    map_group('hC0, 192, 1'b0);
    dir_value = dir_entry(1'b0, region, 9'd0);
    write_dir('hFE, dir_value);
    commit_views();
    for (int low = 0; low < 4; low++) begin
      pages.push_back(page('hC0, low));
    end
    pages.push_back(unmapped_page());
    pages.push_back(unmapped_page());
    for (int l = 0; l < 4; l++) begin
      feed_pages[l] = pages;
      feed_flows[l] = 4;
      feed_fault_percent[l] = 5;
      feed_gap_max[l] = l;
    end
    start_feeders(4'b1111);
    wait_edges(200);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < steps; i++) begin
        reset_case(kind, step * i, i % 4, dir_value);
        if (kind != 1) begin
          for (int l = 0; l < 4; l++) begin
            if (first_accept_after_reset[l] < 0) begin
              fail($sformatf("lane %0d: no request accepted after the core reset", l));
            end
          end
        end
        if (kind != 1 && i % 3 == 2) begin
          for (int s = 0; s < 4; s++) begin
            write_key(s, 0, key_entry(1'b1, 12'($urandom), 3'b111, 12'($urandom)));
          end
          write_dir('hC0, dir_entry(1'b1, region, 9'd192));
          wait_edges(100);
        end
      end
    end
    stop_feeders();
    drain(4000);
    $display("reset: %0d core resets; access in flight answered OK %0d, RESET %0d, none %0d", core_resets,
             flight_outcome[0], flight_outcome[3], flight_outcome[2]);
    $display("reset: access in the first ring cycle after release answered OK %0d, BUSY %0d, RESET %0d, none %0d",
             first_outcome[0], first_outcome[1], first_outcome[3], first_outcome[4]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // random: random tables, traffic and table changes from the seed

  task automatic test_random();
    logic [35:0] pages[$];
    int          cycles;
    bit          done;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 5000;
    end
    setup_keys();
    for (int s = 0; s < 4; s++) begin
      write_key(s, 3, key_entry(1'b1, 12'($urandom), 3'($urandom), 12'($urandom)));
    end
    for (int g = 0; g < 12; g++) begin
      int row;
      row = 208 + g;
      write_dir('hD0 + g, dir_entry(g != 11, g == 10 ? region ^ 26'd1 : region, 9'(row)));
      for (int low = 0; low < 4; low++) begin
        write_leaf(4 * row + low, random_leaf());
        pages.push_back(page('hD0 + g, low));
      end
    end
    commit_views();
    repeat (6) begin
      pages.push_back(unmapped_page());
    end
    for (int l = 0; l < 4; l++) begin
      feed_pages[l] = pages;
      feed_flows[l] = 6;
      feed_fault_percent[l] = 8;
      feed_gap_max[l] = $urandom_range(0, 6);
    end
    ring_pass_percent = 10;
    start_feeders(4'b1111);
    done = 1'b0;
    fork
      begin
        wait_edges(cycles);
        done = 1'b1;
      end
      begin
        while (!done) begin
          random_table_change(pages);
          wait_edges($urandom_range(0, 150));
        end
      end
    join
    stop_feeders();
    drain(8000);
  endtask

  function automatic logic [63:0] random_leaf();
    logic [63:0] word;
    int          pick;
    word = secded_encode(leaf_data($urandom_range(0, 9) != 0, 28'($urandom), 3'($urandom_range(1, 7)),
                                   4'($urandom)));
    pick = $urandom_range(0, 99);
    if (pick < 8) begin
      int position;
      position = $urandom_range(0, 63);
      word[position] ^= 1'b1;
    end else if (pick < 12) begin
      int first;
      int second;
      first = $urandom_range(0, 63);
      second = (first + $urandom_range(1, 63)) % 64;
      word[first] ^= 1'b1;
      word[second] ^= 1'b1;
    end
    return word;
  endfunction

  task automatic random_table_change(ref logic [35:0] pages[$]);
    logic [31:0] data;
    case ($urandom_range(0, 7))
      0, 1: begin
        int          s;
        int          k;
        logic [27:0] entry;
        s = $urandom_range(0, 3);
        k = $urandom_range(0, 4);
        entry = key_actual[s][k];
        entry[14:12] = 3'($urandom);
        if ($urandom_range(0, 3) == 0) begin
          entry[27] = ~entry[27];
        end
        write_key(s, k, entry);
      end
      2: begin
        write_leaf(4 * (208 + $urandom_range(0, 9)) + $urandom_range(0, 3), random_leaf());
        invalidate_all();
      end
      3: begin
        int index;
        index = $urandom_range(0, 9);
        write_dir('hD0 + index, dir_entry($urandom_range(0, 5) != 0, region, 9'(208 + $urandom_range(0, 9))));
        invalidate_all();
      end
      4: invalidate($urandom_range(0, 3));
      5: reg_read(slice_address($urandom_range(0, 3), $urandom_range(HITS, OCCUPANCY)), data);
      6: reg_read($urandom_range(0, 1) ? CORRECTED_ERRORS : UNCORRECTABLE_ERRORS, data);
      default: begin
        bit         answered;
        logic [1:0] status;
        bit         immediate;
        ring_access(KIND_READ, 16'h3000 + 16'($urandom_range(0, 4095)), 32'd0, 400, answered, status, data,
                    immediate);
        if (!answered || status != RING_ERROR) begin
          fail("ring: access outside the map not answered with ERROR");
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------
  // cases: the second review's six cases, each driven into its own window

  // Waits of a displaced request: one 64-cycle wait for S1 under traffic, or two (read port and S1) while
  // replays hold the read port, plus 32 cycles of pipeline and handshakes; with its lane idle, the queue
  // drains within 64 cycles
  localparam int DISPLACED_BUSY = 6 + 64 + 32;
  localparam int DISPLACED_SATURATED = 6 + 2 * 64 + 32;
  localparam int DISPLACED_IDLE = 64;
  localparam int SATURATED_CYCLES = 600;

  int          case_flows;
  int          case_key;
  int          case_key_mode;
  logic [35:0] case_pages[$];
  bit          case_feed_on;
  longint      neighbor_sent;
  longint      neighbor_received;

  always @(posedge core_clk) begin
    if (nb_in_valid) begin
      neighbor_sent++;
    end
    if (nb_out_valid) begin
      neighbor_received++;
    end
  end

  function automatic logic [95:0] keyed_request(int lane, logic [9:0] flow, logic [35:0] vpn, int k, int key_mode);
    logic [11:0] tag;
    logic [11:0] base;
    tag = key_actual[lane][k][26:15];
    base = key_actual[lane][k][11:0];
    if (key_mode == KEY_BAD_TAG) begin
      tag ^= 12'(1 << $urandom_range(0, 11));
    end
    return {4'($urandom), flow, base, 4'($urandom), 6'(k), tag, vpn, 12'($urandom)};
  endfunction

  // a request every cycle from case_flows flows
  task automatic case_feeder(int lane);
    while (case_feed_on) begin
      while (stimulus[lane].size() < 4) begin
        stimulus[lane].push_back(item(keyed_request(lane, flow_of(lane, 40 + $urandom_range(0, case_flows - 1)),
                                                    pick(case_pages), case_key, case_key_mode), 0));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic case_start(int lane, int flows, int k, int key_mode, ref logic [35:0] pages[$]);
    case_flows = flows;
    case_key = k;
    case_key_mode = key_mode;
    case_pages = pages;
    case_feed_on = 1'b1;
    fork
      case_feeder(lane);
    join_none
    wait_edges(40);
  endtask

  task automatic case_stop();
    case_feed_on = 1'b0;
    @(posedge core_clk);
  endtask

  // invalidated, then the hot pages cached again and every cache write done, so every page slot is free
  task automatic case_prepare(int lane, ref logic [35:0] hot[$]);
    invalidate(lane);
    foreach (hot[i]) begin
      stimulus[lane].push_back(item(keyed_request(lane, flow_of(lane, 1), hot[i], 0, KEY_GOOD), 0));
    end
    drain(2000);
    wait_edges(100);
    clear_slice_counters(lane);
  endtask

  task automatic wait_watch(int number, int limit);
    int waited;
    waited = 0;
    while (watch_accept_edge[number] < 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (watch_accept_edge[number] < 0) begin
      fail($sformatf("cases: request %0d not accepted within %0d cycles", number, limit));
    end
  endtask

  // Case 1. Page P fills slot 0 and its waiter leaves while the invalidation waits for S1 under full-rate
  // key faults, so P's cache write cannot start. A two-cycle gap then lets the invalidation in, and H, which
  // it uncaches, misses right behind it and takes the lowest free slot, P's. P must not walk again, and H
  // must get its own frame. H is also sent once just before the gap, where it must still hit.
  task automatic case_stale_slot(ref logic [35:0] hot[$], input logic [35:0] fresh);
    logic [31:0] walks;
    stimulus_t   ahead;
    stimulus_t   behind;
    note("case 1: invalidation of a filled slot whose cache write waits");
    case_prepare(0, hot);
    case_start(0, 4, 0, KEY_BAD_TAG, hot);
    fork
      invalidate(0);
      begin
        wait_edges(40);
        stimulus[0].push_front(watched(keyed_request(0, flow_of(0, 31), fresh, 0, KEY_GOOD), 0));
        while (watch_edge[0] < 0) begin
          @(posedge core_clk);
        end
        ahead = watched(keyed_request(0, flow_of(0, 32), hot[0], 0, KEY_GOOD), 1);
        behind = watched(keyed_request(0, flow_of(0, 33), hot[0], 0, KEY_GOOD), 2);
        behind.gap = 2;
        stimulus[0].push_front(behind);
        stimulus[0].push_front(ahead);
      end
    join
    case_stop();
    drain(4000);
    reg_read(slice_address(0, WALKS), walks);
    $display("case 1: P accepted at edge %0d and left at edge %0d, H took %0d cycles before the gap and %0d after it, %0d walks",
             watch_accept_edge[0], watch_edge[0], watch_edge[1] - watch_accept_edge[1] + 1,
             watch_edge[2] - watch_accept_edge[2] + 1, walks);
    if (watch_edge[1] - watch_accept_edge[1] + 1 > 12 || watch_edge[2] - watch_accept_edge[2] + 1 <= 12) begin
      fail("case 1: the invalidation did not act in the gap between P's replay and its cache write");
    end
    if (walks != 2) begin
      fail($sformatf("case 1: slice 0 walked %0d times, once for P and once for H expected", walks));
    end
  endtask

  // Case 3. Every page slot is busy and their cache writes queue behind one another, so R1 parks slotless
  // and R2, a hit of its flow, parks behind it with R1's key. The key is revoked over the ring while both
  // wait. The key write acts while they are parked (requests behind them start to fault), and its answer
  // must not come before both have left.
  task automatic case_key_revoke(ref logic [35:0] hot[$], ref logic [35:0] fresh[$]);
    logic [27:0] entry;
    realtime     answered_at;
    note("case 3: key revoked over the ring while a request with the old key is parked");
    case_prepare(1, hot);
    fault_seen_edge[1] = -1;
    case_start(1, 6, 1, KEY_GOOD, hot);
    stimulus[1].push_front(watched(keyed_request(1, flow_of(1, 20), hot[0], 1, KEY_GOOD), 4));
    stimulus[1].push_front(watched(keyed_request(1, flow_of(1, 20), fresh[8], 1, KEY_GOOD), 3));
    for (int i = 7; i >= 0; i--) begin
      stimulus[1].push_front(item(keyed_request(1, flow_of(1, 10 + i), fresh[i], 0, KEY_GOOD), 0));
    end
    wait_watch(4, 200);
    fault_armed[1] = 1'b1;
    entry = key_actual[1][1];
    entry[27] = 1'b0;
    write_key(1, 1, entry);
    answered_at = response_time[ring_next_tag - 8'd1];
    case_stop();
    drain(4000);
    $display("case 3: R1 left at edge %0d with status %0d, R2 at edge %0d with status %0d, first fault behind them at edge %0d, answer %0.1f ns after R2 left",
             watch_edge[3], watch_value[3][79:77], watch_edge[4], watch_value[4][79:77], fault_seen_edge[1],
             answered_at - watch_time[4]);
    if (watch_edge[3] < 0 || watch_edge[4] < 0 || fault_seen_edge[1] < 0) begin
      fail("case 3: a parked request never left or the revoked key never faulted");
    end else begin
      if (!(fault_seen_edge[1] < watch_edge[3])) begin
        fail("case 3: the key write did not act while R1 was parked");
      end
      if (!(watch_time[3] < answered_at && watch_time[4] < answered_at)) begin
        fail("case 3: the key write was answered before the parked requests left");
      end
    end
    entry[27] = 1'b1;
    write_key(1, 1, entry);
  endtask

  // Case 5. Hits only, so no page slot is in use, and a key write that has waited 64 cycles displaces a
  // request. That request parks slotless and must look up again although no slot frees: within the op
  // lane's 64-cycle bound while the hits go on, and at once when the lane stops right after it.
  task automatic case_free_slots(ref logic [35:0] hot[$]);
    longint first;
    longint second;
    int     waited;
    note("case 5: a request displaced while every page slot is free");
    case_prepare(2, hot);
    case_start(2, 8, 0, KEY_GOOD, hot);
    displace(2, 5, 7, first);
    waited = 0;
    while (watch_edge[5] < 0 && waited < 2 * DISPLACED_BUSY) begin
      @(posedge core_clk);
      waited++;
    end
    case_stop();
    drain(2000);
    wait_edges(100);

    case_start(2, 8, 0, KEY_GOOD, hot);
    displace(2, 6, 8, second);
    case_stop();
    waited = 0;
    while ((board[2].size() > 0 || !lanes_idle()) && waited < DISPLACED_IDLE) begin
      @(posedge core_clk);
      waited++;
    end
    $display("case 5: displaced requests waited %0d cycles with traffic and %0d with the lane stopped, which was empty %0d cycles later",
             watch_edge[5] - first + 1, watch_edge[6] - second + 1, waited);
    if (watch_edge[5] < 0 || watch_edge[5] - first + 1 > DISPLACED_BUSY) begin
      fail($sformatf("case 5: a request displaced under traffic with every slot free took more than %0d cycles",
                     DISPLACED_BUSY));
    end
    if (board[2].size() > 0) begin
      fail($sformatf("case 5: lane 2 still holds %0d requests %0d cycles after it stopped", board[2].size(),
                     DISPLACED_IDLE));
    end
  endtask

  // A key write that waits for S1 under full-rate hits displaces the request accepted five edges before the
  // first cycle without a translation; that request is followed as number
  function automatic longint displaced_at(int lane, int number);
    foreach (board[lane][i]) begin
      if (board[lane][i].accept_edge == gap_edge[lane] - 5) begin
        board[lane][i].watch = number;
        watch_edge[number] = -1;
        return board[lane][i].accept_edge;
      end
    end
    fail($sformatf("cases: no request of lane %0d accepted at edge %0d", lane, gap_edge[lane] - 5));
    return -1;
  endfunction

  task automatic displace(int lane, int number, int k, output longint accepted);
    gap_edge[lane] = -1;
    fork
      write_key(lane, k, key_entry(1'b1, 12'($urandom), 3'b111, 12'($urandom)));
    join_none
    while (gap_edge[lane] < 0) begin
      @(posedge core_clk);
    end
    accepted = displaced_at(lane, number);
  endtask

  // Cases 4 and 2. Misses of four flows to unmapped pages park their next requests. Once the fault fills are
  // in, the replays keep the queue's read port busy in every cycle, because each replay sends a new hit into
  // the queue in its place, and a fault fill queues no cache write. Then a key write displaces one request,
  // whose relookup must win the read port after 64 cycles and take S1 after 64 more. There it displaces
  // the next request while a replay is ready (case 2), and so on, one relookup at a time.
  task automatic case_saturated(ref logic [35:0] hot[$]);
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    longint      edge_before;
    longint      edge_after;
    note("cases 4 and 2: relookups while replays hold the read port");
    case_prepare(3, hot);
    parked_run_max[3] = 0;
    case_start(3, 16, 0, KEY_GOOD, hot);
    for (int i = 11; i >= 0; i--) begin
      stimulus[3].push_front(item(keyed_request(3, flow_of(3, 40 + i % 4), hot[i % 4], 0, KEY_GOOD), 0));
    end
    for (int i = 3; i >= 0; i--) begin
      stimulus[3].push_front(item(keyed_request(3, flow_of(3, 40 + i), unmapped_page(), 0, KEY_GOOD), 0));
    end
    wait_edges(100);
    reg_read(slice_address(3, REPLAYS), replays_before);
    edge_before = edge_count;
    latency_bound[3] = DISPLACED_SATURATED;
    write_key(3, 7, key_entry(1'b1, 12'($urandom), 3'b111, 12'($urandom)));
    wait_edges(SATURATED_CYCLES);
    reg_read(slice_address(3, REPLAYS), replays_after);
    edge_after = edge_count;
    case_stop();
    drain(4000);
    latency_bound[3] = 0;
    $display("cases 4 and 2: %0d replays in %0d cycles, at most %0d in consecutive cycles, longest wait %0d cycles on lane 3",
             replays_after - replays_before, edge_after - edge_before, parked_run_max[3], wait_max[3]);
    if (parked_run_max[3] < 128 || (replays_after - replays_before) * 10 < (edge_after - edge_before) * 9) begin
      fail("cases 4 and 2: the replays did not hold the read port");
    end
  endtask

  // Case 6. The neighbor sends in every cycle across the ATU's own core reset, and across both resets
  // released together. Every transfer must come out, two cycles after it went in.
  task automatic neighbor_across(bit ring_too);
    longint sent;
    longint received;
    neighbor_mode = 2'd2;
    wait_edges(4);
    sent = neighbor_sent;
    received = neighbor_received;
    neighbor_mode = 2'd1;
    wait_edges(3);
    core_rst_n = 1'b0;
    if (ring_too) begin
      ring_rst_n = 1'b0;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_edges(20);
    neighbor_mode = 2'd2;
    wait_edges(4);
    sent = neighbor_sent - sent;
    received = neighbor_received - received;
    if (ring_too) begin
      $display("case 6: %0d neighbor transfers sent and %0d received across both resets", sent, received);
    end else begin
      $display("case 6: %0d neighbor transfers sent and %0d received across the core reset", sent, received);
    end
    if (sent != received || sent < 60) begin
      fail("case 6: neighbor transfers lost across a reset");
    end
    neighbor_mode = 2'd0;
  endtask

  task automatic case_neighbor(ref logic [35:0] hot[$]);
    note("case 6: neighbor bus across resets");
    for (int l = 0; l < 4; l++) begin
      feed_pages[l] = hot;
      feed_flows[l] = 4;
      feed_gap_max[l] = 2;
    end
    start_feeders(4'b1111);
    wait_edges(50);
    neighbor_across(1'b0);
    wait_ring_usable(400);
    neighbor_across(1'b1);
    wait_ring_usable(400);
    stop_feeders();
    drain(4000);
  endtask

  task automatic test_cases();
    logic [35:0] hot[$];
    logic [35:0] fresh[$];
    setup_keys();
    map_group('hE0, 224, 1'b0);
    for (int low = 0; low < 4; low++) begin
      hot.push_back(page('hE0, low));
    end
    for (int g = 1; g < 4; g++) begin
      map_group('hE0 + g, 224 + g, 1'b0);
      for (int low = 0; low < 4; low++) begin
        fresh.push_back(page('hE0 + g, low));
      end
    end
    commit_views();
    case_stale_slot(hot, fresh[9]);
    case_key_revoke(hot, fresh);
    case_free_slots(hot);
    case_saturated(hot);
    case_neighbor(hot);
  endtask

  // ---------------------------------------------------------------------------------------------
  // End of every run: the slices are idle, so they hold no queue entry and no page slot, and each fault
  // counter holds the faults that the bench saw delivered since it was cleared

  task automatic check_idle();
    logic [31:0] data;
    wait_edges(50);
    for (int s = 0; s < 4; s++) begin
      reg_read(slice_address(s, OCCUPANCY), data);
      if (data[12:8] != 0 || data[5:0] != 0) begin
        fail($sformatf("slice %0d: occupancy reads %0d page slots and %0d queue entries in use when idle", s,
                       data[12:8], data[5:0]));
      end
      if (fault_count_known[s]) begin
        reg_check(slice_address(s, FAULTS), 32'(fault_count[s]), $sformatf("faults of slice %0d", s));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("watchdog_us=%f", limit)) begin
      limit = 400.0;
    end
    fork
      begin
        #(limit * 1000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  initial begin
    int value;
    init_state();
    if (!$value$plusargs("seed=%d", value)) begin
      value = 1;
    end
    void'($urandom(value));
    key_pick_max = 3;
    region = 26'($urandom);
    self_test();
    power_up();
    $display("test %s, seed %0d", test_name, value);
    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "recover": test_recover();
      "stride": test_stride();
      "queue": test_queue();
      "tableops": test_tableops();
      "invalidate": test_invalidate();
      "ring": test_ring();
      "reset": test_reset();
      "random": test_random();
      "cases": test_cases();
      default: fail($sformatf("bench: no test named %s", test_name));
    endcase
    drain(10000);
    check_idle();
    $display("accepted %0d %0d %0d %0d, delivered %0d %0d %0d %0d, %0d flits passed", accepted_count[0],
             accepted_count[1], accepted_count[2], accepted_count[3], delivered_count[0], delivered_count[1],
             delivered_count[2], delivered_count[3], pass_flits);
    finish_run();
  end

endmodule
