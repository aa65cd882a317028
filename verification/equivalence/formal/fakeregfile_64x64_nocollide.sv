// Formal model of the window buffer's pins for m6_store_collision: the
// assertion that no cycle reads the word that the same cycle writes.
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
  assign rdata_out = '0;
  always_comb assert (!(ren_in && wen_in && raddr_in == waddr_in));
endmodule
