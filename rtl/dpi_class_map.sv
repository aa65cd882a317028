// Byte class map

module dpi_class_map
  import dpi_pkg::*;
(
  input  logic                              clk,

  // table write
  input  logic                              write_valid,
  input  logic [7:0]                        write_byte,
  input  logic [CLASS_W-1:0]                write_class,

  // one read port for each engine
  input  logic [ENGINES-1:0][7:0]           read_byte,
  output logic [ENGINES-1:0][CLASS_W-1:0]   read_class
);

  // The map has no reset and keeps its contents through a core reset.
  logic [CLASS_W-1:0] class_q [256];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      class_q[write_byte] <= write_class;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : ports
    assign read_class[engine] = class_q[read_byte[engine]];
  end

endmodule
