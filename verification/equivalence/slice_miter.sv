// Miter of the golden and the mutated dpi_slice, for mutants whose effect
// may reach the window store or the reporter. Both copies take the same
// inputs, and the same read data from the window buffer and from each
// transition bank (formal/fakeregfile_64x64_cut.sv, formal/fakeram_256x64_cut.sv).
// Every output, and the pins of every macro, must agree in every cycle.
module slice_miter (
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
  input  logic [7:0][63:0] bank_rd
);
  localparam int OUT_W = 1 + 1 + 64 + 1 + 48 + 2 + 78 + 8 * 74;

  logic [OUT_W-1:0] gold_out, gate_out;

  logic gold_win_credit, gold_meta_valid, gold_match_valid;
  logic [63:0] gold_meta_data;
  logic [47:0] gold_match_data;
  logic [1:0] gold_scan_out;
  logic [77:0] gold_buffer_obligation;
  logic [7:0][73:0] gold_bank_obligation;
  logic gate_win_credit, gate_meta_valid, gate_match_valid;
  logic [63:0] gate_meta_data;
  logic [47:0] gate_match_data;
  logic [1:0] gate_scan_out;
  logic [77:0] gate_buffer_obligation;
  logic [7:0][73:0] gate_bank_obligation;

  gold gold (
    .core_clk(clk), .core_rst_n(core_rst_n), .win_valid(win_valid), .win_kind(win_kind), .win_data(win_data),
    .win_commit(win_commit), .win_abort(win_abort), .win_credit(gold_win_credit),
    .meta_valid(gold_meta_valid), .meta_ready(meta_ready), .meta_data(gold_meta_data),
    .match_valid(gold_match_valid), .match_ready(match_ready), .match_data(gold_match_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gold_scan_out),
    .\store.buffer.ram.shared_rd (buffer_rd), .\store.buffer.ram.obligation (gold_buffer_obligation),
    .\engines[0].scan.banks[0].ram.ram.shared_rd (bank_rd[0]),
    .\engines[0].scan.banks[0].ram.ram.obligation (gold_bank_obligation[0]),
    .\engines[0].scan.banks[1].ram.ram.shared_rd (bank_rd[1]),
    .\engines[0].scan.banks[1].ram.ram.obligation (gold_bank_obligation[1]),
    .\engines[0].scan.banks[2].ram.ram.shared_rd (bank_rd[2]),
    .\engines[0].scan.banks[2].ram.ram.obligation (gold_bank_obligation[2]),
    .\engines[0].scan.banks[3].ram.ram.shared_rd (bank_rd[3]),
    .\engines[0].scan.banks[3].ram.ram.obligation (gold_bank_obligation[3]),
    .\engines[1].scan.banks[0].ram.ram.shared_rd (bank_rd[4]),
    .\engines[1].scan.banks[0].ram.ram.obligation (gold_bank_obligation[4]),
    .\engines[1].scan.banks[1].ram.ram.shared_rd (bank_rd[5]),
    .\engines[1].scan.banks[1].ram.ram.obligation (gold_bank_obligation[5]),
    .\engines[1].scan.banks[2].ram.ram.shared_rd (bank_rd[6]),
    .\engines[1].scan.banks[2].ram.ram.obligation (gold_bank_obligation[6]),
    .\engines[1].scan.banks[3].ram.ram.shared_rd (bank_rd[7]),
    .\engines[1].scan.banks[3].ram.ram.obligation (gold_bank_obligation[7])
  );

  gate gate (
    .core_clk(clk), .core_rst_n(core_rst_n), .win_valid(win_valid), .win_kind(win_kind), .win_data(win_data),
    .win_commit(win_commit), .win_abort(win_abort), .win_credit(gate_win_credit),
    .meta_valid(gate_meta_valid), .meta_ready(meta_ready), .meta_data(gate_meta_data),
    .match_valid(gate_match_valid), .match_ready(match_ready), .match_data(gate_match_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gate_scan_out),
    .\store.buffer.ram.shared_rd (buffer_rd), .\store.buffer.ram.obligation (gate_buffer_obligation),
    .\engines[0].scan.banks[0].ram.ram.shared_rd (bank_rd[0]),
    .\engines[0].scan.banks[0].ram.ram.obligation (gate_bank_obligation[0]),
    .\engines[0].scan.banks[1].ram.ram.shared_rd (bank_rd[1]),
    .\engines[0].scan.banks[1].ram.ram.obligation (gate_bank_obligation[1]),
    .\engines[0].scan.banks[2].ram.ram.shared_rd (bank_rd[2]),
    .\engines[0].scan.banks[2].ram.ram.obligation (gate_bank_obligation[2]),
    .\engines[0].scan.banks[3].ram.ram.shared_rd (bank_rd[3]),
    .\engines[0].scan.banks[3].ram.ram.obligation (gate_bank_obligation[3]),
    .\engines[1].scan.banks[0].ram.ram.shared_rd (bank_rd[4]),
    .\engines[1].scan.banks[0].ram.ram.obligation (gate_bank_obligation[4]),
    .\engines[1].scan.banks[1].ram.ram.shared_rd (bank_rd[5]),
    .\engines[1].scan.banks[1].ram.ram.obligation (gate_bank_obligation[5]),
    .\engines[1].scan.banks[2].ram.ram.shared_rd (bank_rd[6]),
    .\engines[1].scan.banks[2].ram.ram.obligation (gate_bank_obligation[6]),
    .\engines[1].scan.banks[3].ram.ram.shared_rd (bank_rd[7]),
    .\engines[1].scan.banks[3].ram.ram.obligation (gate_bank_obligation[7])
  );

  // The slice starts in reset, and a reset at its port lasts at least
  // RESET_CYCLES cycles (16 at the block's port).
  localparam int RESET_CYCLES = 2;
  logic [4:0] reset_low_q = '0;
  always @(posedge clk)
    reset_low_q <= core_rst_n ? 5'd0 : (reset_low_q == 5'd31 ? 5'd31 : reset_low_q + 5'd1);
  initial assume (!core_rst_n);
  always @* if (reset_low_q != 0 && reset_low_q < RESET_CYCLES) assume (!core_rst_n);

  assign gold_out = {gold_win_credit, gold_meta_valid, gold_meta_data, gold_match_valid, gold_match_data,
                     gold_scan_out, gold_buffer_obligation, gold_bank_obligation};
  assign gate_out = {gate_win_credit, gate_meta_valid, gate_meta_data, gate_match_valid, gate_match_data,
                     gate_scan_out, gate_buffer_obligation, gate_bank_obligation};

  always @* assert (gold_out == gate_out);
endmodule
