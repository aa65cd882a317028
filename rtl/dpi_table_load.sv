// Table load broadcast

module dpi_table_load
  import dpi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // write from the register port
  input  logic               start,
  input  logic               class_target,
  input  logic [12:0]        field,
  input  logic [WORD_W-1:0]  table_word,

  // configuration words toward the column links
  output logic               cfg_valid,
  output logic [1:0]         cfg_kind,
  output logic [WORD_W-1:0]  cfg_word,

  // the write has reached every slice
  output logic               done
);

  localparam int CYCLE_W = $clog2(LOAD_CYCLES);

  logic               active_q;
  logic [CYCLE_W-1:0] cycle_q;
  logic               class_q;
  logic [12:0]        field_q;

  // Count a fixed time that covers the column links, the slice input
  // register and the configuration decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      cycle_q <= '0;
    end
    else if (start) begin
      active_q <= 1'b1;
      cycle_q <= '0;
    end
    else if (active_q) begin
      cycle_q <= cycle_q + 1'b1;
      if (cycle_q == CYCLE_W'(LOAD_CYCLES - 1))
        active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      class_q <= class_target;
      field_q <= field;
    end
  end

  // build the address and data words
  logic [WORD_W-1:0] address_word;
  logic [WORD_W-1:0] data_word;

  always_comb begin
    address_word = '0;
    data_word = '0;
    if (class_q) begin
      address_word[15:14] = TARGET_CLASS;
      address_word[7:0] = field_q[7:0];
      data_word[CLASS_W-1:0] = field_q[12:8];
    end
    else begin
      address_word[15:14] = TARGET_BANK;
      address_word[9:0] = field_q[9:0];
      data_word = table_word;
    end
  end

  assign cfg_valid = active_q & (cycle_q < CYCLE_W'(2));
  assign cfg_kind = cycle_q[0] ? KIND_CFG_DATA : KIND_CFG_ADDR;
  assign cfg_word = cycle_q[0] ? data_word : address_word;
  assign done = active_q & (cycle_q == CYCLE_W'(LOAD_CYCLES - 1));

endmodule
