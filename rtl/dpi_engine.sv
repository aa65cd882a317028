// DFA scan engine

module dpi_engine
  import dpi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // window offered by the store
  input  logic                               start_valid,
  input  logic [2:0]                         start_slot,
  input  logic [5:0]                         start_last_byte,

  // window buffer read port
  output logic                               read_request,
  output logic                               read_start,
  output logic [2:0]                         read_slot,
  output logic [2:0]                         read_word,
  input  logic                               read_grant,
  input  logic [WORD_W-1:0]                  read_data,
  output logic                               idle,

  // slot headers
  input  logic [SLOTS-1:0][23:0]             slot_flow,
  input  logic [SLOTS-1:0][15:0]             slot_offset,
  input  logic [SLOTS-1:0][STATE_W-1:0]      slot_state,
  input  logic [SLOTS-1:0]                   slot_closes,

  // class map port
  output logic [7:0]                         byte_value,
  input  logic [CLASS_W-1:0]                 byte_class,

  // table write
  input  logic                               bank_write,
  input  logic [1:0]                         bank_write_bank,
  input  logic [7:0]                         bank_write_word,
  input  logic [WORD_W-1:0]                  bank_write_data,

  // match records
  input  logic                               record_stall,
  output logic                               record_valid,
  output logic [RECORD_W-1:0]                record_data,

  // window completion
  output logic                               finish_valid,
  output logic [2:0]                         finish_slot,
  output logic [15:0]                        finish_offset,
  output logic [STATE_W-1:0]                 finish_state,
  output logic                               finish_done
);

  localparam int BANKS = 4;

  logic gated_clk;

  // fetch context
  logic       fetch_active_q;
  logic [2:0] fetch_slot_q;
  logic [2:0] fetch_word_q;
  logic [2:0] fetch_last_word_q;
  logic [2:0] fetch_last_byte_q;

  // word returning from the buffer
  logic       return_q;
  logic [2:0] return_slot_q;
  logic       return_first_q;
  logic       return_last_q;
  logic [2:0] return_end_q;

  // word queue, head and second entry
  logic              word_valid_q;
  logic [WORD_W-1:0] word_q;
  logic [2:0]        word_slot_q;
  logic              word_first_q;
  logic              word_last_q;
  logic [2:0]        word_end_q;
  logic              next_valid_q;
  logic [WORD_W-1:0] next_q;
  logic [2:0]        next_slot_q;
  logic              next_first_q;
  logic              next_last_q;
  logic [2:0]        next_end_q;
  logic [2:0]        byte_pointer_q;

  // byte stage
  logic       byte_valid_q;
  logic [7:0] byte_q;
  logic [2:0] byte_slot_q;
  logic       byte_first_q;
  logic       byte_last_q;

  // class stage, drives the bank pins
  logic               class_valid_q;
  logic [CLASS_W-1:0] class_q;
  logic [2:0]         class_slot_q;
  logic               class_first_q;
  logic               class_last_q;
  logic               issue_q;
  logic [BANKS-1:0]   bank_enable_q;
  logic               write_enable_q;
  logic               address_low_q;
  logic               take_held_q;
  logic [STATE_W-1:0] held_state_q;

  // bank read stage
  logic                     read_valid_q;
  logic                     read_last_q;
  logic [4*BANKS-1:0]       select_q;
  logic [BANKS-1:0][63:0]   bank_read;
  logic [15:0]              entry_selected;
  logic [STATE_W-1:0]       loop_state;
  logic [7:0]               bank_address;

  // entry stage and window context
  logic        entry_valid_q;
  logic        entry_last_q;
  logic [15:0] entry_q;
  logic [2:0]  context_slot_q;
  logic [23:0] context_flow_q;
  logic        context_closes_q;
  logic [15:0] offset_q;
  logic [15:0] offset_next;

  // gate the engine clock when idle
  logic busy;
  logic gate_enable;

  assign busy = fetch_active_q | return_q | word_valid_q | byte_valid_q | class_valid_q
              | read_valid_q | entry_valid_q | write_enable_q;
  assign gate_enable = rst | busy | start_valid | bank_write;
  assign idle = !busy;

  dpi_clock_gate clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // request the next word while the queue has room
  logic       word_room;
  logic       request_last;
  logic [2:0] request_end;

  assign word_room = !next_valid_q && !return_q;
  assign read_request = word_room && (fetch_active_q || start_valid);
  assign read_start = !fetch_active_q;
  assign read_slot = fetch_active_q ? fetch_slot_q : start_slot;
  assign read_word = fetch_active_q ? fetch_word_q : 3'd0;
  assign request_last = fetch_active_q ? (fetch_word_q == fetch_last_word_q) : (start_last_byte[5:3] == 3'd0);

  // a full word ends at byte 7, the window's last word at its last byte
  logic [2:0] window_end;

  assign window_end = fetch_active_q ? fetch_last_byte_q : start_last_byte[2:0];
  assign request_end = request_last ? window_end : 3'd7;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_active_q <= 1'b0;
      return_q <= 1'b0;
    end
    else begin
      return_q <= read_grant;
      if (read_grant) begin
        fetch_active_q <= !request_last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_grant) begin
      return_slot_q <= read_slot;
      return_first_q <= read_start;
      return_last_q <= request_last;
      return_end_q <= request_end;
      fetch_word_q <= read_word + 3'd1;
      if (read_start) begin
        fetch_slot_q <= start_slot;
        fetch_last_word_q <= start_last_byte[5:3];
        fetch_last_byte_q <= start_last_byte[2:0];
      end
    end
  end

  // take bytes from the head word, or straight from the buffer output
  logic              head_valid;
  logic [WORD_W-1:0] head_word;
  logic [2:0]        head_slot;
  logic              head_first;
  logic              head_last;
  logic [2:0]        head_end;
  logic              byte_advance;
  logic              byte_take;
  logic              head_done;
  logic              class_free;

  assign head_valid = word_valid_q || return_q;
  assign head_word = word_valid_q ? word_q : read_data;
  assign head_slot = word_valid_q ? word_slot_q : return_slot_q;
  assign head_first = word_valid_q ? word_first_q : return_first_q;
  assign head_last = word_valid_q ? word_last_q : return_last_q;
  assign head_end = word_valid_q ? word_end_q : return_end_q;

  assign class_free = !class_valid_q || issue_q;
  assign byte_advance = byte_valid_q && class_free;
  assign byte_take = head_valid && (!byte_valid_q || byte_advance);
  assign head_done = byte_take && (byte_pointer_q == head_end);

  // update the word queue
  logic word_from_next;
  logic word_from_return;
  logic next_from_return;

  assign word_from_next = word_valid_q && next_valid_q && head_done;
  assign word_from_return = return_q && (word_valid_q ? head_done : !head_done);
  assign next_from_return = return_q && word_valid_q && !head_done;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      byte_pointer_q <= 3'd0;
    end
    else begin
      if (word_valid_q) begin
        word_valid_q <= !head_done || next_valid_q || return_q;
      end
      else begin
        word_valid_q <= return_q && !head_done;
      end
      next_valid_q <= word_valid_q && !head_done && (next_valid_q || return_q);
      if (head_done) begin
        byte_pointer_q <= 3'd0;
      end
      else if (byte_take) begin
        byte_pointer_q <= byte_pointer_q + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_from_next) begin
      word_q <= next_q;
      word_slot_q <= next_slot_q;
      word_first_q <= next_first_q;
      word_last_q <= next_last_q;
      word_end_q <= next_end_q;
    end
    else if (word_from_return) begin
      word_q <= read_data;
      word_slot_q <= return_slot_q;
      word_first_q <= return_first_q;
      word_last_q <= return_last_q;
      word_end_q <= return_end_q;
    end
    if (next_from_return) begin
      next_q <= read_data;
      next_slot_q <= return_slot_q;
      next_first_q <= return_first_q;
      next_last_q <= return_last_q;
      next_end_q <= return_end_q;
    end
  end

  // byte register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      byte_valid_q <= 1'b0;
    end
    else begin
      byte_valid_q <= byte_take || (byte_valid_q && !byte_advance);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (byte_take) begin
      byte_q <= head_word[8*byte_pointer_q +: 8];
      byte_slot_q <= head_slot;
      byte_first_q <= head_first && (byte_pointer_q == 3'd0);
      byte_last_q <= head_last && (byte_pointer_q == head_end);
    end
  end

  assign byte_value = byte_q;

  // class register and issue decision
  logic               class_valid_next;
  logic [CLASS_W-1:0] class_next;
  logic [2:0]         class_slot_next;
  logic               class_first_next;
  logic               class_last_next;
  logic               issue_next;
  logic               front_idle;
  logic               write_now;

  assign class_valid_next = byte_advance || (class_valid_q && !issue_q);
  assign class_next = byte_advance ? byte_class : class_q;
  assign class_slot_next = byte_advance ? byte_slot_q : class_slot_q;
  assign class_first_next = byte_advance ? byte_first_q : class_first_q;
  assign class_last_next = byte_advance ? byte_last_q : class_last_q;

  // Hold a window's first byte for one cycle after any read. The window
  // context is replaced as that byte is read, and the previous window's last
  // entry must have left the entry register by then.
  assign issue_next = class_valid_next && !record_stall && !(class_first_next && issue_q);

  // Table writes are taken only with no window in the front of the engine,
  // because they borrow the held state register for the word address.
  assign front_idle = !fetch_active_q && !return_q && !word_valid_q && !byte_valid_q && !class_valid_q;
  assign write_now = bank_write && front_idle;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      class_valid_q <= 1'b0;
      issue_q <= 1'b0;
      bank_enable_q <= '0;
      write_enable_q <= 1'b0;
    end
    else begin
      class_valid_q <= class_valid_next;
      issue_q <= issue_next;
      write_enable_q <= write_now;
      bank_enable_q <= '0;
      if (write_now) begin
        bank_enable_q[bank_write_bank] <= 1'b1;
      end
      else if (issue_next) begin
        bank_enable_q[class_next[4:3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    class_q <= class_next;
    class_slot_q <= class_slot_next;
    class_first_q <= class_first_next;
    class_last_q <= class_last_next;
    address_low_q <= write_now ? bank_write_word[0] : class_next[2];
    take_held_q <= write_now || !issue_q || class_first_next;
  end

  // held state, the registered side of the start/hold mux
  always_ff @(posedge gated_clk) begin
    if (write_now) begin
      held_state_q <= bank_write_word[7:1];
    end
    else if (issue_next && class_first_next) begin
      held_state_q <= slot_state[class_slot_next];
    end
    else if (read_valid_q) begin
      held_state_q <= loop_state;
    end
  end

  // transition banks
  assign bank_address = {take_held_q ? held_state_q : loop_state, address_low_q};

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    dpi_bank_ram ram (
      .clk          (clk),
      .enable       (bank_enable_q[bank]),
      .write_enable (write_enable_q),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .read_data    (bank_read[bank])
    );
  end

  // select the entry with one-hot selects registered at issue
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= issue_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    select_q <= '0;
    if (issue_q) begin
      select_q[{class_q[4:3], class_q[1:0]}] <= 1'b1;
    end
    read_last_q <= class_last_q;
  end

  logic [4*BANKS-1:0][15:0] entry_term;

  for (genvar bank = 0; bank < BANKS; bank++) begin : terms
    for (genvar entry = 0; entry < 4; entry++) begin : entries
      assign entry_term[4*bank+entry] = {16{select_q[4*bank+entry]}} & bank_read[bank][16*entry +: 16];
    end
  end

  always_comb begin
    entry_selected = '0;
    for (int term = 0; term < 4 * BANKS; term++) begin
      entry_selected = entry_selected | entry_term[term];
    end
  end

  assign loop_state = entry_selected[STATE_W-1:0];

  // entry register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
    end
    else begin
      entry_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    entry_q <= entry_selected;
    entry_last_q <= read_last_q;
  end

  // load the window context as its first byte is read
  assign offset_next = offset_q + 16'd1;

  always_ff @(posedge gated_clk) begin
    if (issue_q && class_first_q) begin
      context_slot_q <= class_slot_q;
      context_flow_q <= slot_flow[class_slot_q];
      context_closes_q <= slot_closes[class_slot_q];
      offset_q <= slot_offset[class_slot_q];
    end
    else if (entry_valid_q) begin
      offset_q <= offset_next;
    end
  end

  // accept check
  assign record_valid = entry_valid_q && entry_q[7];
  assign record_data = {context_flow_q, entry_q[15:8], offset_q};

  // window advance
  assign finish_valid = entry_valid_q && entry_last_q;
  assign finish_slot = context_slot_q;
  assign finish_offset = offset_next;
  assign finish_state = entry_q[STATE_W-1:0];
  assign finish_done = context_closes_q;

endmodule
