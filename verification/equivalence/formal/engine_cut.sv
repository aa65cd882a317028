// Scan engine cut point

module dpi_engine
  import dpi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               start_valid,
  input  logic [2:0]                         start_slot,
  input  logic [5:0]                         start_last_byte,
  output logic                               read_request,
  output logic                               read_start,
  output logic [2:0]                         read_slot,
  output logic [2:0]                         read_word,
  input  logic                               read_grant,
  input  logic [WORD_W-1:0]                  read_data,
  output logic                               idle,
  input  logic [SLOTS-1:0][23:0]             slot_flow,
  input  logic [SLOTS-1:0][15:0]             slot_offset,
  input  logic [SLOTS-1:0][STATE_W-1:0]      slot_state,
  input  logic [SLOTS-1:0]                   slot_closes,
  output logic [7:0]                         byte_value,
  input  logic [CLASS_W-1:0]                 byte_class,
  input  logic                               bank_write,
  input  logic [1:0]                         bank_write_bank,
  input  logic [7:0]                         bank_write_word,
  input  logic [WORD_W-1:0]                  bank_write_data,
`ifdef DEPTH_LIMITS
  output logic [3:0]                         depth_index,
  input  logic [15:0]                        depth_limit,
  input  logic [15:0]                        largest_limit,
`endif
  input  logic                               record_stall,
  output logic                               record_valid,
  output logic [RECORD_W-1:0]                record_data,
  output logic                               finish_valid,
  output logic [2:0]                         finish_slot,
  output logic [15:0]                        finish_offset,
  output logic [STATE_W-1:0]                 finish_state,
  output logic                               finish_done
);
  // free outputs, made ports by the proof script
  (* keep *) logic [18:0]  handshake;
  (* keep *) logic [74:0]  result_first;
  (* keep *) logic [74:0]  result_second;
`ifdef DEPTH_LIMITS
  (* keep *) logic [3:0]   index_first;
  (* keep *) logic [3:0]   index_second;
  (* keep *) logic [557:0] obligation;
`else
  (* keep *) logic [541:0] obligation;
`endif

  // Both copies share the handshakes. The record and the finish come from
  // result_second in the copy read with SECOND_COPY defined, so that the
  // miter can make them differ while their valid is low.
  assign {read_request, read_start, read_slot, read_word, idle, byte_value, record_valid, finish_valid} = handshake;
`ifdef SECOND_COPY
  assign {record_data, finish_slot, finish_offset, finish_state, finish_done} = result_second;
`else
  assign {record_data, finish_slot, finish_offset, finish_state, finish_done} = result_first;
`endif

`ifdef DEPTH_LIMITS
  // The depth index may differ between the copies in every cycle, as it can
  // in the engine miter, which reads each copy's limit from the same
  // registers. The limit read is left out of the comparison for that reason,
  // and the limit registers are compared with every other register.
`ifdef SECOND_COPY
  assign depth_index = index_second;
`else
  assign depth_index = index_first;
`endif

  // collect every input but the limit read for the comparison
  assign obligation = {rst, scan_en, start_valid, start_slot, start_last_byte, read_grant, read_data,
                       slot_flow, slot_offset, slot_state, slot_closes, byte_class, bank_write,
                       bank_write_bank, bank_write_word, bank_write_data, largest_limit, record_stall};
`else
  // collect every input for the comparison
  assign obligation = {rst, scan_en, start_valid, start_slot, start_last_byte, read_grant, read_data,
                       slot_flow, slot_offset, slot_state, slot_closes, byte_class, bank_write,
                       bank_write_bank, bank_write_word, bank_write_data, record_stall};
`endif
endmodule
