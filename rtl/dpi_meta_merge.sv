// Metadata merge

module dpi_meta_merge
  import dpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // window order from the dispatcher
  input  logic                           order_push,
  input  logic [2:0]                     order_slice,

  // slice metadata links
  input  logic [SLICES-1:0]              slice_valid,
  output logic [SLICES-1:0]              slice_ready,
  input  logic [SLICES-1:0][META_W-1:0]  slice_data,

  // metadata output
  output logic                           meta_valid,
  input  logic                           meta_ready,
  output logic [META_W-1:0]              meta_data,

  // status
  output logic                           sent,
  output logic                           idle
);

  localparam int ROW_DEPTH = 2 * SLOTS;
  localparam int ROW_W = $clog2(ROW_DEPTH);
  localparam int QUEUE_DEPTH = ORDER_DEPTH - 1;
  localparam int QUEUE_W = $clog2(ORDER_DEPTH);

  // take metadata into the column registers
  logic [SLICES-1:0]               slice_ready_q;
  logic [COLUMNS-1:0]              column_valid_q;
  logic [COLUMNS-1:0][META_W-1:0]  column_data_q;
  logic [COLUMNS-1:0]              taken_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : columns
    logic [ROW_DEPTH-1:0]  row_fifo_q;
    logic [ROW_W-1:0]      row_write_q;
    logic [ROW_W-1:0]      row_read_q;
    logic [ROW_W:0]        row_count_q;
    logic                  row_push;
    logic                  next_row;
    logic                  transfer;
    logic                  column_valid_next;
    logic                  offer;

    // Keep the row order of the column. Row r of column c is slice 2c+r.
    assign row_push = order_push & (order_slice[2:1] == 2'(c));

    always_ff @(posedge clk) begin
      if (row_push)
        row_fifo_q[row_write_q] <= order_slice[0];
    end

    // Take metadata only from the slice that holds the column's oldest
    // window, which is the head of its row order.
    assign transfer = (slice_ready_q[2*c] & slice_valid[2*c]) | (slice_ready_q[2*c+1] & slice_valid[2*c+1]);
    assign column_valid_next = transfer | (column_valid_q[c] & !taken_q[c]);
    assign next_row = (row_count_q != '0) ? row_fifo_q[row_read_q] : order_slice[0];
    assign offer = !column_valid_next & ((row_count_q != '0) | row_push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_write_q <= '0;
        row_read_q <= '0;
        row_count_q <= '0;
        slice_ready_q[2*c+1:2*c] <= 2'b00;
        column_valid_q[c] <= 1'b0;
      end
      else begin
        row_write_q <= row_write_q + ROW_W'(row_push);
        row_read_q <= row_read_q + ROW_W'(transfer);
        row_count_q <= row_count_q + (ROW_W + 1)'(row_push) - (ROW_W + 1)'(transfer);
        slice_ready_q[2*c] <= offer & !next_row;
        slice_ready_q[2*c+1] <= offer & next_row;
        column_valid_q[c] <= column_valid_next;
      end
    end

    // Ready is offered only while the column register is free, so the data
    // can load whenever it is offered.
    always_ff @(posedge clk) begin
      if (slice_ready_q[2*c] | slice_ready_q[2*c+1])
        column_data_q[c] <= slice_ready_q[2*c+1] ? slice_data[2*c+1] : slice_data[2*c];
    end
  end

  assign slice_ready = slice_ready_q;

  // keep the column order, with its head as a one-hot turn
  logic [QUEUE_DEPTH-1:0][1:0] queue_q;
  logic [QUEUE_W-1:0]          queue_write_q;
  logic [QUEUE_W-1:0]          queue_read_q;
  logic [QUEUE_W-1:0]          queue_count_q;
  logic [COLUMNS-1:0]          turn_q;
  logic [COLUMNS-1:0]          turn_next;
  logic                        queue_empty;
  logic                        head_load;
  logic                        bypass;
  logic                        queue_push;
  logic                        queue_pop;

  // merge over the spine bus
  logic                        bus_valid;
  logic [META_W-1:0]           bus_data;
  logic                        bus_take;
  logic                        out_free;
  logic                        skid_valid_q;
  logic [META_W-1:0]           skid_data_q;
  logic                        meta_valid_q;
  logic [META_W-1:0]           meta_data_q;

  // The column whose turn it is drives the bus. A column just taken
  // still shows its old word for one cycle, so it is masked.
  always_comb begin
    bus_valid = |(turn_q & column_valid_q & ~taken_q);
    bus_data = '0;
    for (int c = 0; c < COLUMNS; c++)
      bus_data = bus_data | (column_data_q[c] & {META_W{turn_q[c]}});
  end

  // Take from the bus whenever the skid register is empty, so that
  // meta_ready reaches only the output and skid registers.
  assign out_free = !meta_valid_q | meta_ready;
  assign bus_take = bus_valid & !skid_valid_q;

  assign queue_empty = queue_count_q == '0;
  assign head_load = bus_take | (turn_q == '0);
  assign bypass = order_push & queue_empty & head_load;
  assign queue_push = order_push & !bypass;
  assign queue_pop = head_load & !queue_empty;

  always_comb begin
    turn_next = turn_q;
    if (queue_pop)
      turn_next = COLUMNS'(1) << queue_q[queue_read_q];
    else if (bypass)
      turn_next = COLUMNS'(1) << order_slice[2:1];
    else if (head_load)
      turn_next = '0;
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_q[queue_write_q] <= order_slice[2:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      turn_q <= '0;
      taken_q <= '0;
      skid_valid_q <= 1'b0;
      meta_valid_q <= 1'b0;
    end
    else begin
      if (queue_push)
        queue_write_q <= (queue_write_q == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write_q + 1'b1;
      if (queue_pop)
        queue_read_q <= (queue_read_q == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read_q + 1'b1;
      queue_count_q <= queue_count_q + QUEUE_W'(queue_push) - QUEUE_W'(queue_pop);
      turn_q <= turn_next;
      taken_q <= turn_q & {COLUMNS{bus_take}};
      if (skid_valid_q)
        skid_valid_q <= !out_free;
      else
        skid_valid_q <= bus_take & !out_free;
      if (out_free)
        meta_valid_q <= skid_valid_q | bus_take;
    end
  end

  // register the output behind a skid register
  always_ff @(posedge clk) begin
    if (!skid_valid_q)
      skid_data_q <= bus_data;
    if (out_free)
      meta_data_q <= skid_valid_q ? skid_data_q : bus_data;
  end

  // Gate valid with the synchronized reset so that it falls as soon as the
  // reset is seen, one cycle ahead of the register.
  assign meta_valid = meta_valid_q & rst_n;
  assign meta_data = meta_data_q;
  assign sent = meta_valid & meta_ready;
  assign idle = (turn_q == '0) & !skid_valid_q & !meta_valid_q;

endmodule
