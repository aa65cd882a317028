// Simulation model of fakeregfile_64x64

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

  logic [63:0] memory [64];

  // registered read, held while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= (^raddr_in === 1'bx) ? 'x : memory[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
