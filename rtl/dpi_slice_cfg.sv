// Slice configuration decode

module dpi_slice_cfg
  import dpi_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // link input register
  input  logic                link_valid,
  input  logic [1:0]          link_kind,
  input  logic [WORD_W-1:0]   link_data,

  // class map write
  output logic                class_write,
  output logic [7:0]          class_write_byte,
  output logic [CLASS_W-1:0]  class_write_class,

  // bank write, sent to every engine
  output logic                bank_write,
  output logic [1:0]          bank_write_bank,
  output logic [7:0]          bank_write_word,
  output logic [WORD_W-1:0]   bank_write_data
);

  logic              address_valid_q;
  logic [1:0]        target_q;
  logic [1:0]        bank_q;
  logic [7:0]        index_q;
  logic              class_write_q;
  logic              bank_write_q;
  logic [1:0]        write_bank_q;
  logic [7:0]        write_index_q;
  logic [WORD_W-1:0] data_q;
  logic              address_word;
  logic              data_word;

  assign address_word = link_valid && link_kind == KIND_CFG_ADDR;
  assign data_word = link_valid && link_kind == KIND_CFG_DATA;

  // hold the address word until its data word
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid_q <= 1'b0;
    end
    else if (address_word) begin
      address_valid_q <= 1'b1;
    end
    else if (data_word) begin
      address_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_word) begin
      target_q <= link_data[15:14];
      bank_q <= link_data[9:8];
      index_q <= link_data[7:0];
    end
  end

  // Decode the target. Depth and reserved targets take no action in this
  // revision.
  always_ff @(posedge clk) begin
    if (rst) begin
      class_write_q <= 1'b0;
      bank_write_q <= 1'b0;
    end
    else begin
      class_write_q <= data_word && address_valid_q && target_q == TARGET_CLASS;
      bank_write_q <= data_word && address_valid_q && target_q == TARGET_BANK;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      write_bank_q <= bank_q;
      write_index_q <= index_q;
      data_q <= link_data;
    end
  end

  assign class_write = class_write_q;
  assign class_write_byte = write_index_q;
  assign class_write_class = data_q[CLASS_W-1:0];
  assign bank_write = bank_write_q;
  assign bank_write_bank = write_bank_q;
  assign bank_write_word = write_index_q;
  assign bank_write_data = data_q;

endmodule
