// Shared page walker. Walks from the four slices and table accesses from the ring node share one
// issue slot a cycle into an in-order pipeline: W0 reads the directory, W1 compares its tag, W2 reads
// the leaf row, W3 selects the codeword, W4 computes its syndrome and W5 corrects it into the fill
// register, so every slice gets its fills in walk order. A ring access takes the slot ahead of the
// walks. A leaf write reads its row in W2 and writes it back merged in W3, so the slot behind it
// stays empty.
module atu_walker #(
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

  // fill broadcast
  output logic [3:0]       fl_valid,
  output logic [4:0]       fl_slot,
  output logic [2:0]       fl_status,
  output logic [27:0]      fl_ppn,
  output logic [2:0]       fl_perm,
  output logic [3:0]       fl_attr,

  // table access, held stable by the ring node until done
  input  logic             table_request,
  input  logic             table_leaf,
  input  logic             table_write,
  input  logic [11:0]      table_address,
  input  logic [63:0]      table_write_data,
  output logic             table_grant,
  output logic             table_done,
  output logic [31:0]      table_read_data,

  // error counters
  input  logic             clear_corrected,
  input  logic             clear_uncorrectable,
  output logic [31:0]      corrected_count,
  output logic [31:0]      uncorrectable_count
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_PAGE_FAULT = 3'd3;
  localparam logic [2:0] STATUS_ECC_ERROR = 3'd4;

  logic             issue_block_q;
  logic             walk_issue;
  logic [1:0]       walk_slice;
  logic [35:0]      walk_vpn;
  logic [4:0]       walk_slot;

  logic             w0_valid_q;
  logic             w0_table_q;
  logic [1:0]       w0_slice_q;
  logic [4:0]       w0_slot_q;
  logic [35:0]      w0_vpn_q;

  logic             w1_valid_q;
  logic             w1_table_q;
  logic [1:0]       w1_slice_q;
  logic [4:0]       w1_slot_q;
  logic [25:0]      w1_tag_q;
  logic [1:0]       w1_entry_q;
  logic             w1_directory_valid_q;

  logic             w2_valid_q;
  logic             w2_table_q;
  logic [1:0]       w2_slice_q;
  logic [4:0]       w2_slot_q;
  logic             w2_hit_q;
  logic [8:0]       w2_row_q;
  logic [1:0]       w2_entry_q;
  logic [31:0]      w2_directory_half_q;

  logic             w3_valid_q;
  logic             w3_table_q;
  logic [1:0]       w3_slice_q;
  logic [4:0]       w3_slot_q;
  logic             w3_hit_q;
  logic             w3_bank_q;
  logic [1:0]       w3_entry_q;

  logic             w4_valid_q;
  logic             w4_table_q;
  logic [1:0]       w4_slice_q;
  logic [4:0]       w4_slot_q;
  logic             w4_hit_q;
  logic [63:0]      w4_codeword_q;

  logic             w5_valid_q;
  logic [1:0]       w5_slice_q;
  logic [4:0]       w5_slot_q;
  logic             w5_hit_q;

  // issue: a ring access first, then the walks in turn
  assign table_grant = table_request & ~issue_block_q;

  atu_walk_arbiter #(
    .PAGES(PAGES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wk_valid    (wk_valid),
    .wk_vpn      (wk_vpn),
    .wk_slot     (wk_slot),
    .wk_ready    (wk_ready),
    .issue_enable(~table_request & ~issue_block_q),
    .issue_valid (walk_issue),
    .issue_slice (walk_slice),
    .issue_vpn   (walk_vpn),
    .issue_slot  (walk_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid_q <= 1'b0;
      issue_block_q <= 1'b0;
    end else begin
      w0_valid_q <= table_grant | walk_issue;
      issue_block_q <= table_grant & table_leaf & table_write;
    end
  end

  always_ff @(posedge clk) begin
    w0_table_q <= table_grant;
    w0_slice_q <= walk_slice;
    w0_slot_q <= walk_slot;
    w0_vpn_q <= walk_vpn;
  end

  // W0: directory read or write
  logic [7:0]   directory_index;
  logic         directory_enable;
  logic         directory_write;
  logic [63:0]  directory_data;
  logic [255:0] directory_valid_q;

  assign directory_index = w0_table_q ? table_address[8:1] : w0_vpn_q[9:2];
  assign directory_enable = w0_valid_q & ~(w0_table_q & table_leaf);
  assign directory_write = w0_valid_q & w0_table_q & ~table_leaf & table_write;

  atu_sram_dir u_directory (
    .clk       (clk),
    .enable    (directory_enable),
    .write     (directory_write),
    .address   (directory_index),
    .write_data(table_write_data),
    .read_data (directory_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      directory_valid_q <= '0;
    end else if (directory_write) begin
      directory_valid_q[directory_index] <= table_write_data[63];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid_q <= 1'b0;
    end else begin
      w1_valid_q <= w0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w1_table_q <= w0_table_q;
    w1_slice_q <= w0_slice_q;
    w1_slot_q <= w0_slot_q;
    w1_tag_q <= w0_vpn_q[35:10];
    w1_entry_q <= w0_vpn_q[1:0];
    w1_directory_valid_q <= directory_valid_q[directory_index];
  end

  // W1: directory compare
  logic        directory_hit;
  logic [31:0] directory_half;

  assign directory_hit = w1_directory_valid_q & directory_data[63] & (directory_data[62:37] == w1_tag_q);

  // A read of the high half shows the valid bit as a walk sees it, so an entry left from before a
  // core reset reads as invalid.
  assign directory_half = table_address[0] ?
                          {directory_data[63] & w1_directory_valid_q, directory_data[62:32]} :
                          directory_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid_q <= 1'b0;
    end else begin
      w2_valid_q <= w1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w2_table_q <= w1_table_q;
    w2_slice_q <= w1_slice_q;
    w2_slot_q <= w1_slot_q;
    w2_hit_q <= directory_hit;
    w2_row_q <= directory_data[36:28];
    w2_entry_q <= w1_entry_q;
    w2_directory_half_q <= directory_half;
  end

  // W2: leaf row read, W3: write back of a leaf write
  logic                leaf_read;
  logic                leaf_read_bank;
  logic [7:0]          leaf_read_row;
  logic [1:0]          leaf_read_entry;
  logic                leaf_rewrite;
  logic [7:0]          leaf_row;
  logic [1:0]          leaf_enable;
  logic [1:0]          leaf_write;
  logic [1:0][255:0]   leaf_write_data;
  logic [1:0][255:0]   leaf_data;

  assign leaf_read = w2_valid_q & (w2_table_q ? table_leaf : w2_hit_q);
  assign leaf_read_bank = w2_table_q ? table_address[11] : w2_row_q[8];
  assign leaf_read_row = w2_table_q ? table_address[10:3] : w2_row_q[7:0];
  assign leaf_read_entry = w2_table_q ? table_address[2:1] : w2_entry_q;
  assign leaf_rewrite = w3_valid_q & w3_table_q & table_leaf & table_write;
  assign leaf_row = leaf_rewrite ? table_address[10:3] : leaf_read_row;

  for (genvar b = 0; b < 2; b++) begin : gen_leaf_bank
    assign leaf_enable[b] = (leaf_read & (leaf_read_bank == 1'(b))) | (leaf_rewrite & (table_address[11] == 1'(b)));
    assign leaf_write[b] = leaf_rewrite & (table_address[11] == 1'(b));

    for (genvar e = 0; e < 4; e++) begin : gen_entry
      assign leaf_write_data[b][64*e +: 64] = (table_address[2:1] == 2'(e)) ? table_write_data : leaf_data[b][64*e +: 64];
    end

    atu_sram_leaf u_leaf (
      .clk       (clk),
      .enable    (leaf_enable[b]),
      .write     (leaf_write[b]),
      .address   (leaf_row),
      .write_data(leaf_write_data[b]),
      .read_data (leaf_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid_q <= 1'b0;
    end else begin
      w3_valid_q <= w2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w3_table_q <= w2_table_q;
    w3_slice_q <= w2_slice_q;
    w3_slot_q <= w2_slot_q;
    w3_hit_q <= w2_hit_q;
    w3_bank_q <= leaf_read_bank;
    w3_entry_q <= leaf_read_entry;
  end

  // W3: codeword select
  logic [255:0] leaf_row_data;
  logic         codeword_load;
  logic         codeword_clk;

  assign leaf_row_data = w3_bank_q ? leaf_data[1] : leaf_data[0];
  assign codeword_load = w3_valid_q & (w3_table_q ? (table_leaf & ~table_write) : w3_hit_q);

  atu_clock_gate u_codeword_gate (
    .clk      (clk),
    .enable   (codeword_load),
    .scan_en  (scan_en),
    .gated_clk(codeword_clk)
  );

  always_ff @(posedge codeword_clk) begin
    w4_codeword_q <= leaf_row_data[64*w3_entry_q +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_valid_q <= 1'b0;
    end else begin
      w4_valid_q <= w3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w4_table_q <= w3_table_q;
    w4_slice_q <= w3_slice_q;
    w4_slot_q <= w3_slot_q;
    w4_hit_q <= w3_hit_q;
  end

  // W4: syndrome, W5: correction and fill
  logic        syndrome_load;
  logic        fill;
  logic        fill_clk;
  logic [2:0]  fill_status;
  logic [27:0] fill_ppn;
  logic [2:0]  fill_perm;
  logic [3:0]  fill_attr;
  logic [3:0]  fill_valid_q;
  logic        corrected_event_q;
  logic        uncorrectable_event_q;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;

  // the reserved bits [56:36] are corrected but never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] leaf_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign syndrome_load = w4_valid_q & ~w4_table_q & w4_hit_q;

  atu_secded_decode u_decode (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (syndrome_load),
    .codeword     (w4_codeword_q),
    .data         (leaf_entry),
    .corrected    (ecc_corrected),
    .uncorrectable(ecc_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w5_valid_q <= 1'b0;
    end else begin
      w5_valid_q <= w4_valid_q & ~w4_table_q;
    end
  end

  always_ff @(posedge clk) begin
    w5_slice_q <= w4_slice_q;
    w5_slot_q <= w4_slot_q;
    w5_hit_q <= w4_hit_q;
  end

  assign fill = w5_valid_q;

  always_comb begin
    fill_status = STATUS_OK;
    fill_ppn = leaf_entry[28:1];
    fill_perm = leaf_entry[31:29];
    fill_attr = leaf_entry[35:32];
    if (!w5_hit_q || ecc_uncorrectable || !leaf_entry[0]) begin
      fill_ppn = '0;
      fill_perm = '0;
      fill_attr = '0;
      if (w5_hit_q && ecc_uncorrectable) begin
        fill_status = STATUS_ECC_ERROR;
      end else begin
        fill_status = STATUS_PAGE_FAULT;
      end
    end
  end

  atu_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fl_slot <= w5_slot_q;
    fl_status <= fill_status;
    fl_ppn <= fill_ppn;
    fl_perm <= fill_perm;
    fl_attr <= fill_attr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
      corrected_event_q <= 1'b0;
      uncorrectable_event_q <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        fill_valid_q[i] <= fill & (w5_slice_q == 2'(i));
      end
      corrected_event_q <= fill & w5_hit_q & ecc_corrected;
      uncorrectable_event_q <= fill & w5_hit_q & ecc_uncorrectable;
    end
  end

  assign fl_valid = fill_valid_q;

  // table access answer
  assign table_done = (w2_valid_q & w2_table_q & ~table_leaf) | (w4_valid_q & w4_table_q & table_leaf);
  assign table_read_data = table_leaf ?
                           (table_address[0] ? w4_codeword_q[63:32] : w4_codeword_q[31:0]) :
                           w2_directory_half_q;

  // error counters; a clear in the same cycle as an event keeps that event
  logic corrected_clk;
  logic uncorrectable_clk;

  atu_clock_gate u_corrected_gate (
    .clk      (clk),
    .enable   (~rst_n | clear_corrected | corrected_event_q),
    .scan_en  (scan_en),
    .gated_clk(corrected_clk)
  );

  atu_clock_gate u_uncorrectable_gate (
    .clk      (clk),
    .enable   (~rst_n | clear_uncorrectable | uncorrectable_event_q),
    .scan_en  (scan_en),
    .gated_clk(uncorrectable_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else if (clear_corrected) begin
      corrected_count <= {31'd0, corrected_event_q};
    end else begin
      corrected_count <= corrected_count + {31'd0, corrected_event_q};
    end
  end

  always_ff @(posedge uncorrectable_clk) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
    end else if (clear_uncorrectable) begin
      uncorrectable_count <= {31'd0, uncorrectable_event_q};
    end else begin
      uncorrectable_count <= uncorrectable_count + {31'd0, uncorrectable_event_q};
    end
  end

endmodule
