// Miter of the golden and the mutated dpi_window_ram (m6), each with the
// behavioral model models/fakeregfile_64x64.sv, in the multiclock model: the
// clock is an input like any other, and the mutated copy writes on the
// falling edge. The environment is what the slice gives the buffer: every pin
// comes from flops of the rising edge, so it changes only on a rising edge,
// and no cycle reads the word that it writes (m6_store_collision.sby proves
// this of dpi_window_store).
//
// The words of both memories are exposed (formal/ram_copy.ys) for the
// induction invariant at the end.
// The port list below is written out because the exposed names are escaped.
module window_ram_miter (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);
  logic [63:0] gold_read_data, gate_read_data;
  logic [63:0] gold_mem [64];
  logic [63:0] gate_mem [64];

  gold gold (.clk(clk), .read_enable(read_enable), .read_address(read_address), .read_data(gold_read_data),
             .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
             .\ram.memory[0] (gold_mem[0]),
             .\ram.memory[1] (gold_mem[1]),
             .\ram.memory[2] (gold_mem[2]),
             .\ram.memory[3] (gold_mem[3]),
             .\ram.memory[4] (gold_mem[4]),
             .\ram.memory[5] (gold_mem[5]),
             .\ram.memory[6] (gold_mem[6]),
             .\ram.memory[7] (gold_mem[7]),
             .\ram.memory[8] (gold_mem[8]),
             .\ram.memory[9] (gold_mem[9]),
             .\ram.memory[10] (gold_mem[10]),
             .\ram.memory[11] (gold_mem[11]),
             .\ram.memory[12] (gold_mem[12]),
             .\ram.memory[13] (gold_mem[13]),
             .\ram.memory[14] (gold_mem[14]),
             .\ram.memory[15] (gold_mem[15]),
             .\ram.memory[16] (gold_mem[16]),
             .\ram.memory[17] (gold_mem[17]),
             .\ram.memory[18] (gold_mem[18]),
             .\ram.memory[19] (gold_mem[19]),
             .\ram.memory[20] (gold_mem[20]),
             .\ram.memory[21] (gold_mem[21]),
             .\ram.memory[22] (gold_mem[22]),
             .\ram.memory[23] (gold_mem[23]),
             .\ram.memory[24] (gold_mem[24]),
             .\ram.memory[25] (gold_mem[25]),
             .\ram.memory[26] (gold_mem[26]),
             .\ram.memory[27] (gold_mem[27]),
             .\ram.memory[28] (gold_mem[28]),
             .\ram.memory[29] (gold_mem[29]),
             .\ram.memory[30] (gold_mem[30]),
             .\ram.memory[31] (gold_mem[31]),
             .\ram.memory[32] (gold_mem[32]),
             .\ram.memory[33] (gold_mem[33]),
             .\ram.memory[34] (gold_mem[34]),
             .\ram.memory[35] (gold_mem[35]),
             .\ram.memory[36] (gold_mem[36]),
             .\ram.memory[37] (gold_mem[37]),
             .\ram.memory[38] (gold_mem[38]),
             .\ram.memory[39] (gold_mem[39]),
             .\ram.memory[40] (gold_mem[40]),
             .\ram.memory[41] (gold_mem[41]),
             .\ram.memory[42] (gold_mem[42]),
             .\ram.memory[43] (gold_mem[43]),
             .\ram.memory[44] (gold_mem[44]),
             .\ram.memory[45] (gold_mem[45]),
             .\ram.memory[46] (gold_mem[46]),
             .\ram.memory[47] (gold_mem[47]),
             .\ram.memory[48] (gold_mem[48]),
             .\ram.memory[49] (gold_mem[49]),
             .\ram.memory[50] (gold_mem[50]),
             .\ram.memory[51] (gold_mem[51]),
             .\ram.memory[52] (gold_mem[52]),
             .\ram.memory[53] (gold_mem[53]),
             .\ram.memory[54] (gold_mem[54]),
             .\ram.memory[55] (gold_mem[55]),
             .\ram.memory[56] (gold_mem[56]),
             .\ram.memory[57] (gold_mem[57]),
             .\ram.memory[58] (gold_mem[58]),
             .\ram.memory[59] (gold_mem[59]),
             .\ram.memory[60] (gold_mem[60]),
             .\ram.memory[61] (gold_mem[61]),
             .\ram.memory[62] (gold_mem[62]),
             .\ram.memory[63] (gold_mem[63]));
  gate gate (.clk(clk), .read_enable(read_enable), .read_address(read_address), .read_data(gate_read_data),
             .write_enable(write_enable), .write_address(write_address), .write_data(write_data),
             .\ram.memory[0] (gate_mem[0]),
             .\ram.memory[1] (gate_mem[1]),
             .\ram.memory[2] (gate_mem[2]),
             .\ram.memory[3] (gate_mem[3]),
             .\ram.memory[4] (gate_mem[4]),
             .\ram.memory[5] (gate_mem[5]),
             .\ram.memory[6] (gate_mem[6]),
             .\ram.memory[7] (gate_mem[7]),
             .\ram.memory[8] (gate_mem[8]),
             .\ram.memory[9] (gate_mem[9]),
             .\ram.memory[10] (gate_mem[10]),
             .\ram.memory[11] (gate_mem[11]),
             .\ram.memory[12] (gate_mem[12]),
             .\ram.memory[13] (gate_mem[13]),
             .\ram.memory[14] (gate_mem[14]),
             .\ram.memory[15] (gate_mem[15]),
             .\ram.memory[16] (gate_mem[16]),
             .\ram.memory[17] (gate_mem[17]),
             .\ram.memory[18] (gate_mem[18]),
             .\ram.memory[19] (gate_mem[19]),
             .\ram.memory[20] (gate_mem[20]),
             .\ram.memory[21] (gate_mem[21]),
             .\ram.memory[22] (gate_mem[22]),
             .\ram.memory[23] (gate_mem[23]),
             .\ram.memory[24] (gate_mem[24]),
             .\ram.memory[25] (gate_mem[25]),
             .\ram.memory[26] (gate_mem[26]),
             .\ram.memory[27] (gate_mem[27]),
             .\ram.memory[28] (gate_mem[28]),
             .\ram.memory[29] (gate_mem[29]),
             .\ram.memory[30] (gate_mem[30]),
             .\ram.memory[31] (gate_mem[31]),
             .\ram.memory[32] (gate_mem[32]),
             .\ram.memory[33] (gate_mem[33]),
             .\ram.memory[34] (gate_mem[34]),
             .\ram.memory[35] (gate_mem[35]),
             .\ram.memory[36] (gate_mem[36]),
             .\ram.memory[37] (gate_mem[37]),
             .\ram.memory[38] (gate_mem[38]),
             .\ram.memory[39] (gate_mem[39]),
             .\ram.memory[40] (gate_mem[40]),
             .\ram.memory[41] (gate_mem[41]),
             .\ram.memory[42] (gate_mem[42]),
             .\ram.memory[43] (gate_mem[43]),
             .\ram.memory[44] (gate_mem[44]),
             .\ram.memory[45] (gate_mem[45]),
             .\ram.memory[46] (gate_mem[46]),
             .\ram.memory[47] (gate_mem[47]),
             .\ram.memory[48] (gate_mem[48]),
             .\ram.memory[49] (gate_mem[49]),
             .\ram.memory[50] (gate_mem[50]),
             .\ram.memory[51] (gate_mem[51]),
             .\ram.memory[52] (gate_mem[52]),
             .\ram.memory[53] (gate_mem[53]),
             .\ram.memory[54] (gate_mem[54]),
             .\ram.memory[55] (gate_mem[55]),
             .\ram.memory[56] (gate_mem[56]),
             .\ram.memory[57] (gate_mem[57]),
             .\ram.memory[58] (gate_mem[58]),
             .\ram.memory[59] (gate_mem[59]),
             .\ram.memory[60] (gate_mem[60]),
             .\ram.memory[61] (gate_mem[61]),
             .\ram.memory[62] (gate_mem[62]),
             .\ram.memory[63] (gate_mem[63]));

  // The model starts just after a rising edge, with the pins holding what
  // that edge loaded into their flops.
  initial assume (clk);

  always @($global_clock) begin
    if (!$rose(clk))
      assume ($stable(read_enable) && $stable(read_address) && $stable(write_enable) && $stable(write_address)
              && $stable(write_data));
  end

  always @* assume (!(read_enable && write_enable && read_address == write_address));

  always @* assert (gold_read_data == gate_read_data);

  // Induction invariant: between the falling and the rising edge the mutated
  // copy already holds the word being written; every other word agrees.
  always @* begin
    for (int word = 0; word < 64; word++) begin
      if (!clk && write_enable && write_address == word)
        assert (gate_mem[word] == write_data);
      else
        assert (gold_mem[word] == gate_mem[word]);
    end
  end
endmodule
