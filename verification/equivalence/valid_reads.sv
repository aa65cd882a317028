// Valid reads miter of the slice

module valid_reads (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             win_valid,
  input  logic [1:0]       win_kind,
  input  logic [63:0]      win_data,
  input  logic             win_commit,
  input  logic             win_abort,
  input  logic             meta_ready,
  input  logic             match_ready,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  input  logic [63:0]      buffer_rd,
  input  logic [1:0][18:0] handshake,
`ifdef DEPTH_LIMITS
  input  logic [1:0][3:0]  index_first,
  input  logic [1:0][3:0]  index_second,
`endif
  input  logic [1:0][74:0] result_first,
  input  logic [1:0][74:0] result_second
);

  // The pair asserts that every output, every register and every engine
  // input agree in both copies.
  valid_pair pair (
    .in_core_clk(clk), .in_core_rst_n(core_rst_n), .in_win_valid(win_valid), .in_win_kind(win_kind),
    .in_win_data(win_data), .in_win_commit(win_commit), .in_win_abort(win_abort),
    .in_meta_ready(meta_ready), .in_match_ready(match_ready), .in_scan_en(scan_en), .in_scan_in(scan_in),
    .\in_store.buffer.ram.shared_rd (buffer_rd),
    .\in_engines[0].scan.handshake (handshake[0]),
    .\in_engines[1].scan.handshake (handshake[1]),
`ifdef DEPTH_LIMITS
    .\in_engines[0].scan.index_first (index_first[0]),
    .\in_engines[1].scan.index_first (index_first[1]),
    .\in_engines[0].scan.index_second (index_second[0]),
    .\in_engines[1].scan.index_second (index_second[1]),
`endif
    .\in_engines[0].scan.result_first (result_first[0]),
    .\in_engines[1].scan.result_first (result_first[1]),
    .\in_engines[0].scan.result_second (result_second[0]),
    .\in_engines[1].scan.result_second (result_second[1])
  );

  // give both copies the same record and finish while their valid is high
  for (genvar engine = 0; engine < 2; engine++) begin : engines
    logic record_valid, finish_valid;
    assign record_valid = handshake[engine][1];
    assign finish_valid = handshake[engine][0];

    always @* begin
      if (record_valid)
        assume (result_first[engine][74:27] == result_second[engine][74:27]);
      if (finish_valid)
        assume (result_first[engine][26:0] == result_second[engine][26:0]);
    end
  end
endmodule
