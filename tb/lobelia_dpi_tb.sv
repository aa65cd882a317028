// lobelia-dpi top-level testbench

`timescale 1ns / 1ps

module lobelia_dpi_tb;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] FRAME_ERRORS = 16'h0004;
  localparam logic [15:0] WINDOWS = 16'h0005;
  localparam logic [15:0] RECORDS = 16'h0006;
  localparam logic [15:0] TABLE_LO = 16'h0010;
  localparam logic [15:0] TABLE_HI = 16'h0011;
  localparam logic [15:0] TABLE_WRITE = 16'h0012;
  localparam logic [15:0] CLASS_WRITE = 16'h0013;
  localparam logic [15:0] DEPTH0 = 16'h0020;
  localparam logic [15:0] DEPTH15 = 16'h002F;

  // STATUS fields
  localparam int DRAINED = 0;
  localparam int OPEN = 2;

  // beat flags in the case files
  localparam int FLAG_FIRST = 208;
  localparam int FLAG_SEGMENT = 209;
  localparam int FLAG_STRAY = 210;
  localparam int FLAG_ABORTS = 211;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_WINDOWS = 1024;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_WRITES = 512;
  localparam int MAX_SEGMENTS = 64;

  // the specification's throughput and latency limits
  localparam real MAX_CYCLES_PER_WINDOW = 4.5;
  localparam int MAX_IDLE_LATENCY = 80;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;

  // Ports must be quiet by the fourth core edge, or the third config edge,
  // after a reset pin falls. Test mode bypasses the two-flop synchronizers,
  // which takes two edges off each.
  int core_grace = 3;
  int cfg_grace = 2;

  localparam real CFG_PERIOD = 4.0;

  typedef enum int {PAUSE_NONE, PAUSE_RANDOM, PAUSE_SWEEP} pause_mode_t;
  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_BURSTS} ready_mode_t;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic win_valid = 1'b0;
  logic win_ready;
  logic win_first = 1'b0;
  logic [127:0] win_data = '0;
  logic [63:0] win_meta = '0;
  logic meta_valid;
  logic meta_ready = 1'b0;
  logic [63:0] meta_data;
  logic match_valid;
  logic match_ready = 1'b0;
  logic [47:0] match_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic [18:0] scan_out;

  lobelia_dpi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_first(win_first),
    .win_data(win_data),
    .win_meta(win_meta),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 1.111;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The config clock starts at an odd phase so that its edges walk across
  // the core clock's.
  initial begin
    #1.37;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // case data
  logic [215:0] beats [MAX_BEATS + 1];
  logic [63:0] metas [MAX_WINDOWS + 1];
  logic [63:0] records [MAX_RECORDS + 1];
  logic [47:0] writes [MAX_WRITES + 1];
  int beat_count;
  int window_count;
  int record_count;
  int expected_frame_errors;
  int segment_start [MAX_SEGMENTS + 1];
  int segment_count;
  int record_start [MAX_WINDOWS];
  int record_total [MAX_WINDOWS];

  // scoreboard
  string test;
  string case_dir;
  int seed;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit checking = 1'b0;
  bit core_quiet = 1'b0;
  bit cfg_quiet = 1'b0;
  int drive_index = -1;
  int last_taken_beat = -1;
  int taken_last = -1;
  int meta_next = 0;
  int record_floor = 0;
  int records_due = 0;
  int record_done [MAX_WINDOWS];
  longint start_cycle [MAX_WINDOWS];
  longint meta_cycle [MAX_WINDOWS];
  int latency [MAX_WINDOWS];
  int metas_seen = 0;
  int records_seen = 0;
  int frame_errors_seen = 0;
  longint last_win_ready_cycle = 0;

  // stimulus controls
  pause_mode_t pause_mode = PAUSE_NONE;
  int pause_percent = 0;
  int long_pause_percent = 0;
  ready_mode_t meta_ready_mode = READY_ON;
  ready_mode_t match_ready_mode = READY_ON;
  int ready_low_percent = 0;
  int burst_max = 1;
  bit abandon = 1'b0;
  int windows_driven = 0;
  int beat_position = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, cycle, $realtime);
    errors++;
    if (errors >= 5)
      $finish;
  endtask

  // Load a test's beats, metadata and records
  task automatic load_case(input string name);
    string prefix;
    prefix = {case_dir, "/", name};
    $readmemh({prefix, "_beats.hex"}, beats);
    $readmemh({prefix, "_meta.hex"}, metas);
    $readmemh({prefix, "_records.hex"}, records);
    beat_count = int'(beats[0][31:0]);
    expected_frame_errors = int'(beats[0][63:32]);
    window_count = int'(metas[0]);
    record_count = int'(records[0]);
    if (beat_count > MAX_BEATS || window_count > MAX_WINDOWS || record_count > MAX_RECORDS ||
        beat_count == 0 || window_count == 0)
      fail($sformatf("case %s has %0d beats, %0d windows, %0d records", name, beat_count,
                     window_count, record_count));

    // index segments and each window's records
    segment_count = 0;
    for (int i = 1; i <= beat_count; i++)
      if (beats[i][FLAG_SEGMENT] && segment_count < MAX_SEGMENTS) begin
        segment_start[segment_count] = i;
        segment_count++;
      end
    segment_start[segment_count] = beat_count + 1;
    for (int w = 0; w < window_count; w++) begin
      record_start[w] = 0;
      record_total[w] = 0;
      record_done[w] = 0;
    end
    for (int r = 1; r <= record_count; r++) begin
      int w;
      w = int'(records[r][63:48]);
      if (record_total[w] == 0)
        record_start[w] = r;
      record_total[w]++;
    end
    $display("[tb] case %s: %0d beats, %0d windows, %0d records, %0d segments", name, beat_count,
             window_count, record_count, segment_count);
  endtask

  function automatic int first_window_of(input int segment);
    for (int i = segment_start[segment]; i < segment_start[segment + 1]; i++)
      if (beats[i][FLAG_FIRST])
        return int'(beats[i][207:192]);
    return window_count;
  endfunction

  // Expect the windows of 'segment' onwards and forget every window before it
  task automatic resync(input int segment);
    int window;
    window = first_window_of(segment);
    taken_last = window - 1;
    meta_next = window;
    record_floor = window;
    records_due = 0;
  endtask

  // Check a metadata word against the next window in input order
  task automatic meta_arrived(input logic [63:0] data);
    if (meta_next > taken_last) begin
      fail($sformatf("metadata %016h with no window outstanding", data));
      return;
    end
    if (data !== metas[meta_next + 1])
      fail($sformatf("window %0d metadata %016h, expected %016h", meta_next, data, metas[meta_next + 1]));
    meta_cycle[meta_next] = cycle;
    latency[meta_next] = int'(cycle - 1 - start_cycle[meta_next]);
    meta_next++;
    metas_seen++;
  endtask

  // Match a record to the next expected record of some open window
  task automatic record_arrived(input logic [47:0] data);
    for (int w = record_floor; w <= taken_last; w++)
      if (record_done[w] < record_total[w] && records[record_start[w] + record_done[w]][47:0] == data) begin
        record_done[w]++;
        records_due--;
        records_seen++;
        return;
      end
    fail($sformatf("record flow %06h tag %02h offset %04h matches no open window in byte order",
                   data[47:24], data[23:16], data[15:0]));
  endtask

  // Core-side monitor, sampling at the rising edge
  always @(posedge core_clk) begin
    if (checking) begin
      if (win_valid && win_ready) begin
        last_taken_beat = drive_index;
        if (beats[drive_index][FLAG_STRAY] || beats[drive_index][FLAG_ABORTS])
          frame_errors_seen++;
        if (beats[drive_index][FLAG_FIRST]) begin
          int window;
          window = int'(beats[drive_index][207:192]);
          taken_last = window;
          start_cycle[window] = cycle;
          records_due += record_total[window];
        end
      end
      if (meta_valid && meta_ready)
        meta_arrived(meta_data);
      if (match_valid && match_ready)
        record_arrived(match_data);
      if (core_quiet && (win_ready || meta_valid || match_valid))
        fail($sformatf("core ports not quiet in the core reset: win_ready %b meta_valid %b match_valid %b",
                       win_ready, meta_valid, match_valid));
    end
    if (win_ready)
      last_win_ready_cycle = cycle;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at core cycle %0d", cycle);
      $finish;
    end
    cycle++;
  end

  // Register-port monitor, sampling at the rising edge of cfg_clk
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic write_before = 1'b0;
  logic request_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (checking) begin
      // The master drops its request when a config reset is asserted, and the
      // front end sees the reset only after its synchronizer.
      if (reg_ack && !ack_before && !request_before && cfg_rst_n)
        fail("reg_ack rose with no request");
      if (reg_ack && ack_before && !write_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
      if (!reg_ack && ack_before && reg_req && cfg_rst_n)
        fail("reg_ack fell while reg_req was high");
      if (cfg_quiet && reg_ack)
        fail("reg_ack high during the config reset");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
    write_before = reg_we;
    request_before = reg_req;
  end

  // Output ready, changed at the falling edge
  int meta_hold = 0;
  int match_hold = 0;

  function automatic logic next_ready(input ready_mode_t mode, input logic now, inout int hold);
    case (mode)
      READY_ON: return 1'b1;
      READY_OFF: return 1'b0;
      READY_RANDOM: return $urandom_range(99) >= ready_low_percent;
      default: begin
        if (hold > 0) begin
          hold--;
          return now;
        end
        hold = $urandom_range(burst_max);
        return !now;
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    meta_ready <= next_ready(meta_ready_mode, meta_ready, meta_hold);
    match_ready <= next_ready(match_ready_mode, match_ready, match_hold);
  end

  // Register master on cfg_clk, driven at the falling edge
  bit access_dropped = 1'b0;
  int ack_hold_cycles = 0;

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(negedge cfg_clk);
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    access_dropped = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    rdata = 'x;

    // wait for the acknowledge; a config reset drops the request
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (!cfg_rst_n || access_dropped) begin
        access_dropped = 1'b1;
        reg_req = 1'b0;
        return;
      end
      if (wait_cycles > 3000) begin
        fail($sformatf("no reg_ack for %0s of %04h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;

    // a slow master lowers its request some cycles after the acknowledge
    repeat (ack_hold_cycles) @(negedge cfg_clk);
    reg_req = 1'b0;

    // idle address and data are scrambled to show up a capture at the wrong time
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    wait_cycles = 0;
    while (reg_ack && cfg_rst_n) begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 3000) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    do
      reg_access(1'b1, address, data, unused);
    while (access_dropped);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    do
      reg_access(1'b0, address, 32'h0, data);
    while (access_dropped);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data,
                     value, mask));
  endtask

  // Replay a file of register writes
  task automatic load_writes(input string name);
    int count;
    $readmemh({case_dir, "/", name, ".hex"}, writes);
    count = int'(writes[0]);
    if (count == 0 || count > MAX_WRITES)
      fail($sformatf("register file %s holds %0d writes", name, count));
    $display("[tb] %s: %0d register writes", name, count);
    for (int i = 1; i <= count; i++)
      reg_write(writes[i][47:32], writes[i][31:0]);
  endtask

  // Resets, asserted at an arbitrary phase of their clock
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    abandon = 1'b1;
    repeat (core_grace) @(posedge core_clk);
    @(negedge core_clk);
    core_quiet = 1'b1;

    // windows in flight are lost, so nothing more is expected of them
    meta_next = taken_last + 1;
    record_floor = taken_last + 1;
    records_due = 0;
    repeat (cycles - core_grace) @(posedge core_clk);
    #(core_period * 0.3);
    core_quiet = 1'b0;
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #(CFG_PERIOD * 0.45);
    cfg_rst_n = 1'b0;
    repeat (cfg_grace) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_quiet = 1'b1;
    repeat (cycles - cfg_grace) @(posedge cfg_clk);
    #(CFG_PERIOD * 0.45);
    cfg_quiet = 1'b0;
    cfg_rst_n = 1'b1;
  endtask

  // Pause ahead of a beat, as the pause mode asks
  localparam int SWEEP_LENGTHS [12] = '{1, 2, 3, 4, 6, 8, 12, 16, 20, 24, 32, 48};

  function automatic int pause_before(input int position);
    case (pause_mode)
      PAUSE_RANDOM: begin
        int draw;
        draw = $urandom_range(99);
        if (draw < long_pause_percent)
          return 20 + $urandom_range(40);
        if (draw < long_pause_percent + pause_percent)
          return 1 + $urandom_range(7);
        return 0;
      end
      PAUSE_SWEEP: begin
        if (position == windows_driven % 4)
          return SWEEP_LENGTHS[(windows_driven / 4) % 12];
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  // Put beat 'index' on the input at the falling edge
  task automatic offer(input int index);
    beat_position = beats[index][FLAG_FIRST] ? 0 : beat_position + 1;
    if (beats[index][FLAG_FIRST])
      windows_driven++;
    drive_index = index;
    win_valid = 1'b1;
    win_first = beats[index][FLAG_FIRST];
    win_meta = beats[index][191:128];
    win_data = beats[index][127:0];
  endtask

  task automatic wait_taken(input int index);
    while (last_taken_beat != index && !abandon)
      @(negedge core_clk);
  endtask

  // Leave a beat on offer while the caller goes on, and withdraw it once taken
  task automatic hold_offer(input int index);
    offer(index);
    fork
      begin
        wait_taken(index);
        if (drive_index == index)
          win_valid = 1'b0;
      end
    join_none
  endtask

  // Offer a beat, or keep the one on offer, and fail if it is not taken within 'limit' cycles
  task automatic take(input int index, input int limit, input string what);
    if (last_taken_beat != index && (drive_index != index || !win_valid))
      offer(index);
    for (int waited = 0; last_taken_beat != index && waited < limit; waited++)
      @(negedge core_clk);
    if (last_taken_beat != index)
      fail($sformatf("%s: not taken within %0d cycles", what, limit));
    wait_taken(index);
    if (drive_index == index)
      win_valid = 1'b0;
  endtask

  // Send beats [first_beat, end_beat) with the current pause mode, until a core reset
  task automatic drive(input int first_beat, input int end_beat);
    for (int i = first_beat; i < end_beat && !abandon; i++) begin
      int gap;
      gap = pause_before(beats[i][FLAG_FIRST] ? 0 : beat_position + 1);
      win_valid = 1'b0;
      repeat (gap) @(negedge core_clk);
      if (abandon)
        break;
      offer(i);
      @(negedge core_clk);
      wait_taken(i);
    end
    win_valid = 1'b0;
  endtask

  task automatic drive_segment(input int segment);
    drive(segment_start[segment], segment_start[segment + 1]);
  endtask

  function automatic bit idle();
    return meta_next == taken_last + 1 && records_due == 0;
  endfunction

  // Wait until every window taken has sent its metadata and records
  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not complete after %0d cycles, metadata %0d of %0d, %0d records due", what,
                       limit, meta_next, taken_last + 1, records_due));
        return;
      end
    end
    $display("[tb] %s: complete, %0d windows, %0d records so far", what, metas_seen, records_seen);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Release both resets after the given cycles of their clocks, then start checking
  task automatic start_up(input int core_cycles, input int cfg_cycles);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge cfg_clk);
        #(CFG_PERIOD * 0.45);
        cfg_rst_n = 1'b1;
      end
    join
    abandon = 1'b0;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
  endtask

  task automatic enable_scanning();
    reg_write(CTRL, 32'h1);
  endtask

  task automatic load_tables();
    load_writes("tables_base");
  endtask

  function automatic int frame_errors_in(input int first_beat, input int end_beat);
    int count;
    count = 0;
    for (int i = first_beat; i < end_beat; i++)
      if (beats[i][FLAG_STRAY] || beats[i][FLAG_ABORTS])
        count++;
    return count;
  endfunction

  task automatic check_frame_errors(input int expected);
    expect_register(FRAME_ERRORS, 32'hFFFFFFFF, expected, "FRAME_ERRORS");
  endtask

  task automatic check_counters();
    expect_register(WINDOWS, 32'hFFFFFFFF, metas_seen, "WINDOWS");
    expect_register(RECORDS, 32'hFFFFFFFF, records_seen, "RECORDS");
  endtask

  // Counter writes in the cycles of a count

  function automatic int events_seen(input logic [15:0] address);
    case (address)
      FRAME_ERRORS: return frame_errors_seen;
      WINDOWS: return metas_seen;
      default: return records_seen;
    endcase
  endfunction

  int clear_from;
  int clear_to;

  // Clear a counter while its events stream, noting the events seen when the
  // request rises and when the acknowledge rises
  task automatic clear_counter(input logic [15:0] address, input string name);
    logic [31:0] unused;
    longint request_cycle;
    fork
      reg_access(1'b1, address, 32'h0, unused);
      begin
        wait (reg_req);
        clear_from = events_seen(address);
        request_cycle = cycle;
        wait (reg_ack);
        clear_to = events_seen(address);
        $display("[tb] %s cleared with %0d counts in the %0d core cycles of the write", name,
                 clear_to - clear_from, cycle - request_cycle);
      end
    join
  endtask

  // The write wins over a count in its cycle, so the counter holds what came
  // after the write: at least the events after the acknowledge, at most those
  // after the request.
  task automatic check_cleared(input logic [15:0] address, input string name);
    logic [31:0] data;
    int value;
    int total;
    reg_read(address, data);
    value = int'(data);
    total = events_seen(address);
    $display("[tb] %s reads %0d, %0d to %0d expected", name, value, total - clear_to, total - clear_from);
    if (value < total - clear_to || value > total - clear_from)
      fail($sformatf("%s reads %0d after a write amid counts, expected %0d to %0d", name, value,
                     total - clear_to, total - clear_from));

    // count on from the value read
    case (address)
      FRAME_ERRORS: frame_errors_seen = value;
      WINDOWS: metas_seen = value;
      default: records_seen = value;
    endcase
  endtask

  //--------------------------------------------------------------------------
  // workload: full input rate, realistic match density

  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    int first_window;
    int last_window;
    int steady_windows;
    real per_window;

    load_case("workload");
    start_up(24, 10);
    load_tables();

    // A bank word is written last, so the slices' decode registers hold a
    // table word and its address through the core reset that follows. The
    // class map must keep its contents through that reset.
    load_writes("workload_restage");
    core_reset(CORE_RESET_CYCLES);
    abandon = 1'b0;
    wait_core(8);
    enable_scanning();
    resync(0);
    steady_windows = first_window_of(1);
    $display("[tb] workload: %0d windows at full rate", steady_windows);
    fork
      drive_segment(0);
      begin
        for (int step = 1; step <= 4; step++) begin
          wait (meta_next >= steady_windows * step / 5);
          $display("[tb] workload: %0d windows returned", meta_next);
        end
      end
    join
    wait_idle(4000, "workload");

    // steady stretch between the pipeline filling and the input running dry
    first_window = 64;
    last_window = steady_windows - 64;
    first_cycle = meta_cycle[first_window];
    last_cycle = meta_cycle[last_window];
    per_window = real'(last_cycle - first_cycle) / real'(last_window - first_window);
    $display("[tb] workload: windows %0d to %0d returned in %0d cycles", first_window, last_window,
             last_cycle - first_cycle);
    $display("FIGURE cycles_per_window %0.3f", per_window);
    if (per_window > MAX_CYCLES_PER_WINDOW)
      fail($sformatf("%0.3f cycles a window, above %0.1f", per_window, MAX_CYCLES_PER_WINDOW));
    $display("FIGURE steady_start_ns %0.1f", real'(first_cycle) * core_period);
    $display("FIGURE steady_end_ns %0.1f", real'(last_cycle) * core_period);
    check_counters();

    // Short windows pile up behind record stalls until every slot of every
    // slice is taken. Short bursts of both readies then keep the slices full,
    // so slots are freed and taken again in every order and on both engines.
    $display("[tb] workload: %0d short and dense windows with both outputs in bursts",
             window_count - steady_windows);
    match_ready_mode = READY_OFF;
    fork
      drive_segment(1);
      begin
        wait_core(400);
        burst_max = 6;
        meta_ready_mode = READY_BURSTS;
        match_ready_mode = READY_BURSTS;
      end
    join
    wait_idle(8000, "workload with full slots");
    meta_ready_mode = READY_ON;
    match_ready_mode = READY_ON;
    wait_core(20);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // latency: one window at a time into an idle block

  task automatic test_latency();
    int worst;
    load_case("latency");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    worst = 0;
    for (int i = segment_start[0]; i < segment_start[1]; i += 4) begin
      int window;
      window = int'(beats[i][207:192]);
      drive(i, i + 4);
      wait_idle(400, $sformatf("window %0d", window));
      $display("[tb] latency: window %0d, metadata %0d cycles after beat 0", window, latency[window]);
      if (latency[window] > worst)
        worst = latency[window];
      wait_core(40);
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > MAX_IDLE_LATENCY)
      fail($sformatf("latency of %0d cycles, above %0d", worst, MAX_IDLE_LATENCY));
  endtask

  //--------------------------------------------------------------------------
  // passes: state carried over passes, done and empty windows, short windows

  task automatic test_passes();
    load_case("passes");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    pause_mode = PAUSE_RANDOM;
    pause_percent = 10;
    long_pause_percent = 1;
    meta_ready_mode = READY_RANDOM;
    match_ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    drive_segment(0);
    wait_idle(6000, "passes");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // pauses: a pause ahead of every beat position, then random pauses

  task automatic test_pauses();
    load_case("pauses");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    pause_mode = PAUSE_SWEEP;
    drive(segment_start[0], segment_start[0] + 4 * 96);
    $display("[tb] pauses: swept 96 windows, now random pauses");
    pause_mode = PAUSE_RANDOM;
    pause_percent = 25;
    long_pause_percent = 4;
    drive(segment_start[0] + 4 * 96, segment_start[1]);
    wait_idle(6000, "pauses");
  endtask

  //--------------------------------------------------------------------------
  // framing: win_first on beats 1 to 3 and stray beats, then clean traffic

  task automatic test_framing();
    load_case("framing");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    $display("[tb] framing: errors back to back");
    drive_segment(0);
    $display("[tb] framing: errors with pauses");
    pause_mode = PAUSE_RANDOM;
    pause_percent = 30;
    long_pause_percent = 5;
    drive_segment(1);
    pause_mode = PAUSE_NONE;
    $display("[tb] framing: clean traffic");
    drive_segment(2);
    wait_idle(6000, "framing");
    check_frame_errors(frame_errors_in(1, segment_start[3]));

    $display("[tb] framing: stray beats back to back, with FRAME_ERRORS written among them");
    fork
      drive_segment(3);
      begin
        wait (drive_index >= segment_start[3] + 2);
        clear_counter(FRAME_ERRORS, "FRAME_ERRORS");
      end
    join
    wait_idle(2000, "stray beats");
    check_cleared(FRAME_ERRORS, "FRAME_ERRORS");
    reg_write(FRAME_ERRORS, 32'h1234);
    check_frame_errors(0);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // backpressure: long not-ready on both outputs

  task automatic hold_low(input string port, input int cycles);
    int taken_before;
    taken_before = taken_last;
    wait_core(cycles);
    $display("[tb] backpressure: %s low for %0d cycles, %0d windows taken, win_ready last high %0d cycles ago",
             port, cycles, taken_last - taken_before, cycle - last_win_ready_cycle);
    if (cycle - last_win_ready_cycle < 400)
      fail($sformatf("win_ready still rises with %s held low", port));
  endtask

  task automatic test_backpressure();
    load_case("backpressure");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);

    // metadata bridge stalls
    meta_ready_mode = READY_OFF;
    fork
      drive_segment(0);
      begin
        hold_low("meta_ready", 1500);
        if (meta_next != 0)
          fail("metadata left while meta_ready was low");
        if (taken_last + 1 > 72)
          fail($sformatf("%0d windows taken with meta_ready low, more than the block can hold", taken_last + 1));
        meta_ready_mode = READY_ON;
        clear_counter(WINDOWS, "WINDOWS");
      end
    join
    wait_idle(3000, "metadata stall");
    check_cleared(WINDOWS, "WINDOWS");

    // event logger stalls, with record-dense windows
    match_ready_mode = READY_OFF;
    fork
      drive_segment(1);
      begin
        hold_low("match_ready", 1500);
        match_ready_mode = READY_ON;
        clear_counter(RECORDS, "RECORDS");
      end
    join
    wait_idle(6000, "record stall");
    check_cleared(RECORDS, "RECORDS");

    // both outputs in long random bursts
    meta_ready_mode = READY_BURSTS;
    match_ready_mode = READY_BURSTS;
    burst_max = 300;
    drive_segment(2);
    wait_idle(20000, "bursts");

    // Short windows queue one behind another on an engine, and short bursts
    // of match_ready stall and restart the engines with several in flight.
    // The second segment mixes in long windows, which keep the record queues
    // of every slice full.
    for (int segment = 3; segment <= 4; segment++) begin
      meta_ready_mode = READY_ON;
      match_ready_mode = READY_OFF;
      fork
        drive_segment(segment);
        begin
          wait_core(300);
          burst_max = 6;
          match_ready_mode = READY_BURSTS;
        end
      join
      wait_idle(8000, $sformatf("short windows of segment %0d", segment));
    end
    meta_ready_mode = READY_ON;
    match_ready_mode = READY_ON;
    wait_core(20);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // record_burst: a record on every byte with match_ready held low

  localparam int SLOTS = 64;
  localparam int RECORD_HOLD_CYCLES = 800;

  // A record on offer must stay unchanged until it is taken
  bit record_hold_check = 1'b0;
  logic record_waiting = 1'b0;
  logic [47:0] record_waiting_data = '0;

  always @(posedge core_clk) begin
    if (checking && record_hold_check && record_waiting && (!match_valid || match_data !== record_waiting_data))
      fail($sformatf("record %012h on offer was %0s before it was taken", record_waiting_data,
                     match_valid ? $sformatf("replaced by %012h", match_data) : "withdrawn"));
    record_waiting = match_valid && !match_ready;
    record_waiting_data = match_data;
  end

  task automatic test_record_burst();
    longint hold_start;
    int waited;
    load_case("record_burst");
    start_up(24, 10);
    load_tables();
    load_writes("record_burst_tables");
    enable_scanning();
    resync(0);
    record_hold_check = 1'b1;

    // A window of 64 records cannot finish while none leaves, so with every
    // slot taken each slice holds eight windows, and both of its engines
    // scan into a full record queue until match_ready rises.
    match_ready_mode = READY_OFF;
    hold_start = cycle;
    fork
      drive_segment(0);
      begin
        wait_core(RECORD_HOLD_CYCLES);
        waited = 0;
        while (cycle - last_win_ready_cycle < 200 && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        $display("[tb] record_burst: match_ready low for %0d cycles, %0d windows taken, %0d metadata words returned",
                 cycle - hold_start, taken_last + 1, meta_next);
        if (taken_last + 1 < SLOTS)
          fail($sformatf("%0d windows taken with match_ready low, fewer than the %0d slots", taken_last + 1, SLOTS));
        if (meta_next != 0)
          fail($sformatf("%0d windows of 64 records returned their metadata while no record could leave", meta_next));
        burst_max = 6;
        match_ready_mode = READY_BURSTS;
      end
    join
    wait_idle(30000, "full windows after the hold");

    // mixed windows, match_ready low again and then low in 40% of cycles
    match_ready_mode = READY_OFF;
    meta_ready_mode = READY_BURSTS;
    burst_max = 12;
    fork
      drive_segment(1);
      begin
        wait_core(300);
        ready_low_percent = 40;
        match_ready_mode = READY_RANDOM;
      end
    join
    wait_idle(30000, "mixed windows");
    meta_ready_mode = READY_ON;
    match_ready_mode = READY_ON;
    wait_core(20);
    check_counters();
    record_hold_check = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // reset_traffic: each reset alone and both together in mid-traffic

  // Run 'segment' and assert a core reset (and a config reset) after 'delay' cycles
  task automatic traffic_reset(input int segment, input int delay, input bit core, input bit config_too);
    fork
      drive_segment(segment);
      begin
        wait_core(delay);
        $display("[tb] %0s: %0s reset at %0d windows taken", test,
                 core && config_too ? "core and config" : core ? "core" : "config", taken_last + 1);
        fork
          if (core) core_reset(CORE_RESET_CYCLES);
          if (config_too) cfg_reset(CFG_RESET_CYCLES);
        join
      end
    join
  endtask

  // Access the registers in the first cycle after a reset ends
  task automatic access_after_reset(input string which);
    logic [31:0] data;
    reg_access(1'b1, CTRL, 32'h1, data);
    if (access_dropped)
      fail($sformatf("write after the %s reset was dropped", which));
    reg_read(CTRL, data);
    if (data !== 32'h1)
      fail($sformatf("CTRL reads %08h after a write in the first cycle after the %s reset", data, which));
  endtask

  task automatic test_reset_traffic();
    load_case("reset_traffic");
    start_up(24, 10);
    load_tables();
    reg_write(TABLE_LO, 32'h5EED_0001);
    enable_scanning();
    resync(0);
    meta_ready_mode = READY_RANDOM;
    match_ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // core reset alone
    traffic_reset(0, 100, 1'b1, 1'b0);
    access_after_reset("core");
    expect_register(WINDOWS, 32'hFFFFFFFF, 0, "WINDOWS after the core reset");
    expect_register(TABLE_LO, 32'hFFFFFFFF, 32'h5EED_0001, "TABLE_LO kept through the core reset");
    abandon = 1'b0;
    resync(1);
    drive_segment(1);
    wait_idle(4000, "traffic after the core reset");

    // config reset alone: traffic goes on untouched
    metas_seen = 0;
    records_seen = 0;
    reg_write(WINDOWS, 0);
    reg_write(RECORDS, 0);
    fork
      drive_segment(2);
      begin
        logic [31:0] data;
        wait_core(100);
        fork
          reg_access(1'b0, WINDOWS, 32'h0, data);
          begin
            wait (reg_req);
            $display("[tb] reset_traffic: config reset at %0d windows taken, during a read", taken_last + 1);
            cfg_reset(CFG_RESET_CYCLES);
          end
        join
        if (!access_dropped)
          fail("the read survived the config reset");
        access_after_reset("config");
      end
    join
    wait_idle(4000, "traffic across the config reset");
    check_counters();

    // both together
    traffic_reset(3, 80, 1'b1, 1'b1);
    access_after_reset("core and config");
    abandon = 1'b0;

    // core reset with the record queues full and engines stalled
    resync(4);
    match_ready_mode = READY_OFF;
    traffic_reset(4, 400, 1'b1, 1'b0);
    match_ready_mode = READY_RANDOM;
    access_after_reset("core");
    abandon = 1'b0;
    wait_core(200);
    resync(5);
    drive_segment(5);
    wait_idle(4000, "traffic after a reset with full record queues");

    // core reset while idle, then clean traffic
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        access_after_reset("core");
      end
    join
    abandon = 1'b0;
    resync(6);
    drive_segment(6);
    wait_idle(4000, "traffic after an idle core reset");

    // a core reset right after an acknowledged table write, and one during a class-map write
    reg_write(CTRL, 32'h0);
    expect_register(STATUS, 32'h1, 32'h1, "drained before the table update");
    $readmemh({case_dir, "/tables_update.hex"}, writes);
    for (int i = 1; i < int'(writes[0]); i++)
      reg_write(writes[i][47:32], writes[i][31:0]);
    core_reset(CORE_RESET_CYCLES);
    begin
      logic [31:0] data;
      bit late;
      access_under_reset(1'b1, writes[writes[0]][47:32], writes[writes[0]][31:0], 6, 1'b1, 1'b0, data, late);
    end
    $display("[tb] reset_traffic: table update with core resets after and during its writes");
    abandon = 1'b0;
    enable_scanning();
    resync(7);
    drive_segment(7);
    wait_idle(4000, "traffic with the tables written across core resets");

    // a core reset in each cycle of a class-map write, each checked by one window
    $readmemh({case_dir, "/tables_sweep.hex"}, writes);
    for (int step = 0; step < int'(writes[0]); step++) begin
      logic [31:0] data;
      bit late;
      reg_write(CTRL, 32'h0);
      wait_drained("before a class-map write");
      access_under_reset(1'b1, writes[step + 1][47:32], writes[step + 1][31:0], step, 1'b1, 1'b0, data, late);
      abandon = 1'b0;
      enable_scanning();
      resync(8 + step);
      drive_segment(8 + step);
      wait_idle(1000, $sformatf("window after a core reset %0d cycles into a class-map write", step));
    end
  endtask

  task automatic wait_drained(input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(STATUS, data);
      if (data[DRAINED])
        return;
    end
    fail($sformatf("%s: drained does not rise", what));
  endtask

  //--------------------------------------------------------------------------
  // reset_access: minimum-length resets in every cycle of a register access

  // Start an access, and assert the resets 'delay' cycles of their clocks after the request
  task automatic access_under_reset(input logic write, input logic [15:0] address, input logic [31:0] data,
                                    input int delay, input bit core, input bit config_too,
                                    output logic [31:0] rdata, output bit acked_after_core_reset);
    longint reset_end;
    bit reset_done;
    reset_done = 1'b0;
    acked_after_core_reset = 1'b0;
    fork
      begin
        reg_access(write, address, data, rdata);
        acked_after_core_reset = core && reset_done;
      end
      begin
        wait (reg_req);
        if (config_too)
          repeat (delay) @(posedge cfg_clk);
        else
          repeat (delay) @(posedge core_clk);
        fork
          if (core) core_reset(CORE_RESET_CYCLES);
          if (config_too) cfg_reset(CFG_RESET_CYCLES);
        join
        reset_done = 1'b1;
      end
    join
    // an access dropped by the config reset is issued again
    if (access_dropped)
      reg_access(write, address, data, rdata);
    if (access_dropped)
      fail("access dropped with no reset");
  endtask

  task automatic sweep(input bit core, input bit config_too, input int span);
    string name;
    logic [31:0] data;
    logic [31:0] value;
    bit late;
    name = core && config_too ? "both resets" : core ? "core reset" : "config reset";

    for (int delay = 0; delay <= span; delay++) begin
      value = 32'hA000_0000 | (delay << 8) | {30'd0, core, config_too};

      // read of a register that no reset clears
      reg_write(TABLE_LO, value);
      access_under_reset(1'b0, TABLE_LO, 0, delay, core, config_too, data, late);
      if (data !== value)
        fail($sformatf("%s %0d cycles into a read: TABLE_LO returned %08h, expected %08h", name, delay, data,
                       value));

      // write, then read back, with neighbours untouched
      reg_write(CTRL, 32'h1);
      access_under_reset(1'b1, TABLE_LO, ~value, delay, core, config_too, data, late);
      expect_register(TABLE_LO, 32'hFFFFFFFF, ~value, $sformatf("%s %0d cycles into a write", name, delay));
      expect_register(TABLE_HI, 32'hFFFFFFFF, 32'h0BAD_CAFE, $sformatf("%s %0d cycles into a write of TABLE_LO",
                                                                   name, delay));
      if (!core)
        expect_register(CTRL, 32'hFFFFFFFF, 32'h1, $sformatf("%s %0d cycles into a write of TABLE_LO", name,
                                                              delay));

      // A write of CTRL acknowledged after the core reset must have been
      // performed after it, because the reset cleared CTRL.
      if (core) begin
        access_under_reset(1'b1, CTRL, 32'h1, delay, core, config_too, data, late);
        if (late)
          expect_register(CTRL, 32'hFFFFFFFF, 32'h1, $sformatf("%s %0d cycles into a write of CTRL", name, delay));
      end
    end
    $display("[tb] reset_access: %s swept over %0d cycles of a read and of a write", name, span + 1);
  endtask

  // Start a table or class-map write, assert a core reset 'delay' ns after
  // the request so that it meets the write's acknowledge, and make the next
  // accesses right behind it. Each must be performed once and answered with
  // its own data.
  task automatic write_then_next(input bit class_write, input real delay, input int reset_cycles,
                                 input int hold, output bit late);
    logic [31:0] value;
    logic [31:0] data;
    value = $urandom;
    late = 1'b0;
    ack_hold_cycles = hold;
    fork
      begin
        if (class_write)
          reg_write(CLASS_WRITE, {19'd0, 5'($urandom), 8'($urandom)});
        else
          reg_write(TABLE_WRITE, {22'd0, 2'($urandom), 8'($urandom)});
        ack_hold_cycles = 0;
        reg_write(TABLE_LO, value);
        reg_read(TABLE_LO, data);
      end
      begin
        wait (reg_req);
        #(delay);
        core_reset(reset_cycles);
      end
      begin
        wait (reg_req);
        @(posedge reg_ack);
        late = !core_rst_n;
      end
    join
    if (data !== value)
      fail($sformatf("%s write, core reset %.1f ns after the request, reg_req held %0d cycles: next TABLE_LO read returned %08h, expected %08h",
                     class_write ? "class-map" : "table", delay, hold, data, value));
    expect_register(TABLE_LO, 32'hFFFFFFFF, value, "TABLE_LO written after an access that met a core reset");
  endtask

  task automatic next_after_reset();
    bit late;
    int reset_cycles;
    int hold;
    int hits;
    reg_write(CTRL, 32'h0);
    wait_drained("before the writes that a core reset meets");
    hits = 0;
    for (int step = 0; step < 192; step++) begin
      reset_cycles = step % 8 < 6 ? CORE_RESET_CYCLES : 48;
      hold = step % 8 < 6 ? step % 4 : 4 + $urandom_range(16);
      write_then_next(step % 2, 16.0 + real'((step / 8) % 24), reset_cycles, hold, late);
      if (late)
        hits++;
      wait_core($urandom_range(40));
    end
    $display("[tb] reset_access: %0d of 192 writes acknowledged during a core reset, each followed at once by the next access",
             hits);
    if (hits < 40)
      fail($sformatf("only %0d of 192 writes acknowledged during a core reset", hits));
  endtask

  task automatic test_reset_access();
    longint begin_cycle;
    int read_cycles;
    int read_cfg_cycles;
    logic [31:0] data;

    // both resets at their minimum length, from whatever state the block starts in
    start_up(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    reg_write(TABLE_HI, 32'h0BAD_CAFE);
    expect_register(CTRL, 32'hFFFFFFFF, 0, "CTRL after reset");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h1, "STATUS after reset");

    // length of one access, in each clock
    begin_cycle = cycle;
    reg_read(TABLE_HI, data);
    read_cycles = int'(cycle - begin_cycle);
    read_cfg_cycles = int'(real'(read_cycles) * core_period / CFG_PERIOD) + 1;
    $display("[tb] reset_access: one read takes %0d core cycles, %0d config cycles", read_cycles, read_cfg_cycles);

    // each reset alone, then both
    sweep(1'b1, 1'b0, read_cycles + 2);
    sweep(1'b0, 1'b1, read_cfg_cycles + 1);
    sweep(1'b1, 1'b1, read_cfg_cycles + 1);

    // a core reset at a table or class-map write's acknowledge, then the next access
    next_after_reset();
  endtask

  //--------------------------------------------------------------------------
  // tables: refused table writes, disable mid-window, drain and update

  // Drop a table write with a config reset inside a long core reset, and
  // stage a different word while the core is still held in reset. The bank
  // word must be the old one or the staged one at the write, never the new.
  task automatic dropped_table_write(input int delay);
    logic [31:0] unused;
    logic [31:0] staged_lo;
    bit dropped;
    staged_lo = writes[1][31:0];
    reg_write(TABLE_LO, staged_lo);
    reg_write(TABLE_HI, writes[2][31:0]);
    fork
      begin
        reg_access(1'b1, TABLE_WRITE, writes[3][31:0], unused);
        dropped = access_dropped;
      end
      begin
        wait (reg_req);
        repeat (delay) @(posedge core_clk);
        fork
          core_reset(6 * CORE_RESET_CYCLES);
          begin
            cfg_reset(CFG_RESET_CYCLES);
            reg_write(TABLE_LO, ~staged_lo);
          end
        join
      end
    join
    abandon = 1'b0;
    $display("[tb] tables: table write %0s %0d core cycles after its request, TABLE_LO written in the core reset",
             dropped ? "dropped" : "completed", delay);
    expect_register(TABLE_LO, 32'hFFFFFFFF, ~staged_lo, "TABLE_LO written in the core reset");
  endtask

  task automatic test_tables();
    logic [31:0] data;
    int held;
    load_case("tables");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    pause_mode = PAUSE_RANDOM;
    pause_percent = 10;

    // A: table writes refused while enabled, traffic undisturbed
    fork
      drive_segment(0);
      begin
        wait_core(150);
        load_writes("tables_refused");
        expect_register(STATUS, 32'h2, 32'h2, "table_error after writes while enabled");
        reg_write(STATUS, 32'h2);
        expect_register(STATUS, 32'h2, 32'h0, "table_error after a write of 1");
      end
    join
    wait_idle(4000, "traffic with refused table writes");
    pause_mode = PAUSE_NONE;

    // B: the input is disabled after beat 1 of a window
    drive(segment_start[1], segment_start[1] + 2);
    reg_write(CTRL, 32'h0);
    expect_register(STATUS, 32'h1, 32'h0, "drained with a partial window");
    for (int i = segment_start[1] + 2; i < segment_start[1] + 4; i++)
      take(i, 8, $sformatf("beat %0d of the open window after disable", i - segment_start[1]));

    // the next window's beat 0 stays offered and must not be taken
    held = segment_start[2];
    hold_offer(held);
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(STATUS, data);
      if (data[DRAINED])
        break;
    end
    if (!data[DRAINED])
      fail("drained does not rise after disable");
    if (meta_next != taken_last + 1)
      fail("drained with metadata still outstanding");
    if (data[OPEN])
      fail("STATUS.open set while disabled and drained");
    if (last_taken_beat == held)
      fail("beat 0 taken while disabled");

    // table update while drained, then the held beat is taken
    load_writes("tables_update");
    expect_register(STATUS, 32'h2, 32'h0, "table_error after writes while drained");
    if (last_taken_beat == held)
      fail("beat 0 taken while disabled");
    enable_scanning();
    take(held, 40, "beat 0 after enable");
    drive(held + 1, segment_start[3]);
    wait_idle(4000, "traffic with the updated tables");

    // D: refused while draining; enable during the drain reopens the input
    meta_ready_mode = READY_OFF;
    drive_segment(3);
    reg_write(CTRL, 32'h0);
    expect_register(STATUS, 32'h1, 32'h0, "drained with metadata held");
    load_writes("tables_refused");
    expect_register(STATUS, 32'h2, 32'h2, "table_error after writes while draining");
    reg_write(STATUS, 32'h2);
    held = segment_start[4];
    hold_offer(held);
    wait_core(60);
    if (last_taken_beat == held)
      fail("beat 0 taken while disabled");
    enable_scanning();
    take(held, 40, "beat 0 after enable during the drain");
    expect_register(STATUS, 32'h1, 32'h0, "drained while metadata is held");

    // E: disabled in mid-window, whose beat 0 with win_first aborts it and starts a new window
    drive(held + 1, held + 2);
    reg_write(CTRL, 32'h0);
    for (int i = held + 2; i < segment_start[5]; i++)
      take(i, 8, $sformatf("beat %0d after disable in mid-window", i - held));
    held = segment_start[5];
    hold_offer(held);
    meta_ready_mode = READY_ON;
    wait_idle(4000, "drain after disable");
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(STATUS, data);
      if (data[DRAINED])
        break;
    end
    if (!data[DRAINED])
      fail("drained does not rise after disable");
    if (last_taken_beat == held)
      fail("beat 0 taken while disabled");
    check_frame_errors(expected_frame_errors);

    // F: clean traffic
    enable_scanning();
    take(held, 40, "beat 0 after enable");
    drive(held + 1, segment_start[6]);
    wait_idle(4000, "traffic after the drain");

    // register map
    check_counters();
    reg_write(WINDOWS, 32'hFFFF_FFFF);
    reg_write(RECORDS, 32'h0);
    expect_register(WINDOWS, 32'hFFFFFFFF, 0, "WINDOWS after a write");
    expect_register(RECORDS, 32'hFFFFFFFF, 0, "RECORDS after a write");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h4, "STATUS enabled and idle");
    expect_register(16'h0002, 32'hFFFFFFFF, 0, "unlisted address");
    expect_register(16'h0100, 32'hFFFFFFFF, 0, "unlisted address");
    expect_register(16'hFFFF, 32'hFFFFFFFF, 0, "unlisted address");
    reg_write(16'h0003, 32'hFFFF_FFFF);
    expect_register(TABLE_WRITE, 32'hFFFFFFFF, 0, "TABLE_WRITE is write-only");
    expect_register(CLASS_WRITE, 32'hFFFFFFFF, 0, "CLASS_WRITE is write-only");
    reg_write(CTRL, 32'h0);
    wait_core(100);
    reg_write(DEPTH0, 32'h0000_1234);
    reg_write(DEPTH15, 32'h0000_0001);
    expect_register(DEPTH0, 32'hFFFFFFFF, 0, "DEPTH0 in the base revision");
    expect_register(DEPTH15, 32'hFFFFFFFF, 0, "DEPTH15 in the base revision");
    reg_write(TABLE_LO, 32'h1357_9BDF);
    reg_write(TABLE_HI, 32'h0246_8ACE);
    expect_register(TABLE_LO, 32'hFFFFFFFF, 32'h1357_9BDF, "TABLE_LO");
    expect_register(TABLE_HI, 32'hFFFFFFFF, 32'h0246_8ACE, "TABLE_HI");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h1, "STATUS disabled and drained");

    // G: dropped table writes, each checked by a window through the word
    $readmemh({case_dir, "/tables_dropped.hex"}, writes);
    for (int step = 0; step < 3; step++) begin
      dropped_table_write(6 + 4 * step);
      enable_scanning();
      resync(6 + step);
      drive_segment(6 + step);
      wait_idle(1000, $sformatf("window after table write %0d dropped in a core reset", step));
      reg_write(CTRL, 32'h0);
      wait_drained("after a dropped table write");
    end
  endtask

  //--------------------------------------------------------------------------
  // test_mode: scan_mode set and scan_en low, resets straight through

  // Hold reg_req after reg_ack, and assert the config reset while reg_ack is high
  task automatic reset_under_ack();
    int wait_cycles;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = CTRL;
    wait_cycles = 0;
    while (!reg_ack && wait_cycles < 3000) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    if (!reg_ack)
      fail("no reg_ack for a read of CTRL");
    repeat (3) @(negedge cfg_clk);
    if (!reg_ack)
      fail("reg_ack fell while reg_req was held high");
    $display("[tb] test_mode: config reset with reg_ack high");
    fork
      cfg_reset(CFG_RESET_CYCLES);
      begin
        wait (!cfg_rst_n);
        reg_req = 1'b0;
      end
    join
  endtask

  task automatic test_test_mode();
    load_case("test_mode");
    scan_mode = 1'b1;
    core_grace = 1;
    cfg_grace = 0;
    $display("[tb] test_mode: scan_mode 1, scan_en 0");
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    meta_ready_mode = READY_RANDOM;
    match_ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // core reset in mid-traffic
    traffic_reset(0, 100, 1'b1, 1'b0);
    access_after_reset("core");
    abandon = 1'b0;

    // core reset with metadata waiting at the output
    resync(1);
    meta_ready_mode = READY_OFF;
    traffic_reset(1, 200, 1'b1, 1'b0);
    meta_ready_mode = READY_RANDOM;
    access_after_reset("core");
    abandon = 1'b0;

    // config reset with reg_ack high, then both resets in mid-traffic
    reset_under_ack();
    access_after_reset("config");
    resync(2);
    traffic_reset(2, 100, 1'b1, 1'b1);
    access_after_reset("core and config");
    abandon = 1'b0;

    // clean traffic, counted from the last reset
    metas_seen = 0;
    records_seen = 0;
    resync(3);
    drive_segment(3);
    wait_idle(4000, "traffic in test mode");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // random: framing errors, pauses and output stalls together

  task automatic test_random();
    load_case($sformatf("random_%0d", seed));
    start_up(24, 10);
    load_tables();
    enable_scanning();
    resync(0);
    pause_mode = PAUSE_RANDOM;
    pause_percent = 20;
    long_pause_percent = 2;
    meta_ready_mode = READY_BURSTS;
    match_ready_mode = READY_BURSTS;
    burst_max = 40;
    drive_segment(0);
    wait_idle(20000, "random traffic");
    meta_ready_mode = READY_ON;
    match_ready_mode = READY_ON;
    wait_core(20);
    check_frame_errors(expected_frame_errors);
    check_counters();
  endtask

  //--------------------------------------------------------------------------

  // Put the bench back as it is at time zero, ahead of each test of a list.
  // Registers and tables keep their contents, so every test loads its own.
  task automatic clear_test_state();
    checking = 1'b0;
    core_quiet = 1'b0;
    cfg_quiet = 1'b0;
    scan_mode = 1'b0;
    core_grace = 3;
    cfg_grace = 2;

    // input and register master
    win_valid = 1'b0;
    reg_req = 1'b0;
    access_dropped = 1'b0;
    ack_hold_cycles = 0;
    abandon = 1'b0;
    drive_index = -1;
    windows_driven = 0;
    beat_position = 0;

    // scoreboard
    last_taken_beat = -1;
    taken_last = -1;
    meta_next = 0;
    record_floor = 0;
    records_due = 0;
    metas_seen = 0;
    records_seen = 0;
    frame_errors_seen = 0;
    expected_frame_errors = 0;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      record_done[w] = 0;
      start_cycle[w] = 0;
      meta_cycle[w] = 0;
      latency[w] = 0;
    end

    // stimulus controls
    pause_mode = PAUSE_NONE;
    pause_percent = 0;
    long_pause_percent = 0;
    meta_ready_mode = READY_ON;
    match_ready_mode = READY_ON;
    ready_low_percent = 0;
    burst_max = 1;
    meta_hold = 0;
    match_hold = 0;
    record_hold_check = 1'b0;
  endtask

  initial begin
    string test_list;
    string tests [$];
    int from;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Case files are read from tests/cases unless +cases names another
    // folder, such as a patched copy of the sources.
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    // split the list at commas
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end

    // Each test runs as if alone, with its own seed and watchdog budget
    foreach (tests[index]) begin
      test = tests[index];
      clear_test_state();
      void'($urandom(seed));
      $display("[tb] test %s, seed %0d", test, seed);

      case (test)
        "workload": begin watchdog_cycles = cycle + 60000; test_workload(); end
        "latency": begin watchdog_cycles = cycle + 30000; test_latency(); end
        "passes": begin watchdog_cycles = cycle + 40000; test_passes(); end
        "pauses": begin watchdog_cycles = cycle + 40000; test_pauses(); end
        "framing": begin watchdog_cycles = cycle + 40000; test_framing(); end
        "backpressure": begin watchdog_cycles = cycle + 60000; test_backpressure(); end
        "record_burst": begin watchdog_cycles = cycle + 80000; test_record_burst(); end
        "reset_traffic": begin watchdog_cycles = cycle + 60000; test_reset_traffic(); end
        "reset_access": begin watchdog_cycles = cycle + 200000; test_reset_access(); end
        "tables": begin watchdog_cycles = cycle + 60000; test_tables(); end
        "test_mode": begin watchdog_cycles = cycle + 40000; test_test_mode(); end
        "random": begin watchdog_cycles = cycle + 60000; test_random(); end
        default: fail($sformatf("unknown test %s", test));
      endcase

      wait_core(50);
      if (tests.size() > 1)
        $display("[tb] test %s: finished at core cycle %0d, %0d errors so far", test, cycle, errors);
    end

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
