// Scanner slice

module dpi_slice
  import dpi_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // column window link
  input  logic                  win_valid,
  input  logic [1:0]            win_kind,
  input  logic [WORD_W-1:0]     win_data,
  input  logic                  win_commit,
  input  logic                  win_abort,
  output logic                  win_credit,

  // metadata output
  output logic                  meta_valid,
  input  logic                  meta_ready,
  output logic [META_W-1:0]     meta_data,

  // match records
  output logic                  match_valid,
  input  logic                  match_ready,
  output logic [RECORD_W-1:0]   match_data,

  // scan
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // The chains are stitched in the layout, so the ports are tied off here.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = 2'b00;

  // Register the reset once, with one copy for each unit to split the
  // fanout. The keep attribute stops synthesis from merging the copies.
  logic                 link_rst_q;
  logic                 store_rst_q;
  logic                 meta_rst_q;
  logic                 report_rst_q;
  logic                 cfg_rst_q;
  logic [ENGINES-1:0]   engine_rst_q;

  (* keep *) always_ff @(posedge core_clk) link_rst_q <= !core_rst_n;
  (* keep *) always_ff @(posedge core_clk) store_rst_q <= !core_rst_n;
  (* keep *) always_ff @(posedge core_clk) meta_rst_q <= !core_rst_n;
  (* keep *) always_ff @(posedge core_clk) report_rst_q <= !core_rst_n;
  (* keep *) always_ff @(posedge core_clk) cfg_rst_q <= !core_rst_n;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engine_resets
    (* keep *) always_ff @(posedge core_clk) engine_rst_q[engine] <= !core_rst_n;
  end

  // link input register
  logic              link_valid_q;
  logic [1:0]        link_kind_q;
  logic [WORD_W-1:0] link_data_q;
  logic              link_commit_q;
  logic              link_abort_q;

  always_ff @(posedge core_clk) begin
    if (link_rst_q) begin
      link_valid_q <= 1'b0;
      link_commit_q <= 1'b0;
      link_abort_q <= 1'b0;
    end
    else begin
      link_valid_q <= win_valid;
      link_commit_q <= win_commit;
      link_abort_q <= win_abort;
    end
  end

  always_ff @(posedge core_clk) begin
    link_kind_q <= win_kind;
    link_data_q <= win_data;
  end

  // configuration decode
  logic               class_write;
  logic [7:0]         class_write_byte;
  logic [CLASS_W-1:0] class_write_class;
  logic               bank_write;
  logic [1:0]         bank_write_bank;
  logic [7:0]         bank_write_word;
  logic [WORD_W-1:0]  bank_write_data;

  dpi_slice_cfg cfg (
    .clk               (core_clk),
    .rst               (cfg_rst_q),
    .link_valid        (link_valid_q),
    .link_kind         (link_kind_q),
    .link_data         (link_data_q),
    .class_write       (class_write),
    .class_write_byte  (class_write_byte),
    .class_write_class (class_write_class),
    .bank_write        (bank_write),
    .bank_write_bank   (bank_write_bank),
    .bank_write_word   (bank_write_word),
    .bank_write_data   (bank_write_data)
  );

  // window store
  logic                                start_valid;
  logic [2:0]                          start_slot;
  logic [5:0]                          start_last_byte;
  logic [ENGINES-1:0]                  read_request;
  logic [ENGINES-1:0]                  read_start;
  logic [ENGINES-1:0][2:0]             read_slot;
  logic [ENGINES-1:0][2:0]             read_word;
  logic [ENGINES-1:0]                  read_grant;
  logic [ENGINES-1:0]                  engine_idle;
  logic [WORD_W-1:0]                   read_data;
  logic [SLOTS-1:0][META_W-1:0]        slot_header;
  logic [SLOTS-1:0]                    slot_closes;
  logic [ENGINES-1:0]                  finish_valid;
  logic [ENGINES-1:0][2:0]             finish_slot;
  logic [ENGINES-1:0][15:0]            finish_offset;
  logic [ENGINES-1:0][STATE_W-1:0]     finish_state;
  logic [ENGINES-1:0]                  finish_done;
  logic                                order_valid;
  logic [2:0]                          order_slot;
  logic                                order_complete;
  logic                                release_valid;
  logic [2:0]                          release_slot;

  dpi_window_store store (
    .clk             (core_clk),
    .rst             (store_rst_q),
    .link_valid      (link_valid_q),
    .link_kind       (link_kind_q),
    .link_data       (link_data_q),
    .link_commit     (link_commit_q),
    .link_abort      (link_abort_q),
    .start_valid     (start_valid),
    .start_slot      (start_slot),
    .start_last_byte (start_last_byte),
    .read_request    (read_request),
    .read_start      (read_start),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .engine_idle     (engine_idle),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .slot_header     (slot_header),
    .slot_closes     (slot_closes),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_offset   (finish_offset),
    .finish_state    (finish_state),
    .finish_done     (finish_done),
    .order_valid     (order_valid),
    .order_slot      (order_slot),
    .order_complete  (order_complete),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

  // header fields seen by the engines
  logic [SLOTS-1:0][23:0]        slot_flow;
  logic [SLOTS-1:0][15:0]        slot_offset;
  logic [SLOTS-1:0][STATE_W-1:0] slot_state;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : fields
    assign slot_flow[slot] = slot_header[slot][META_FLOW_LSB +: 24];
    assign slot_offset[slot] = slot_header[slot][META_OFFSET_LSB +: 16];
    assign slot_state[slot] = slot_header[slot][META_STATE_LSB +: STATE_W];
  end

  // class map
  logic [ENGINES-1:0][7:0]         byte_value;
  logic [ENGINES-1:0][CLASS_W-1:0] byte_class;

  dpi_class_map class_map (
    .clk         (core_clk),
    .write_valid (class_write),
    .write_byte  (class_write_byte),
    .write_class (class_write_class),
    .read_byte   (byte_value),
    .read_class  (byte_class)
  );

  // scan engines
  logic                              record_stall;
  logic [ENGINES-1:0]                record_valid;
  logic [ENGINES-1:0][RECORD_W-1:0]  record_data;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    dpi_engine scan (
      .clk             (core_clk),
      .rst             (engine_rst_q[engine]),
      .scan_en         (scan_en),
      .start_valid     (start_valid),
      .start_slot      (start_slot),
      .start_last_byte (start_last_byte),
      .read_request    (read_request[engine]),
      .read_start      (read_start[engine]),
      .read_slot       (read_slot[engine]),
      .read_word       (read_word[engine]),
      .read_grant      (read_grant[engine]),
      .read_data       (read_data),
      .idle            (engine_idle[engine]),
      .slot_flow       (slot_flow),
      .slot_offset     (slot_offset),
      .slot_state      (slot_state),
      .slot_closes     (slot_closes),
      .byte_value      (byte_value[engine]),
      .byte_class      (byte_class[engine]),
      .bank_write      (bank_write),
      .bank_write_bank (bank_write_bank),
      .bank_write_word (bank_write_word),
      .bank_write_data (bank_write_data),
      .record_stall    (record_stall),
      .record_valid    (record_valid[engine]),
      .record_data     (record_data[engine]),
      .finish_valid    (finish_valid[engine]),
      .finish_slot     (finish_slot[engine]),
      .finish_offset   (finish_offset[engine]),
      .finish_state    (finish_state[engine]),
      .finish_done     (finish_done[engine])
    );
  end

  // match reporter
  dpi_reporter reporter (
    .clk          (core_clk),
    .rst          (report_rst_q),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_stall (record_stall),
    .match_valid  (match_valid),
    .match_ready  (match_ready),
    .match_data   (match_data)
  );

  // metadata update
  dpi_meta_update meta (
    .clk            (core_clk),
    .rst            (meta_rst_q),
    .order_valid    (order_valid),
    .order_slot     (order_slot),
    .order_complete (order_complete),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .slot_header    (slot_header),
    .meta_valid     (meta_valid),
    .meta_ready     (meta_ready),
    .meta_data      (meta_data),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .credit         (win_credit)
  );

endmodule
