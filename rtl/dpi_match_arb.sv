// Match record arbiter

module dpi_match_arb
  import dpi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // slice record links
  input  logic [SLICES-1:0]                slice_valid,
  output logic [SLICES-1:0]                slice_ready,
  input  logic [SLICES-1:0][RECORD_W-1:0]  slice_data,

  // record output
  output logic                             match_valid,
  input  logic                             match_ready,
  output logic [RECORD_W-1:0]              match_data,

  // status
  output logic                             sent
);

  // take records into the column registers
  logic [SLICES-1:0]                 slice_ready_q;
  logic [COLUMNS-1:0]                column_valid_q;
  logic [COLUMNS-1:0][RECORD_W-1:0]  column_data_q;
  logic [COLUMNS-1:0]                last_row_q;
  logic [COLUMNS-1:0]                taken_q;
  logic [COLUMNS-1:0]                transfer;
  logic [COLUMNS-1:0]                column_valid_next;
  logic [COLUMNS-1:0]                next_row;
  logic [COLUMNS-1:0]                other_waiting;
  logic [COLUMNS-1:0]                last_waiting;

  // Offer ready to the row not served last, unless only the last row
  // has a record waiting.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      transfer[c] = (slice_ready_q[2*c] & slice_valid[2*c]) | (slice_ready_q[2*c+1] & slice_valid[2*c+1]);
      column_valid_next[c] = transfer[c] | (column_valid_q[c] & !taken_q[c]);
      other_waiting[c] = last_row_q[c] ? slice_valid[2*c] : slice_valid[2*c+1];
      last_waiting[c] = last_row_q[c] ? slice_valid[2*c+1] : slice_valid[2*c];
      next_row[c] = last_row_q[c] ^ (other_waiting[c] | !last_waiting[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready_q <= '0;
      column_valid_q <= '0;
      last_row_q <= '0;
    end
    else begin
      for (int c = 0; c < COLUMNS; c++) begin
        slice_ready_q[2*c] <= !column_valid_next[c] & !next_row[c];
        slice_ready_q[2*c+1] <= !column_valid_next[c] & next_row[c];
        column_valid_q[c] <= column_valid_next[c];
        if (transfer[c])
          last_row_q[c] <= slice_ready_q[2*c+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++)
      if (slice_ready_q[2*c] | slice_ready_q[2*c+1])
        column_data_q[c] <= slice_ready_q[2*c+1] ? slice_data[2*c+1] : slice_data[2*c];
  end

  assign slice_ready = slice_ready_q;

  // arbitrate over the columns
  logic [COLUMNS-1:0] request;
  logic [COLUMNS-1:0] grant;
  logic [1:0]         last_column_q;
  logic [1:0]         grant_column;
  logic [1:0]         candidate;

  // A column just taken still shows its old record for one cycle, so it
  // is masked.
  assign request = column_valid_q & ~taken_q;

  always_comb begin
    grant = '0;
    grant_column = last_column_q;
    for (int step = COLUMNS; step >= 1; step--) begin
      candidate = last_column_q + 2'(step);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        grant_column = candidate;
      end
    end
  end

  // register the output behind a skid register
  logic                 out_free;
  logic                 take;
  logic                 skid_valid_q;
  logic [RECORD_W-1:0]  skid_data_q;
  logic                 match_valid_q;
  logic [RECORD_W-1:0]  match_data_q;
  logic [RECORD_W-1:0]  grant_data;

  // Take a record whenever the skid register is empty, so that
  // match_ready reaches only the output and skid registers.
  assign out_free = !match_valid_q | match_ready;
  assign take = (request != '0) & !skid_valid_q;

  always_comb begin
    grant_data = '0;
    for (int c = 0; c < COLUMNS; c++)
      grant_data = grant_data | (column_data_q[c] & {RECORD_W{grant[c]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_column_q <= 2'd0;
      taken_q <= '0;
      skid_valid_q <= 1'b0;
      match_valid_q <= 1'b0;
    end
    else begin
      if (take)
        last_column_q <= grant_column;
      taken_q <= grant & {COLUMNS{take}};
      if (skid_valid_q)
        skid_valid_q <= !out_free;
      else
        skid_valid_q <= take & !out_free;
      if (out_free)
        match_valid_q <= skid_valid_q | take;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q)
      skid_data_q <= grant_data;
    if (out_free)
      match_data_q <= skid_valid_q ? skid_data_q : grant_data;
  end

  // Gate valid with the synchronized reset so that it falls as soon as the
  // reset is seen, one cycle ahead of the register.
  assign match_valid = match_valid_q & rst_n;
  assign match_data = match_data_q;
  assign sent = match_valid & match_ready;

endmodule
