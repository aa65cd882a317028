// Engine miter (m1, m5)

module engine_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start_valid,
  input  logic [2:0]       start_slot,
  input  logic [5:0]       start_last_byte,
  input  logic             read_grant,
  input  logic [63:0]      read_data,
  input  logic [191:0]     slot_flow,
  input  logic [127:0]     slot_offset,
  input  logic [55:0]      slot_state,
  input  logic [7:0]       slot_closes,
  input  logic [4:0]       byte_class,
  input  logic             bank_write,
  input  logic [1:0]       bank_write_bank,
  input  logic [7:0]       bank_write_word,
  input  logic [63:0]      bank_write_data,
  input  logic             record_stall,
`ifdef DEPTH_LIMITS
  input  logic [15:0][15:0] limits,
  input  logic [15:0]      largest_limit,
`endif
  input  logic [3:0][63:0] bank_rd
);

  logic gold_read_request;
  logic gold_read_start;
  logic [2:0] gold_read_slot;
  logic [2:0] gold_read_word;
  logic gold_idle;
  logic [7:0] gold_byte_value;
  logic gold_record_valid;
  logic [47:0] gold_record_data;
  logic gold_finish_valid;
  logic [2:0] gold_finish_slot;
  logic [15:0] gold_finish_offset;
  logic [6:0] gold_finish_state;
  logic gold_finish_done;
  logic [3:0][73:0] gold_obligation;
  logic [3:0] gold_depth_index;
  logic [15:0] gold_depth_limit;
  logic gate_read_request;
  logic gate_read_start;
  logic [2:0] gate_read_slot;
  logic [2:0] gate_read_word;
  logic gate_idle;
  logic [7:0] gate_byte_value;
  logic gate_record_valid;
  logic [47:0] gate_record_data;
  logic gate_finish_valid;
  logic [2:0] gate_finish_slot;
  logic [15:0] gate_finish_offset;
  logic [6:0] gate_finish_state;
  logic gate_finish_done;
  logic [3:0][73:0] gate_obligation;
  logic [3:0] gate_depth_index;
  logic [15:0] gate_depth_limit;

  gold gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_last_byte(start_last_byte),
    .read_grant(read_grant),
    .read_data(read_data),
    .slot_flow(slot_flow),
    .slot_offset(slot_offset),
    .slot_state(slot_state),
    .slot_closes(slot_closes),
    .byte_class(byte_class),
    .bank_write(bank_write),
    .bank_write_bank(bank_write_bank),
    .bank_write_word(bank_write_word),
    .bank_write_data(bank_write_data),
    .record_stall(record_stall),
`ifdef DEPTH_LIMITS
    .depth_index(gold_depth_index),
    .depth_limit(gold_depth_limit),
    .largest_limit(largest_limit),
`endif
    .read_request(gold_read_request),
    .read_start(gold_read_start),
    .read_slot(gold_read_slot),
    .read_word(gold_read_word),
    .idle(gold_idle),
    .byte_value(gold_byte_value),
    .record_valid(gold_record_valid),
    .record_data(gold_record_data),
    .finish_valid(gold_finish_valid),
    .finish_slot(gold_finish_slot),
    .finish_offset(gold_finish_offset),
    .finish_state(gold_finish_state),
    .finish_done(gold_finish_done),
    .\banks[0].ram.ram.shared_rd (bank_rd[0]),
    .\banks[0].ram.ram.obligation (gold_obligation[0]),
    .\banks[1].ram.ram.shared_rd (bank_rd[1]),
    .\banks[1].ram.ram.obligation (gold_obligation[1]),
    .\banks[2].ram.ram.shared_rd (bank_rd[2]),
    .\banks[2].ram.ram.obligation (gold_obligation[2]),
    .\banks[3].ram.ram.shared_rd (bank_rd[3]),
    .\banks[3].ram.ram.obligation (gold_obligation[3])
  );

  gate gate (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_last_byte(start_last_byte),
    .read_grant(read_grant),
    .read_data(read_data),
    .slot_flow(slot_flow),
    .slot_offset(slot_offset),
    .slot_state(slot_state),
    .slot_closes(slot_closes),
    .byte_class(byte_class),
    .bank_write(bank_write),
    .bank_write_bank(bank_write_bank),
    .bank_write_word(bank_write_word),
    .bank_write_data(bank_write_data),
    .record_stall(record_stall),
`ifdef DEPTH_LIMITS
    .depth_index(gate_depth_index),
    .depth_limit(gate_depth_limit),
    .largest_limit(largest_limit),
`endif
    .read_request(gate_read_request),
    .read_start(gate_read_start),
    .read_slot(gate_read_slot),
    .read_word(gate_read_word),
    .idle(gate_idle),
    .byte_value(gate_byte_value),
    .record_valid(gate_record_valid),
    .record_data(gate_record_data),
    .finish_valid(gate_finish_valid),
    .finish_slot(gate_finish_slot),
    .finish_offset(gate_finish_offset),
    .finish_state(gate_finish_state),
    .finish_done(gate_finish_done),
    .\banks[0].ram.ram.shared_rd (bank_rd[0]),
    .\banks[0].ram.ram.obligation (gate_obligation[0]),
    .\banks[1].ram.ram.shared_rd (bank_rd[1]),
    .\banks[1].ram.ram.obligation (gate_obligation[1]),
    .\banks[2].ram.ram.shared_rd (bank_rd[2]),
    .\banks[2].ram.ram.obligation (gate_obligation[2]),
    .\banks[3].ram.ram.shared_rd (bank_rd[3]),
    .\banks[3].ram.ram.obligation (gate_obligation[3])
  );

`ifdef DEPTH_LIMITS
  // Each copy reads the limit at its own index from the same sixteen
  // registers, as the slice's read ports do. The index is not compared: a
  // reset of one cycle during an issue leaves select_q set, so the copy
  // whose clock runs while idle reloads entry_q and drives another index
  // while no entry is valid.
  assign gold_depth_limit = limits[gold_depth_index];
  assign gate_depth_limit = limits[gate_depth_index];

`endif
  // The environment is what dpi_window_store guarantees: it grants its read
  // port only to an engine that requests it (store_grant.sby proves this).
  always @* assume (!read_grant || gold_read_request);

  // compare the handshakes, the bank pins and the outputs read without a valid
  always @* begin
    assert ({gold_read_request, gold_read_start, gold_read_slot, gold_read_word, gold_idle, gold_byte_value,
             gold_record_valid, gold_finish_valid, gold_obligation}
            == {gate_read_request, gate_read_start, gate_read_slot, gate_read_word, gate_idle, gate_byte_value,
                gate_record_valid, gate_finish_valid, gate_obligation});
  end

  // The slice reads a record and a finish only with its valid, which
  // valid_reads.sby proves, so these are compared only then.
  always @* begin
    if (gold_record_valid)
      assert (gold_record_data == gate_record_data);
    if (gold_finish_valid)
      assert ({gold_finish_slot, gold_finish_offset, gold_finish_state, gold_finish_done}
              == {gate_finish_slot, gate_finish_offset, gate_finish_state, gate_finish_done});
  end
endmodule
