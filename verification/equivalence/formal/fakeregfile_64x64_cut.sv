// Cut point for the window buffer in a miter, in the manner of
// fakeram_256x64_cut.sv: the read data is an input that both copies share,
// and 'obligation' holds the pins that decide what the macro does, with the
// addresses and data masked where the macro ignores them. Every write is a
// full word, so the mask pins are left out.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  (* keep *) logic [63:0] shared_rd;
  (* keep *) logic [77:0] obligation;
  assign rdata_out = shared_rd;
  assign obligation = {ren_in, ren_in ? raddr_in : 6'd0, wen_in, wen_in ? {waddr_in, wdata_in} : 70'd0};
endmodule
