// Window dispatcher

module dpi_dispatch
  import dpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // window input
  input  logic                           win_valid,
  output logic                           win_ready,
  input  logic                           win_first,
  input  logic [BEAT_W-1:0]              win_data,
  input  logic [META_W-1:0]              win_meta,

  // configuration words
  input  logic                           cfg_valid,
  input  logic [1:0]                     cfg_kind,
  input  logic [WORD_W-1:0]              cfg_word,

  // control and status
  input  logic                           enable,
  input  logic                           merge_idle,
  output logic                           open,
  output logic                           drained,
  output logic                           frame_error,

  // window order
  output logic                           order_push,
  output logic [2:0]                     order_slice,

  // column links
  output logic [COLUMNS-1:0][WORD_W-1:0] link_data,
  output logic [COLUMNS-1:0][1:0]        link_kind,
  output logic [SLICES-1:0]              link_valid,
  output logic [SLICES-1:0]              link_commit,
  output logic [SLICES-1:0]              link_abort,
  input  logic [SLICES-1:0]              link_credit
);

  localparam int COUNT_W = $clog2(SLOTS + 1);

  // track the expected beat at the port
  logic       ready_q;
  logic [1:0] expect_q;
  logic       take;
  logic [1:0] expect_next;

  assign take = win_valid & ready_q;

  always_comb begin
    expect_next = expect_q;
    if (take) begin
      if (win_first)
        expect_next = 2'd1;
      else if (expect_q != 2'd0)
        expect_next = expect_q + 2'd1;
    end
  end

  // register the input beat
  logic              in_valid_q;
  logic              in_first_q;
  logic [1:0]        in_expect_q;
  logic [BEAT_W-1:0] in_data_q;
  logic [META_W-1:0] in_meta_q;
  logic              in_cfg_q;
  logic [1:0]        in_cfg_kind_q;

  // Load only while ready is high, so that a held beat 0 stays in place
  // while the input is stalled.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_first_q <= win_first;
      in_expect_q <= expect_q;
      in_data_q <= win_data;
    end
  end

  // Configuration words take the header path, which is idle because the
  // input is closed while tables are loaded.
  always_ff @(posedge clk) begin
    if (ready_q)
      in_meta_q <= win_meta;
    else if (cfg_valid)
      in_meta_q <= cfg_word;
  end

  always_ff @(posedge clk) begin
    in_cfg_kind_q <= cfg_kind;
  end

  // check the framing
  logic window_open;
  logic drop;
  logic data_beat;
  logic start;
  logic restart;
  logic restart_abort;
  logic start_go;
  logic hold;
  logic commit;
  logic aborted_q;
  logic choice_ok_q;
  logic [1:0] choice_column_q;
  logic choice_row_q;

  assign window_open = in_expect_q != 2'd0;
  assign drop = in_valid_q & !in_first_q & !window_open;
  assign data_beat = in_valid_q & !in_first_q & window_open;
  assign start = in_valid_q & in_first_q & !window_open;
  assign restart = in_valid_q & in_first_q & window_open;
  assign commit = data_beat & (in_expect_q == 2'd3);

  // A restart aborts the open window in its first cycle and starts the new
  // one as soon as a column and a credit are free, holding the beat until then.
  assign restart_abort = restart & !aborted_q;
  assign start_go = start | (restart & choice_ok_q);
  assign hold = restart & !choice_ok_q;

  assign frame_error = drop | restart_abort;

  // hold the column of the window being received
  logic [1:0] open_column_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_column_q <= 2'd0;
    else if (start_go)
      open_column_q <= choice_column_q;
  end

  // column of the next beat, and the next choice
  logic [1:0] open_column_next;
  logic [1:0] choice_column_next;
  logic       choice_ok_next;
  logic       restart_taken;

  assign open_column_next = start_go ? choice_column_q : open_column_q;
  assign restart_taken = take & win_first & (expect_q != 2'd0);

  // Run the columns. Row r of column c is slice 2c+r.
  logic [COLUMNS-1:0]             busy_q;
  logic [COLUMNS-1:0]             row_q;
  logic [COLUMNS-1:0]             header_send;

  for (genvar c = 0; c < COLUMNS; c++) begin : columns
    logic                          header_send_q;
    logic [BEATS-1:1]              beat_write_q;
    logic                          commit_q;
    logic                          abort_q;
    logic [3:0]                    word_q;
    logic [BEATS-1:0]              written_q;
    logic [BEATS-1:0][BEAT_W-1:0]  stage_q;
    logic [BEATS-1:0]              stage_write;
    logic [BEAT_W-1:0]             stage_beat;
    logic [WORD_W-1:0]             stage_word;
    logic                          word_send;
    logic                          column_commit;
    logic                          column_abort;

    // Decode the column actions at the port, one cycle ahead, so that the
    // column takes its controls straight from registers over the spine.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_send_q <= 1'b0;
        beat_write_q <= '0;
        commit_q <= 1'b0;
        abort_q <= 1'b0;
      end
      else begin
        header_send_q <= ((take & win_first) | hold) & choice_ok_next & (choice_column_next == 2'(c));
        for (int k = 1; k < BEATS; k++)
          beat_write_q[k] <= take & !win_first & (expect_q == 2'(k)) & (open_column_next == 2'(c));
        commit_q <= take & !win_first & (expect_q == 2'd3) & (open_column_next == 2'(c));
        abort_q <= restart_taken & (open_column_next == 2'(c));
      end
    end

    assign header_send[c] = header_send_q;
    assign column_commit = commit_q;
    assign column_abort = abort_q;

    // Send the next data word once its beat is staged. Nothing follows an abort.
    assign word_send = busy_q[c] & !word_q[3] & written_q[word_q[2:1]] & !column_abort;

    // stage the beats
    assign stage_write[0] = header_send[c];

    assign stage_write[BEATS-1:1] = beat_write_q;

    always_ff @(posedge clk) begin
      for (int k = 0; k < BEATS; k++)
        if (stage_write[k])
          stage_q[k] <= in_data_q;
    end

    assign stage_beat = stage_q[word_q[2:1]];
    assign stage_word = word_q[0] ? stage_beat[BEAT_W-1:WORD_W] : stage_beat[WORD_W-1:0];

    // sequence the window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q[c] <= 1'b0;
        row_q[c] <= 1'b0;
        word_q <= '0;
        written_q <= '0;
      end
      else if (header_send[c]) begin
        busy_q[c] <= 1'b1;
        row_q[c] <= choice_row_q;
        word_q <= '0;
        written_q <= 4'b0001;
      end
      else begin
        if (column_abort | (word_send & (word_q == 4'(WORDS - 1))))
          busy_q[c] <= 1'b0;
        if (word_send)
          word_q <= word_q + 4'd1;
        written_q <= written_q | stage_write;
      end
    end

    // drive the column link
    always_ff @(posedge clk) begin
      if (in_cfg_q | header_send[c])
        link_data[c] <= in_meta_q;
      else
        link_data[c] <= stage_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_kind[c] <= KIND_DATA;
        link_valid[2*c+1:2*c] <= 2'b00;
        link_commit[2*c+1:2*c] <= 2'b00;
        link_abort[2*c+1:2*c] <= 2'b00;
      end
      else begin
        if (in_cfg_q)
          link_kind[c] <= in_cfg_kind_q;
        else if (header_send[c])
          link_kind[c] <= KIND_HEADER;
        else
          link_kind[c] <= KIND_DATA;

        for (int r = 0; r < 2; r++) begin
          link_valid[2*c+r] <= in_cfg_q
                             | (header_send[c] & (choice_row_q == 1'(r)))
                             | (word_send & (row_q[c] == 1'(r)));
          link_commit[2*c+r] <= column_commit & (row_q[c] == 1'(r));
          link_abort[2*c+r] <= column_abort & (row_q[c] == 1'(r));
        end
      end
    end
  end

  // report the window order
  assign order_push = commit | restart_abort;
  assign order_slice = {open_column_q, row_q[open_column_q]};

  // count the slot credits
  logic [SLICES-1:0]              credit_q;
  logic [SLICES-1:0][COUNT_W-1:0] count_q;
  logic [SLICES-1:0]              credit_take;
  logic                           credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credit_take[s] = header_send[s/2] & (choice_row_q == 1'(s % 2));
      if (count_q[s] != COUNT_W'(SLOTS))
        credits_full = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      count_q <= {SLICES{COUNT_W'(SLOTS)}};
    end
    else begin
      credit_q <= link_credit;
      for (int s = 0; s < SLICES; s++)
        count_q[s] <= count_q[s] - COUNT_W'(credit_take[s]) + COUNT_W'(credit_q[s]);
    end
  end

  // choose the column for the next window
  logic [COLUMNS-1:0]               column_free;
  logic [COLUMNS-1:0]               credit_any;
  logic [SLICES-1:0][COUNT_W-1:0]   score;
  logic [COLUMNS-1:0]               pair_row;
  logic [COLUMNS-1:0][COUNT_W-1:0]  pair_score;
  logic                             low_pick;
  logic                             high_pick;
  logic                             top_pick;
  logic [COUNT_W-1:0]               low_score;
  logic [COUNT_W-1:0]               high_score;
  logic                             choice_row_next;

  // A column whose header goes out in this cycle is no longer free.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_free[c] = !busy_q[c] & !header_send[c];
      credit_any[c] = (count_q[2*c] != '0) | (count_q[2*c+1] != '0);
      for (int r = 0; r < 2; r++)
        score[2*c+r] = column_free[c] ? count_q[2*c+r] : '0;
      pair_row[c] = score[2*c+1] > score[2*c];
      pair_score[c] = pair_row[c] ? score[2*c+1] : score[2*c];
    end
  end

  // Pick the slice with the most credits, ties to the lower number.
  assign low_pick = pair_score[1] > pair_score[0];
  assign high_pick = pair_score[3] > pair_score[2];
  assign low_score = low_pick ? pair_score[1] : pair_score[0];
  assign high_score = high_pick ? pair_score[3] : pair_score[2];
  assign top_pick = high_score > low_score;
  assign choice_column_next = top_pick ? {1'b1, high_pick} : {1'b0, low_pick};
  assign choice_row_next = pair_row[choice_column_next];

  // Take the choice flag from a plain OR, because it feeds the input ready.
  assign choice_ok_next = |(column_free & credit_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_ok_q <= 1'b0;
      choice_column_q <= 2'd0;
      choice_row_q <= 1'b0;
    end
    else begin
      choice_ok_q <= choice_ok_next;
      choice_column_q <= choice_column_next;
      choice_row_q <= choice_row_next;
    end
  end

  // decide the input ready
  logic hold_next;
  logic ready_next;

  // Ready is registered, so it is decided for the edge after next. A
  // beat 0 due then needs a free column already in the current choice.
  // A restart taken now is held when the choice being made has no column.
  assign hold_next = hold | (restart_taken & !choice_ok_next);
  assign ready_next = !hold_next & ((expect_next != 2'd0) | (enable & choice_ok_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      expect_q <= 2'd0;
      in_valid_q <= 1'b0;
      in_cfg_q <= 1'b0;
      aborted_q <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      expect_q <= expect_next;
      in_valid_q <= take | hold;
      in_cfg_q <= cfg_valid;
      aborted_q <= hold;
    end
  end

  // Gate ready with the synchronized reset so that it falls as soon as the
  // reset is seen, one cycle ahead of the register.
  assign win_ready = ready_q & rst_n;

  // report the status
  logic drained_q;

  // No window is left when the input is closed, every column is idle,
  // every credit is back and the merge is empty.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drained_q <= 1'b1;
    else
      drained_q <= !enable & !ready_q & (expect_q == 2'd0) & !in_valid_q & (busy_q == '0)
                 & credits_full & merge_idle;
  end

  assign drained = drained_q;
  assign open = enable | (expect_q != 2'd0);

endmodule
