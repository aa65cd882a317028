// Register port and control registers

module dpi_regs
  import dpi_pkg::*;
(
  // register port
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               reg_req,
  output logic               reg_ack,
  input  logic               reg_we,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  // core side
  input  logic               clk,
  input  logic               rst_n,
  output logic               enable,
  input  logic               open,
  input  logic               drained,
  input  logic               frame_error,
  input  logic               window_sent,
  input  logic               record_sent,

  // table load
  output logic               load_start,
  output logic               load_class,
  output logic [12:0]        load_field,
  output logic [WORD_W-1:0]  table_word,
  input  logic               load_done
);

  // hold the access on the front end
  logic        front_request_q;
  logic        front_ack_q;
  logic        front_we_q;
  logic [15:0] front_addr_q;
  logic [31:0] front_wdata_q;
  logic [31:0] front_rdata_q;
  logic        front_take;
  logic        core_ack_q;
  logic        core_ack_sync;
  logic        core_idle_q;
  logic        core_idle_sync;
  logic [31:0] core_rdata_q;

  dpi_sync ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (core_ack_sync)
  );

  dpi_sync idle_sync (
    .clk (cfg_clk),
    .d   (core_idle_q),
    .q   (core_idle_sync)
  );

  // Take a request only while the core reports itself idle. A low
  // acknowledge alone is not enough, because the core repeats an access
  // after a core reset with its acknowledge low, and that acknowledge would
  // then answer the next request.
  assign front_take = cfg_rst_n & !front_request_q & reg_req & core_idle_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      front_request_q <= 1'b0;
      front_ack_q <= 1'b0;
    end
    else if (!front_request_q) begin
      if (front_take)
        front_request_q <= 1'b1;
    end
    else if (!front_ack_q) begin
      if (core_ack_sync)
        front_ack_q <= 1'b1;
    end
    else if (!reg_req) begin
      front_request_q <= 1'b0;
      front_ack_q <= 1'b0;
    end
  end

  // The access registers have no reset, so they stay stable until the
  // handshake ends whatever either reset does.
  always_ff @(posedge cfg_clk) begin
    if (front_take) begin
      front_we_q <= reg_we;
      front_addr_q <= reg_addr;
      front_wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (front_request_q & !front_ack_q & core_ack_sync)
      front_rdata_q <= core_rdata_q;
  end

  // Gate the acknowledge with the synchronized reset so that it falls as
  // soon as the reset is seen, one cycle ahead of the register.
  assign reg_ack = front_ack_q & cfg_rst_n;
  assign reg_rdata = front_rdata_q;

  // answer the request on the core side
  logic core_request;
  logic access;
  logic busy_q;
  logic load_wait_q;

  dpi_sync request_sync (
    .clk (clk),
    .d   (front_request_q),
    .q   (core_request)
  );

  assign access = core_request & !core_ack_q & !busy_q;

  // decode the address
  logic hit_ctrl;
  logic hit_status;
  logic hit_frame_errors;
  logic hit_windows;
  logic hit_records;
  logic hit_table_lo;
  logic hit_table_hi;
  logic hit_table_write;
  logic hit_class_write;
  logic write;
  logic table_request;
  logic table_allowed;

  assign hit_ctrl = front_addr_q == REG_CTRL;
  assign hit_status = front_addr_q == REG_STATUS;
  assign hit_frame_errors = front_addr_q == REG_FRAME_ERRORS;
  assign hit_windows = front_addr_q == REG_WINDOWS;
  assign hit_records = front_addr_q == REG_RECORDS;
  assign hit_table_lo = front_addr_q == REG_TABLE_LO;
  assign hit_table_hi = front_addr_q == REG_TABLE_HI;
  assign hit_table_write = front_addr_q == REG_TABLE_WRITE;
  assign hit_class_write = front_addr_q == REG_CLASS_WRITE;

  assign write = access & front_we_q;
  assign table_request = write & (hit_table_write | hit_class_write);
  assign table_allowed = !enable & drained;

  assign load_start = table_request & table_allowed;
  assign load_class = hit_class_write;
  assign load_field = front_wdata_q[12:0];

  // Acknowledge one cycle after the access, or once the table load has
  // reached every slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      load_wait_q <= 1'b0;
      core_ack_q <= 1'b0;
    end
    else if (access) begin
      busy_q <= 1'b1;
      load_wait_q <= load_start;
    end
    else if (busy_q & (!load_wait_q | load_done)) begin
      busy_q <= 1'b0;
      core_ack_q <= 1'b1;
    end
    else if (core_ack_q & !core_request) begin
      core_ack_q <= 1'b0;
    end
  end

  // Report idle once the request is seen low with no access in progress or
  // acknowledged. Idle falls a cycle before the acknowledge rises and rises
  // a cycle after it falls, so the front end never sees the two out of
  // order.
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_idle_q <= 1'b0;
    else
      core_idle_q <= !core_request & !busy_q & !core_ack_q;
  end

  // write control and status
  logic enable_q;
  logic table_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      table_error_q <= 1'b0;
    end
    else begin
      if (write & hit_ctrl)
        enable_q <= front_wdata_q[0];
      if (table_request & !table_allowed)
        table_error_q <= 1'b1;
      else if (write & hit_status & front_wdata_q[1])
        table_error_q <= 1'b0;
    end
  end

  assign enable = enable_q;

  // keep the table staging word
  logic [31:0] table_lo_q;
  logic [31:0] table_hi_q;

  always_ff @(posedge clk) begin
    if (write & hit_table_lo)
      table_lo_q <= front_wdata_q;
    if (write & hit_table_hi)
      table_hi_q <= front_wdata_q;
  end

  assign table_word = {table_hi_q, table_lo_q};

  // count the events
  logic        frame_event_q;
  logic        window_event_q;
  logic        record_event_q;
  logic [31:0] frame_count_q;
  logic [31:0] window_count_q;
  logic [31:0] record_count_q;

  // Register the events first to keep the port ready inputs off the
  // counter carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_event_q <= 1'b0;
      window_event_q <= 1'b0;
      record_event_q <= 1'b0;
    end
    else begin
      frame_event_q <= frame_error;
      window_event_q <= window_sent;
      record_event_q <= record_sent;
    end
  end

  // A write clears a counter and wins over a count in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      window_count_q <= '0;
      record_count_q <= '0;
    end
    else begin
      if (write & hit_frame_errors)
        frame_count_q <= '0;
      else if (frame_event_q & (frame_count_q != '1))
        frame_count_q <= frame_count_q + 32'd1;

      if (write & hit_windows)
        window_count_q <= '0;
      else if (window_event_q & (window_count_q != '1))
        window_count_q <= window_count_q + 32'd1;

      if (write & hit_records)
        record_count_q <= '0;
      else if (record_event_q & (record_count_q != '1))
        record_count_q <= record_count_q + 32'd1;
    end
  end

  // load the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_ctrl)
      read_value[0] = enable_q;
    if (hit_status)
      read_value[2:0] = {open, table_error_q, drained};
    if (hit_frame_errors)
      read_value = frame_count_q;
    if (hit_windows)
      read_value = window_count_q;
    if (hit_records)
      read_value = record_count_q;
    if (hit_table_lo)
      read_value = table_lo_q;
    if (hit_table_hi)
      read_value = table_hi_q;
  end

  always_ff @(posedge clk) begin
    if (access)
      core_rdata_q <= read_value;
  end

endmodule
