// Check of formal/slice_credit_model.sv against dpi_slice (m4): at the
// slice's ports, a credit pulses exactly in the cycle after a metadata word
// is taken outside the slice's reset, a word offered is held until taken, and
// the slice's reset register clears the offer. The shadow registers below
// are the model's; the slice's internals are not looked at.
module slice_interface
  import dpi_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              win_valid,
  input  logic [1:0]        win_kind,
  input  logic [WORD_W-1:0] win_data,
  input  logic              win_commit,
  input  logic              win_abort,
  input  logic              meta_ready,
  input  logic              match_ready,
  input  logic              scan_en,
  input  logic [1:0]        scan_in
);
  logic                win_credit;
  logic                meta_valid;
  logic [META_W-1:0]   meta_data;
  logic                match_valid;
  logic [RECORD_W-1:0] match_data;
  logic [1:0]          scan_out;

  dpi_slice slice (.*);

  logic started_q = 1'b0;
  logic rst_q, credit_q, hold_q, clear_q;

  always_ff @(posedge core_clk) begin
    started_q <= 1'b1;
    rst_q <= !core_rst_n;
    credit_q <= !rst_q && meta_valid && meta_ready;
    hold_q <= !rst_q && meta_valid && !meta_ready;
    clear_q <= rst_q;
  end

  always_comb begin
    if (started_q) begin
      assert (win_credit == credit_q);
      assert (!hold_q || meta_valid);
      assert (!clear_q || !meta_valid);
    end
  end
endmodule
