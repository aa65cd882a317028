// Scan shift bench for the gate netlist

`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int CHAINS = 19;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic win_ready;
  logic meta_valid;
  logic [63:0] meta_data;
  logic match_valid;
  logic [47:0] match_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Both clocks run at 100 MHz in shift mode, from one source here since
  // every chain holds flops of one domain only.
  lobelia_dpi dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (clk),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .win_valid   (1'b0),
    .win_ready   (win_ready),
    .win_first   (1'b0),
    .win_data    (128'd0),
    .win_meta    (64'd0),
    .meta_valid  (meta_valid),
    .meta_ready  (1'b0),
    .meta_data   (meta_data),
    .match_valid (match_valid),
    .match_ready (1'b0),
    .match_data  (match_data),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata)
  );

  always #5 clk = !clk;

  // One 32-bit xorshift generator a chain gives each chain its own stream.
  logic [31:0] state [CHAINS];
  int cycles;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    trace = $fopen("shift_trace.txt", "w");
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Set the inputs and sample the outputs at every falling edge, so that
    // each rising edge shifts the chains by one place. A bit set at falling
    // edge n appears at falling edge n + L of a chain of L flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      #1;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
      if (cycle % 1000 == 0)
        $display("scan: cycle %0d", cycle);
    end
    $fclose(trace);
    $display("scan: done");
    $finish;
  end

endmodule
