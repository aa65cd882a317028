// Unknown-state bench after reset

`timescale 1ns / 1ps

module reset_unknown_bench;

  import dpi_pkg::*;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CYCLE_LIMIT = 4000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic win_valid = 1'b0;
  logic win_ready;
  logic win_first = 1'b0;
  logic [BEAT_W-1:0] win_data = '0;
  logic [META_W-1:0] win_meta = '0;
  logic meta_valid;
  logic meta_ready = 1'b1;
  logic [META_W-1:0] meta_data;
  logic match_valid;
  logic match_ready = 1'b1;
  logic [RECORD_W-1:0] match_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  lobelia_dpi dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_first   (win_first),
    .win_data    (win_data),
    .win_meta    (win_meta),
    .meta_valid  (meta_valid),
    .meta_ready  (meta_ready),
    .meta_data   (meta_data),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // clocks
  // The config clock starts a third of a cycle late so that its edges
  // drift across the core clock's.
  always #0.5555 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #2.0 cfg_clk = !cfg_clk;
  end

  // unknown outputs
  // Each output is checked at every core edge once its own reset has been
  // asserted for its minimum length.
  int core_cycles = 0;
  int unknown_edges = 0;
  int metadata_words = 0;
  int records = 0;
  bit core_reset_done = 1'b0;
  bit cfg_reset_done = 1'b0;

  function automatic bit unknown(input logic value);
    return $isunknown(value);
  endfunction

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_reset_done || cfg_reset_done) begin
      if (core_reset_done && (unknown(win_ready) || unknown(meta_valid) || unknown(match_valid))
          || cfg_reset_done && unknown(reg_ack)) begin
        unknown_edges <= unknown_edges + 1;
        if (unknown_edges < 10)
          $display("xsim: unknown output at core edge %0d: win_ready %b meta_valid %b match_valid %b reg_ack %b",
                   core_cycles, win_ready, meta_valid, match_valid, reg_ack);
      end
    end
    if (meta_valid === 1'b1 && meta_ready)
      metadata_words <= metadata_words + 1;
    if (match_valid === 1'b1 && match_ready)
      records <= records + 1;
    if (core_cycles == CYCLE_LIMIT) begin
      $display("xsim: FAIL, the sequence did not finish in %0d core cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset_done && unknown(reg_ack)) begin
      unknown_edges <= unknown_edges + 1;
      if (unknown_edges < 10)
        $display("xsim: unknown reg_ack at a config edge after core edge %0d", core_cycles);
    end
  end

  // register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xsim: FAIL, no reg_ack for address %04h", address);
      $finish;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // DFA of one state
  // State 0 stays in state 0 on every class. Class 1 accepts with tag 8'h5a,
  // so every byte of that class gives a record.
  localparam logic [7:0] MATCH_BYTE = 8'h41;
  localparam logic [7:0] OTHER_BYTE = 8'h20;
  localparam logic [7:0] MATCH_TAG = 8'h5a;

  function automatic logic [15:0] entry(input int class_value);
    return (class_value == 1) ? {MATCH_TAG, 1'b1, 7'd0} : 16'h0000;
  endfunction

  task automatic load_tables();
    logic [63:0] word;
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 4; lane++)
          word[16*lane +: 16] = entry(8 * bank + 4 * half + lane);
        write_register(REG_TABLE_LO, word[31:0]);
        write_register(REG_TABLE_HI, word[63:32]);
        write_register(REG_TABLE_WRITE, {22'd0, 2'(bank), 8'(half)});
      end
    end
    write_register(REG_CLASS_WRITE, {19'd0, 5'd0, OTHER_BYTE});
    write_register(REG_CLASS_WRITE, {19'd0, 5'd1, MATCH_BYTE});
  endtask

  // one window of 64 bytes with three matches
  task automatic send_window();
    logic [511:0] bytes;
    for (int index = 0; index < 64; index++)
      bytes[8*index +: 8] = (index == 3 || index == 30 || index == 63) ? MATCH_BYTE : OTHER_BYTE;
    for (int beat = 0; beat < BEATS; beat++) begin
      win_valid <= 1'b1;
      win_first <= (beat == 0);
      win_data <= bytes[BEAT_W*beat +: BEAT_W];
      win_meta <= (beat == 0) ? {24'h00beef, 16'd0, 16'd64, 7'd0, 1'b0} : '0;
      do @(posedge core_clk); while (win_ready !== 1'b1);
    end
    win_valid <= 1'b0;
    win_first <= 1'b0;
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    $display("xsim: both resets asserted, every register unknown");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_reset_done = 1'b1;
        #0.2 core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        cfg_reset_done = 1'b1;
        #0.7 cfg_rst_n = 1'b1;
      end
    join
    $display("xsim: resets released at core edge %0d", core_cycles);

    repeat (20) @(posedge core_clk);
    $display("xsim: loading one DFA state and two class-map entries");
    load_tables();
    write_register(REG_CTRL, 32'h1);
    $display("xsim: scanning on at core edge %0d, sending a window", core_cycles);
    send_window();
    fork
      begin
        while (metadata_words == 0) @(posedge core_clk);
      end
      begin
        repeat (300) @(posedge core_clk);
      end
    join_any
    disable fork;
    repeat (20) @(posedge core_clk);
    access(1'b0, REG_WINDOWS, '0, value);
    $display("xsim: WINDOWS reads %0d at core edge %0d", value, core_cycles);
    repeat (20) @(posedge core_clk);

    $display("xsim: %0d core edges, %0d metadata words, %0d match records, %0d edges with an unknown output",
             core_cycles, metadata_words, records, unknown_edges);
    if (unknown_edges != 0)
      $display("xsim: FAIL, a control output was unknown after reset");
    else if (metadata_words != 1 || records != 3 || value !== 32'd1)
      $display("xsim: FAIL, the window did not complete (1 metadata word, 3 records and WINDOWS 1 expected)");
    else
      $display("xsim: PASS, no control output unknown after reset");
    $finish;
  end

endmodule
