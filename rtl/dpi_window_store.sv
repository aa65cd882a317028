// Slice window store

module dpi_window_store
  import dpi_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // link input register
  input  logic                                link_valid,
  input  logic [1:0]                          link_kind,
  input  logic [WORD_W-1:0]                   link_data,
  input  logic                                link_commit,
  input  logic                                link_abort,

  // window offered to the engines
  output logic                                start_valid,
  output logic [2:0]                          start_slot,
  output logic [5:0]                          start_last_byte,

  // buffer read requests
  input  logic [ENGINES-1:0]                  read_request,
  input  logic [ENGINES-1:0]                  read_start,
  input  logic [ENGINES-1:0][2:0]             read_slot,
  input  logic [ENGINES-1:0][2:0]             read_word,
  input  logic [ENGINES-1:0]                  engine_idle,
  output logic [ENGINES-1:0]                  read_grant,
  output logic [WORD_W-1:0]                   read_data,

  // slot headers and results
  output logic [SLOTS-1:0][META_W-1:0]        slot_header,
  output logic [SLOTS-1:0]                    slot_closes,
  input  logic [ENGINES-1:0]                  finish_valid,
  input  logic [ENGINES-1:0][2:0]             finish_slot,
  input  logic [ENGINES-1:0][15:0]            finish_offset,
  input  logic [ENGINES-1:0][STATE_W-1:0]     finish_state,
  input  logic [ENGINES-1:0]                  finish_done,

  // windows in arrival order
  output logic                                order_valid,
  output logic [2:0]                          order_slot,
  output logic                                order_complete,

  // slot released when its metadata leaves
  input  logic                                release_valid,
  input  logic [2:0]                          release_slot
);

  localparam int ENGINE_W = ENGINES > 1 ? $clog2(ENGINES) : 1;

  logic [SLOTS-1:0]              free_q;
  logic [SLOTS-1:0][META_W-1:0]  header_q;
  logic [SLOTS-1:0][5:0]         last_byte_q;
  logic [SLOTS-1:0]              closes_q;
  logic                          open_valid_q;
  logic [2:0]                    latest_slot_q;
  logic                          open_pass_q;
  logic [3:0]                    fill_count_q;

  logic header_word;
  logic data_word;

  assign header_word = link_valid && link_kind == KIND_HEADER;
  assign data_word = link_valid && link_kind == KIND_DATA;

  // pick the lowest free slot
  logic [2:0] free_slot;

  always_comb begin
    free_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_q[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  // bytes to scan, n = min(64, length - offset)
  logic [15:0] header_offset;
  logic [15:0] header_length;
  logic [16:0] header_remaining;
  logic        header_pass;
  logic [5:0]  header_last_byte;
  logic        header_closes;

  assign header_offset = link_data[META_OFFSET_LSB +: 16];
  assign header_length = link_data[META_LENGTH_LSB +: 16];
  assign header_remaining = {1'b0, header_length} - {1'b0, header_offset};
  assign header_pass = link_data[META_DONE] || header_remaining[16] || header_remaining[15:0] == 16'd0;
  assign header_last_byte = header_remaining[15:6] != 10'd0 ? 6'd63 : header_remaining[5:0] - 6'd1;
  assign header_closes = header_remaining[15:0] <= 16'd64;

  // commit and abort act on the open window, or on a header of the same cycle
  logic       target_valid;
  logic [2:0] target_slot;
  logic       target_pass;
  logic       commit_now;
  logic       abort_now;
  logic       commit_scan;

  assign target_valid = header_word || open_valid_q;
  assign target_slot = header_word ? free_slot : latest_slot_q;
  assign target_pass = header_word ? header_pass : open_pass_q;
  assign commit_now = link_commit && target_valid;
  assign abort_now = link_abort && target_valid;
  assign commit_scan = commit_now && !target_pass;

  assign order_valid = commit_now || abort_now;
  assign order_slot = target_slot;
  assign order_complete = abort_now || target_pass;

  // The word count resets to a full window, so that no word is written
  // before the first header.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 1'b0;
      fill_count_q <= 4'd8;
    end
    else begin
      if (header_word) begin
        open_valid_q <= !(link_commit || link_abort);
      end
      else if (link_commit || link_abort) begin
        open_valid_q <= 1'b0;
      end
      if (header_word) begin
        fill_count_q <= 4'd0;
      end
      else if (data_word && !fill_count_q[3]) begin
        fill_count_q <= fill_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      latest_slot_q <= free_slot;
      open_pass_q <= header_pass;
    end
  end

  // slot free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end
    else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (header_word && free_slot == 3'(slot)) begin
          free_q[slot] <= 1'b0;
        end
        else if (release_valid && release_slot == 3'(slot)) begin
          free_q[slot] <= 1'b1;
        end
      end
    end
  end

  // Slot headers have no reset. A header is overwritten with the updated
  // metadata when its window completes.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : headers
    logic header_load;
    logic pass_done;
    logic [ENGINES-1:0] finish_hit;

    assign header_load = header_word && free_slot == 3'(slot);
    assign pass_done = commit_now && target_pass && !header_word && latest_slot_q == 3'(slot);

    for (genvar engine = 0; engine < ENGINES; engine++) begin : finishes
      assign finish_hit[engine] = finish_valid[engine] && finish_slot[engine] == 3'(slot);
    end

    always_ff @(posedge clk) begin
      if (header_load) begin
        header_q[slot] <= {link_data[META_W-1:1], link_data[META_DONE] || (link_commit && header_pass)};
        last_byte_q[slot] <= header_last_byte;
        closes_q[slot] <= header_closes;
      end
      else begin
        if (pass_done) begin
          header_q[slot][META_DONE] <= 1'b1;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (finish_hit[engine]) begin
            header_q[slot][META_OFFSET_LSB +: 16] <= finish_offset[engine];
            header_q[slot][META_STATE_LSB +: STATE_W] <= finish_state[engine];
            header_q[slot][META_DONE] <= finish_done[engine];
          end
        end
      end
    end
  end

  assign slot_header = header_q;
  assign slot_closes = closes_q;

  // committed windows wait here for an engine, in commit order
  logic [SLOTS-1:0][2:0] queue_q;
  logic [2:0]            queue_head_q;
  logic [2:0]            queue_tail_q;
  logic [3:0]            queue_count_q;
  logic                  queue_empty;
  logic                  bypass;
  logic                  start_taken;
  logic                  queue_push;
  logic                  queue_pop;

  // A commit goes straight to an idle engine when nothing waits. A commit
  // in the cycle of its header is queued, because the word count does not
  // yet belong to the new slot.
  assign queue_empty = queue_count_q == 4'd0;
  assign bypass = commit_scan && !header_word && queue_empty;
  assign start_valid = !queue_empty || bypass;
  assign start_slot = queue_empty ? latest_slot_q : queue_q[queue_head_q];
  assign start_last_byte = last_byte_q[start_slot];
  assign start_taken = |(read_grant & read_start);
  assign queue_push = commit_scan && !(bypass && start_taken);
  assign queue_pop = !queue_empty && start_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
      queue_count_q <= 4'd0;
    end
    else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + 4'd1;
      end
      else if (queue_pop && !queue_push) begin
        queue_count_q <= queue_count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_tail_q] <= target_slot;
    end
  end

  // An idle engine takes a new window before one still scanning its last
  // words, to avoid queueing the window behind the current one.
  logic [ENGINES-1:0] idle_start;
  logic [ENGINES-1:0] start_held;

  assign idle_start = read_request & read_start & engine_idle;
  assign start_held = (|idle_start) ? (read_start & ~engine_idle) : '0;

  // A word may be read once written. Only the slot being filled can have
  // words outstanding, since every window's words precede the next header.
  logic [ENGINES-1:0] read_ready;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : written
    assign read_ready[engine] = read_request[engine] && !start_held[engine]
                              && (read_slot[engine] != latest_slot_q || {1'b0, read_word[engine]} < fill_count_q);
  end

  // round robin, the engine not granted last wins
  logic [ENGINE_W-1:0] last_grant_q;
  logic                granted;

  always_comb begin
    read_grant = '0;
    granted = 1'b0;
    for (int step = 1; step <= ENGINES; step++) begin
      if (!granted && read_ready[(int'(last_grant_q) + step) % ENGINES]) begin
        read_grant[(int'(last_grant_q) + step) % ENGINES] = 1'b1;
        granted = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant_q <= '0;
    end
    else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (read_grant[engine]) begin
          last_grant_q <= ENGINE_W'(engine);
        end
      end
    end
  end

  // window buffer
  logic       read_enable;
  logic [5:0] read_address;
  logic       write_enable;

  always_comb begin
    read_address = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      read_address = read_address | ({6{read_grant[engine]}} & {read_slot[engine], read_word[engine]});
    end
  end

  assign read_enable = |read_grant;
  assign write_enable = data_word && !fill_count_q[3];

  dpi_window_ram buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address ({latest_slot_q, fill_count_q[2:0]}),
    .write_data    (link_data)
  );

endmodule
