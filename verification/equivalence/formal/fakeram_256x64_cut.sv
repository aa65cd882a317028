// Cut point for a transition bank in a miter. The read data is left
// undriven, and the proof script turns it into an input that the golden and
// the mutated copy share. The pins that decide what the macro does are
// collected in 'obligation', with the address and data masked where the
// macro ignores them, and the proof asserts that both copies drive the same.
// Because the macro's output is a register, equal pins up to a cycle give
// equal read data in the next, so the shared input stands for both macros.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  (* keep *) logic [63:0] shared_rd;
  (* keep *) logic [73:0] obligation;
  assign rd_out = shared_rd;
  assign obligation = {ce_in, ce_in & we_in, ce_in ? addr_in : 8'd0, (ce_in & we_in) ? wd_in : 64'd0};
endmodule
