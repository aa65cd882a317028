// Miter of the golden and the mutated dpi_dispatch (m4), in the top level's
// loop that returns the slot credits: dpi_meta_merge as in the RTL, and each
// slice by its interface model (formal/slice_credit_model.sv). The column
// and slice reset registers are those of lobelia_dpi and dpi_slice. The
// registers (CTRL.enable) and the table load (configuration words) are left
// free. The golden copy drives the merge and the slices; every output of
// the two copies must agree at every cycle.
module credits_miter (
  input  logic           clk,
  input  logic           core_reset_n,
  input  logic           win_valid,
  input  logic           win_first,
  input  logic [127:0]   win_data,
  input  logic [63:0]    win_meta,
  input  logic           cfg_valid,
  input  logic [1:0]     cfg_kind,
  input  logic [63:0]    cfg_word,
  input  logic           enable,
  input  logic           meta_ready,
  input  logic [7:0]     slice_load,
  input  logic [511:0]   slice_meta_data
);
  localparam int OUT_W = 1 + 1 + 1 + 1 + 1 + 3 + 256 + 8 + 8 + 8 + 8;

  logic [OUT_W-1:0] gold_out, gate_out;
  logic [7:0]       link_credit;
  logic             merge_idle;
  logic [7:0]       slice_meta_valid, slice_meta_ready;
  logic             meta_valid, sent;
  logic [63:0]      meta_data;

  logic gold_win_ready, gold_open, gold_drained, gold_frame_error, gold_order_push;
  logic [2:0] gold_order_slice;
  logic [255:0] gold_link_data;
  logic [7:0] gold_link_kind, gold_link_valid, gold_link_commit, gold_link_abort;
  logic gate_win_ready, gate_open, gate_drained, gate_frame_error, gate_order_push;
  logic [2:0] gate_order_slice;
  logic [255:0] gate_link_data;
  logic [7:0] gate_link_kind, gate_link_valid, gate_link_commit, gate_link_abort;

  gold gold (.clk(clk), .rst_n(core_reset_n), .win_valid(win_valid), .win_ready(gold_win_ready),
             .win_first(win_first), .win_data(win_data), .win_meta(win_meta), .cfg_valid(cfg_valid),
             .cfg_kind(cfg_kind), .cfg_word(cfg_word), .enable(enable), .merge_idle(merge_idle),
             .open(gold_open), .drained(gold_drained), .frame_error(gold_frame_error),
             .order_push(gold_order_push), .order_slice(gold_order_slice), .link_data(gold_link_data),
             .link_kind(gold_link_kind), .link_valid(gold_link_valid), .link_commit(gold_link_commit),
             .link_abort(gold_link_abort), .link_credit(link_credit),
             .count_q(count_q), .credit_q(credit_q), .header_send(header_send), .row_q(row_q),
             .busy_q(busy_q), .open_column_q(open_column_q), .aborted_q(aborted_q), .in_expect_q(in_expect_q),
             .in_first_q(in_first_q), .in_valid_q(in_valid_q), .expect_q(expect_q), .ready_q(ready_q),
             .choice_column_q(choice_column_q), .choice_row_q(choice_row_q), .choice_ok_q(choice_ok_q),
             .\columns[0].written_q (written_q[0]), .\columns[0].beat_write_q (beat_write_q[0]),
             .\columns[0].abort_q (column_abort_q[0]),
             .\columns[1].written_q (written_q[1]), .\columns[1].beat_write_q (beat_write_q[1]),
             .\columns[1].abort_q (column_abort_q[1]),
             .\columns[2].written_q (written_q[2]), .\columns[2].beat_write_q (beat_write_q[2]),
             .\columns[2].abort_q (column_abort_q[2]),
             .\columns[3].written_q (written_q[3]), .\columns[3].beat_write_q (beat_write_q[3]),
             .\columns[3].abort_q (column_abort_q[3]),
             .credits_full(credits_full));

`ifdef MITER
  gate gate (.clk(clk), .rst_n(core_reset_n), .win_valid(win_valid), .win_ready(gate_win_ready),
             .win_first(win_first), .win_data(win_data), .win_meta(win_meta), .cfg_valid(cfg_valid),
             .cfg_kind(cfg_kind), .cfg_word(cfg_word), .enable(enable), .merge_idle(merge_idle),
             .open(gate_open), .drained(gate_drained), .frame_error(gate_frame_error),
             .order_push(gate_order_push), .order_slice(gate_order_slice), .link_data(gate_link_data),
             .link_kind(gate_link_kind), .link_valid(gate_link_valid), .link_commit(gate_link_commit),
             .link_abort(gate_link_abort), .link_credit(link_credit));
`endif

  dpi_meta_merge merge (.clk(clk), .rst_n(core_reset_n), .order_push(gold_order_push),
                        .order_slice(gold_order_slice), .slice_valid(slice_meta_valid),
                        .slice_ready(slice_meta_ready), .slice_data(slice_meta_data), .meta_valid(meta_valid),
                        .meta_ready(meta_ready), .meta_data(meta_data), .sent(sent), .idle(merge_idle),
                        .meta_valid_q(m_meta_valid_q), .skid_valid_q(m_skid_valid_q), .turn_q(m_turn_q),
                        .queue_count_q(m_queue_count_q),
                        .taken_q(m_taken_q), .column_valid_q(m_column_valid_q), .slice_ready_q(m_slice_ready_q),
                        .\columns[0].row_count_q (m_row_count_q[0]), .\columns[0].row_read_q (m_row_read_q[0]),
                        .\columns[0].row_fifo_q (m_row_fifo_q[0]), .\columns[0].row_write_q (m_row_write_q[0]),
                        .\columns[1].row_count_q (m_row_count_q[1]), .\columns[1].row_read_q (m_row_read_q[1]),
                        .\columns[1].row_fifo_q (m_row_fifo_q[1]), .\columns[1].row_write_q (m_row_write_q[1]),
                        .\columns[2].row_count_q (m_row_count_q[2]), .\columns[2].row_read_q (m_row_read_q[2]),
                        .\columns[2].row_fifo_q (m_row_fifo_q[2]), .\columns[2].row_write_q (m_row_write_q[2]),
                        .\columns[3].row_count_q (m_row_count_q[3]), .\columns[3].row_read_q (m_row_read_q[3]),
                        .\columns[3].row_fifo_q (m_row_fifo_q[3]), .\columns[3].row_write_q (m_row_write_q[3]));

  // lobelia_dpi: one reset register for each column
  logic [3:0] slice_reset_n_q;
  always @(posedge clk) slice_reset_n_q <= {4{core_reset_n}};

  logic [7:0] slice_in_reset;

  for (genvar s = 0; s < 8; s++) begin : slices
    slice_credit_model slice (.clk(clk), .core_rst_n(slice_reset_n_q[s / 2]), .load(slice_load[s]),
                              .meta_ready(slice_meta_ready[s]), .meta_valid(slice_meta_valid[s]),
                              .win_credit(link_credit[s]), .in_reset(slice_in_reset[s]));
  end

  // The block starts in reset, and a reset lasts at least RESET_CYCLES
  // cycles of the synchronized core reset (16 at the port, which the
  // synchronizer may shorten by one).
  localparam int RESET_CYCLES = 4;
  logic [4:0] reset_low_q = '0;
  always @(posedge clk)
    reset_low_q <= core_reset_n ? 5'd0 : (reset_low_q == 5'd31 ? 5'd31 : reset_low_q + 5'd1);
  initial assume (!core_reset_n);
  always @* if (reset_low_q != 0 && reset_low_q < RESET_CYCLES) assume (!core_reset_n);

  assign gold_out = {gold_win_ready, gold_open, gold_drained, gold_frame_error, gold_order_push, gold_order_slice,
                     gold_link_data, gold_link_kind, gold_link_valid, gold_link_commit, gold_link_abort};
`ifdef MITER
  assign gate_out = {gate_win_ready, gate_open, gate_drained, gate_frame_error, gate_order_push, gate_order_slice,
                     gate_link_data, gate_link_kind, gate_link_valid, gate_link_commit, gate_link_abort};

  always @* assert (gold_out == gate_out);
`endif

  // Induction invariants, over the golden dispatcher's and the merge's
  // registers (exposed by the proof script), the slice models' resets and the
  // shadow registers below. Those of the loop hold once a reset of the
  // minimum length has passed, outside the reset. The lemma proof asserts
  // them, and the miter, whose loop is the same, assumes them.
`ifdef MITER
  `define INVARIANT assume
`else
  `define INVARIANT assert
`endif
  logic [7:0][3:0]   count_q;
  logic [7:0]        credit_q;
  logic [3:0]        header_send, row_q, busy_q;
  logic [1:0]        open_column_q, in_expect_q, expect_q, choice_column_q;
  logic              choice_row_q, choice_ok_q;
  logic [3:0][3:0]   written_q;
  logic [3:0][3:1]   beat_write_q;
  logic [3:0]        column_abort_q;
  logic              aborted_q, in_first_q, in_valid_q, ready_q, credits_full;
  logic              m_meta_valid_q, m_skid_valid_q;
  logic [3:0]        m_turn_q, m_taken_q, m_column_valid_q;
  logic [6:0]        m_queue_count_q;
  logic [7:0]        m_slice_ready_q;
  logic [3:0][4:0]   m_row_count_q;
  logic [3:0][3:0]   m_row_read_q, m_row_write_q;
  logic [3:0][15:0]  m_row_fifo_q;

  logic reset_seen_q = 1'b0;
  always @(posedge clk)
    if (!core_reset_n && reset_low_q >= RESET_CYCLES - 1)
      reset_seen_q <= 1'b1;

  // the slices' reset register, and that of the cycle before
  logic slice_reset_q, slice_reset_qq;
  always @(posedge clk) begin
    slice_reset_q <= !slice_reset_n_q[0];
    slice_reset_qq <= slice_reset_q;
  end

  // the window that the dispatcher has counted but not yet ordered, if any
  logic [3:0] credit_any;
  always @* for (int c = 0; c < 4; c++) credit_any[c] = count_q[2 * c] != 4'd0 || count_q[2 * c + 1] != 4'd0;

  logic       counted;
  logic [2:0] open_slice;
  assign counted = ((expect_q != 2'd0) && !(in_valid_q && in_first_q))
                 || (in_valid_q && !in_first_q && in_expect_q == 2'd3)
                 || (in_valid_q && in_first_q && in_expect_q != 2'd0 && !aborted_q);
  assign open_slice = {open_column_q, row_q[open_column_q]};

  // Follow each row order of the merge by age, with the running sums of its
  // row bits, and count the orders of each slice from the sum at the tail.
  // A popcount over the circular FIFO would be exact as well, but its
  // induction step does not finish.
  logic [3:0]             row_push, row_pop;
  logic [3:0][15:0]       age_q, age_next;
  logic [3:0][16:0][4:0]  sum_q, sum_next;
  logic [3:0][4:0]        place;
  logic [7:0][4:0]        ordered;

  always @* begin
    for (int c = 0; c < 4; c++) begin
      row_push[c] = gold_order_push && gold_order_slice[2:1] == 2'(c);
      row_pop[c] = |(m_slice_ready_q[2 * c +: 2] & slice_meta_valid[2 * c +: 2]);

      // drop the head
      age_next[c] = row_pop[c] ? age_q[c] >> 1 : age_q[c];
      for (int k = 0; k <= 16; k++)
        sum_next[c][k] = row_pop[c] ? sum_q[c][k == 16 ? 16 : k + 1] - 5'(age_q[c][0]) : sum_q[c][k];
      if (row_pop[c])
        sum_next[c][16] = sum_next[c][15] + 5'(age_next[c][15]);

      // append the new order
      place[c] = m_row_count_q[c] - 5'(row_pop[c]);
      if (row_push[c]) begin
        for (int k = 1; k <= 16; k++)
          if (k > place[c])
            sum_next[c][k] = sum_next[c][k] + 5'(gold_order_slice[0]) - 5'(age_next[c][place[c][3:0]]);
        age_next[c][place[c][3:0]] = gold_order_slice[0];
      end

      ordered[2 * c + 1] = '0;
      for (int k = 0; k <= 16; k++)
        if (m_row_count_q[c] == 5'(k))
          ordered[2 * c + 1] = sum_q[c][k];
      ordered[2 * c] = m_row_count_q[c] - ordered[2 * c + 1];
    end
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      age_q <= '0;
      sum_q <= '0;
    end
    else begin
      age_q <= age_next;
      sum_q <= sum_next;
    end
  end

  // Count the orders in the merge twice: once where the word waits (row
  // order or column register), once where its column waits (turn or column
  // queue). The sums are compared instead of the columns one by one, so
  // that no invariant reads the 71 queue entries.
  logic [7:0] merge_waiting, merge_turns;
  always @* begin
    merge_waiting = '0;
    for (int c = 0; c < 4; c++)
      merge_waiting = merge_waiting + 8'(m_row_count_q[c]) + 8'(m_column_valid_q[c] && !m_taken_q[c]);
    merge_turns = 8'(m_queue_count_q) + 8'($countones(m_turn_q));
  end

`ifndef NO_HELPERS
  always @* begin
    // before the first reset of the minimum length, the block is in reset
    `INVARIANT (reset_seen_q || !core_reset_n);
    // the slices take the reset one and two cycles after the dispatcher
    `INVARIANT (reset_low_q == 5'd0 || slice_reset_n_q == 4'd0);
    `INVARIANT (reset_low_q < 5'd2 || slice_reset_q);
    `INVARIANT (reset_low_q < 5'd3 || slice_reset_qq);
    if (reset_seen_q) begin
      `INVARIANT (slice_reset_n_q == {4{reset_low_q == 5'd0}});
      `INVARIANT (reset_low_q != 5'd0 || !slice_reset_q || slice_reset_qq);
    end
    if (reset_seen_q || reset_low_q >= 5'd2)
      `INVARIANT (slice_in_reset == {8{slice_reset_q}});
    // a slice held in reset for a cycle offers no word and no credit
    if (reset_seen_q || reset_low_q >= 5'd3)
      `INVARIANT (!slice_reset_qq || (slice_meta_valid == 8'd0 && link_credit == 8'd0));
    if (reset_seen_q && core_reset_n) begin
      // the input register holds the beat taken at the edge that set expect_q
      `INVARIANT (!in_valid_q || expect_q == (in_first_q ? 2'd1 : in_expect_q == 2'd0 ? 2'd0 : 2'(in_expect_q + 2'd1)));
      // a header goes out while its beat 0 is in the input register, to the
      // chosen column and row, which is free
      `INVARIANT (header_send == 4'd0 || (in_valid_q && in_first_q && header_send == 4'd1 << choice_column_q
                                      && !busy_q[choice_column_q]));
      // A beat 0 in the input register has its header out exactly when the
      // choice found a column, whether it is new or waits after a restart.
      `INVARIANT (!(in_valid_q && in_first_q) || ((header_send != 4'd0) == choice_ok_q));
      `INVARIANT (!(in_valid_q && in_first_q && in_expect_q == 2'd0) || choice_ok_q);
      // and its slice, chosen in the cycle before, has a credit
      `INVARIANT (header_send == 4'd0 || (choice_ok_q && count_q[{choice_column_q, choice_row_q}] != 4'd0));
      // A beat 0 is taken only when a column and a credit are free, so that
      // its header goes out: the choice flag stands for a free column with a
      // credit, and a header goes out only in the cycle after a beat 0.
      `INVARIANT (!choice_ok_q || |(~busy_q & credit_any));
      `INVARIANT (!(ready_q && expect_q == 2'd0) || (choice_ok_q && header_send == 4'd0));
      `INVARIANT (header_send == 4'd0 || expect_q == 2'd1);
      // A restart waits in the input register, with ready low, until a
      // column is free. The abort flag marks every cycle after the first.
      `INVARIANT (!(in_valid_q && in_first_q && in_expect_q != 2'd0 && !choice_ok_q) || !ready_q);
      `INVARIANT (!aborted_q || (in_valid_q && in_first_q && in_expect_q != 2'd0 && !ready_q));
      // the window counted and not ordered keeps its column busy
      `INVARIANT (!counted || busy_q[open_column_q]);
      // its beat 3 is not staged yet, so its column has words left to send
      `INVARIANT (!counted || !written_q[open_column_q][3]);
      // a data beat is staged in the open window's column in the cycle after it is taken
      for (int c = 0; c < 4; c++)
        for (int k = 1; k < 4; k++)
          `INVARIANT (!beat_write_q[c][k] || (in_valid_q && !in_first_q && in_expect_q == 2'(k)
                                              && open_column_q == 2'(c)));
      // an abort goes only to the open window's column, in the restart's cycle
      for (int c = 0; c < 4; c++)
        `INVARIANT (!column_abort_q[c] || (in_valid_q && in_first_q && in_expect_q != 2'd0 && !aborted_q
                                           && open_column_q == 2'(c)));
      for (int s = 0; s < 8; s++) begin
        `INVARIANT (count_q[s] <= 4'd8);
        // every credit taken is in exactly one place until it returns
        `INVARIANT (5'd8 - 5'(count_q[s]) == 5'(counted && open_slice == 3'(s)) + ordered[s]
                + 5'(link_credit[s]) + 5'(credit_q[s]));
        `INVARIANT (!link_credit[s] || (m_column_valid_q[s / 2] && !m_taken_q[s / 2]));
        `INVARIANT (!credit_q[s] || (m_column_valid_q[s / 2] && !m_taken_q[s / 2]) || m_meta_valid_q || m_skid_valid_q);
        `INVARIANT (!m_slice_ready_q[s] || (m_row_count_q[s / 2] != 0 && m_row_fifo_q[s / 2][m_row_read_q[s / 2]] == s[0]
                                        && !m_column_valid_q[s / 2]));
      end
      for (int c = 0; c < 4; c++) begin
        // the shadow of each row order and its sums
        `INVARIANT (sum_q[c][0] == 5'd0);
        for (int k = 0; k < 16; k++) begin
          `INVARIANT (sum_q[c][k + 1] == sum_q[c][k] + 5'(age_q[c][k]));
          if (k < m_row_count_q[c])
            `INVARIANT (age_q[c][k] == m_row_fifo_q[c][4'(m_row_read_q[c] + 4'(k))]);
        end
        // row order pointers
        `INVARIANT (m_row_count_q[c] <= 5'd16);
        `INVARIANT (m_row_write_q[c] == 4'(m_row_read_q[c] + 4'(m_row_count_q[c])));
        `INVARIANT (!(m_slice_ready_q[2 * c] && m_slice_ready_q[2 * c + 1]));
      end
      `INVARIANT (m_turn_q == 4'd0 || m_turn_q == 4'd1 || m_turn_q == 4'd2 || m_turn_q == 4'd4 || m_turn_q == 4'd8);
      `INVARIANT (m_turn_q != 4'd0 || m_queue_count_q == 7'd0);
      // every order in the merge waits in a column and in the column order
      `INVARIANT (merge_waiting == merge_turns);
      `INVARIANT (m_queue_count_q <= 7'd71);
    end
  end

`endif

  // The lemma: wherever drained_q reads credits_full (out of reset, with the
  // rest of its condition true), every credit is back. The lemma proof
  // (m4_credits_lemma.sby) asserts it; the miter (m4_credits_full.sby)
  // assumes it, which the lemma proof justifies: the golden copy drives the
  // same loop in both, and the mutated copy drives nothing.
  logic guard;
  assign guard = core_reset_n && !enable && !ready_q && expect_q == 2'd0 && !in_valid_q && busy_q == 4'd0
               && merge_idle;
`ifdef MITER
  always @* assume (!guard || credits_full);
`else
  always @* assert (!guard || credits_full);
`endif
endmodule
