// Entry reset miter of the slice (m3)

module entry_reset_miter (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             win_valid,
  input  logic [1:0]       win_kind,
  input  logic [63:0]      win_data,
  input  logic             win_commit,
  input  logic             win_abort,
  input  logic             meta_ready,
  input  logic             match_ready,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  input  logic [63:0]      buffer_rd,
  input  logic [7:0][63:0] bank_rd
);
  localparam int SLOTS = 8;
  localparam int REPORT_DEPTH = 16;

  // registers that differ between the copies
  logic                    gold_entry_valid, gate_entry_valid;
  logic [15:0]             gold_offset, gate_offset;
`ifdef DEPTH_LIMITS
  logic [47:0]             gold_record, gate_record;
`else
  logic [15:0][47:0]       gold_report_queue, gate_report_queue;
`endif
  logic [SLOTS-1:0][63:0]  gold_header, gate_header;

  // golden copy, for the invariants
  logic                    link_rst, store_rst, meta_rst, report_rst, cfg_rst;
  logic [1:0]              engine_rst;
  logic                    link_commit;
  logic                    header_word;
  logic [2:0]              free_slot;
  logic                    open_valid;
  logic [2:0]              latest_slot;
  logic [SLOTS-1:0][2:0]   store_queue;
  logic [2:0]              store_head, store_tail;
  logic [3:0]              store_count;
  logic [SLOTS-1:0][2:0]   order_queue;
  logic [2:0]              order_head, order_tail;
  logic [3:0]              order_count;
`ifdef DEPTH_LIMITS
  logic                    record_valid;
  logic                    entry_valid;
  logic [1:0][2:0]         context_slot;
`else
  logic [3:0]              report_head, report_tail;
  logic [4:0]              report_count;
`endif
  logic [1:0]              fetch_active, return_valid, word_valid, next_valid, byte_valid, class_valid, issue, read_valid;
  logic [1:0][2:0]         fetch_slot, return_slot, word_slot, next_slot, byte_slot, class_slot;
  logic [1:0]              class_first, byte_first, word_first, return_first;
  logic [1:0][2:0]         byte_pointer;

  // The pair asserts that every output and every register that both copies
  // share agree, and leaves out the four registers declared first above.
  slice_pair pair (
    .in_core_clk(clk), .in_core_rst_n(core_rst_n), .in_win_valid(win_valid), .in_win_kind(win_kind),
    .in_win_data(win_data), .in_win_commit(win_commit), .in_win_abort(win_abort),
    .in_meta_ready(meta_ready), .in_match_ready(match_ready), .in_scan_en(scan_en), .in_scan_in(scan_in),
    .\in_store.buffer.ram.shared_rd (buffer_rd),
    .\in_engines[0].scan.banks[0].ram.ram.shared_rd (bank_rd[0]),
    .\in_engines[0].scan.banks[1].ram.ram.shared_rd (bank_rd[1]),
    .\in_engines[0].scan.banks[2].ram.ram.shared_rd (bank_rd[2]),
    .\in_engines[0].scan.banks[3].ram.ram.shared_rd (bank_rd[3]),
    .\in_engines[1].scan.banks[0].ram.ram.shared_rd (bank_rd[4]),
    .\in_engines[1].scan.banks[1].ram.ram.shared_rd (bank_rd[5]),
    .\in_engines[1].scan.banks[2].ram.ram.shared_rd (bank_rd[6]),
    .\in_engines[1].scan.banks[3].ram.ram.shared_rd (bank_rd[7]),
    .\gold.engines[1].scan.entry_valid_q (gold_entry_valid),
    .\gate.engines[1].scan.entry_valid_q (gate_entry_valid),
    .\gold.engines[1].scan.offset_q (gold_offset),
    .\gate.engines[1].scan.offset_q (gate_offset),
`ifdef DEPTH_LIMITS
    .\gold.engines[1].scan.record_data_q (gold_record),
    .\gate.engines[1].scan.record_data_q (gate_record),
    .\gold.engines[1].scan.record_valid_q (record_valid),
    .\gold.engines[0].scan.entry_valid_q (entry_valid),
    .\gold.engines[0].scan.context_slot_q (context_slot[0]), .\gold.engines[1].scan.context_slot_q (context_slot[1]),
`else
    .\gold.reporter.queue_q (gold_report_queue),
    .\gate.reporter.queue_q (gate_report_queue),
    .\gold.reporter.head_q (report_head), .\gold.reporter.tail_q (report_tail),
    .\gold.reporter.count_q (report_count),
`endif
    .\gold.store.header_q (gold_header),
    .\gate.store.header_q (gate_header),
    .\gold.link_rst_q (link_rst), .\gold.store_rst_q (store_rst), .\gold.meta_rst_q (meta_rst),
    .\gold.report_rst_q (report_rst), .\gold.cfg_rst_q (cfg_rst), .\gold.engine_rst_q (engine_rst),
    .\gold.link_commit_q (link_commit),
    .\gold.store.header_word (header_word), .\gold.store.free_slot (free_slot),
    .\gold.store.open_valid_q (open_valid), .\gold.store.latest_slot_q (latest_slot),
    .\gold.store.queue_q (store_queue), .\gold.store.queue_head_q (store_head),
    .\gold.store.queue_tail_q (store_tail), .\gold.store.queue_count_q (store_count),
    .\gold.meta.order_q (order_queue), .\gold.meta.order_head_q (order_head),
    .\gold.meta.order_tail_q (order_tail), .\gold.meta.order_count_q (order_count),
    .\gold.engines[0].scan.fetch_active_q (fetch_active[0]), .\gold.engines[1].scan.fetch_active_q (fetch_active[1]),
    .\gold.engines[0].scan.fetch_slot_q (fetch_slot[0]), .\gold.engines[1].scan.fetch_slot_q (fetch_slot[1]),
    .\gold.engines[0].scan.return_q (return_valid[0]), .\gold.engines[1].scan.return_q (return_valid[1]),
    .\gold.engines[0].scan.return_slot_q (return_slot[0]), .\gold.engines[1].scan.return_slot_q (return_slot[1]),
    .\gold.engines[0].scan.word_valid_q (word_valid[0]), .\gold.engines[1].scan.word_valid_q (word_valid[1]),
    .\gold.engines[0].scan.word_slot_q (word_slot[0]), .\gold.engines[1].scan.word_slot_q (word_slot[1]),
    .\gold.engines[0].scan.next_valid_q (next_valid[0]), .\gold.engines[1].scan.next_valid_q (next_valid[1]),
    .\gold.engines[0].scan.next_slot_q (next_slot[0]), .\gold.engines[1].scan.next_slot_q (next_slot[1]),
    .\gold.engines[0].scan.byte_valid_q (byte_valid[0]), .\gold.engines[1].scan.byte_valid_q (byte_valid[1]),
    .\gold.engines[0].scan.byte_slot_q (byte_slot[0]), .\gold.engines[1].scan.byte_slot_q (byte_slot[1]),
    .\gold.engines[0].scan.class_valid_q (class_valid[0]), .\gold.engines[1].scan.class_valid_q (class_valid[1]),
    .\gold.engines[0].scan.class_slot_q (class_slot[0]), .\gold.engines[1].scan.class_slot_q (class_slot[1]),
    .\gold.engines[0].scan.issue_q (issue[0]), .\gold.engines[1].scan.issue_q (issue[1]),
    .\gold.engines[0].scan.read_valid_q (read_valid[0]), .\gold.engines[1].scan.read_valid_q (read_valid[1]),
    .\gold.engines[0].scan.class_first_q (class_first[0]), .\gold.engines[1].scan.class_first_q (class_first[1]),
    .\gold.engines[0].scan.byte_first_q (byte_first[0]), .\gold.engines[1].scan.byte_first_q (byte_first[1]),
    .\gold.engines[0].scan.word_first_q (word_first[0]), .\gold.engines[1].scan.word_first_q (word_first[1]),
    .\gold.engines[0].scan.return_first_q (return_first[0]), .\gold.engines[1].scan.return_first_q (return_first[1]),
    .\gold.engines[0].scan.byte_pointer_q (byte_pointer[0]), .\gold.engines[1].scan.byte_pointer_q (byte_pointer[1])
  );

  // The slice starts in reset, and a reset at its port lasts at least
  // RESET_CYCLES cycles (16 at the block's port).
  localparam int RESET_CYCLES = 2;
  logic [4:0] reset_low_q = '0;
  always @(posedge clk)
    reset_low_q <= core_rst_n ? 5'd0 : (reset_low_q == 5'd31 ? 5'd31 : reset_low_q + 5'd1);
  initial assume (!core_rst_n);
  always @* if (reset_low_q != 0 && reset_low_q < RESET_CYCLES) assume (!core_rst_n);

  // track the slot headers loaded since the last reset
  logic [SLOTS-1:0] loaded_q = '0;
  always @(posedge clk)
    for (int slot = 0; slot < SLOTS; slot++)
      loaded_q[slot] <= !store_rst && (loaded_q[slot] || (header_word && free_slot == 3'(slot)));

  // follow the port reset
  logic in_reset, reset_held;
  assign in_reset = reset_low_q != 5'd0;
  assign reset_held = reset_low_q >= 5'd2;

  always @* begin
    assert ({link_rst, store_rst, meta_rst, report_rst, cfg_rst, engine_rst} == {7{in_reset}});
    // nothing requests the window buffer in a held reset
    if (reset_held) begin
      assert (fetch_active == 2'b00 && !read_valid[1]);
      assert (store_count == 4'd0 && !link_commit);
    end
  end

  // A lost reset shows only in the second cycle of a reset.
  always @* if (gold_entry_valid != gate_entry_valid) assert (reset_held);

  // An offset that differs is reloaded by the first byte of the next window
  // before any entry reads it.
  logic [1:0] head_valid, head_first, first_next;

  for (genvar engine = 0; engine < 2; engine++) begin : heads
    assign head_valid[engine] = word_valid[engine] || return_valid[engine];
    assign head_first[engine] = word_valid[engine] ? word_first[engine] : return_first[engine];
    // the next byte to issue is the first of a window
    assign first_next[engine] = (!class_valid[engine] || class_first[engine])
      && (class_valid[engine] || !byte_valid[engine] || byte_first[engine])
      && (class_valid[engine] || byte_valid[engine] || !head_valid[engine]
          || (head_first[engine] && byte_pointer[engine] == 3'd0))
      && (class_valid[engine] || byte_valid[engine] || head_valid[engine] || !fetch_active[engine]);
  end

  always @* begin
    assert (head_valid[1] || byte_pointer[1] == 3'd0);
    if (gold_offset != gate_offset) begin
      assert (!gold_entry_valid && !read_valid[1]);
      assert (first_next[1]);
    end
  end

`ifdef DEPTH_LIMITS
  // A record that differs is not valid, and the next record candidate
  // reloads it.
  always @* if (gold_record != gate_record) assert (!record_valid);
`else
  // A record that differs is outside the live part of the reporter's queue.
  logic [REPORT_DEPTH-1:0][3:0] report_distance;
  for (genvar index = 0; index < REPORT_DEPTH; index++) begin : records
    assign report_distance[index] = 4'(index) - report_head;
  end

  always @* begin
    assert (report_tail == report_head + report_count[3:0]);
    for (int index = 0; index < REPORT_DEPTH; index++)
      if (gold_report_queue[index] != gate_report_queue[index])
        assert ({1'b0, report_distance[index]} >= report_count);
  end
`endif

  // A header that differs is not loaded since the reset, and every slot that
  // the store, the metadata update or an engine holds is loaded.
  logic [SLOTS-1:0][2:0] store_distance, order_distance;
  for (genvar index = 0; index < SLOTS; index++) begin : entries
    assign store_distance[index] = 3'(index) - store_head;
    assign order_distance[index] = 3'(index) - order_head;
  end

  always @* begin
    for (int slot = 0; slot < SLOTS; slot++)
      if (gold_header[slot] != gate_header[slot])
        assert (!loaded_q[slot]);
    assert (!open_valid || loaded_q[latest_slot]);
    assert (store_tail == store_head + store_count[2:0]);
    assert (order_tail == order_head + order_count[2:0]);
    for (int index = 0; index < SLOTS; index++) begin
      if ({1'b0, store_distance[index]} < store_count)
        assert (loaded_q[store_queue[index]]);
      if ({1'b0, order_distance[index]} < order_count)
        assert (loaded_q[order_queue[index]]);
    end
    for (int engine = 0; engine < 2; engine++) begin
      assert (!issue[engine] || class_valid[engine]);
      assert (!fetch_active[engine] || loaded_q[fetch_slot[engine]]);
      assert (!return_valid[engine] || loaded_q[return_slot[engine]]);
      assert (!word_valid[engine] || loaded_q[word_slot[engine]]);
      assert (!next_valid[engine] || loaded_q[next_slot[engine]]);
      assert (!byte_valid[engine] || loaded_q[byte_slot[engine]]);
      assert (!class_valid[engine] || loaded_q[class_slot[engine]]);
    end
  end

`ifdef DEPTH_LIMITS
  // An abandoned window's finish reads the state in its slot header, so the
  // window context must point to a loaded header. Track the engines that
  // have issued the first byte of a window since the reset.
  logic [1:0] context_valid_q = '0;
  always @(posedge clk)
    for (int engine = 0; engine < 2; engine++)
      context_valid_q[engine] <= !engine_rst[engine]
        && (context_valid_q[engine] || (issue[engine] && class_first[engine]));

  always @* begin
    assert (!entry_valid || context_valid_q[0]);
    assert (!gold_entry_valid || context_valid_q[1]);
    for (int engine = 0; engine < 2; engine++) begin
      assert (head_valid[engine] || byte_pointer[engine] == 3'd0);
      assert (!read_valid[engine] || context_valid_q[engine]);
      assert (!context_valid_q[engine] || loaded_q[context_slot[engine]]);
      assert (context_valid_q[engine] || first_next[engine]);
    end
  end

`endif
  // reach each difference, the last three after the reset
  always @* begin
    cover (gold_entry_valid != gate_entry_valid);
    cover (!in_reset && gold_offset != gate_offset);
`ifdef DEPTH_LIMITS
    cover (!in_reset && gold_record != gate_record);
`else
    cover (!in_reset && gold_report_queue != gate_report_queue);
`endif
    cover (!in_reset && gold_header != gate_header);
  end
endmodule
