// lobelia-dpi payload scanner

module lobelia_dpi
  import dpi_pkg::*;
(
  // clocks, resets and test
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // window input
  input  logic                    win_valid,
  output logic                    win_ready,
  input  logic                    win_first,
  input  logic [BEAT_W-1:0]       win_data,
  input  logic [META_W-1:0]       win_meta,

  // metadata output
  output logic                    meta_valid,
  input  logic                    meta_ready,
  output logic [META_W-1:0]       meta_data,

  // match records
  output logic                    match_valid,
  input  logic                    match_ready,
  output logic [RECORD_W-1:0]     match_data,

  // register port
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata
);

  // synchronize the resets
  logic core_reset_n;
  logic cfg_reset_n;

  dpi_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  dpi_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_reset_n)
  );

  // One register per column carries the core reset to its two slices.
  logic [COLUMNS-1:0] slice_reset_n_q;

  always_ff @(posedge core_clk) begin
    slice_reset_n_q <= {COLUMNS{core_reset_n}};
  end

  // connect the slices
  logic [COLUMNS-1:0][WORD_W-1:0]   link_data;
  logic [COLUMNS-1:0][1:0]          link_kind;
  logic [SLICES-1:0]                link_valid;
  logic [SLICES-1:0]                link_commit;
  logic [SLICES-1:0]                link_abort;
  logic [SLICES-1:0]                link_credit;
  logic [SLICES-1:0]                slice_meta_valid;
  logic [SLICES-1:0]                slice_meta_ready;
  logic [SLICES-1:0][META_W-1:0]    slice_meta_data;
  logic [SLICES-1:0]                slice_match_valid;
  logic [SLICES-1:0]                slice_match_ready;
  logic [SLICES-1:0][RECORD_W-1:0]  slice_match_data;

  // connect the units
  logic               enable;
  logic               open;
  logic               drained;
  logic               frame_error;
  logic               window_sent;
  logic               record_sent;
  logic               merge_idle;
  logic               order_push;
  logic [2:0]         order_slice;
  logic               load_start;
  logic               load_class;
  logic [12:0]        load_field;
  logic [WORD_W-1:0]  table_word;
  logic               load_done;
  logic               cfg_valid;
  logic [1:0]         cfg_kind;
  logic [WORD_W-1:0]  cfg_word;

  // dispatch the windows
  dpi_dispatch u_dispatch (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_first   (win_first),
    .win_data    (win_data),
    .win_meta    (win_meta),
    .cfg_valid   (cfg_valid),
    .cfg_kind    (cfg_kind),
    .cfg_word    (cfg_word),
    .enable      (enable),
    .merge_idle  (merge_idle),
    .open        (open),
    .drained     (drained),
    .frame_error (frame_error),
    .order_push  (order_push),
    .order_slice (order_slice),
    .link_data   (link_data),
    .link_kind   (link_kind),
    .link_valid  (link_valid),
    .link_commit (link_commit),
    .link_abort  (link_abort),
    .link_credit (link_credit)
  );

  // merge the metadata
  dpi_meta_merge u_meta_merge (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .order_push  (order_push),
    .order_slice (order_slice),
    .slice_valid (slice_meta_valid),
    .slice_ready (slice_meta_ready),
    .slice_data  (slice_meta_data),
    .meta_valid  (meta_valid),
    .meta_ready  (meta_ready),
    .meta_data   (meta_data),
    .sent        (window_sent),
    .idle        (merge_idle)
  );

  // arbitrate the match records
  dpi_match_arb u_match_arb (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .slice_valid (slice_match_valid),
    .slice_ready (slice_match_ready),
    .slice_data  (slice_match_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .sent        (record_sent)
  );

  // decode the registers
  dpi_regs u_regs (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_reset_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (enable),
    .open        (open),
    .drained     (drained),
    .frame_error (frame_error),
    .window_sent (window_sent),
    .record_sent (record_sent),
    .load_start  (load_start),
    .load_class  (load_class),
    .load_field  (load_field),
    .table_word  (table_word),
    .load_done   (load_done)
  );

  // broadcast the table writes
  dpi_table_load u_table_load (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .start        (load_start),
    .class_target (load_class),
    .field        (load_field),
    .table_word   (table_word),
    .cfg_valid    (cfg_valid),
    .cfg_kind     (cfg_kind),
    .cfg_word     (cfg_word),
    .done         (load_done)
  );

  // Chains 16 and 17 (top core) and 18 (top config) are stitched in the
  // layout, so their outputs are tied off here.
  assign scan_out[SCAN_CHAINS-1:2*SLICES] = '0;

  // place the slices, two to a column

  dpi_slice u_slice_0 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[0]),
    .win_valid   (link_valid[0]),
    .win_kind    (link_kind[0]),
    .win_data    (link_data[0]),
    .win_commit  (link_commit[0]),
    .win_abort   (link_abort[0]),
    .win_credit  (link_credit[0]),
    .meta_valid  (slice_meta_valid[0]),
    .meta_ready  (slice_meta_ready[0]),
    .meta_data   (slice_meta_data[0]),
    .match_valid (slice_match_valid[0]),
    .match_ready (slice_match_ready[0]),
    .match_data  (slice_match_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dpi_slice u_slice_1 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[0]),
    .win_valid   (link_valid[1]),
    .win_kind    (link_kind[0]),
    .win_data    (link_data[0]),
    .win_commit  (link_commit[1]),
    .win_abort   (link_abort[1]),
    .win_credit  (link_credit[1]),
    .meta_valid  (slice_meta_valid[1]),
    .meta_ready  (slice_meta_ready[1]),
    .meta_data   (slice_meta_data[1]),
    .match_valid (slice_match_valid[1]),
    .match_ready (slice_match_ready[1]),
    .match_data  (slice_match_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dpi_slice u_slice_2 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[1]),
    .win_valid   (link_valid[2]),
    .win_kind    (link_kind[1]),
    .win_data    (link_data[1]),
    .win_commit  (link_commit[2]),
    .win_abort   (link_abort[2]),
    .win_credit  (link_credit[2]),
    .meta_valid  (slice_meta_valid[2]),
    .meta_ready  (slice_meta_ready[2]),
    .meta_data   (slice_meta_data[2]),
    .match_valid (slice_match_valid[2]),
    .match_ready (slice_match_ready[2]),
    .match_data  (slice_match_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dpi_slice u_slice_3 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[1]),
    .win_valid   (link_valid[3]),
    .win_kind    (link_kind[1]),
    .win_data    (link_data[1]),
    .win_commit  (link_commit[3]),
    .win_abort   (link_abort[3]),
    .win_credit  (link_credit[3]),
    .meta_valid  (slice_meta_valid[3]),
    .meta_ready  (slice_meta_ready[3]),
    .meta_data   (slice_meta_data[3]),
    .match_valid (slice_match_valid[3]),
    .match_ready (slice_match_ready[3]),
    .match_data  (slice_match_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  dpi_slice u_slice_4 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[2]),
    .win_valid   (link_valid[4]),
    .win_kind    (link_kind[2]),
    .win_data    (link_data[2]),
    .win_commit  (link_commit[4]),
    .win_abort   (link_abort[4]),
    .win_credit  (link_credit[4]),
    .meta_valid  (slice_meta_valid[4]),
    .meta_ready  (slice_meta_ready[4]),
    .meta_data   (slice_meta_data[4]),
    .match_valid (slice_match_valid[4]),
    .match_ready (slice_match_ready[4]),
    .match_data  (slice_match_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  dpi_slice u_slice_5 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[2]),
    .win_valid   (link_valid[5]),
    .win_kind    (link_kind[2]),
    .win_data    (link_data[2]),
    .win_commit  (link_commit[5]),
    .win_abort   (link_abort[5]),
    .win_credit  (link_credit[5]),
    .meta_valid  (slice_meta_valid[5]),
    .meta_ready  (slice_meta_ready[5]),
    .meta_data   (slice_meta_data[5]),
    .match_valid (slice_match_valid[5]),
    .match_ready (slice_match_ready[5]),
    .match_data  (slice_match_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  dpi_slice u_slice_6 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[3]),
    .win_valid   (link_valid[6]),
    .win_kind    (link_kind[3]),
    .win_data    (link_data[3]),
    .win_commit  (link_commit[6]),
    .win_abort   (link_abort[6]),
    .win_credit  (link_credit[6]),
    .meta_valid  (slice_meta_valid[6]),
    .meta_ready  (slice_meta_ready[6]),
    .meta_data   (slice_meta_data[6]),
    .match_valid (slice_match_valid[6]),
    .match_ready (slice_match_ready[6]),
    .match_data  (slice_match_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  dpi_slice u_slice_7 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n_q[3]),
    .win_valid   (link_valid[7]),
    .win_kind    (link_kind[3]),
    .win_data    (link_data[3]),
    .win_commit  (link_commit[7]),
    .win_abort   (link_abort[7]),
    .win_credit  (link_credit[7]),
    .meta_valid  (slice_meta_valid[7]),
    .meta_ready  (slice_meta_ready[7]),
    .meta_data   (slice_meta_data[7]),
    .match_valid (slice_match_valid[7]),
    .match_ready (slice_match_ready[7]),
    .match_data  (slice_match_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

endmodule
