// Rowlock-ATU top level. It holds the four translation slices, the shared walker with its fill
// broadcast, the register-ring node split between the ring and core clocks, and two stages of the
// neighbor's bus. Each reset is synchronized in its own domain, and every slice gets its own
// registered copy of the core reset.
module atu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // requests and translated requests
  input  logic [3:0]   rq_valid,
  input  logic [383:0] rq_data,
  output logic [3:0]   rq_ready,
  output logic [3:0]   tr_valid,
  output logic [319:0] tr_data,

  // neighbor bus
  input  logic         nb_in_valid,
  input  logic [575:0] nb_in_data,
  output logic         nb_out_valid,
  output logic [575:0] nb_out_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // scan; scan_in[8] is read only once the flow stitches the ring chain
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // resets
  logic       core_rst_n_sync;
  logic       ring_rst_n_sync;
  logic       top_rst_n_q;
  logic [3:0] slice_rst_n_q;

  atu_sync u_core_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_rst_n_sync)
  );

  atu_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_rst_n_sync)
  );

  // One flop per slice and one for the top's own logic, each placed beside its loads. The keep
  // attribute stops synthesis from merging them into one.
  (* keep *)
  always_ff @(posedge core_clk) begin
    top_rst_n_q <= core_rst_n_sync;
  end

  for (genvar i = 0; i < 4; i++) begin : gen_slice_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst_n_q[i] <= core_rst_n_sync;
    end
  end

  // slice interfaces
  logic [3:0]       wk_valid;
  logic [3:0][35:0] wk_vpn;
  logic [3:0][4:0]  wk_slot;
  logic [3:0]       wk_ready;
  logic [3:0]       fl_valid;
  logic [4:0]       fl_slot;
  logic [2:0]       fl_status;
  logic [27:0]      fl_ppn;
  logic [2:0]       fl_perm;
  logic [3:0]       fl_attr;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_done;
  logic [3:0][1:0]  cfg_status;
  logic [3:0][31:0] cfg_rdata;
  logic [4:0][7:0]  scan_chain;

  // Page slots of each slice: equal to atu_slice's PAGES, so that the walk buffers keep only the
  // slot bits that a slice drives (the slices are hardened with their default).
  localparam int PAGES = 8;

  // chains 0 to 7 through the slices in turn, chain 8 stitched by the flow
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8] = 1'b0;

  atu_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n_q[0]),
    .rq_valid  (rq_valid[0]),
    .rq_data   (rq_data[95:0]),
    .rq_ready  (rq_ready[0]),
    .tr_valid  (tr_valid[0]),
    .tr_data   (tr_data[79:0]),
    .wk_valid  (wk_valid[0]),
    .wk_vpn    (wk_vpn[0]),
    .wk_slot   (wk_slot[0]),
    .wk_ready  (wk_ready[0]),
    .fl_valid  (fl_valid[0]),
    .fl_slot   (fl_slot),
    .fl_status (fl_status),
    .fl_ppn    (fl_ppn),
    .fl_perm   (fl_perm),
    .fl_attr   (fl_attr),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done[0]),
    .cfg_status(cfg_status[0]),
    .cfg_rdata (cfg_rdata[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[0]),
    .scan_out  (scan_chain[1])
  );

  atu_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n_q[1]),
    .rq_valid  (rq_valid[1]),
    .rq_data   (rq_data[191:96]),
    .rq_ready  (rq_ready[1]),
    .tr_valid  (tr_valid[1]),
    .tr_data   (tr_data[159:80]),
    .wk_valid  (wk_valid[1]),
    .wk_vpn    (wk_vpn[1]),
    .wk_slot   (wk_slot[1]),
    .wk_ready  (wk_ready[1]),
    .fl_valid  (fl_valid[1]),
    .fl_slot   (fl_slot),
    .fl_status (fl_status),
    .fl_ppn    (fl_ppn),
    .fl_perm   (fl_perm),
    .fl_attr   (fl_attr),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done[1]),
    .cfg_status(cfg_status[1]),
    .cfg_rdata (cfg_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[1]),
    .scan_out  (scan_chain[2])
  );

  atu_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n_q[2]),
    .rq_valid  (rq_valid[2]),
    .rq_data   (rq_data[287:192]),
    .rq_ready  (rq_ready[2]),
    .tr_valid  (tr_valid[2]),
    .tr_data   (tr_data[239:160]),
    .wk_valid  (wk_valid[2]),
    .wk_vpn    (wk_vpn[2]),
    .wk_slot   (wk_slot[2]),
    .wk_ready  (wk_ready[2]),
    .fl_valid  (fl_valid[2]),
    .fl_slot   (fl_slot),
    .fl_status (fl_status),
    .fl_ppn    (fl_ppn),
    .fl_perm   (fl_perm),
    .fl_attr   (fl_attr),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done[2]),
    .cfg_status(cfg_status[2]),
    .cfg_rdata (cfg_rdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[2]),
    .scan_out  (scan_chain[3])
  );

  atu_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n_q[3]),
    .rq_valid  (rq_valid[3]),
    .rq_data   (rq_data[383:288]),
    .rq_ready  (rq_ready[3]),
    .tr_valid  (tr_valid[3]),
    .tr_data   (tr_data[319:240]),
    .wk_valid  (wk_valid[3]),
    .wk_vpn    (wk_vpn[3]),
    .wk_slot   (wk_slot[3]),
    .wk_ready  (wk_ready[3]),
    .fl_valid  (fl_valid[3]),
    .fl_slot   (fl_slot),
    .fl_status (fl_status),
    .fl_ppn    (fl_ppn),
    .fl_perm   (fl_perm),
    .fl_attr   (fl_attr),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done[3]),
    .cfg_status(cfg_status[3]),
    .cfg_rdata (cfg_rdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[3]),
    .scan_out  (scan_chain[4])
  );

  // walker and fill broadcast
  logic        table_request;
  logic        table_leaf;
  logic        table_write;
  logic [11:0] table_address;
  logic [63:0] table_write_data;
  logic        table_grant;
  logic        table_done;
  logic [31:0] table_read_data;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;

  atu_walker #(
    .PAGES(PAGES)
  ) u_walker (
    .clk                (core_clk),
    .rst_n              (top_rst_n_q),
    .scan_en            (scan_en),
    .wk_valid           (wk_valid),
    .wk_vpn             (wk_vpn),
    .wk_slot            (wk_slot),
    .wk_ready           (wk_ready),
    .fl_valid           (fl_valid),
    .fl_slot            (fl_slot),
    .fl_status          (fl_status),
    .fl_ppn             (fl_ppn),
    .fl_perm            (fl_perm),
    .fl_attr            (fl_attr),
    .table_request      (table_request),
    .table_leaf         (table_leaf),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_grant        (table_grant),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .clear_corrected    (clear_corrected),
    .clear_uncorrectable(clear_uncorrectable),
    .corrected_count    (corrected_count),
    .uncorrectable_count(uncorrectable_count)
  );

  // register ring node
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        core_acknowledge;
  logic        core_idle;
  logic [1:0]  core_response_status;
  logic [31:0] core_response_data;

  atu_ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_n_sync),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .request             (ring_request),
    .access_write        (ring_write),
    .access_address      (ring_address),
    .access_write_data   (ring_write_data),
    .core_acknowledge    (core_acknowledge),
    .core_idle           (core_idle),
    .core_reset_n        (top_rst_n_q),
    .core_response_status(core_response_status),
    .core_response_data  (core_response_data)
  );

  atu_ring_core u_ring_core (
    .clk                (core_clk),
    .rst_n              (top_rst_n_q),
    .scan_en            (scan_en),
    .ring_request       (ring_request),
    .ring_write         (ring_write),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .core_acknowledge   (core_acknowledge),
    .core_idle          (core_idle),
    .response_status    (core_response_status),
    .response_data      (core_response_data),
    .table_request      (table_request),
    .table_leaf         (table_leaf),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_grant        (table_grant),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .clear_corrected    (clear_corrected),
    .clear_uncorrectable(clear_uncorrectable),
    .corrected_count    (corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_status         (cfg_status),
    .cfg_rdata          (cfg_rdata)
  );

  // neighbor bus
  atu_neighbor_bus u_neighbor_bus (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .in_valid (nb_in_valid),
    .in_data  (nb_in_data),
    .out_valid(nb_out_valid),
    .out_data (nb_out_data)
  );

endmodule
