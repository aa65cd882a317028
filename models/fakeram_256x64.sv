// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        control_unknown;

  assign control_unknown = ^{ce_in, we_in, addr_in} === 1'bx;

  // Read data is registered. It is undefined after a write or a disabled
  // cycle, so it is driven unknown there to expose any use of it.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !control_unknown) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

  // write the whole word, and lose the array on an unknown control
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (control_unknown) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
      else begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
