// Two-flop synchronizer

module dpi_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, because the input is a level that must pass through a
  // reset of either domain.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    stage[1] <= stage[0];
  end

  assign q = stage[1];

endmodule
