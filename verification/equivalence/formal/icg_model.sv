// Formal model of the ASAP7 integrated clock gate, from its Liberty function:
// a latch that is open while CLK is low and holds ENA | SE, ANDed with CLK.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
